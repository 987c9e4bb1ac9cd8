# ==============================================================
# macros.tcl
# Lanes and band macros of the top, found by master name
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set site_width 0.054
set halo       2.0

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc size_of {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc on_site {value step} {
  return [expr {round($value / $step) * $step}]
}

# The memories' pins are on M4 and the lanes' on M5, whose tracks lie
# every 0.048 um from the die's edge. A macro off that grid leaves its
# pins between tracks, where the router finds no access point.
set track_pitch 0.048

proc below_on_track {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# --------------------------------------------------------------
# Lanes
# --------------------------------------------------------------
# Side by side along the south core edge, lane 0 at the west, ports up
# toward the band. LANE_CHANNEL is the routing channel between them.
# Each lane stands on both the site grid and the M5 tracks, which meet
# every 0.432 um; the lane's width and LANE_CHANNEL are multiples of
# that step.
set lanes [instances_of $block lane]
if {[llength $lanes] != 4} {
  error "macros.tcl: expected 4 lane instances, found [llength $lanes]"
}
lassign [size_of $block [lindex $lanes 0]] lane_width lane_height
set channel $::env(LANE_CHANNEL)
set lane_step 0.432
set x [expr {ceil($core_lx / $lane_step - 1e-6) * $lane_step}]
foreach lane $lanes {
  place_macro -macro_name $lane -location [list $x $core_ly] -orientation R0 -exact
  set x [expr {$x + $lane_width + $channel}]
}
if {abs(($lane_width + $channel) / $lane_step - round(($lane_width + $channel) / $lane_step)) > 1e-6} {
  error "macros.tcl: lane width $lane_width and channel $channel are not multiples of $lane_step um"
}
if {$x - $channel > $core_ux + 1e-6} {
  error "macros.tcl: four lanes end at [expr {$x - $channel}] um, beyond the core"
}
set band_ly [expr {$core_ly + $lane_height}]

# --------------------------------------------------------------
# Hash counter banks and carry table
# --------------------------------------------------------------
# The four counter banks stand in a row at the centre of the band, next
# to the row ports, each with its pin edge to the west and a channel for
# its pins; the carry table follows east of them, beside the planner.
# The row is flush with the north core edge, because the banks block M1
# to M4 and the buses to the lanes run below them. Banks 0 and 1 stand
# west of banks 2 and 3, under the half of the row ports that carries
# tdata[63:0]. Banks 0 and 1 serve beat slot 0 and banks 2 and 3 slot
# 1, but the read-out joins all four, so the row is kept whole: with
# each pair facing a shared channel the read-out's wires crossed the gap
# between the pairs and the route overflowed (top_r18).
set banks [instances_of $block fakeregfile_64x64]
set carry [instances_of $block fakeram7_64x28]
if {[llength $banks] != 4 || [llength $carry] != 1} {
  error "macros.tcl: expected 4 fakeregfile_64x64 and 1 fakeram7_64x28, found [llength $banks] and [llength $carry]"
}
lassign [size_of $block [lindex $banks 0]] bank_width bank_height
lassign [size_of $block $carry] carry_width carry_height

set pin_channel 10.0
set row_width [expr {4 * ($bank_width + $pin_channel) + $carry_width + $pin_channel}]
set x [expr {($core_lx + $core_ux - $row_width) / 2 + $pin_channel}]
set y [below_on_track [expr {$core_uy - $bank_height}] $track_pitch]
foreach bank $banks {
  place_macro -macro_name $bank -location [list [on_site $x $site_width] $y] -orientation R0 -exact
  set x [expr {$x + $bank_width + $pin_channel}]
}
set carry_y [below_on_track [expr {$core_uy - $carry_height}] $track_pitch]
place_macro -macro_name $carry -location [list [on_site $x $site_width] $carry_y] -orientation R0 -exact

foreach name [concat $lanes $banks $carry] {
  [$block findInst $name] setPlacementStatus FIRM
}
