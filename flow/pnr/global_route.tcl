source [file dirname [info script]]/platform.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# layers
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$top_layer 0.25

# The router took the top's trunk and H-tree to M4 and M5, where the lanes'
# clock pins were reached 70 ps later than on M6 and M7. It counts every net
# of the clock network as a clock net and did not converge with all of them
# held to M6 and M7, so the top's clock nets keep to M5 and up, and their
# horizontal spans take M6.
if {[info exists ::env(LANE_LATENCY)]} {
  set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
}

# routing
pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(OUT_DIR)/5_1_congestion.rpt -verbose

# electrical and timing repair on global-route parasitics
estimate_parasitics -global_routing
# The top's long channel wires came out of detailed routing up to 26% over
# their estimated slew, so the top repairs with a larger margin.
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 15}]
repair_design -max_wire_length 150 -slew_margin $slew_margin -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/5_1_congestion_repair.rpt

# Extracted setup came out 6 ps under the global-route estimate on the lane,
# so setup is repaired to a margin.
# The top's input ports missed hold by 8 ps once extracted, so the top
# repairs hold to a larger margin.
estimate_parasitics -global_routing
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 12}]
repair_timing -setup -hold -setup_margin 8 -hold_margin $hold_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/5_1_congestion_timing.rpt

write_db $::env(OUT_DB)

# reports
estimate_parasitics -global_routing
set report $::env(OUT_DIR)/5_1_grt.rpt
file delete $report
foreach command {
  report_design_area
  {report_worst_slack -max -digits 1}
  {report_tns -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout}
  {report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1}
  {report_checks -path_delay min -group_path_count 3 -digits 1}
} {
  tee -file $report -append $command
}
foreach lib_corner $corners {
  foreach which {max min} {
    tee -file $report -append "report_checks -path_delay $which -scenes $lib_corner -format end -digits 1"
  }
}
