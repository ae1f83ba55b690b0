source [file dirname [info script]]/scan_rules.tcl

set failures 0
set items 0

proc result {ok item detail} {
  global failures items
  incr items
  if {$ok} {
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr failures
  }
}

proc finish {} {
  global failures items
  puts "floorplan check: $items items, $failures failed"
  exit [expr {$failures > 0}]
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

proc is_physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# follows buffers back from a pin to the port that drives it
proc driving_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the flop whose SI or the port that a chain net reaches, through buffers
proc chain_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads port:[$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend loads $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
      }
    }
  }
  return $loads
}

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level ni {lane top}} {
  result 0 inputs "LEVEL must be lane or top, not '$level'"
  finish
}
foreach variable {FLOORPLAN_DB PLACE_DB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    result 0 inputs "$variable missing"
    finish
  }
}
result 1 inputs "$::env(PLACE_DB)"

# starting utilisation, from the floorplan with taps left out
proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set block [open_block $::env(FLOORPLAN_DB)]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set area 0.0
foreach inst [$block getInsts] {
  if {![is_physical $inst]} {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set starting [expr {100.0 * $area / $core_area}]

# The outlines have stood fixed since the RTL freeze, so a netlist change
# moves the utilisation and not the die.
set outline [dict get {lane {193.104 146.070} top {816.048 331.020}} $level]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
result [expr {abs($die_x1 - $die_x0 - [lindex $outline 0]) < 1e-3 && abs($die_y1 - $die_y0 - [lindex $outline 1]) < 1e-3}] \
  outline [format "die %.3f x %.3f um (%.3f x %.3f)" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] {*}$outline]
if {$level eq "lane"} {
  result [expr {$starting >= 45.0 && $starting <= 65.0}] utilisation [format "starting %.1f%% (45 to 65)" $starting]
} else {
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [um [[$row getBBox] dx]] * [um [[$row getBBox] dy]]}]
  }
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  result 1 utilisation [format "starting %.1f%% of the spine rows" [expr {100.0 * ($area - $macro_area) / $row_area}]]
}

# the placed design
set block [open_block $::env(PLACE_DB)]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

set macros {}
set cells {}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![is_physical $inst]} {
    lappend cells $inst
  }
  if {$level eq "lane" || ![$master isBlock]} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set reference [expr {$level eq "lane" ? $core_area : $row_area}]
result 1 placed [format "%d cells, utilisation %.1f%% with taps and repair buffers" \
  [llength $cells] [expr {100.0 * $placed_area / $reference}]]

# macros
set rotated {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend rotated "[$inst getName] [$inst getOrient]"
  }
}
result [expr {[llength $rotated] == 0}] "macro rotation" \
  [expr {[llength $rotated] ? "rotated by 90: [join $rotated {, }]" : "no macro rotated by 90"}]

set overlapping {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [lindex $macros $i]
  set box [box_um [$a getBBox]]
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    lappend overlapping "[$a getName] outside the core"
  }
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [lindex $macros $j]
    if {[overlaps $box [box_um [$b getBBox]]]} {
      lappend overlapping "[$a getName] on [$b getName]"
    }
  }
}
result [expr {[llength $overlapping] == 0}] "macro overlap" \
  [expr {[llength $overlapping] ? [join $overlapping {, }] : "[llength $macros] macros inside the core, none overlapping"}]

