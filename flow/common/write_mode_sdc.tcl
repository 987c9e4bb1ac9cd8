# ==============================================================
# write_mode_sdc.tcl
# One mode's constraints of a block, as the timer reads them
# ==============================================================

# The committed SDC holds every mode and measures its port budgets from
# the clock tree while it is read. Written back after reading, with the
# tree built, each mode stands alone with its delays as numbers against
# their reference pins.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)
