source [file dirname [info script]]/platform.tcl

# Setup ECO on the routed database by threshold swaps alone. A setup miss
# below ECO_SETUP_MARGIN ps on the extracted parasitics is mended by giving
# cells of its data path the faster twin of their master (RVT to LVT, LVT to
# SLVT), beginning at the endpoint's driver and going back to the launching
# flop. The twins share footprint and pin shapes (their layouts differ only
# in the threshold implant), and the database's own swap keeps the nets'
# wires, so nothing is placed or routed again. A swap stands only if the
# endpoint's setup slack grows and every pin of the cell keeps
# ECO_VT_HOLD_MARGIN ps of hold slack (10 unless set). No cell is added,
# removed or moved, and a stage that leaves a miss fails.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
set report $out_dir/5_3_vt.rpt
file delete $report
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin [expr {[info exists ::env(ECO_VT_HOLD_MARGIN)] ? $::env(ECO_VT_HOLD_MARGIN) : 10}]

# A net named as a cell is renamed, as final.tcl does, so that extraction
# finds its parasitics.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
set extract_db $out_dir/5_3_vt_in.odb
write_db $extract_db
exec env IN_DB=$extract_db OUT_SPEF=$out_dir/5_3_vt.spef \
  openroad -no_init -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
file delete $extract_db

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach lib_corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}] $out_dir/5_3_vt.spef
}

proc figures {title} {
  global report corners
  tee -file $report -append "puts {== $title}"
  foreach command {
    {report_worst_slack -max -digits 1}
    {report_tns -max -digits 1}
    {report_worst_slack -min -digits 1}
  } {
    tee -file $report -append $command
  }
  foreach lib_corner $corners {
    foreach which {max min} {
      tee -file $report -append "report_checks -path_delay $which -scenes $lib_corner -format end -group_path_count 5 -digits 1"
    }
  }
}
figures "before the swaps"

proc faster_twin {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base flavour]} {
    return ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]
  }
  return ""
}
proc swap_master {inst_name master_name} {
  set inst [sta::sta_to_db_inst [get_cells $inst_name]]
  if {![$inst swapMaster [[ord::get_db] findMaster $master_name]]} {
    utl::error FLW 97 "$inst_name: no swap to $master_name"
  }
}
proc cell_hold_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -quiet $inst_name/*] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set cells_before [llength [$block getInsts]]
set swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set progress 0
  # The paths are read out as names first: a swap rebuilds the timing
  # graph, and the path objects found before it are then stale. The finder
  # takes its slack bound in the session's unit, ps.
  set misses {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
    set end_inst [get_full_name [[$end pin] instance]]
    set drivers {}
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin is_clock]} {
        break
      }
      set inst_name [get_full_name [$pin instance]]
      if {[$pin is_driver] && $inst_name ne $end_inst} {
        lappend drivers $inst_name
      }
    }
    lappend misses [get_full_name [$end pin]] $drivers
  }
  foreach {end_name drivers} $misses {
    if {[get_property [get_pins $end_name] slack_max] >= $setup_margin} {
      continue
    }
    foreach inst_name $drivers {
      set master [get_property [get_cells $inst_name] ref_name]
      set twin [faster_twin $master]
      if {$twin eq ""} {
        continue
      }
      set setup [get_property [get_pins $end_name] slack_max]
      swap_master $inst_name $twin
      set new_setup [get_property [get_pins $end_name] slack_max]
      set hold [cell_hold_slack $inst_name]
      if {$new_setup <= $setup || $hold < $hold_margin} {
        swap_master $inst_name $master
        tee -file $report -append [list utl::info FLW 92 [format "%s: %s to %s not taken, setup %.1f to %.1f ps, hold %.1f ps" \
          $end_name $inst_name $twin $setup $new_setup $hold]]
        continue
      }
      incr swaps
      incr progress
      tee -file $report -append [list utl::info FLW 93 [format "%s: setup %.1f to %.1f ps, %s to %s" \
        $end_name $setup $new_setup $inst_name $twin]]
      if {$new_setup >= $setup_margin} {
        break
      }
    }
  }
  if {!$progress} {
    break
  }
}

if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 94 "the swaps changed the number of cells"
}
tee -file $report -append [list utl::info FLW 96 "$swaps threshold swaps"]
figures "after the swaps"
set worst [sta::worst_slack_cmd max]
if {$worst * 1e12 < $setup_margin} {
  utl::error FLW 99 [format "setup slack %.1f ps left below the margin of %s ps" [expr {$worst * 1e12}] $setup_margin]
}
write_db $::env(OUT_DB)
