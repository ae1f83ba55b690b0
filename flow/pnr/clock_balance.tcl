# Mean of early and late arrival of the rising clock edge at a pin, in ps.
# The corner and clock of a path are read from its tag.
proc clock_arrival {pin clock corner} {
  global corners
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene path_clock]
          && $path_clock eq $clock && ($scene eq $corner || [llength $corners] == 1)} {
        lappend [expr {$side eq "min" ? "early" : "late"}] [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $early] || ![llength $late]} {
    utl::error FLW 44 "no $clock arrival at [get_full_name $pin] at $corner"
  }
  expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}
}

# arrival at every flop of a clock, by odb pin; the slack query brings the
# path search up to date
proc flop_arrivals {clock corner} {
  worst_slack -max
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set arrivals $iterm [clock_arrival $pin $clock $corner]
    }
  }
  return $arrivals
}

# flop clock pins below a clock pin, through buffers and clock gates
proc flops_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    return [list $iterm]
  }
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set flops {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] in {A CLK}} {
      lappend flops {*}[flops_below $load]
    }
  }
  return $flops
}

# clock gate pins below a net, through buffers only
proc gates_below {net} {
  set gates {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] ni {A CLK}} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $load
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend gates {*}[gates_below [[$inst findITerm Y] getNet]]
    }
  }
  return $gates
}

# points where a delay moves one group of flops: each clock gate, and each
# buffer or flop whose tree holds no clock gate
proc delay_points {net} {
  set points {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] ni {A CLK}} {
      continue
    }
    set inst [$load getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
        && [llength [gates_below [$output getNet]]]} {
      lappend points {*}[delay_points [$output getNet]]
    } elseif {[llength [flops_below $load]]} {
      lappend points $load
    }
  }
  return $points
}

proc insert_delay {iterm count} {
  global block delay_master
  lassign [[$iterm getInst] getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set net [$iterm getNet]
    set name clock_delay_[incr ::delay_count]
    set buffer [odb::dbInst_create $block $delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
  }
}

# Delay for a clock gate goes behind it, so that its enable keeps the hold
# margin of the undelayed clock. Ahead of the gate, the enable from a flop
# on a plain leaf missed hold by 3 ps at FF.
proc insert_delay_behind {gate count} {
  global block delay_master
  set output [$gate findITerm GCLK]
  lassign [$gate getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set net [$output getNet]
    set name clock_delay_[incr ::delay_count]
    set buffer [odb::dbInst_create $block $delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block $name]
    $delayed setSigType CLOCK
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $delayed
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
  }
}

proc group_means {points clock} {
  global corner
  estimate_parasitics -placement
  set arrivals [flop_arrivals $clock $corner]
  lmap point $points {
    set times [lmap flop [flops_below $point] {dict get $arrivals $flop}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
  }
}

# Each group of flops below a clock net is delayed to the latest group, and
# at least to the goal. Gated nets are balanced first, so that a gate moves
# as one group. The step of a delay buffer is measured after each pass.
proc balance {net clock goal} {
  global delay_step
  foreach gate [gates_below $net] {
    balance [[[$gate getInst] findITerm GCLK] getNet] $clock 0
  }
  set points [delay_points $net]
  if {[llength $points] < 2 && $goal == 0} {
    return
  }
  set means [group_means $points $clock]
  set target [tcl::mathfunc::max $goal {*}$means]
  for {set pass 0} {$pass < 4} {incr pass} {
    set counts [lmap mean $means {expr {max(0, int(($target - $mean) / $delay_step + 0.3))}}]
    set inserted [tcl::mathop::+ {*}$counts]
    utl::info FLW 45 [format "%s: %d groups from %.1f to %.1f ps, target %.1f ps, %d delay buffers of %.1f ps" \
      [$net getName] [llength $points] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $inserted $delay_step]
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
    set means [group_means $points $clock]
    set added 0.0
    foreach old $before new $means count $counts {
      set added [expr {$added + ($count ? $new - $old : 0.0)}]
    }
    set delay_step [expr {max(5.0, $added / $inserted)}]
  }
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_count 0
set delay_step 25.0
