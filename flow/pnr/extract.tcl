source [file dirname [info script]]/platform.tcl

# Extraction reorders the wires and drops the router's patches, so it runs
# in a session of its own that writes no database.
read_db $::env(IN_DB)

# The technology LEF gives the cuts no resistance. These are the platform's
# via figures (its setRC.tcl, in ohms), without which a net with many vias
# read 320 ps of slew where it had 336.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
