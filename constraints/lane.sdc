# ==============================================================
# lane.sdc
# Lane partition constraints, all modes
# ==============================================================

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------
# SDC_MODE names the sign-off mode. The layout flow uses "all": the
# functional clock with no case analysis, so that repair sees the paths
# of every mode, shift hold among them.
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift capture mbist all}} {
  error "lane.sdc: SDC_MODE $sdc_mode is none of func, shift, capture, mbist, all"
}

# --------------------------------------------------------------
# Core clock
# --------------------------------------------------------------
set clk_period 909
if {$sdc_mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# --------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# --------------------------------------------------------------
# Test controls
# --------------------------------------------------------------
# test_mode comes from the TAP and scan_enable from the tester. Both
# stand still within a mode, and the MBIST engines run with test_mode
# low, so mbist is timed like func.
if {$sdc_mode in {func mbist}} {
  # functional modes: no scan shift, clock gates and resets as in use
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_enable]
}
if {$sdc_mode eq "shift"} {
  # shift: chains shift through the scan inputs of every flop
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_enable]
}
if {$sdc_mode eq "capture"} {
  # capture: at-speed launch and capture through the functional paths
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_enable]
}

# --------------------------------------------------------------
# Port electrical environment
# --------------------------------------------------------------
# Timing views for the top are written with SDC_VIEWS set, because a
# driving cell on the clock port would be counted into every arc.
if {![info exists ::env(SDC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------
# Every lane input is launched by a flop of the top's band and every
# output is caught by one, a short wire away. The lane takes the same
# shares of the period as the top's stream ports: 364 ps for the top's
# launch and wire in front of an input, 409 ps for the wire and the
# top's setup behind an output.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set lane_inputs [get_ports {rst_n row_valid* row_group* row_key* plan_* cfg_* result_ready bist_start test_mode scan_enable scan_in*}]
set_input_delay {*}$core_clock -max 364 $lane_inputs
set_input_delay {*}$core_clock -min 0   $lane_inputs

set lane_outputs [get_ports {row_claim* result_valid result_data* result_user* result_last lane_idle bist_done bist_fail* scan_out*}]
set_output_delay {*}$core_clock -max 409 $lane_outputs
set_output_delay {*}$core_clock -min 0   $lane_outputs

# --------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------
if {$sdc_mode ne "shift"} {
  # The tester drives and reads the chains only while shifting at 10 ns,
  # and a chain may start and end far from its ports, so the at-speed
  # modes hold these paths to the shift period; hold stays checked.
  set_max_delay 10000 -from [get_ports scan_in*]
  set_max_delay 10000 -to [get_ports scan_out*]
}