if {$level eq "lane"} {
  set weights [lsearch -all -inline -regexp [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : ""}}] .]
  set small [lsearch -all -inline -regexp [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? $inst : ""}}] .]
  result [expr {[llength $weights] == 8 && [llength $small] == 4}] "macro count" \
    "[llength $weights] weight, [llength $small] 64x64"

  # weight columns face the array between them
  set misses {}
  set centre [expr {($core_x0 + $core_x1) / 2}]
  set west_x1 {}
  set east_x0 {}
  foreach inst $weights {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {abs($x0 - $core_x0) < 1.0} {
      lappend west_x1 $x1
      if {[$inst getOrient] ne "MY"} {
        lappend misses "[$inst getName] [$inst getOrient] in the west column"
      }
    } else {
      lappend east_x0 $x0
      if {[$inst getOrient] ne "R0"} {
        lappend misses "[$inst getName] [$inst getOrient] in the east column"
      }
      if {$x1 > $centre + 0.25 * ($core_x1 - $core_x0)} {
        lappend misses "[$inst getName] not beside the array"
      }
    }
  }
  if {[llength $west_x1] != 4 || [llength [lsort -unique $west_x1]] != 1} {
    lappend misses "west column holds [llength $west_x1] macros on [llength [lsort -unique $west_x1]] edges"
  }
  if {[llength $east_x0] != 4 || [llength [lsort -unique $east_x0]] != 1} {
    lappend misses "east column holds [llength $east_x0] macros on [llength [lsort -unique $east_x0]] edges"
  }
  result [expr {[llength $misses] == 0}] "weight columns" \
    [expr {[llength $misses] ? [join $misses {, }] : "west MY at the core edge, east R0, pins towards the array"}]

  set misses {}
  set heights {}
  foreach inst $small {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ne "R0" || abs($x1 - $core_x1) > 1.0} {
      lappend misses "[$inst getName] [$inst getOrient] at x [format %.2f $x1]"
    }
    lappend heights [list [$inst getName] $y0]
  }
  set order [lmap pair [lsort -real -decreasing -index 1 $heights] {lindex $pair 0}]
  if {![string match *u_ring_* [lindex $order 0]] || ![string match *u_ring_* [lindex $order 1]]} {
    lappend misses "ring macros not northmost ([join $order {, }])"
  }
  result [expr {[llength $misses] == 0}] "east macros" \
    [expr {[llength $misses] ? [join $misses {, }] : "R0 on the east edge, ring macros at the north"}]

  # no standard cell within the halo of a macro
  set halo 1.0
  set intruders {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach cell $cells {
      if {[overlaps $keep_out [box_um [$cell getBBox]]]} {
        lappend intruders [$cell getName]
      }
    }
  }
  result [expr {[llength $intruders] == 0}] "macro halo" \
    [expr {[llength $intruders] ? "[llength $intruders] cells within $halo um of a macro: [lrange $intruders 0 4]" : "no cell within $halo um of a macro"}]
} else {
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "ahm_lane" && [regexp {^u_lane([0-7])$} [$inst getName] -> index]} {
      dict set lanes $index $inst
    }
  }
  result [expr {[dict size $lanes] == 8 && [llength $macros] == 8}] "lane count" \
    "[dict size $lanes] lanes named u_lane0 to u_lane7, [llength $macros] macros"

  # south row R0, north row MX, lane k under lane k + 4
  set misses {}
  for {set k 0} {$k < 8 && [dict size $lanes] == 8} {incr k} {
    set inst [dict get $lanes $k]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set expected [expr {$k < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      lappend misses "u_lane$k [$inst getOrient], not $expected"
    }
    dict set boxes $k [list $x0 $y0 $x1 $y1]
  }
  set channels {}
  set south_channel {0 0}
  set north_channel {0 0}
  if {[dict size $lanes] == 8} {
    for {set k 0} {$k < 4} {incr k} {
      lassign [dict get $boxes $k] sx0 sy0 sx1 sy1
      lassign [dict get $boxes [expr {$k + 4}]] nx0 ny0 nx1 ny1
      if {abs($sx0 - $nx0) > 1e-3} {
        lappend misses "u_lane$k and u_lane[expr {$k + 4}] not in one column"
      }
      if {$k > 0} {
        set channel [expr {$sx0 - [lindex [dict get $boxes [expr {$k - 1}]] 2]}]
        lappend channels [format %.2f $channel]
        if {$channel <= 0 || $channel > 12.0 + 1e-6} {
          lappend misses "channel west of u_lane$k is [format %.2f $channel] um"
        }
      }
    }
    set south_channel [list [lindex [dict get $boxes 1] 2] [lindex [dict get $boxes 2] 0]]
    set north_channel [list [lindex [dict get $boxes 5] 2] [lindex [dict get $boxes 6] 0]]
    set spine_y0 [lindex [dict get $boxes 0] 3]
    set spine_y1 [lindex [dict get $boxes 4] 1]
    if {$spine_y1 - $spine_y0 < 30.0 - 1e-6} {
      lappend misses "spine [format %.2f [expr {$spine_y1 - $spine_y0}]] um"
    }
  }
  result [expr {[llength $misses] == 0}] "lane placement" \
    [expr {[llength $misses] ? [join $misses {, }] : "south R0, north MX, channels [join $channels {, }] um"}]

  # Every unit's cell in the spine, none in a channel or a margin: the
  # architecture's floorplan gives the channels to routing, power and
  # buffers. A buffer or inverter that the flow inserted (port buffers at
  # their pins, wire repeaters, repair, hold and clock buffers: a name whose
  # last part synthesis did not give, which names its cells _N_ and its
  # flops *_reg) may stand outside the spine; every other cell outside it
  # is a miss, and so is any cell over a lane.
  set intruders {}
  set buffers 0
  if {[dict size $lanes] == 8} {
    foreach cell $cells {
      lassign [box_um [$cell getBBox]] x0 y0 x1 y1
      if {$y0 >= $spine_y0 - 1e-6 && $y1 <= $spine_y1 + 1e-6} {
        continue
      }
      set name [$cell getName]
      set leaf [lindex [split $name /] end]
      set inserted [expr {![string match {_*} $leaf] && ![string match {*_reg} $leaf]}]
      if {$inserted && [regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
        incr buffers
      } else {
        lappend intruders $name
      }
    }
  }
  result [expr {[dict size $lanes] == 8 && [llength $intruders] == 0}] "spine" \
    [expr {[llength $intruders] ? "[llength $intruders] unit cells outside the spine: [lrange $intruders 0 4]" : "every unit cell in the spine; $buffers inserted buffers in the channels and margins"}]
}

# pins
set misses {}
set sides {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misses "$name unplaced"
    continue
  }
  lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  if {abs($y1 - $die_y1) < 1e-3} {
    set side north
  } elseif {abs($y0 - $die_y0) < 1e-3} {
    set side south
  } elseif {abs($x0 - $die_x0) < 1e-3} {
    set side west
  } else {
    set side east
  }
  dict lappend sides $side $name
  set x [expr {($x0 + $x1) / 2}]
  if {$level eq "lane"} {
    if {$side ne "north"} {
      lappend misses "$name on the $side edge"
    }
    if {$name eq "clk" && abs($x - ($die_x0 + $die_x1) / 2) > 1.0} {
      lappend misses "clk [format %.2f $x] um from the west edge, not at the centre"
    }
  } else {
    if {[regexp {^(s_axis_|scan_|clk$|rst_n$)} $name]} {
      set expected south
      set channel $south_channel
    } elseif {[regexp {^(m_axis_|irq$|pclk$|presetn$|psel$|penable$|pwrite$|paddr|pwdata|prdata|pready$|pslverr$)} $name]} {
      set expected north
      set channel $north_channel
    } else {
      set expected none
      set channel {0 0}
    }
    if {$side ne $expected} {
      lappend misses "$name on the $side edge"
    } elseif {$x < [lindex $channel 0] || $x > [lindex $channel 1]} {
      lappend misses "$name at [format %.2f $x] um, outside the central channel"
    }
  }
}
set counts [join [lmap {side names} $sides {format "%s %d" $side [llength $names]}] {, }]
result [expr {[llength $misses] == 0}] "pin sides" \
  [expr {[llength $misses] ? "[llength $misses] misplaced: [lrange $misses 0 4]" : $counts}]

