# The constraints of one mode (SIGNOFF_MODE) as the final database resolves
# them: the port budgets' reference register taken on the extracted
# parasitics at SS, as the sign-off command takes it, and every generated
# value written out, for the hand-off.
source [file dirname [info script]]/platform.tcl

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT_SDC)
