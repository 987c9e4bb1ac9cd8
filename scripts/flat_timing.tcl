# ==============================================================
# flat_timing.tcl
# Whole-strip timing in one mode and corner
# ==============================================================

# The top's netlist is linked with the lane's, so every lane copy is
# timed through its own cells, and each copy takes the lane's extracted
# parasitics under its instance name. One corner a session, as sign-off
# times them. The caller fails the run on any FLAT line with a negative
# slack inside the strip or an unannotated net, and on a missing FLAT,
# LATENCY or SKEW line.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design aggregator

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The lane's own constraints are not read here, so the key store's
# twice derate, for its typical-only view, is set as the lane sets it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------
read_spef $::env(TOP_SPEF)
set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "lane"} {
    lappend lanes [get_full_name $cell]
  }
}
if {[llength $lanes] != 4} {
  error "flat_timing.tcl: [llength $lanes] lane instances, expected 4"
}
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}

# Drivers without parasitics count only where their net has a load;
# unused full-adder outputs have none.
set annotation_file $::env(REPORT_DIR)/annotation_$::env(SDC_MODE)_$::env(CORNER).rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set unannotated 0
set handle [open $annotation_file]
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  set nets [get_nets -quiet -of_objects $pins]
  set loads [concat [get_pins -quiet -of_objects $nets -filter "direction == input"] \
    [get_ports -quiet -of_objects $nets -filter "direction == output"]]
  if {[llength $pins] == 0 || [llength $loads] > 0} {
    incr unannotated
  }
}
close $handle

# --------------------------------------------------------------
# Slack
# --------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, and
# here that mean takes in the lanes' flops, which are clocked a little
# later than the band's (LATENCY lines below). The top's own sign-off
# counts it over the band's registers and judges the ports, so paths
# from or to a port are grouped apart here, reported, and left out of
# the verdict.
group_path -name port_inputs -from [all_inputs -no_clocks]
group_path -name port_outputs -to [all_outputs]

proc at_port {end} {
  foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      return 1
    }
  }
  return 0
}

proc slack_figures {side} {
  set worst 1e9
  set port_worst 1e9
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {[at_port $end]} {
      set port_worst [expr {min($port_worst, $slack)}]
    } else {
      set worst [expr {min($worst, $slack)}]
    }
  }
  set total 0.0
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {![at_port $end]} {
      set total [expr {$total + [get_property $end slack]}]
    }
  }
  return [list $worst $total $port_worst]
}

lassign [slack_figures max] setup_wns setup_tns port_setup_wns
lassign [slack_figures min] hold_wns hold_tns port_hold_wns
puts [format "FLAT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f port_setup_wns %.1f port_hold_wns %.1f unannotated %d lanes %d" \
  $::env(SDC_MODE) $::env(CORNER) $setup_wns $setup_tns $hold_wns $hold_tns $port_setup_wns $port_hold_wns \
  $unannotated [llength $lanes]]

# --------------------------------------------------------------
# Clock insertion delay
# --------------------------------------------------------------
# Each flop's insertion delay is the mean of the early and late arrival
# of the rising clk edge, so the symmetric derates cancel. Macros and
# latches are left out. Offsets count from the band's mean, and each
# lane's line also gives the arrival at its clk pin.
proc mean_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

set insertion [dict create band {}]
foreach lane $lanes {
  dict set insertion $lane {}
}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {![get_property $lib_cell is_sequential] || [get_property $lib_cell is_memory]} {
    continue
  }
  set group band
  foreach lane $lanes {
    if {[string first $lane/ [get_full_name $pin]] == 0} {
      set group $lane
    }
  }
  dict lappend insertion $group [mean_arrival $pin]
}

set band_mean 0.0
set strip_min 1e9
set strip_max -1e9
set offsets {}
dict for {group delays} $insertion {
  if {[llength $delays] == 0} {
    error "flat_timing.tcl: no clk flops in $group"
  }
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  if {$group eq "band"} {
    set band_mean $mean
    set clock_pin "     -"
  } else {
    lappend offsets [expr {$mean - $band_mean}]
    set clock_pin [format %6.1f [mean_arrival [get_pins $group/clk]]]
  }
  set strip_min [expr {min($strip_min, $low)}]
  set strip_max [expr {max($strip_max, $high)}]
  puts [format "LATENCY %s %s %-8s flops %6d min %6.1f mean %6.1f max %6.1f offset %+6.1f clk_pin %s" \
    $::env(SDC_MODE) $::env(CORNER) $group [llength $delays] $low $mean $high [expr {$mean - $band_mean}] $clock_pin]
}
puts [format "SKEW %s %s strip %.1f lane_offset_min %+.1f lane_offset_max %+.1f" \
  $::env(SDC_MODE) $::env(CORNER) [expr {$strip_max - $strip_min}] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1
