source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/scan_rules.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_of_output {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# drops a driver that is left with no load, as the tie cell of an unused scan_out is
proc remove_if_unloaded {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set input [$driver findITerm A]
    set upstream [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    if {$upstream ne "NULL"} {
      remove_if_unloaded $upstream
    }
  }
  odb::dbNet_destroy $net
}

# flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![is_synchroniser $inst]} {
    dict lappend domains [clock_source $inst] $inst
  }
}

# chains of one clock share its flops west to east, and each chain runs
# north and south in stripes so that it starts and ends near the pins
set stripe [expr {round(6.0 * $dbu)}]

# flops in stripes of 6 um, north and south in turn
proc serpentine {members} {
  global stripe
  set x0 [tcl::mathfunc::min {*}[lmap inst $members {lindex [$inst getLocation] 0}]]
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set column [expr {($x - $x0) / $stripe}]
    set key [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $key $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# With SCAN_ORDER=clock_net, the flops of each clock net (the clock itself,
# or the output of one clock gate) follow each other, west to east by the
# nets' mean place. Consecutive flops then share their clock path down to
# the gate or the tree below it, and the early and late derates of the
# shift path's hold check act only on the short branches they do not share.
# The nets run out from the chain's pins and back on each side, taking every
# other net on the way out and the rest on the way back, so that the chain
# starts and ends at the nets nearest its pins.
proc clock_net_order {flops pin_x} {
  set nets [dict create]
  foreach inst $flops {
    dict lappend nets [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set west {}
  set east {}
  foreach {net members} $nets {
    set mean [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [$inst getLocation] 0}]] / [llength $members]}]
    if {$mean < $pin_x} {
      lappend west [list [expr {$pin_x - $mean}] $net]
    } else {
      lappend east [list [expr {$mean - $pin_x}] $net]
    }
  }
  set ordered {}
  foreach side [list $west $east] {
    set out {}
    set back {}
    foreach entry [lsort -real -index 0 $side] {
      if {[llength $out] == [llength $back]} {
        lappend out [lindex $entry 1]
      } else {
        set back [linsert $back 0 [lindex $entry 1]]
      }
    }
    foreach net [concat $out $back] {
      lappend ordered {*}[serpentine [dict get $nets $net]]
    }
  }
  return $ordered
}

proc pin_x {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set by_clock_net [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "clock_net"}]
foreach {clock flops} $domains {
  set chains {}
  foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] chain chain_clock
    if {$chain_clock eq $clock} {
      lappend chains $chain
    }
  }
  if {[llength $chains] == 0} {
    utl::error FLW 20 "[llength $flops] scan flops on clock '$clock' have no chain"
  }

  if {$by_clock_net} {
    set chain [lindex $chains 0]
    set flops [clock_net_order $flops [expr {([pin_x "scan_in\[$chain\]"] + [pin_x "scan_out\[$chain\]"]) / 2}]]
  } else {
    set flops [lsort -integer -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  }
  set count [llength $flops]
  set share [llength $chains]
  for {set part 0} {$part < $share} {incr part} {
    set chain [lindex $chains $part]
    set first [expr {$part * $count / $share}]
    set last [expr {($part + 1) * $count / $share - 1}]
    set members [lrange $flops $first $last]

    set ordered [expr {$by_clock_net ? $members : [serpentine $members]}]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $input connect $net
    }
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}}] {}]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      set net [net_of_output [[lindex $loads 0] findITerm Y]]
    } elseif {[llength $loads] == 0} {
      # an unread port has no buffer: the chain start gets one
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_in_buffer_$chain"]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
      [$buffer findITerm Y] connect $net
    }
    # each QN feeds the next SI, so the shifted data inverts at every stage
    foreach inst $ordered {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set net [net_of_output [$inst findITerm QN]]
    }

    # the port keeps its output buffer, which loses the tie cell behind it
    set old [$output getNet]
    set driver [expr {$old ne "NULL" ? [$old getFirstOutput] : "NULL"}]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
    } else {
      # a port tied in the RTL has no buffer: the chain end gets one at the pin
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$chain"]
      set pin_box [$output getBBox]
      set core [$block getCoreArea]
      set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin_box xMin]))}]
      set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin_box yMin]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      if {$old ne "NULL"} {
        $output disconnect
      }
      set port_net [odb::dbNet_create $block "scan_out_$chain"]
      $output connect $port_net
      [$buffer findITerm Y] connect $port_net
    }
    if {$old ne "NULL"} {
      remove_if_unloaded $old
    }
    utl::info FLW 21 "scan chain $chain on $clock: [llength $ordered] flops"
  }
}

# Global placement draws a port's buffer towards its far end, which left
# the wire from the buffer to the pin unbuffered. Each scan port's buffer
# goes to its pin, and the tree stage legalises it and repairs the wire
# behind it.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, ([$box xMin] + [$box xMax] - $width) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, ([$box yMin] + [$box yMax] - $height) / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

write_db $::env(OUT_DB)
