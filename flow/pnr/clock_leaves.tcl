# The top's register leaves are delayed to the lanes' register arrival at
# SS and at FF on global-route parasitics. The tree stage balances groups on
# placement estimates at SS only, which left the leaves of one tap's tree
# 75 ps apart and a gated column group 111 ps after the lanes at FF.
# Delay goes behind each leaf's driver, so that a gate's enable keeps the
# timing of the undelayed clock.

source [file dirname [info script]]/platform.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# routed as the global-route stage routes, which then starts afresh, since
# repair after these edits in one session stopped with EST-0104
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
pin_access
global_route -congestion_iterations 100

source [file dirname [info script]]/clock_balance.tcl
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaf_count 0
set leaf_corners {SS FF}
set latency [dict create SS $::env(LANE_LATENCY) FF $::env(LANE_LATENCY_FF)]
# one BUFx4 behind a leaf driver, measured on global-route parasitics
set leaf_step [dict create SS 32.0 FF 18.0]

proc lane_register_arrival {lib_corner} {
  global block latency
  set times {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend times [clock_arrival [get_pins [$inst getName]/clk] clk $lib_corner]
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times] + [dict get $latency $lib_corner]}
}

# mean arrival of each leaf net's flops at each corner
proc leaf_means {} {
  global leaf_corners
  set arrivals [dict create]
  foreach lib_corner $leaf_corners {
    dict set arrivals $lib_corner [flop_arrivals clk $lib_corner]
  }
  set leaves [dict create]
  dict for {iterm time} [dict get $arrivals SS] {
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  set means [dict create]
  dict for {name flops} $leaves {
    foreach lib_corner $leaf_corners {
      set times [lmap flop $flops {dict get [dict get $arrivals $lib_corner] $flop}]
      dict set means $name $lib_corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}

# delay buffers behind the driver of a leaf net
proc delay_leaf {name count} {
  global block leaf_master leaf_count
  set net [$block findNet $name]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set leaf ""
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $leaf_master clock_leaf_delay_[incr leaf_count]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block [$buffer getName]]
    $delayed setSigType CLOCK
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $delayed
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    if {$leaf eq ""} {
      set leaf [$delayed getName]
    }
  }
  return $leaf
}

# the count that brings a leaf nearest to the target at both corners, none
# if it is late at either
proc leaf_delay_count {mean target} {
  global leaf_corners leaf_step
  set best 0
  set best_error ""
  for {set count 0} {$count <= 12} {incr count} {
    set error 0.0
    foreach lib_corner $leaf_corners {
      set offset [expr {[dict get $mean $lib_corner] + $count * [dict get $leaf_step $lib_corner] - [dict get $target $lib_corner]}]
      set error [expr {max($error, abs($offset))}]
    }
    if {$best_error eq "" || $error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

# A BUFx4 at the head of a leaf drives all its flops. One leaf of 17 flops
# spread over 93 um reached them at 84.9 ps of slew at TT, over the clock
# slew limit of 60 ps; on global-route parasitics at SS the same flops saw
# 121.2 ps, and 63.2 ps with a BUFx12 in its place. Where a leaf's flops see
# more than 65 ps at SS on global-route parasitics, its buffer becomes a
# BUFx12, the master of the tree's own leaf drivers, and the next pass
# balances the leaf again.
set leaf_strong_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaf_slew_limit 65.0
proc upsize_slow_leaves {} {
  global block leaf_strong_master leaf_slew_limit
  estimate_parasitics -global_routing
  set slow {}
  set worst_seen 0.0
  foreach inst [$block getInsts] {
    if {![string match clock_leaf_delay_* [$inst getName]] || [[$inst getMaster] getName] eq [$leaf_strong_master getName]} {
      continue
    }
    set worst 0.0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    set worst_seen [expr {max($worst_seen, $worst)}]
    if {$worst > $leaf_slew_limit} {
      lappend slow $inst
    }
  }
  utl::info FLW 91 [format "leaf buffers: worst slew %.1f ps at SS, %d over %.0f ps take %s" \
    $worst_seen [llength $slow] $leaf_slew_limit [$leaf_strong_master getName]]
  if {[llength $slow]} {
    global_route -start_incremental
    foreach inst $slow {
      $inst swapMaster $leaf_strong_master
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/5_1_congestion_leaves.rpt
  }
  return [lmap inst $slow {[[$inst findITerm Y] getNet] getName}]
}

proc leaf_spread {means} {
  global leaf_corners
  set text {}
  foreach lib_corner $leaf_corners {
    set times [lmap {name mean} $means {dict get $mean $lib_corner}]
    lappend text [format "%s %.1f to %.1f ps" $lib_corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  join $text ", "
}

# Delay buffers that the tree stage put ahead of a group come out while its
# latest flop stays within half a step of the target at both corners, and
# the leaves that are then early take delay again. Placement estimates had
# the tree 30 to 100 ps faster than global routing.
proc lane_targets {} {
  global leaf_corners
  set target [dict create]
  foreach lib_corner $leaf_corners {
    dict set target $lib_corner [lane_register_arrival $lib_corner]
  }
  return $target
}

proc remove_delay {buffer} {
  global block
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -global_routing
  worst_slack -max
  set target [lane_targets]
  set arrivals [dict create]
  foreach lib_corner $leaf_corners {
    dict set arrivals $lib_corner [flop_arrivals clk $lib_corner]
  }
  set removed {}
  set groups_seen [dict create]
  foreach inst [$block getInsts] {
    if {![string match clock_delay_* [$inst getName]]} {
      continue
    }
    set flops [flops_below [$inst findITerm A]]
    if {![llength $flops]} {
      continue
    }
    set group "[lindex $flops 0] [llength $flops]"
    if {[dict exists $groups_seen $group]} {
      continue
    }
    dict set groups_seen $group 1
    set late 0
    set early 0
    foreach lib_corner $leaf_corners {
      set times [lmap flop $flops {dict get [dict get $arrivals $lib_corner] $flop}]
      set high [expr {[tcl::mathfunc::max {*}$times] - [dict get $target $lib_corner]}]
      set step [dict get $leaf_step $lib_corner]
      incr late [expr {$high > $step / 2}]
      incr early [expr {$high - $step < -$step / 2}]
    }
    if {$late && !$early} {
      lappend removed $inst
    }
  }
  utl::info FLW 62 [format "lane registers at SS %.1f ps, FF %.1f ps: %d delay buffers of the tree stage removed" \
    [dict get $target SS] [dict get $target FF] [llength $removed]]
  if {![llength $removed]} {
    break
  }
  global_route -start_incremental
  foreach inst $removed {
    remove_delay $inst
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/5_1_congestion_leaves.rpt
}

for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -global_routing
  worst_slack -max
  set target [lane_targets]
  set means [leaf_means]
  set counts [dict create]
  dict for {name mean} $means {
    set count [leaf_delay_count $mean $target]
    if {$count} {
      dict set counts $name $count
    }
  }
  set inserted [tcl::mathop::+ 0 {*}[dict values $counts]]
  utl::info FLW 60 [format "leaves %s, lane registers at SS %.1f ps, FF %.1f ps: %d delay buffers on %d leaves (steps %.1f, %.1f ps)" \
    [leaf_spread $means] [dict get $target SS] [dict get $target FF] $inserted [dict size $counts] \
    [dict get $leaf_step SS] [dict get $leaf_step FF]]
  if {!$inserted} {
    break
  }
  global_route -start_incremental
  set renamed [dict create]
  dict for {name count} $counts {
    dict set renamed $name [delay_leaf $name $count]
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/5_1_congestion_leaves.rpt

  set upsized [upsize_slow_leaves]

  # steps measured on the leaves that took delay, other than those whose
  # buffer was made larger
  estimate_parasitics -global_routing
  worst_slack -max
  set after [leaf_means]
  foreach lib_corner $leaf_corners {
    set added 0.0
    set measured 0
    dict for {name count} $counts {
      set leaf [dict get $renamed $name]
      if {$leaf in $upsized} {
        continue
      }
      if {[dict exists $after $leaf]} {
        set added [expr {$added + [dict get $after $leaf $lib_corner] - [dict get $means $name $lib_corner]}]
        incr measured $count
      } elseif {$lib_corner eq "SS"} {
        set loads [lmap iterm [[$block findNet $leaf] getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        utl::warn FLW 61 "no flop arrival below $leaf: [lrange $loads 0 4]"
      }
    }
    dict set leaf_step $lib_corner [expr {$measured ? max(3.0, $added / $measured) : [dict get $leaf_step $lib_corner]}]
  }
}

# A gate whose enable is short of 40 ps of setup slack takes delay buffers
# from behind it to ahead of it. Its flops keep their arrival and the gate
# closes later. The ingress gate, whose enable comes from the stream ports,
# missed by 37 ps with all its delay behind it. The margin covers the port
# budgets' reference, which moves with the leaves' delay once the
# constraints are read again.
proc gate_delay_ahead {gate} {
  global block leaf_master
  set behind [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$behind getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match clock_delay_* [[[lindex $loads 0] getInst] getName]]} {
    return 0
  }
  remove_delay [[lindex $loads 0] getInst]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$gate getLocation] x y
  set buffer [odb::dbInst_create $block $leaf_master clock_gate_delay_[incr ::gate_delay_count]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block [$buffer getName]]
  $delayed setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $clock_pin connect $delayed
  return 1
}

set gate_delay_count 0
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -global_routing
  set moved 0
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set paths [find_timing_paths -to [get_pins [$inst getName]/ENA] -path_delay max]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < 40.0 && [gate_delay_ahead $inst]} {
      utl::info FLW 63 [format "%s: enable slack %.1f ps, one delay buffer moved ahead of the gate" [$inst getName] [get_property [lindex $paths 0] slack]]
      incr moved
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/5_1_congestion_leaves.rpt
  if {!$moved} {
    break
  }
}

write_db $::env(OUT_DB)
