# ==============================================================
# pins.tcl
# Lane ports along the north edge, grouped by interface
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# West to east: test and MBIST toward the TAP end of the strip, plan
# and rows around the clock in the middle, results toward the egress.
set groups {
  scan_in* scan_enable test_mode scan_out* bist_start bist_done bist_fail_addr* bist_fail*
  rst_n cfg_count* cfg_fraction* plan_*
  clk row_valid* row_group* row_key* row_claim*
  result_ready result_valid result_last result_user* result_data* lane_idle
}

set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}

set ordered {}
foreach pattern $groups {
  foreach name [lsort -dictionary $signals] {
    if {[string match $pattern $name] && $name ni $ordered} {
      lappend ordered $name
    }
  }
}
set left {}
foreach name $signals {
  if {$name ni $ordered} {
    lappend left $name
  }
}
if {[llength $left]} {
  error "pins.tcl: ports in no group: $left"
}

# --------------------------------------------------------------
# Placement on M5
# --------------------------------------------------------------
# Every fourth M5 track, centred on the edge.
set track_offset 0.012
set track_pitch  0.048
set pin_pitch    [expr {4 * $track_pitch}]
set span  [expr {([llength $ordered] - 1) * $pin_pitch}]
set start [expr {($die_lx + $die_ux - $span) / 2}]
set start [expr {$track_offset + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
if {$start < $die_lx + 2.0 || $start + $span > $die_ux - 2.0} {
  error "pins.tcl: [llength $ordered] ports need [format %.1f $span] um of the north edge"
}

set x $start
foreach name $ordered {
  place_pin -pin_name $name -layer M5 -location [list $x $die_uy] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}
