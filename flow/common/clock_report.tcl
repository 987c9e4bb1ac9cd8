# ==============================================================
# clock_report.tcl
# Clock insertion delay and skew of a routed block
# ==============================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The lanes' own trees count into the top's latency, as their timing
# views give them.
puts "CORNER $::env(ROLE) MODE $::env(SDC_MODE)"
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
