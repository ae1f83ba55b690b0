source [file dirname [info script]]/platform.tcl

# Timing and slew ECO on the routed database. Only new and changed cells are
# legalised, and only the nets whose pins changed or moved lose their wires,
# so the router's incremental pass leaves the rest of the wiring as it was.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
set report $out_dir/5_3_eco.rpt
file delete $report
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

proc figures {title} {
  global report corners
  tee -file $report -append "puts {== $title}"
  foreach command {
    {report_worst_slack -max -digits 1}
    {report_tns -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout}
  } {
    tee -file $report -append $command
  }
  foreach lib_corner $corners {
    foreach which {max min} {
      tee -file $report -append "report_checks -path_delay $which -scenes $lib_corner -format end -group_path_count 5 -digits 1"
    }
  }
}

proc read_parasitics {spef} {
  global corners
  foreach lib_corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}] $spef
  }
}

# extracted parasitics, from a session of its own
exec env IN_DB=$::env(IN_DB) OUT_SPEF=$out_dir/5_3_eco_before.spef \
  openroad -no_init -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $out_dir/5_3_eco_before.spef
figures "before the ECO"

# cells, masters and places, and the pins of each net, before
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$top_layer 0.25
global_route -start_incremental

# edits, on the extracted parasitics of every net they leave alone

# With ECO_CLOCK_SLEW (ps at the first corner), a clock net with a single
# sink whose slew there is over it takes a repeater, the trunk's SLVT
# master, two thirds of the way from its driver to the sink. At the top the
# wires from the tree's repeaters to some column gates ran 134 um and gave
# 101 ps at SS.
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set clock_repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] != 1 || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set sink [lindex $sinks 0]
    set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      lappend slow [list $net $sink [get_property $pin slew_max]]
    }
  }
  set count 0
  foreach entry $slow {
    lassign $entry net sink slew
    lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
    lassign [[$sink getInst] getLocation] x1 y1
    set repeater [odb::dbInst_create $block $clock_repeater clock_eco_repeater_[incr count]]
    $repeater setLocation [expr {$x0 + 2 * ($x1 - $x0) / 3}] [expr {$y0 + 2 * ($y1 - $y0) / 3}]
    $repeater setPlacementStatus PLACED
    set far [odb::dbNet_create $block [$repeater getName]]
    $far setSigType CLOCK
    $sink disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far
    $sink connect $far
    utl::info FLW 92 [format "%s/%s: clock slew %.1f ps, repeater %s" [[$sink getInst] getName] [[$sink getMTerm] getName] $slew [$repeater getName]]
  }
}

repair_design -slew_margin 10 -cap_margin 10
# Only what misses is repaired. With both corners in one session the lane
# read hold misses on 55 endpoints that sign-off, one corner at a time, did
# not see, and the hold buffers that mended them left neighbouring pins
# without access (DRT-1231), so a level can leave hold out (ECO_HOLD=0).
# ECO_HOLD_MARGIN keeps some hold margin on the extracted parasitics.
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
if {[info exists ::env(ECO_HOLD)] && !$::env(ECO_HOLD)} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
} else {
  repair_timing -setup -hold -setup_margin 0 -hold_margin $eco_hold_margin -repair_tns 100
}

# legalisation of new and changed cells only
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    lappend changed $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of the nets whose pins changed, moved or took another master
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} {
      continue
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
set removed [expr {[dict size $before] - [llength [lmap inst [$block getInsts] {
  expr {[dict exists $before [$inst getName]] ? 1 : [continue]}}]]}]
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 66 [format "ECO: %d cells new or changed, %d moved, %d removed, %d nets to route again" \
  [llength $changed] $moved $removed [dict size $touched]]
global_route -end_incremental

# With EDIT_ONLY the stage ends here and eco_route.tcl routes the database in
# sessions of their own. At the top, each of four routing attempts in this
# session stopped with DRT-1231, while the lane's revision B ECO routed in a
# fresh session after one such stop.
if {[info exists ::env(EDIT_ONLY)]} {
  write_db $::env(OUT_DB)
  exit
}

# The router can find a pin beside the changes without an access point
# (DRT-1231); the nets of its cell lose their wires too and the router runs
# again.
# The error itself carries only its number, so the pin is read from the
# router's log.
for {set attempt 1} {1} {incr attempt} {
  set route_log $out_dir/5_3_eco_route_$attempt.log
  if {![catch {tee -file $route_log [list detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1]} message]} {
    break
  }
  set channel [open $route_log]
  set found [regexp {Pin (\S+) does not have access point} [read $channel] -> pin_name]
  close $channel
  if {$attempt == 4 || !$found} {
    error $message
  }
  # the log prints the escaped name that the database holds
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "$message: no instance for the pin $pin_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 67 "attempt $attempt: the nets of [$inst getName] routed again for the pin $pin_name"
}

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(OUT_DB)

# the result, extracted in a session of its own
exec env IN_DB=$::env(OUT_DB) OUT_SPEF=$out_dir/5_3_eco.spef \
  openroad -no_init -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
read_parasitics $out_dir/5_3_eco.spef
figures "after the ECO"
