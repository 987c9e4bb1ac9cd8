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

# Paths between clk and lite_clk take any skew between their pins
# from their slack.
if {[llength [get_clocks -quiet lite_clk]]} {
  foreach {from to} {clk lite_clk lite_clk clk} {
    foreach delay {max min} {
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -format end -digits 1
    }
  }
}
