# ==============================================================
# post_cts.tcl
# Port budgets against the built tree, then repair
# ==============================================================

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built. The flow drops SDC_FILE before
# this step, so the constraints come back by their own variable.
set ::clock_tree_built 1
read_sdc $::env(SDC_ORIGINAL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
