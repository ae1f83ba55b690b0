source [file dirname [info script]]/platform.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M5
# and M6, so it is estimated at M5.
set_wire_rc -clock -layer M5

# macro clock pins off the tree build
# Left on the net, the macros get a tree of their own, clocked well ahead of
# the flops, and hold repair runs away.
set macro_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  dict set macro_nets [$inst getName] [[[$inst findITerm rclk] getNet] getName]
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}

# Clock gates are mapped at their smallest size. The root gate drives the
# whole gated tree and the others up to 175 flops each, so they are sized up
# before the tree is built around them.
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set size [expr {[$inst getName] eq "u_root_gate/u_icg" ? "ICGx5_ASAP7_75t_L" : "ICGx3_ASAP7_75t_L"}]
  $inst swapMaster [$db findMaster $size]
}

# clock tree
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -repair_clock_nets

# leaf nets of each macro's former net
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
          lappend queue [$output getNet]
        }
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        set has_flop 1
      }
    }
    if {$has_flop} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Each macro gets a buffer of its own beside the nearest leaf buffer, on
# that buffer's input net. Its two clock pins take 50 fF, which would slow
# a leaf that also drives flops by some 150 ps.
set macro_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set leaves_of [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [dict get $macro_nets [$inst getName]]
  if {![dict exists $leaves_of $name]} {
    set leaves [leaf_nets [$block findNet $name]]
    if {![llength $leaves]} {
      utl::error FLW 30 "clock net $name has no leaf net with flops"
    }
    dict set leaves_of $name $leaves
  }
  set pin_box [[$inst findITerm rclk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best "NULL"
  set best_distance 0
  foreach net [dict get $leaves_of $name] {
    lassign [[driver_of $net] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [driver_of $best]
  set source [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_[string map {/ _ . _} [$inst getName]]"]
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block "clknet_macro_[string map {/ _ . _} [$inst getName]]"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $net
  }
  utl::info FLW 31 "[$inst getName] clocked by [$buffer getName] beside [$leaf_buffer getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um from the pin"
}
global_connect

# port budgets follow the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# repair at SS for setup and at every corner for hold
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
# the stitched chains leave long scan nets unbuffered
repair_design -max_wire_length 150
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 12 -repair_tns 100
detailed_placement
check_placement -verbose

write_db $::env(OUT_DB)

# reports
estimate_parasitics -placement
set report $::env(OUT_DIR)/4_cts.rpt
file delete $report
foreach command {
  report_design_area
  {report_clock_min_period}
  {report_clock_skew -setup -digits 1}
  {report_clock_skew -hold -digits 1}
  {report_clock_latency -digits 1}
  {report_worst_slack -max -digits 1}
  {report_tns -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout}
  {report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1}
  {report_checks -path_delay min -group_path_count 3 -digits 1}
} {
  tee -file $report -append $command
}
foreach lib_corner $corners {
  foreach which {max min} {
    tee -file $report -append "report_checks -path_delay $which -scenes $lib_corner -format end -digits 1"
  }
}
