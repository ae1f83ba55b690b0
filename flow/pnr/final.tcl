source [file dirname [info script]]/platform.tcl

read_db $::env(IN_DB)
set design [[ord::get_db_block] getName]

# cells added after the power grid (repair, tree and hold buffers, fillers)
# take their supply pins from the grid's connection rules
global_connect

# A net named as a cell, such as the output of a hand-placed tree buffer,
# cannot stand beside it in Verilog, so such nets are renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# the database and its DEF before extraction, which drops the router's patches
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/$design.v

# parasitics, with the platform's via resistances (see extract.tcl)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef

# reports at each corner in both modes
check_antennas
set report $out_dir/$design.rpt
file delete $report
tee -file $report -append report_design_area
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  foreach lib_corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}] $out_dir/$design.spef
  }
  foreach lib_corner $corners {
    tee -file $report -append "puts {mode $mode corner $lib_corner}"
    foreach which {max min} {
      tee -file $report -append "report_checks -path_delay $which -scenes $lib_corner -format end -digits 1"
    }
  }
  foreach command {
    {report_tns -max -digits 1}
    {report_clock_skew -setup -digits 1}
    {report_clock_skew -hold -digits 1}
  } {
    tee -file $report -append $command
  }
  tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout}
  tee -file $report -append {report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1}
  tee -file $report -append {report_checks -path_delay min -group_path_count 3 -digits 1}
}
