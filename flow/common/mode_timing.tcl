# ==============================================================
# mode_timing.tcl
# Slack of one layout in one mode and corner
# ==============================================================

# One session per mode, because each mode reads the constraints anew.
# LIBS lists one corner's Liberty files, macros included. A routed
# layout brings its extracted parasitics in SPEF.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# Behind a built tree, port budgets count from the mean clock arrival.
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
puts [format "MODE %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
  $::env(SDC_MODE) $setup_wns $setup_tns $hold_wns $hold_tns]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
