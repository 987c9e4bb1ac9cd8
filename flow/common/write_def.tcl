# ==============================================================
# write_def.tcl
# Database to DEF, for OpenROAD and sign-off
# ==============================================================

read_db $::env(ODB)
write_def $::env(DEF)
