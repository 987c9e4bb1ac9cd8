# ==============================================================
# failing_paths.tcl
# laypnr hook: failing paths by register after placement
# ==============================================================

# The list goes beside the flow's reports, worst first, so that long
# paths can be traced back to their RTL registers.
report_failing_paths -format tsv -max_count 200 \
  -file $::env(REPORTS_DIR)/failing_paths.tsv
