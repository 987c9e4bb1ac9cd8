# ==============================================================
# unit_area.tcl
# gatesyn script: cells and registers by unit
# ==============================================================

# The netlist is built as in synth.tcl, but every module keeps its
# boundary after optimization across it, so that each cell is counted
# in the unit that holds it. The totals stay within a few percent of
# the flat build's.
set top     $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use ICGx1_ASAP7_75t_R

set files {}
foreach pattern $::env(SYNTH_FILES) {
  lappend files {*}[lsort [glob $pattern]]
}
set_keep_hierarchy -all -across
read_rtl -top $top -ignore_assertions {*}$files

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Effort by level: the lane maps smaller at high effort, while the
# top keeps the default, at which its lite_clk crossings close.
set effort medium
if {[info exists ::env(SYNTH_EFFORT)]} {
  set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort
report_results > $out_dir/unit_results.txt
report_cell_usage > $out_dir/unit_cells.txt
write_netlist $out_dir/unit.v
