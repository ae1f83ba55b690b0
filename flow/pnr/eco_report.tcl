source [file dirname [info script]]/platform.tcl

read_db $::env(IN_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach lib_corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}] $::env(SPEF)
}

# the changed registers' inputs, and the worst paths of the block
set report $::env(REPORT)
file delete $report
set endpoints [get_pins $::env(REPORT_PINS)]
foreach lib_corner $corners {
  tee -file $report -append "puts {corner $lib_corner}"
  foreach which {max min} {
    tee -file $report -append "report_checks -path_delay $which -scenes $lib_corner -to {$endpoints} -group_path_count 10 -format end -digits 1"
    tee -file $report -append "report_checks -path_delay $which -scenes $lib_corner -format end -digits 1"
  }
}
tee -file $report -append "report_checks -path_delay max -to {$endpoints} -fields {slew capacitance fanout} -digits 1"
tee -file $report -append "report_checks -path_delay min -to {$endpoints} -digits 1"
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout}
