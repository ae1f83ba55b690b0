yosys -import

# kit cells as black boxes
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty -lib $lib_dir/asap7sc7p5t_[string map [list % ${flavour}_SS_nldm] $group]
  }
}
read_liberty -lib $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib

read_verilog $::env(NETLIST)
hierarchy -top ahm_lane
setattr -mod -unset keep_hierarchy
flatten

proc count {selection} {
  lindex [tee -q -s result.string select -count {*}$selection] 0
}

# registers whose D input revision B changes
foreach name $::env(REGISTERS) {
  if {![count ahm_lane/c:$name]} {
    error "no register $name in $::env(NETLIST)"
  }
}
select -set changed {*}[lmap name $::env(REGISTERS) {string cat ahm_lane/c:$name}]

# The cone of their D pins stops at registers, clock gates and macros, so
# that its inputs are nets that revision A has too, found there by the name
# of their register or port.
select -set stops ahm_lane/t:DFF* ahm_lane/t:ICG* %u ahm_lane/t:fakeregfile* %u
select -set cone @changed %ci1:+\[D\] @changed %d
set size 0
while {[set grown [count @cone]] != $size} {
  set size $grown
  select -set cone @cone %ci1 @stops %d
}
select -set sources @cone %ci1 @stops %i

# the cone alone, with its registers and the registers that feed it
delete ahm_lane/t:* @cone @changed %u @sources %u %d
setattr -set keep 1 @changed
opt_clean
tee -o $::env(REPORT) stat
write_verilog -noattr $::env(CONE)
