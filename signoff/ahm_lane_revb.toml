include = "signoff/ahm_lane.limits.toml"
design = "designs/ahm_lane_revb.json"
patience = 2

# Revision B's lane is revision A's routed lane with the ECO applied, and
# these are the files that the ECO writes.
[files]
synth = "build/revb/ahm_lane/synth/1_synth.v"
odb = "build/revb/ahm_lane/final/ahm_lane.odb"
gds = "build/revb/ahm_lane/final/ahm_lane.gds"

# Outline, pins and clock tree stay as routed in revision A, whose final
# database the ECO copies to its start. The floor's five flops join the
# tree's existing leaves, so they are new sinks. Standard cells are not frozen
# in place, because the ECO removes the gates that it replaces in the update
# register's input, and the goal below bounds what it adds or moves.
[frozen]
start = "build/revb/ahm_lane/eco/start.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["floor_sampled*"]
reason = "the floor is sampled once a snapshot in five new flops, which join existing clock leaves and scan chains"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 150

[[mode]]
name = "func"
sdc = ["constraints/ahm_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahm_lane.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/sram/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

# Lane budgets are the top's share of each registered boundary path. The
# derivation is beside the delays in the lane's constraints.
[[timing.port]]
name = ["rst_n", "lane_wake", "snap_*", "cfg_*", "out_*"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_en is low in functional use"

[[coverage.exclude]]
module = "ahm_reciprocal"
text = ["product_total[33:31] != 3'd0"]
reason = "q0 u + 2^14 stays below 2^30 for every normalised mantissa (the largest q over all 2^15 mantissas is 32766), so the saturation of q is never taken"
