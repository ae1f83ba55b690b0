# The router took the top's trunk and H-tree to M4 and M5, where they were
# 70 ps slower than on M6 and M7. Only the nets with the tree's rule stay
# clock nets through this stage, and they are routed on M6 and M7.
proc release_clock_nets {} {
  global tree_nets other_clock_nets
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_double_spacing"} {
      lappend tree_nets $net
    } else {
      $net setSigType SIGNAL
      lappend other_clock_nets $net
    }
  }
}

proc route_tree_high {} {
  global tree_nets top_layer
  release_clock_nets
  set_routing_layers -signal M2-$top_layer -clock M6-$top_layer
  utl::info FLW 53 "[llength $tree_nets] tree nets routed on M6 and $top_layer"
}

# The top's tree was balanced on placement estimates short of the lanes'
# register arrival. Its groups are now delayed to that arrival as global
# routing gives it.
source [file dirname [info script]]/clock_balance.tcl
proc trim_to_lanes {} {
  global corner
  set ::balance_parasitics -global_routing
  set ::delay_prefix clock_trim
  set ::block [ord::get_db_block]
  set block $::block
  estimate_parasitics -global_routing
  worst_slack -max
  set lanes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set lane_mean 0
  foreach lane $lanes {
    set lane_mean [expr {$lane_mean + [clock_arrival [get_pins [$lane getName]/clk] clk $corner] / [llength $lanes]}]
  }

  set goal [expr {$lane_mean + $::env(LANE_LATENCY)}]
  utl::info FLW 51 [format "lane clock pins at %.1f ps at global route, the top's flops go to %.1f ps" $lane_mean $goal]
  trim [$block findNet clk_regs_root] clk $goal

  # The repair below stopped on the incremental routes' parasitics
  # (EST-0104), so the block is routed again in full.
  release_clock_nets
  global_route -congestion_iterations 100 -congestion_report_file $::env(OUT_DIR)/5_1_congestion_trim.rpt
}
