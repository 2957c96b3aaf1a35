# ----------------------------------------------------------------------
# placed_def.tcl   Placed database written out as DEF
# ----------------------------------------------------------------------

read_db $::env(IN_DB)
write_def $::env(OUT_DEF)
