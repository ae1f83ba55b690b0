source [file dirname [info script]]/platform.tcl

# Clock arrival spread of the top's registers, by threshold swaps on the
# tree's delay buffers, on the routed database after its ECO.
#
# The top balances its registers to the lanes' mean register arrival, and
# the lanes' registers lie within the same band, so the spread of the top's
# own register clock arrivals at SS is the block's flat skew at SS. The top
# of the restart rule left routing at 101.0 ps there (463.8 ps at the
# ingress credit flops, 564.8 ps at the merge store of column 2, behind nine
# delay buffers), against a limit of 100 ps.
#
# While the latest register's late arrival lies more than CLOCK_SPREAD_PS
# after the earliest register's, a delay buffer (clock_delay_*) on the
# latest register's clock path, the one nearest its clock gate first, takes
# the faster twin of its master (RVT to LVT, LVT to SLVT). The twins share
# footprint and pin shapes, and the database's own swap keeps the nets'
# wires, so nothing is placed or routed again. A swap stands only if the
# registers behind the buffer keep CLOCK_HOLD_MARGIN ps of hold slack on
# their outputs (their launch comes earlier) and CLOCK_SETUP_MARGIN ps of
# setup slack on their inputs (their capture comes earlier). The stage fails
# where the spread stays over its bound.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set report $out_dir/clock_spread.rpt
file delete $report
set spread_bound $::env(CLOCK_SPREAD_PS)
set hold_margin $::env(CLOCK_HOLD_MARGIN)
set setup_margin $::env(CLOCK_SETUP_MARGIN)

# A net named as a cell is renamed, as final.tcl does, so that extraction
# finds its parasitics.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
set extract_db $out_dir/clock_spread_in.odb
write_db $extract_db
exec env IN_DB=$extract_db OUT_SPEF=$out_dir/clock_spread.spef \
  openroad -no_init -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
file delete $extract_db

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach lib_corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}] $out_dir/clock_spread.spef
}

# the top's own register clock pins of clk (the lanes and any macro are
# blocks, left out)
set sinks {}
set registers [dict create]
set clk_pin_of [dict create]
foreach pin [get_pins [all_registers -clock_pins]] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict set registers [$inst getName] 1
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk" in $clocks} {
    lappend sinks [get_full_name $pin]
    dict set clk_pin_of [$inst getName] [get_full_name $pin]
  }
}
if {[llength $sinks] == 0} {
  utl::error FLW 70 "no register clock pin of clk"
}

# late arrivals; with both corners loaded the late figure is the slow one's
proc spread {} {
  global sinks
  set latest -1e9
  set earliest 1e9
  foreach name $sinks {
    set late [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $late]} {
      utl::error FLW 71 "$name: no clock arrival"
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin $name
    }
    if {$late < $earliest} {
      set earliest $late
      set earliest_pin $name
    }
  }
  return [list [expr {$latest - $earliest}] $latest_pin $latest $earliest_pin $earliest]
}

# the cells that drive a pin's clock, from the pin back to the clock port
proc clock_path_cells {pin_name} {
  set cells {}
  set pin [get_pins $pin_name]
  while {1} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      break
    }
    set inst [get_cells -of_objects $drivers]
    set name [get_full_name $inst]
    lappend cells $name
    # a buffer's one input, a clock gate's clock input
    set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
    if {[llength $inputs] != 1} {
      set inputs [get_pins -quiet $name/CLK]
    }
    if {[llength $inputs] != 1} {
      break
    }
    set pin [lindex $inputs 0]
  }
  return $cells
}

# the registers behind a tree cell, through buffers, inverters and clock
# gates
proc registers_behind {inst_name} {
  global registers
  set found {}
  set todo [list $inst_name]
  while {[llength $todo]} {
    set todo [lassign $todo name]
    foreach out [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set load_name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $registers $load_name]} {
          lappend found $load_name
        } elseif {[regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
          lappend todo $load_name
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc worst_slacks {registers} {
  set hold 1e9
  set setup 1e9
  foreach name $registers {
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
          set hold [expr {min($hold, $slack)}]
        }
      } elseif {$direction eq "input" && ![get_property $pin is_clock]} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
          set setup [expr {min($setup, $slack)}]
        }
      }
    }
  }
  return [list $hold $setup]
}

proc faster_twin {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base flavour]} {
    return ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]
  }
  return ""
}
proc swap_master {inst_name master_name} {
  set inst [sta::sta_to_db_inst [get_cells $inst_name]]
  if {![$inst swapMaster [[ord::get_db] findMaster $master_name]]} {
    utl::error FLW 72 "$inst_name: no swap to $master_name"
  }
}

proc figures {title} {
  global report
  lassign [spread] width latest_pin latest earliest_pin earliest
  tee -file $report -append [list puts [format "== %s: register clock spread %.1f ps at the late corner, %s %.1f ps to %s %.1f ps" \
    $title $width $earliest_pin $earliest $latest_pin $latest]]
  foreach command {
    {report_worst_slack -max -digits 1}
    {report_worst_slack -min -digits 1}
  } {
    tee -file $report -append $command
  }
}
figures "before the swaps"

