# ==============================================================
# extract.tcl
# Parasitics of a routed block at one corner
# ==============================================================

read_db $::env(ODB)

define_process_corner -ext_model_index 0 $::env(ROLE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
