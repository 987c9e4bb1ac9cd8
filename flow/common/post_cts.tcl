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

# Port buffers
# Repair removes buffers on critical nets, and sign-off wants a buffer
# between every port and the logic, so the buffers that placement put on
# the port nets are held (top_r43 lost the one of m_results_tready).
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