set cells_before [llength [$block getInsts]]
set swaps 0
set refused [dict create]
while {1} {
  lassign [spread] width latest_pin latest
  if {$width <= $spread_bound} {
    break
  }
  # the delay buffers of the latest register's path, its clock gate's side first
  set candidate ""
  foreach inst_name [clock_path_cells $latest_pin] {
    if {![string match clock_delay_* $inst_name] || [dict exists $refused $inst_name]} {
      continue
    }
    set master [get_property [get_cells $inst_name] ref_name]
    set twin [faster_twin $master]
    if {$twin ne ""} {
      set candidate $inst_name
      break
    }
  }
  if {$candidate eq ""} {
    break
  }
  set behind [registers_behind $candidate]
  swap_master $candidate $twin
  lassign [worst_slacks $behind] hold setup
  set new_latest [get_property [get_pins $latest_pin] arrival_max_rise]
  if {$hold < $hold_margin || $setup < $setup_margin || $new_latest >= $latest} {
    swap_master $candidate $master
    dict set refused $candidate 1
    tee -file $report -append [list utl::info FLW 73 [format "%s to %s not taken: %s from %.1f to %.1f ps, hold %.1f ps, setup %.1f ps behind it" \
      $candidate $twin $latest_pin $latest $new_latest $hold $setup]]
    continue
  }
  incr swaps
  tee -file $report -append [list utl::info FLW 74 [format "%s to %s: %s from %.1f to %.1f ps; %d registers behind it, hold %.1f ps, setup %.1f ps" \
    $candidate $twin $latest_pin $latest $new_latest [llength $behind] $hold $setup]]
}

# With PORT_EARLY_PS and PORT_LATE_PS, the registers on the paths from and
# to the top's ports (of clk, the lanes left out) are brought within those
# bounds of their mean late arrival, early and late: the register farthest
# outside takes a threshold twin on a cell of its clock path, the one
# nearest the register first, a slower twin (SLVT to LVT, LVT to RVT) where
# it is early and a faster one where it is late. Sign-off holds these
# registers within 5% of the period (50.9 ps) of their mean at every corner,
# and reads an early register at its early arrival: on the top of the
# restart rule it read the report arbiter's store[1][11] 55.6 ps before the
# mean at SS, where this stage's late arrivals put it 33.1 ps before theirs.
# A swap stands only if the register moves towards the mean, the spread
# above stays within its bound, and no pin that it moves, on the side that it
# makes worse (the registers behind the cell, and the cell's own inputs, a
# clock gate's enable) goes below CLOCK_HOLD_MARGIN ps of hold slack or
# PORT_SETUP_MARGIN ps (CLOCK_SETUP_MARGIN unless set) of setup slack unless
# it was there before and gets at most 0.1 ps worse: a hold miss left behind a leaf
# before the stage (one the ECO did not mend) does not bar every swap on
# that leaf. The stage fails where a register stays outside.
# the registers at the ends of the timed paths from the top's input ports
# and at the starts of those to its output ports, in the mode read (func:
# scan_en held at 0, so the scan ports time nothing), as the clock pins of
# clk
proc port_registers {} {
  global clk_pin_of
  set found [dict create]
  foreach port [get_ports -quiet *] {
    if {[llength [get_clocks -quiet [get_name $port]]]} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set side endpoint
    } elseif {$direction eq "output"} {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint]
      set side startpoint
    } else {
      continue
    }
    foreach path $paths {
      set pin [get_property $path $side]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
      if {[dict exists $clk_pin_of $name]} {
        dict set found [dict get $clk_pin_of $name] 1
      }
    }
  }
  return [dict keys $found]
}

# the register farthest outside its bound from the mean late arrival: an
# early one beyond PORT_EARLY_PS, a late one beyond PORT_LATE_PS; the
# deviation is returned as a share of its bound (over 1 is outside)
proc port_deviation {pins} {
  global port_early port_late
  set times {}
  foreach name $pins {
    set late [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $late]} {
      utl::error FLW 78 "$name: no clock arrival"
    }
    lappend times $late
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst 0.0
  set worst_share 0.0
  set worst_pin ""
  foreach name $pins time $times {
    set offset [expr {$time - $mean}]
    set share [expr {$offset < 0 ? -$offset / $port_early : $offset / $port_late}]
    if {$share > $worst_share} {
      set worst $offset
      set worst_share $share
      set worst_pin $name
    }
  }
  return [list $worst $worst_pin $mean $worst_share]
}

proc slower_twin {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} $master_name -> base flavour]} {
    return ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]
  }
  return ""
}

# hold and setup slack at each pin that a clock swap on a port register's
# path moves: with a later clock (late 1) the registers' data inputs for hold
# and outputs for setup, with an earlier one the other way round; and the
# swapped cell's own inputs, a clock gate's enable, whose setup and hold times
# change with the twin. Returns a dict of pin -> {hold setup}.
proc moved_slacks {registers late inst_name} {
  set table [dict create]
  foreach name $registers {
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
      set direction [get_property $pin direction]
      if {$direction eq "input" && [get_property $pin is_clock]} {
        continue
      }
      if {($direction eq "input") == $late} {
        set property slack_min
        set kind hold
      } elseif {$direction eq "input" || $direction eq "output"} {
        set property slack_max
        set kind setup
      } else {
        continue
      }
      set slack [get_property $pin $property]
      if {[string is double -strict $slack]} {
        dict set table [get_full_name $pin] $kind $slack
      }
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    foreach {property kind} {slack_min hold slack_max setup} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack]} {
        dict set table [get_full_name $pin] $kind $slack
      }
    }
  }
  return $table
}

