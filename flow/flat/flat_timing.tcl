# Flat timing of the whole block: the top's final netlist with each lane's
# final netlist linked under it and each copy's parasitics read at its path.
# Insertion delay and skew are measured from the clk and pclk ports to every
# register and macro clock pin, across the levels.

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set top_dir $::env(TOP_FINAL)
set lane_dir $::env(LANE_FINAL)
set flat_report $::env(REPORT)
set insertion_limit 595.0
set skew_limit 100.0

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${flavour}_${corner}_nldm] $group]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $lane_dir/ahm_lane.v
read_verilog $top_dir/ahm_top.v
link_design ahm_top

read_spef $top_dir/ahm_top.spef
for {set k 0} {$k < 8} {incr k} {
  read_spef -path u_lane$k $lane_dir/ahm_lane.spef
}

# the lane's own boundary constraints do not apply once it is flat
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# In shift, scan_en holds SE of every clock gate at 1. The gate's CLK to GCLK
# arcs are a fall-only arc when "ENA + !ENA * SE", a fall-only arc when
# "!ENA * !SE" and an unconditional arc with both edges. The timer drops the
# unconditional arc once the constants make a conditional arc between the
# same pins true, so with SE at 1 no rising edge passes an open gate. SE is
# set to a don't-care at every gate, which keeps the unconditional arc, and
# the arrivals behind the gates are compared with those of func mode below.
suppress_msg 1521
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
set gate_scan_enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]
if {$mode eq "shift"} {
  set_logic_dc $gate_scan_enables
}

set out [open $flat_report w]
puts $out "corner $corner mode $mode"
set failures {}

# the slack commands give seconds
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts $out "worst setup slack [format %.1f [expr {$setup_slack * 1e12}]] ps"
puts $out "total negative setup slack [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
puts $out "worst hold slack [format %.1f [expr {$hold_slack * 1e12}]] ps"

# worst path of each group with no slack left, as the timer reports it
proc failing_paths {min_max} {
  sta::redirect_string_begin
  set status [catch {report_checks -path_delay $min_max -slack_max 0 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pins} -digits 1} message]
  set paths [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $paths
}

# A negative worst slack fails the corner and mode, in shift at its own
# period too, because this is the only timing of the lane boundary on both
# levels' own netlists and parasitics. With no path timed the timer gives
# 1e30 s, which fails as well.
set path_reports {}
foreach {check min_max slack} [list setup max $setup_slack hold min $hold_slack] {
  if {![string is double -strict $slack] || abs($slack) >= 1.0} {
    puts $out "FAIL no $check path timed"
    lappend failures "no $check path timed"
  } elseif {$slack < 0.0} {
    puts $out [format "FAIL %s slack %.1f ps" $check [expr {$slack * 1e12}]]
    lappend failures [format "%s slack %.1f ps" $check [expr {$slack * 1e12}]]
    append path_reports "failing $check paths\n" [failing_paths $min_max]
  }
}

# clock arrival at each register and macro clock pin, late and early
set sinks [concat [get_pins -quiet [all_registers -clock_pins]] \
  [get_pins -quiet -hierarchical {*/rclk */wclk}]]

