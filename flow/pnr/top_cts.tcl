source [file dirname [info script]]/platform.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the trunk and H-tree run on M6 and M7, so clock wires are estimated at M6
set_wire_rc -clock -layer M6
set_routing_layers -clock M6-M7

# lanes, spine and clock pins
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lanes $inst
  }
}
set spine_y0 0
set spine_y1 [[$block getDieArea] yMax]
foreach lane $lanes {
  set box [$lane getBBox]
  if {[$lane getOrient] eq "R0"} {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  }
}
set spine_centre [expr {($spine_y0 + $spine_y1) / 2}]

# a column is the south and north lane that share a clock pin x
set columns [dict create]
foreach lane $lanes {
  set pin [$lane findITerm clk]
  set box [$pin getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $pin
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4 || [llength [lsort -unique [lmap x $column_x {llength [dict get $columns $x]}]]] != 1} {
  utl::error FLW 40 "lane clock pins do not form four columns of two: [dict map {x pins} $columns {llength $pins}]"
}

# Tree buffers are fixed on the spine row at the spine centre, and
# legalisation moves the cells that they cover.
set centre_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $spine_centre || ([$box yMin] < $spine_centre && [$box yMax] > $spine_centre)} {
    lappend centre_row $row
  }
}
if {![llength $centre_row]} {
  utl::error FLW 41 "no row at the spine centre, y [expr {double($spine_centre) / $dbu}] um"
}

