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

# The top's port budgets take their reference register when the constraints
# are read. Read before any parasitics, they took a register 14 ps later at
# SS than the one that sign-off takes on extracted parasitics, so the ingress
# paths' hold was repaired against too late a reference (sign-off -20.2 ps).
# The top reads them again here, so that the reference comes from the
# global-route parasitics.
if {[info exists ::env(LANE_LATENCY)]} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
# The top's long channel wires came out of detailed routing up to 26% over
# their estimated slew, so the top repairs with a larger margin.
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 15}]
repair_design -max_wire_length 150 -slew_margin $slew_margin -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/5_1_congestion_repair.rpt

# Extracted setup came out 6 ps under the global-route estimate on the lane,
# so setup is repaired to a margin.
estimate_parasitics -global_routing
# The top's ingress paths came out of detailed routing 17 ps under their
# global-route hold slack. A hold margin of 25 ps for every path found 9,845
# endpoints (against 771 at 12 ps) and its repair had not finished after
# 25 minutes, so only the stream and ready inputs take more margin
# (INPUT_HOLD_MARGIN): their minimum input delay is lowered by it for the
# repair and the constraints are read again after it.
if {[info exists ::env(INPUT_HOLD_MARGIN)]} {
  set_input_delay {*}[at_mean_arrival clk] -min -$::env(INPUT_HOLD_MARGIN) \
    [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready}]
}
repair_timing -setup -hold -setup_margin 8 -hold_margin 12 -repair_tns 100
if {[info exists ::env(INPUT_HOLD_MARGIN)]} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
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
