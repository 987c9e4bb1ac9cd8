# ==============================================================
# write_lef.tcl
# Abstract LEF of a block for the level above
# ==============================================================

read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
