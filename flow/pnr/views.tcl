source [file dirname [info script]]/platform.tcl

read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]

# write_timing_model counts a port's driving cell into every arc, so the
# views are written without it and the top adds its own drivers
rename set_driving_cell ""
proc set_driving_cell {args} {}

# a routed lane gives its extracted parasitics and built tree, a globally
# routed one its route estimates and built tree, a placed one its estimates
# and an ideal clock
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
set lib_file $::env(VIEWS_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file


# supply pins split at the lane's own M5 to M6 vias
# The top's drop analysis draws a block's current from the middle of each pin
# shape, so whole straps put a lane's current in one column at its centre.
# Each shape holds one via and overlaps its neighbours by 0.6 um, more than an
# M7 strap of the top is wide, so that the top's grid still meets each
# crossing within one shape and places full via arrays.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set overlap [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set feeds {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [[[$box getBlockVia] getTopLayer] getName] eq "M6"} {
          lappend feeds [$box getViaXY]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set status [$bpin getPlacementStatus]
        set shapes {}
        foreach box [$bpin getBoxes] {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set split_pin [odb::dbBPin_create $bterm]
        $split_pin setPlacementStatus $status
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          set via_positions {}
          foreach feed $feeds {
            lassign $feed x y
            if {$x > $x0 && $x < $x1 && $y >= $y0 && $y <= $y1} {
              lappend via_positions $x
            }
          }
          set cuts [list $x0]
          set via_positions [lsort -integer -unique $via_positions]
          foreach left [lrange $via_positions 0 end-1] right [lrange $via_positions 1 end] {
            lappend cuts [expr {($left + $right) / 2}]
          }
          lappend cuts $x1
          foreach start [lrange $cuts 0 end-1] end [lrange $cuts 1 end] {
            odb::dbBox_create $split_pin $layer [expr {max($x0, $start - $overlap)}] $y0 \
              [expr {min($x1, $end + $overlap)}] $y1
          }
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
}

# the mean register clock arrival behind the clock pin, to which the top
# balances its own registers at each corner
if {[info exists ::env(LATENCY_FILE)]} {
  set total 0.0
  set count 0
  foreach pin [get_pins [all_registers -clock_pins]] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early]} {
      set total [expr {$total + ($late + $early) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 50 "no register clock pin has an arrival"
  }
  set latency [open $::env(LATENCY_FILE) w]
  puts $latency [format %.1f [expr {$total / $count}]]
  close $latency
}

# write_timing_model gives each output one clock-to-output arc, with the
# latest path's delay, at every corner. A parent's hold check then reads the
# output as late as its setup check does: at FF a lane data output left the
# lane 140 ps earlier in flat timing than its arc said, and the top's hold
# repair never saw the paths from it. Each such output gets a second arc, the
# first one's tables less the difference between the latest and the earliest
# arrival at the output's driver (without derates, as the model is written);
# the timer takes the later arc for setup and the earlier one for hold. The
# timer keeps only one of two unconditioned arcs between the same pins, and
# switches an unconditioned arc off beside a conditioned one, so both arcs
# carry a condition that always holds, written differently on each
# ("scan_en | !scan_en" and "!scan_en | scan_en").
# It comes last, since it takes the derates off.
unset_timing_derate
set earlier [dict create]
foreach port [get_ports -quiet -filter "direction == output" *] {
  set net [[[ord::get_db_block] findBTerm [get_property $port name]] getNet]
  set drivers [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  set shift {}
  foreach edge {rise fall} {
    set late [get_property $drivers arrival_max_$edge]
    set early [get_property $drivers arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      set shift {}
      break
    }
    lappend shift $edge [expr {$late - $early}]
  }
  if {$shift ne {}} {
    dict set earlier [get_property $port name] $shift
  }
}
set channel [open $lib_file]
set lines [split [read $channel] \n]
close $channel
set result {}
set pin_name ""
set group {}
set in_group 0
set table ""
set added 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin_name $name
  }
  if {!$in_group && [regexp {^(\s*)timing\(\) \{$} $line -> indent] && [dict exists $earlier $pin_name]} {
    set in_group 1
    set group [list $line]
    continue
  }
  if {$in_group} {
    lappend group $line
    if {$line eq "$indent\}"} {
      set in_group 0
      if {[lsearch -glob $group {*timing_type : rising_edge;*}] < 0} {
        lappend result {*}$group
        continue
      }
      set group [linsert $group 2 "$indent  when : \"scan_en | !scan_en\";"]
      lappend result {*}$group
      set shift [dict get $earlier $pin_name]
      lappend result "$indent/* the earliest path: the arc above less [format {%.2f (rise) and %.2f (fall)} [dict get $shift rise] [dict get $shift fall]] */"
      foreach copy $group {
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $copy -> table
        if {[regexp {^(\s*values\(")([^"]+)("\);)$} $copy -> head values tail] && [string match cell_* $table]} {
          set by [dict get $shift [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
          set copy $head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $by}]}] ", "]$tail
        }
        if {[string match {*when : *} $copy]} {
          set copy "$indent  when : \"!scan_en | scan_en\";"
        }
        lappend result $copy
      }
      incr added
    }
    continue
  }
  lappend result $line
}
set clocked [llength [lsearch -all $lines {*timing_type : rising_edge;*}]]
if {$added != $clocked} {
  utl::error FLW 94 "$lib_file: $added of $clocked clock-to-output arcs have an earliest arc"
}
set channel [open $lib_file w]
puts -nonewline $channel [join $result \n]
close $channel
utl::info FLW 93 "$lib_file: $added outputs take an earliest clock-to-output arc"