# the worst hold and setup slack after a swap among the pins that it leaves
# below their margin and makes worse than before (by more than 0.1 ps); 1e9
# where there is none. A miss that was there before the swap and that the
# swap does not deepen does not refuse it.
proc new_misses {before after hold_margin setup_margin} {
  set hold 1e9
  set setup 1e9
  dict for {pin kinds} $after {
    dict for {kind slack} $kinds {
      set margin [expr {$kind eq "hold" ? $hold_margin : $setup_margin}]
      set old 1e9
      if {[dict exists $before $pin $kind]} {
        set old [dict get $before $pin $kind]
      }
      if {$slack < $margin && $slack < $old - 0.1} {
        set $kind [expr {min([set $kind], $slack)}]
      }
    }
  }
  return [list $hold $setup]
}

proc miss_text {slack} {
  return [expr {$slack < 1e9 ? [format "%.1f ps" $slack] : "none"}]
}

set port_swaps 0
set port_check [expr {[info exists ::env(PORT_EARLY_PS)] && [info exists ::env(PORT_LATE_PS)]}]
if {$port_check} {
  set port_early $::env(PORT_EARLY_PS)
  set port_late $::env(PORT_LATE_PS)
  set port_setup_margin [expr {[info exists ::env(PORT_SETUP_MARGIN)] ? $::env(PORT_SETUP_MARGIN) : $setup_margin}]
  set port_pins [port_registers]
  if {![llength $port_pins]} {
    utl::error FLW 79 "no port register of clk"
  }
  lassign [port_deviation $port_pins] worst worst_pin mean share
  tee -file $report -append [list utl::info FLW 80 [format "%d port registers of clk, mean arrival %.1f ps, %s %+.1f ps from it" \
    [llength $port_pins] $mean $worst_pin $worst]]
  set port_refused [dict create]
  while {$share > 1.0} {
    set candidate ""
    foreach inst_name [clock_path_cells $worst_pin] {
      if {[dict exists $port_refused $inst_name]} {
        continue
      }
      set master [get_property [get_cells $inst_name] ref_name]
      set twin [expr {$worst < 0 ? [slower_twin $master] : [faster_twin $master]}]
      if {$twin ne ""} {
        set candidate $inst_name
        break
      }
    }
    if {$candidate eq ""} {
      break
    }
    set behind [registers_behind $candidate]
    set late [expr {$worst < 0}]
    set before [moved_slacks $behind $late $candidate]
    swap_master $candidate $twin
    lassign [new_misses $before [moved_slacks $behind $late $candidate] $hold_margin $port_setup_margin] hold setup
    lassign [spread] width
    set new_time [get_property [get_pins $worst_pin] arrival_max_rise]
    lassign [port_deviation $port_pins] new_worst new_worst_pin new_mean new_share
    if {$hold < 1e9 || $setup < 1e9 || $width > $spread_bound
        || abs($new_time - $new_mean) >= abs($worst)} {
      swap_master $candidate $master
      dict set port_refused $candidate 1
      tee -file $report -append [list utl::info FLW 81 [format "%s to %s not taken: %s %+.1f to %+.1f ps from the mean, new hold miss %s, new setup miss %s, spread %.1f ps" \
        $candidate $twin $worst_pin $worst [expr {$new_time - $new_mean}] [miss_text $hold] [miss_text $setup] $width]]
      continue
    }
    incr port_swaps
    tee -file $report -append [list utl::info FLW 82 [format "%s to %s: %s %+.1f to %+.1f ps from the mean; %d registers behind it, no new miss" \
      $candidate $twin $worst_pin $worst [expr {$new_time - $new_mean}] [llength $behind]]]
    lassign [list $new_worst $new_worst_pin $new_mean $new_share] worst worst_pin mean share
  }
}

if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 75 "the swaps changed the number of cells"
}
tee -file $report -append [list utl::info FLW 76 "$swaps threshold swaps for the spread, $port_swaps for the port registers"]
figures "after the swaps"
lassign [spread] width
if {$width > $spread_bound} {
  utl::error FLW 77 [format "register clock spread %.1f ps left over the bound of %s ps" $width $spread_bound]
}
if {$port_check} {
  lassign [port_deviation $port_pins] worst worst_pin mean share
  tee -file $report -append [list puts [format "== port registers: %s %+.1f ps from the mean arrival %.1f ps" $worst_pin $worst $mean]]
  if {$share > 1.0} {
    utl::error FLW 83 [format "port register %s %+.1f ps from the mean, outside the bounds of -%s and +%s ps" $worst_pin $worst $port_early $port_late]
  }
}
write_db $::env(OUT_DB)