proc place_tree_buffer {name master x} {
  global block centre_row
  set cell [[ord::get_db] findMaster $master]
  set width [$cell getWidth]
  foreach row $centre_row {
    set box [$row getBBox]
    if {$x - $width / 2 >= [$box xMin] && $x + $width / 2 <= [$box xMax]} {
      set site [[$row getSite] getWidth]
      set origin [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
      set inst [odb::dbInst_create $block $cell $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $origin [$box yMin]
      $inst setPlacementStatus FIRM
      return $inst
    }
  }
  utl::error FLW 42 "no spine row holds $name at x [expr {$x / 1000.0}] um"
}

proc connect_driver {inst input_net} {
  global block
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block [$inst getName]]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# clock pins off the trunk, which keeps only the port
set trunk [[$block findBTerm clk] getNet]
set top_sinks {}
foreach iterm [$trunk getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
  } elseif {[$iterm isInputSignal]} {
    lappend top_sinks $iterm
    $iterm disconnect
  }
}

# pin buffer on the rows under the central channel, so that the port's
# weak driver sees only a short wire and the trunk a strong one.
# Trunk and H-tree are SLVT: with LVT the lanes' macros were clocked
# 607 ps after the port at SS, past the 595 ps insertion limit.
set tree_master BUFx16f_ASAP7_75t_SL
set pin_row ""
foreach row [$block getRows] {
  if {[string match clk_pin_row* [$row getName]] &&
      ($pin_row eq "" || [[$row getBBox] yMin] < [[$pin_row getBBox] yMin])} {
    set pin_row $row
  }
}
if {$pin_row eq ""} {
  utl::error FLW 44 "no row under the clk pin for its buffer"
}
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_cell [[ord::get_db] findMaster $tree_master]
set row_box [$pin_row getBBox]
set site [[$pin_row getSite] getWidth]
set pin_buffer [odb::dbInst_create $block $pin_cell clk_pin]
$pin_buffer setOrient [$pin_row getOrient]
$pin_buffer setLocation [expr {[$row_box xMin] + round(double($pin_x - [$pin_cell getWidth] / 2 - [$row_box xMin]) / $site) * $site}] [$row_box yMin]
$pin_buffer setPlacementStatus FIRM
set trunk_net [connect_driver $pin_buffer $trunk]

# a repeater halfway up the trunk, on the central channel's rows
set trunk_y [expr {([$row_box yMin] + $spine_centre) / 2}]
set trunk_row ""
foreach row [$block getRows] {
  if {[string match channel1_row_* [$row getName]] && ($trunk_row eq ""
      || abs([[$row getBBox] yMin] - $trunk_y) < abs([[$trunk_row getBBox] yMin] - $trunk_y))} {
    set trunk_row $row
  }
}
if {$trunk_row eq ""} {
  utl::error FLW 52 "no channel row for the trunk repeater"
}
set trunk_box [$trunk_row getBBox]
set trunk_repeater [odb::dbInst_create $block $pin_cell clk_trunk]
$trunk_repeater setOrient [$trunk_row getOrient]
$trunk_repeater setLocation [expr {[$trunk_box xMin] + round(double($pin_x - [$pin_cell getWidth] / 2 - [$trunk_box xMin]) / $site) * $site}] [$trunk_box yMin]
$trunk_repeater setPlacementStatus FIRM
set trunk_upper [connect_driver $trunk_repeater $trunk_net]

# H-tree: each buffer sits midway between the lane columns that it drives
set column_master BUFx12f_ASAP7_75t_SL
set root [place_tree_buffer clk_root $tree_master [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]]
set root_net [connect_driver $root $trunk_upper]
set tree_nets [list $trunk $trunk_net $trunk_upper $root_net]
# The 204 um from the root to each pair buffer is split by a repeater: at
# global route the whole span took 150 ps against 95 ps estimated.
set root_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
foreach side {west east} first {0 2} {
  set pair_x [expr {([lindex $column_x $first] + [lindex $column_x [expr {$first + 1}]]) / 2}]
  # halfway lies an inner column's buffer, so the repeater stands 4 um towards the root
  set repeater_x [expr {($root_x + $pair_x) / 2 + ($root_x > $pair_x ? 4 : -4) * $dbu}]
  set repeater [place_tree_buffer clk_${side}_repeater $tree_master $repeater_x]
  set repeater_net [connect_driver $repeater $root_net]
  lappend tree_nets $repeater_net
  set pair [place_tree_buffer clk_$side $tree_master $pair_x]
  set pair_net [connect_driver $pair $repeater_net]
  lappend tree_nets $pair_net
  foreach x [lrange $column_x $first [expr {$first + 1}]] {
    set column [place_tree_buffer clk_column[lsearch $column_x $x] $column_master $x]
    set column_net [connect_driver $column $pair_net]
    lappend tree_nets $column_net
    foreach pin [dict get $columns $x] {
      $pin connect $column_net
    }
  }
}

# The clk reset synchroniser is a port register of rst_n, but global
# placement puts it by its pin at the south edge, 150 um from the taps,
# where its leaf came 100 ps after the other port registers. It moves
# beside the taps, and the reset wire from the pin takes repeaters.
proc move_reset_sync {sync_x} {
  global block centre_row
  set sync_y [[lindex $centre_row 0] getBBox]
  set sync_count 0
  foreach inst [$block getInsts] {
    if {[string match u_reset_sync/* [$inst getName]]} {
      $inst setLocation $sync_x [$sync_y yMin]
      $inst setPlacementStatus PLACED
      set sync_x [expr {$sync_x + [[$inst getMaster] getWidth]}]
      incr sync_count
    }
  }
  if {!$sync_count} {
    utl::error FLW 53 "no cell of u_reset_sync"
  }
  utl::info FLW 54 "$sync_count cells of u_reset_sync beside the taps"
}

if {![info exists ::env(SPINE_TAPS)]} {
  # taps beside the root: one for each clock gate and one for the flops
  set tap_x [expr {[lindex [$root getLocation] 0] + [[$root getMaster] getWidth] + 2 * $dbu}]
  set tap_nets {}
  foreach iterm $top_sinks {
    set inst [$iterm getInst]
    set name [expr {[string match ICG* [[$inst getMaster] getName]] ? "clk_tap_[llength $tap_nets]" : "clk_tap_flops"}]
    set tap [$block findInst $name]
    if {$tap eq "NULL"} {
      set tap [place_tree_buffer $name BUFx12f_ASAP7_75t_L $tap_x]
      set tap_x [expr {$tap_x + [[$tap getMaster] getWidth] + $dbu}]
      lappend tap_nets [connect_driver $tap $root_net]
    }
    $iterm connect [[$tap findITerm Y] getNet]
  }
  move_reset_sync [expr {$tap_x + 4 * $dbu}]
} else {
  # With the spine placement the top's units spread along the spine, and
  # from taps beside the root the flops at its ends were 400 um away and
  # arrived 114 ps after the tree stage's target. The plain flops take a
  # tap beside the column buffer nearest them instead, on that column's
  # net. Clock gates keep their taps beside the root: the column nets come
  # about 100 ps after the root net, and a gate's tree spans its unit along
  # the spine (from column taps the gated groups arrived at 500 to 550 ps
  # against a goal of 437.5 ps). The reset synchroniser moves first, beside
  # the root on its west side (the taps stand on its east side), so that
  # its flops take the tap nearest their new place.
  move_reset_sync [expr {[lindex [$root getLocation] 0] - 30 * $dbu}]
  set tap_nets {}
  set tap_next [dict create]
  foreach iterm $top_sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set k 0
    for {set c 1} {$c < 4} {incr c} {
      if {abs([lindex $column_x $c] - $x) < abs([lindex $column_x $k] - $x)} {
        set k $c
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set k root
      set driver $root
      set name clk_tap_[llength $tap_nets]
    } else {
      set driver [$block findInst clk_column$k]
      set name clk_tap_flops_$k
    }
    set tap [$block findInst $name]
    if {$tap eq "NULL"} {
      if {![dict exists $tap_next $k]} {
        dict set tap_next $k [expr {[lindex [$driver getLocation] 0] + [[$driver getMaster] getWidth] + 2 * $dbu}]
      }
      set tap [place_tree_buffer $name BUFx12f_ASAP7_75t_L [dict get $tap_next $k]]
      dict set tap_next $k [expr {[dict get $tap_next $k] + [[$tap getMaster] getWidth] + $dbu}]
      lappend tap_nets [connect_driver $tap [[$driver findITerm Y] getNet]]
    }
    $iterm connect [[$tap findITerm Y] getNet]
  }
}

# Trunk and H-tree get double spacing at the default width, because the
# kit's width table allows no M6 or M7 width between 0.032 and 0.16 um.
create_ndr -name clock_double_spacing -spacing {M6:M7 *2} -width {M1:Pad *1}
foreach net $tree_nets {
  assign_ndr -ndr clock_double_spacing -net [$net getName]
}

# clock nets behind the gates of a root net, which the tree builder only takes when named
proc gated_nets {net} {
  set found [list [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[gated_nets $output]
      }
    }
  }
  return $found
}

# Clock gates are sized up, moved to LVT and held in place. A gate that is
# not fixed is cloned by the tree builder into far clusters, which makes the
# tree above it as slow as the farthest clone.
set pclk_net [[$block findBTerm pclk] getNet]
set register_nets [gated_nets $pclk_net]
foreach net $tap_nets {
  lappend register_nets {*}[gated_nets $net]
}
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set gates {}
foreach name $register_nets {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    $gate swapMaster $gate_master
    $gate setPlacementStatus FIRM
    lappend gates $gate
  }
}

# Register trees of clk from the taps and of pclk from its port. The tree
# builder's own latency balancing looks for clock paths that start on a tap
# net, finds none and warns at every sink, so the trees are balanced below.
# Dummy loads that balanced leaves on placement estimates made the reset
# synchroniser's leaf 100 ps late once routed; leaves are trimmed at global
# route instead.
utl::info FLW 43 "register trees on [llength $register_nets] nets"
suppress_message CTS 179
clock_tree_synthesis \
  -clk_nets [join $register_nets] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 25 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_L \
  -macro_clustering_size 2 \
  -macro_clustering_max_diameter 30 \
  -dont_use_dummy_load \
  -repair_clock_nets

# A gate on a root-level tap is that tap's only sink, which the tree builder
# skips; the wire from the tap beside the root to a column gate 300 um away
# then had a 759 ps slew at global route. Such wires get a repeater every
# 80 um on the straight line from the tap to the gate. They are SLVT,
# since the farthest gated group sets the arrival of every other group.
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set repeater_count 0
foreach net $tap_nets {
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] != 1} {
    continue
  }
  set sink [lindex $sinks 0]
  lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
  lassign [[$sink getInst] getLocation] x1 y1
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / (80.0 * $dbu))}]
  $sink disconnect
  for {set k 1} {$k <= $count} {incr k} {
    set name clk_repeater_[incr repeater_count]
    set repeater [odb::dbInst_create $block $repeater_master $name]
    $repeater setLocation [expr {$x0 + ($x1 - $x0) * $k / ($count + 1)}] [expr {$y0 + ($y1 - $y0) * $k / ($count + 1)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
  }
  $sink connect $net
}
utl::info FLW 48 "$repeater_count repeaters on the taps of distant clock gates"
foreach gate $gates {
  $gate setPlacementStatus PLACED
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file dirname [info script]]/clock_balance.tcl


# the top's flops go to the lanes' register arrival at the first corner,
# after a slack query brings the path search up to date
worst_slack -max
set lane_mean 0
foreach lane $lanes {
  set lane_mean [expr {$lane_mean + [clock_arrival [get_pins [$lane getName]/clk] clk $corner] / [llength $lanes]}]
}
# The goal stops 30 ps short, since global routing moves the tree by tens of
# picoseconds and its stage can only delay the leaves further.
set goal [expr {$lane_mean + $::env(LANE_LATENCY) - 30}]
utl::info FLW 46 [format "lane clock pins at %.1f ps, the top's flops go to %.1f ps" $lane_mean $goal]

# the H-tree is found by what it drives, since repair may have put a
# buffer ahead of its pair buffers
proc drives_lane {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [drives_lane [$load getInst]]} {
      return 1
    }
  }
  return 0
}

if {[info exists ::env(SPINE_TAPS)]} {
  # With taps at the columns no chain is shared: every group of the top's
  # flops, gated or plain, is delayed at its own tap or behind its gate to
  # the goal, or to the latest group if that is later. The groups are the
  # root net's own (its gates' taps, found as the balancing finds them) and
  # the plain-flop tap of each column; the H-tree takes no delay. The first
  # pass puts in at most two buffers a group and measures the step, since
  # the step carried over from the gated nets was 18.8 ps where the groups
  # took 23 ps, which left the earliest groups 57 ps past the target.
  foreach gate [gates_below $root_net] {
    balance [[[$gate getInst] findITerm GCLK] getNet] clk 0
  }
  set points {}
  foreach load [$root_net getITerms] {
    if {![$load isInputSignal] || [drives_lane [$load getInst]]} {
      continue
    }
    set output [[$load getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [gates_below [$output getNet]]]} {
      lappend points {*}[delay_points [$output getNet]]
    } elseif {[llength [flops_below $load]]} {
      lappend points $load
    }
  }
  for {set k 0} {$k < 4} {incr k} {
    set tap [$block findInst clk_tap_flops_$k]
    if {$tap ne "NULL"} {
      lappend points [$tap findITerm A]
    }
  }
  set means [group_means $points clk]
  set target [tcl::mathfunc::max $goal {*}$means]
  for {set pass 0} {$pass < 4} {incr pass} {
    set counts [lmap mean $means {expr {max(0, int(($target - $mean) / $delay_step + 0.3))}}]
    if {$pass == 0} {
      set counts [lmap count $counts {expr {min($count, 2)}}]
    }
    set inserted [tcl::mathop::+ {*}$counts]
    utl::info FLW 49 [format "top flops: %d groups from %.1f to %.1f ps, target %.1f ps, %d delay buffers of %.1f ps" \
      [llength $points] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $inserted $delay_step]
    if {!$inserted} {
      break
    }
    foreach point $points count $counts {
      set inst [$point getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        insert_delay_behind $inst $count
      } else {
        insert_delay $point $count
      }
    }
    set before $means
    set means [group_means $points clk]
    set added 0.0
    foreach old $before new $means count $counts {
      set added [expr {$added + ($count ? $new - $old : 0.0)}]
    }
    set delay_step [expr {max(5.0, $added / $inserted)}]
  }
} else {
  # The groups of the top's flops are first balanced to the latest of them.
  # The rest of the way to the goal is one chain of delay buffers between the
  # root and the taps, which every flop of the top shares: the derates then
  # act only on the short unshared branches, and hold repair between the
  # top's own flops stays small.
  balance $root_net clk 0
  set chain_driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_regs_root]
  lassign [$root getLocation] root_x root_y
  $chain_driver setLocation $root_x $root_y
  $chain_driver setPlacementStatus PLACED
  set regs_net [odb::dbNet_create $block clk_regs_root]
  $regs_net setSigType CLOCK
  # Everything on the root net but the H-tree moves behind the chain.
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![drives_lane [$iterm getInst]]} {
      $iterm disconnect
      $iterm connect $regs_net
    }
  }
  [$chain_driver findITerm A] connect $root_net
  [$chain_driver findITerm Y] connect $regs_net
  for {set pass 0} {$pass < 3} {incr pass} {
    set latest [tcl::mathfunc::max {*}[group_means [delay_points $root_net] clk]]
    set count [expr {max(0, int(($goal - $latest) / $delay_step + 0.3))}]
    utl::info FLW 47 [format "top flops at %.1f ps, shared chain of %d more delay buffers of %.1f ps towards %.1f ps" \
      $latest $count $delay_step $goal]
    if {!$count} {
      break
    }
    insert_delay [$chain_driver findITerm A] $count
    set after [tcl::mathfunc::max {*}[group_means [delay_points $root_net] clk]]
    set delay_step [expr {max(5.0, ($after - $latest) / $count)}]
  }
}
balance $pclk_net pclk 0

# port budgets follow the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# repair at SS for setup and at every corner for hold
detailed_placement
estimate_parasitics -placement
# the stitched chains leave long scan nets unbuffered
repair_design -max_wire_length 150
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 12 -repair_tns 100
detailed_placement
check_placement -verbose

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
if {[llength $corners] > 1} {
  foreach lib_corner $corners {
    foreach which {max min} {
      tee -file $report -append "report_checks -path_delay $which -scenes $lib_corner -format end -digits 1"
    }
  }
}

# clock arrival table
proc arrival_table {} {
  global lanes corners
  puts [format "%-24s %s" "clock arrival, ps" [join [lmap lib_corner $corners {format %22s $lib_corner}] ""]]
  foreach lane [lsort -dictionary [lmap lane $lanes {$lane getName}]] {
    set pin [get_pins $lane/clk]
    puts [format "%-24s %s" $lane/clk [join [lmap lib_corner $corners {format %22.1f [clock_arrival $pin clk $lib_corner]}] ""]]
  }
  puts [format "%-24s %22.1f" "lane registers at $::corner" $::goal]
  foreach clock {clk pclk} {
    set columns {}
    foreach lib_corner $corners {
      set times [lsort -real [dict values [flop_arrivals $clock $lib_corner]]]
      lappend columns [format "%6.1f %6.1f %6.1f" [lindex $times 0] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
    }
    puts [format "%-24s %s" "$clock flops min mean max" [join [lmap column $columns {format %22s $column}] ""]]
  }
}
tee -file $report -append arrival_table

write_db $::env(OUT_DB)
