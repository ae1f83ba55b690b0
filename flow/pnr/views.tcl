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
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_DIR)/${design}_$corner.lib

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
