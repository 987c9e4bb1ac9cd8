# ==============================================================
# synth.tcl
# gatesyn script: RTL to a flat mapped netlist
# ==============================================================

set top     $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------
# The slow corner's cells first, since the first file sets the units,
# then the macros' views.
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use ICGx1_ASAP7_75t_R

# --------------------------------------------------------------
# Sources
# --------------------------------------------------------------
set files {}
foreach pattern $::env(SYNTH_FILES) {
  lappend files {*}[lsort [glob $pattern]]
}
read_rtl -top $top -ignore_assertions {*}$files

# Registers keep their names and stay even where they are constant or
# equal to another from reset on, so that the sign-off RTL check can
# pair every flop of the netlist with its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register enables become clock gates. Synthesis ties each new gate's
# test enable low, and the layout's scan step joins it to test mode.
# Registers named in UNGATED_REGISTERS keep an enable multiplexer.
set ungated {}
if {[info exists ::env(UNGATED_REGISTERS)]} {
  set ungated $::env(UNGATED_REGISTERS)
}
if {[llength $ungated] > 0} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -except $ungated
} else {
  set_clock_gating -cells ICGx1_ASAP7_75t_R
}

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# --------------------------------------------------------------
# Build and write
# --------------------------------------------------------------
# Effort by level: the lane maps smaller at high effort, while the
# top keeps the default, at which its lite_clk crossings close.
set effort medium
if {[info exists ::env(SYNTH_EFFORT)]} {
  set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
write_netlist $out_dir/synth.v