# routing layers, and supply pins on the level's own supply layer
set tech [[$block getDataBase] getTech]
set max_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set max_clock [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
set limit [expr {$level eq "lane" ? "M6" : "M7"}]
set supply_layer [expr {$level eq "lane" ? "M6" : "M9"}]
set misses {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne $supply_layer} {
        lappend misses "[$bterm getName] on [$layer getName]"
      } elseif {!$supply && [$layer getRoutingLevel] > [[$tech findLayer $limit] getRoutingLevel]} {
        lappend misses "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set misses [lsort -unique $misses]
result [expr {$max_signal eq $limit && $max_clock eq $limit && [llength $misses] == 0}] "routing layers" \
  [expr {[llength $misses] ? "[llength $misses] pins off their layers: [lrange $misses 0 4]" : "signal and clock up to $max_signal (limit $limit), supply pins on $supply_layer"}]

# scan flops
set plain {}
set kept 0
set scan_flops {}
set off_enable {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    if {[driving_port [$inst findITerm SE]] ne "scan_en"} {
      lappend off_enable [$inst getName]
    }
    continue
  }
  if {![is_flop $inst]} {
    continue
  }
  if {[is_synchroniser $inst]} {
    incr kept
  } elseif {![is_scan_flop $inst]} {
    lappend plain [$inst getName]
  } else {
    lappend scan_flops $inst
    if {[driving_port [$inst findITerm SE]] ne "scan_en"} {
      lappend off_enable [$inst getName]
    }
  }
}
result [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] "scan flops" \
  [expr {[llength $plain] ? "[llength $plain] plain flops: [lrange $plain 0 4]" : "[llength $scan_flops] scan flops, $kept synchroniser flops kept"}]
result [expr {[llength $off_enable] == 0}] "scan enable" \
  [expr {[llength $off_enable] ? "[llength $off_enable] not on scan_en: [lrange $off_enable 0 4]" : "every scan flop and clock gate on scan_en"}]

# chains, once stitched
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  result 1 "scan chains" "not stitched yet"
} else {
  set misses {}
  set lengths {}
  set visited [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    if {$level eq "top" && $chain < 16} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {1} {
      set loads [chain_loads $net]
      set flops [lsearch -all -inline -not -glob $loads port:*]
      set ports [lsearch -all -inline -glob $loads port:*]
      if {[llength $flops] == 1 && [llength $ports] == 0} {
        set flop [lindex $flops 0]
        if {[dict exists $visited $flop]} {
          lappend misses "chain $chain loops at [$flop getName]"
          break
        }
        dict set visited $flop $chain
        incr length
        set net [[$flop findITerm QN] getNet]
      } else {
        set end [join $ports]
        if {[llength $flops] != 0} {
          lappend misses "chain $chain forks after $length flops"
        }
        break
      }
    }
    if {$end ne "port:scan_out\[$chain\]"} {
      lappend misses "chain $chain ends at '$end'"
    }
    dict set lengths $chain $length
  }
  set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
  if {$unchained} {
    lappend misses "$unchained scan flops on no chain"
  }
  set spread [expr {[dict size $lengths] ? [tcl::mathfunc::max {*}[dict values $lengths]] - [tcl::mathfunc::min {*}[dict values $lengths]] : 0}]
  if {$level eq "lane" && $spread > 1} {
    lappend misses "chains differ by $spread flops"
  }
  result [expr {[llength $misses] == 0 && [dict size $lengths] > 0}] "scan chains" \
    [expr {[llength $misses] ? [join $misses {, }] : [join [lmap {chain length} $lengths {format "%d: %d" $chain $length}] {, }]}]
}

finish
