source [file dirname [info script]]/platform.tcl

read_db $::env(PLACE_DB)

# write_timing_model counts a port's driving cell into every arc, so the
# views are written without it and the top adds its own drivers
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_sdc $::env(SDC)

source $platform_dir/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name ahm_lane_$corner -cell_name ahm_lane $::env(VIEWS_DIR)/ahm_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/ahm_lane.lef
}