# Arrivals are kept by clock and pin name, so that a macro clock pin that is
# also listed as a register clock pin counts once. A pin that no clock
# reaches is kept under an empty clock name.
proc clock_arrivals {sinks} {
  set arrivals {}
  foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      dict set arrivals {} [get_full_name $pin] {}
    }
    foreach clock $clocks {
      dict set arrivals [get_name $clock] [get_full_name $pin] \
        [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  return $arrivals
}
set arrivals [clock_arrivals $sinks]

if {[dict exists $arrivals {}]} {
  set unclocked [dict keys [dict get $arrivals {}]]
  puts $out "[llength $unclocked] register or macro clock pins reached by no clock, such as [lrange $unclocked 0 4]"
  lappend failures "[llength $unclocked] clock pins reached by no clock"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latest -1e9
  set late_first 1e9
  set earliest 1e9
  set early_last -1e9
  set count 0
  set missing 0
  set pins [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : {}}]
  dict for {pin times} $pins {
    lassign $times late early
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) == Inf || abs($early) == Inf} {
      if {[incr missing] <= 5} {
        puts $out "clock $name: no arrival at $pin"
      }
      continue
    }
    incr count
    if {$late > $latest} {
      set latest $late
      set latest_pin $pin
    }
    set late_first [expr {min($late_first, $late)}]
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin $pin
    }
    set early_last [expr {max($early_last, $early)}]
  }
  if {$missing} {
    puts $out "clock $name: $missing clock pins with no arrival"
    lappend failures "clock $name: $missing clock pins with no arrival"
  }
  if {$count == 0} {
    puts $out "clock $name: no register or macro clock pin"
    lappend failures "clock $name: no register or macro clock pin"
    continue
  }

  # skew is the spread of one side's arrivals, so derates do not enter it
  set skew [expr {max($latest - $late_first, $early_last - $earliest)}]
  puts $out [format "clock %s: %d clock pins, insertion %.1f to %.1f ps (late), %.1f to %.1f ps (early), skew %.1f ps" \
    $name $count $late_first $latest $earliest $early_last $skew]
  puts $out "  latest $latest_pin"
  puts $out "  earliest $earliest_pin"
  if {$latest > $insertion_limit} {
    puts $out [format "  FAIL insertion %.1f ps over %.1f" $latest $insertion_limit]
    lappend failures [format "clock %s: insertion %.1f ps" $name $latest]
  }
  if {$skew > $skew_limit} {
    puts $out [format "  FAIL skew %.1f ps over %.1f" $skew $skew_limit]
    lappend failures [format "clock %s: skew %.1f ps" $name $skew]
  }
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $flat_report.paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $flat_report.paths

# Shift must see the tree of func mode at every clock pin. Both take the same
# arcs through the gates, so a difference over the tolerance means that
# scan_en reaches the tree elsewhere.
if {$mode eq "shift"} {
  set tolerance 0.5
  set_case_analysis 0 [get_ports scan_en]
  set func_arrivals [clock_arrivals $sinks]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set shift_pins [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : {}}]
    set func_pins [expr {[dict exists $func_arrivals $name] ? [dict get $func_arrivals $name] : {}}]
    set compared 0
    set differing 0
    set largest 0.0
    foreach pin [lsort -unique [concat [dict keys $shift_pins] [dict keys $func_pins]]] {
      incr compared
      if {![dict exists $shift_pins $pin] || ![dict exists $func_pins $pin]} {
        set pin_difference Inf
      } else {
        set pin_difference 0.0
        foreach shift_time [dict get $shift_pins $pin] func_time [dict get $func_pins $pin] {
          if {![string is double -strict $shift_time] || ![string is double -strict $func_time]
              || abs($shift_time) == Inf || abs($func_time) == Inf} {
            set pin_difference Inf
          } else {
            set pin_difference [expr {max($pin_difference, abs($shift_time - $func_time))}]
          }
        }
      }
      set largest [expr {max($largest, $pin_difference)}]
      if {$pin_difference > $tolerance} {
        incr differing
      }
    }
    puts $out [format "clock %s: %d of %d clock pins within %.1f ps of func mode, largest difference %.1f ps" \
      $name [expr {$compared - $differing}] $compared $tolerance $largest]
    if {$differing != 0} {
      puts $out "  FAIL $differing clock pins differ from func mode"
      lappend failures "clock $name: $differing clock pins differ from func mode"
    }
  }
  puts $out "clock gates with SE set to a don't-care: [llength $gate_scan_enables]"
}

if {$path_reports ne ""} {
  puts $out ""
  puts -nonewline $out $path_reports
}
close $out

puts [exec cat $flat_report]
if {[llength $failures] != 0} {
  puts "FLAT TIMING FAIL: [join $failures {, }]"
  exit 1
}
puts "FLAT TIMING PASS"
