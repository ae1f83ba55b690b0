if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clk
set clk_period [expr {$mode eq "shift" ? 10000.0 : 1017.25}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
set pclk_period 10000.0
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# modes
if {$mode eq "func"} {
  # functional mode: chains hold, clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift mode: every flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
}

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The lanes' timing views give their inputs no slew limit, and one scan input
# routed to a lane 400 um away reached it with a 1.9 ns slew at global route.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# snapshot ingress
set ingress [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast}]
set_input_delay {*}$at_clk -max 410 $ingress
set_input_delay {*}$at_clk -min 0 $ingress
set_output_delay {*}$at_clk -max 410 [get_ports s_axis_tready]
set_output_delay {*}$at_clk -min 0 [get_ports s_axis_tready]

# report stream and interrupt
set_input_delay {*}$at_clk -max 560 [get_ports m_axis_tready]
set_input_delay {*}$at_clk -min 0 [get_ports m_axis_tready]
set report [get_ports {m_axis_tvalid m_axis_tdata* irq}]
set_output_delay {*}$at_clk -max 560 $report
set_output_delay {*}$at_clk -min 0 $report

# apb
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$at_pclk -max 5000 $apb_inputs
set_input_delay {*}$at_pclk -min 0 $apb_inputs
set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$at_pclk -max 5000 $apb_outputs
set_output_delay {*}$at_pclk -min 0 $apb_outputs

# Scan chains 0 to 16 hold clk flops and chain 17 the pclk flops. scan_en
# reaches clock gates and flops of both clocks, so it has a delay on each.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set clk_scan_budget [expr {0.2 * $clk_period}]
set pclk_scan_budget [expr {0.2 * $pclk_period}]
set_input_delay {*}$at_clk -max $clk_scan_budget [concat [get_ports scan_en] $clk_scan_in]
set_input_delay {*}$at_clk -min 0 [concat [get_ports scan_en] $clk_scan_in]
set_output_delay {*}$at_clk -max $clk_scan_budget $clk_scan_out
set_output_delay {*}$at_clk -min 0 $clk_scan_out
set_input_delay {*}$at_pclk -max $pclk_scan_budget -add_delay [get_ports {scan_en scan_in[17]}]
set_input_delay {*}$at_pclk -min 0 -add_delay [get_ports {scan_en scan_in[17]}]
set_output_delay {*}$at_pclk -max $pclk_scan_budget [get_ports {scan_out[17]}]
set_output_delay {*}$at_pclk -min 0 [get_ports {scan_out[17]}]

if {$mode eq "func"} {
  # In functional use the chains hold and carry no data: nothing is timed
  # from the chain inputs, and the chain outputs keep only their hold checks.
  set_false_path -from [concat $clk_scan_in [get_ports {scan_in[17]}]]
  set_false_path -setup -to $clk_scan_out
  set_false_path -setup -to [get_ports {scan_out[17]}]
}

if {$mode eq "flow"} {
  # The flow leaves scan_en free so that hold repair sees the shift paths,
  # and each of its delays times only its own clock's gates and flops.
  # scan_en and the chain ends move only in shift, whose 10 ns period the
  # shift mode times, so their setup is not repaired at the functional period.
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
  set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -to [get_ports scan_out*]
}

# rst_n is asserted asynchronously and must reach the reset synchroniser, the
# ready and valid outputs that it gates and every clk register within two edges
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asserted asynchronously and must reach the pclk side within one pclk period
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Every crossing between clk and pclk is bounded by one clk period, which is
# less than the two edges that its synchroniser adds before the data is used.
set crossing_bound 1017

# the request enters the clk side through its three-flop synchroniser
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_cells u_registers/u_request_sync/stage*]
set_false_path -hold -from [get_clocks pclk] -to [get_cells u_registers/u_request_sync/stage*]

# the holding registers are loaded with the request and read once it is seen
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb_slave/hold_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_apb_slave/hold_*] -to [get_clocks clk]

# the acknowledge enters the pclk side through its three-flop synchroniser
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_apb_slave/u_acknowledge_sync/stage*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_apb_slave/u_acknowledge_sync/stage*]

# read data and error are loaded with the acknowledge and taken once it is seen
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_registers/read_data* u_registers/read_error*}] -to [get_clocks pclk]
set_false_path -hold -from [get_cells {u_registers/read_data* u_registers/read_error*}] -to [get_clocks pclk]

# the clk side's reset state enters the pclk side through its three-flop synchroniser
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_apb_slave/u_clk_reset_sync/stage*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_apb_slave/u_clk_reset_sync/stage*]
