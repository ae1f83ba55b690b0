read_db $::env(IN_DB)
write_def $::env(OUT_DEF)
