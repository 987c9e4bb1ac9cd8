# ==============================================================
# write_views.tcl
# Abstract and one corner's timing view of a block
# ==============================================================

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which would hide hold misses at the top.
# The SDC is read with SDC_VIEWS set, so it names no driving cell,
# which would otherwise be counted into every arc.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ROLE) $::env(LIB_OUT)
