yosys -import

# The RTL as synthesis elaborated it, taken through the generic steps of
# flow/synth/synth.tcl and no further: clock gating, flop mapping, ABC and
# everything after them are what the proof checks.
read_rtlil $::env(CHECKPOINT)
hierarchy -check -top ahm_lane

synth -top ahm_lane -run :check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
techmap -map $::env(FLOW_HOME)/platforms/asap7/yoSys/cells_latch_L.v
splitnets
yosys rename -wire -suffix _reg t:*DFF*

keep_hierarchy
foreach name $::env(SYNTH_FLATTEN_MODULES) {
  setattr -mod -unset keep_hierarchy "$name\$*"
}
flatten
opt -full -purge

# Synthesis runs these per module after mapping the flops, before ABC sees
# any undefined bit.
opt
setundef -zero

setattr -mod -unset keep_hierarchy
flatten
opt_clean
write_rtlil $::env(OUT)
