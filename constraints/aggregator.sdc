# ==============================================================
# aggregator.sdc
# Top-level constraints, all modes
# ==============================================================

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------
# SDC_MODE names the sign-off mode. The layout flow uses "all": the
# functional clocks with no case analysis, so that repair sees the paths
# of every mode, shift hold among them.
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift capture mbist all}} {
  error "aggregator.sdc: SDC_MODE $sdc_mode is none of func, shift, capture, mbist, all"
}

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------
# lite_clk is clk divided by two outside the block. It enters on its own
# port and both are defined from time zero, so every path between them
# is timed as synchronous. The tester drives both at 10 ns in shift.
set clk_period  909
set lite_period 1818
if {$sdc_mode eq "shift"} {
  set clk_period  10000
  set lite_period 10000
}
create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name lite_clk -period $lite_period [get_ports lite_clk]
create_clock -name tck      -period 20000        [get_ports tck]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# --------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they carry twice the derate.
foreach memory {fakeregfile_64x64 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$memory]
}

# --------------------------------------------------------------
# Test controls
# --------------------------------------------------------------
# test_mode is held at its TAP register, and the MBIST enable at the
# flop that synchronizes it into clk. Both cells have only an inverted
# output, so a 1 on QN holds the signal at 0. scan_enable is a port.
if {$sdc_mode ne "all"} {
  set test_mode_pin [get_pins -of_objects [get_cells {u_tap.test_mode*}] -filter "direction == output"]
  set mbist_pin     [get_pins -of_objects [get_cells {u_sequencer.u_mbist_sync.stages[1]*}] -filter "direction == output"]
}

if {$sdc_mode eq "func"} {
  # functional mode: no test, no MBIST, no shift
  set_case_analysis 1 $test_mode_pin
  set_case_analysis 1 $mbist_pin
  set_case_analysis 0 [get_ports scan_enable]
}
if {$sdc_mode eq "mbist"} {
  # MBIST mode: the engines own the macros, no scan
  set_case_analysis 1 $test_mode_pin
  set_case_analysis 0 $mbist_pin
  set_case_analysis 0 [get_ports scan_enable]
}
if {$sdc_mode eq "shift"} {
  # shift mode: chains shift through the scan inputs of every flop
  set_case_analysis 0 $test_mode_pin
  set_case_analysis 1 $mbist_pin
  set_case_analysis 1 [get_ports scan_enable]
}
if {$sdc_mode eq "capture"} {
  # capture mode: at-speed launch and capture on the functional paths
  set_case_analysis 0 $test_mode_pin
  set_case_analysis 1 $mbist_pin
  set_case_analysis 0 [get_ports scan_enable]
}

# --------------------------------------------------------------
# Port electrical environment
# --------------------------------------------------------------
# Timing views for the chip are written with SDC_VIEWS set, because a
# driving cell on the clock ports would be counted into every arc.
if {![info exists ::env(SDC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set lite_clock [at_mean_arrival lite_clk]
set test_clock [at_mean_arrival tck]

# --------------------------------------------------------------
# Row stream and result stream (clk)
# --------------------------------------------------------------
set stream_inputs  [get_ports {s_rows_tvalid s_rows_tdata* s_rows_tkeep* s_rows_tlast s_rows_tuser m_results_tready}]
set stream_outputs [get_ports {s_rows_tready m_results_tvalid m_results_tdata* m_results_tuser* m_results_tlast}]
set_input_delay  {*}$core_clock -max 364 $stream_inputs
set_input_delay  {*}$core_clock -min 0   $stream_inputs
set_output_delay {*}$core_clock -max 409 $stream_outputs
set_output_delay {*}$core_clock -min 0   $stream_outputs

# --------------------------------------------------------------
# Register interface (lite_clk)
# --------------------------------------------------------------
set lite_inputs  [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay  {*}$lite_clock -max 909 $lite_inputs
set_input_delay  {*}$lite_clock -min 0   $lite_inputs
set_output_delay {*}$lite_clock -max 909 $lite_outputs
set_output_delay {*}$lite_clock -min 0   $lite_outputs

# --------------------------------------------------------------
# JTAG (tck)
# --------------------------------------------------------------
# tdo changes on the falling edge of tck, so its budget counts from
# that edge.
set_input_delay  {*}$test_clock -max 10000 [get_ports {tms tdi}]
set_input_delay  {*}$test_clock -min 0     [get_ports {tms tdi}]
set_output_delay {*}$test_clock -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$test_clock -clock_fall -min 0     [get_ports tdo]

# --------------------------------------------------------------
# Scan ports (clk)
# --------------------------------------------------------------
# The tester drives and reads the chains at 10 ns. In the other modes
# the same budgets hold, and scan_enable is held by case analysis.
set scan_inputs [get_ports {scan_enable scan_in*}]
set_input_delay  {*}$core_clock -max 364 $scan_inputs
set_input_delay  {*}$core_clock -min 0   $scan_inputs
set_output_delay {*}$core_clock -max 409 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]

if {$sdc_mode ne "shift"} {
  # The tester drives and reads the chains only while shifting at 10 ns,
  # and a chain may start and end far from its ports, so the at-speed
  # modes hold these paths to the shift period; hold stays checked.
  set_max_delay 10000 -from [get_ports scan_in*]
  set_max_delay 10000 -to [get_ports scan_out*]
}
if {$sdc_mode eq "all"} {
  # scan_enable is held still in every sign-off mode and changes only
  # between shift and capture, with the clocks at the shift period. The
  # layout flow times all modes at once, so it holds the enable to that
  # period rather than buffering it to every flop at speed.
  set_max_delay 10000 -from [get_ports scan_enable]
}

# --------------------------------------------------------------
# Resets
# --------------------------------------------------------------
# Each reset is asserted asynchronously and released through its own
# two-flop synchronizer. A port's release must reach the synchronizer
# and the port-enable flops within one period of their clock.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1818 -ignore_clock_latency -from [get_ports lite_rst_n]
set_false_path -hold -from [get_ports lite_rst_n]
# trst_n clears the TAP without a clock edge; half a tck period bounds it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# --------------------------------------------------------------
# tck crossings
# --------------------------------------------------------------
# tck is asynchronous to clk and lite_clk. The MBIST enable and the
# MBIST DONE and RUNNING bits pass two-flop synchronizers, the MBIST
# records are held from DONE on, and test_mode is static in every test.
# Each crossing is bounded to one core period, with no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk lite_clk}]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk lite_clk}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
