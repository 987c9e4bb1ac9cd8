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
# The four counter banks stand in a row just east of the row ports,
# each with its pin edge to the west and a channel for its pins, and
# the carry table stands just west of the ports, mirrored so that its
# pins face them across a channel of their own. The row's logic then
# lies under the ports, whose wires no longer turn along the north edge
# over the banks (top_r21). Banks 1 and 2 stand astride the VDD bump at
# x 475 um and the carry table over the one at x 375 um, which holds
# the drop at the memories without extra M6 straps over them (top_r28,
# top_r29). The memories are flush with the north core edge, because
# they block M1 to M4 and the buses to the lanes run below them. Banks
# 0 and 1 serve beat slot 0 and banks 2 and 3 slot 1, but the read-out
# joins all four and both slots search the one overflow store, so the
# row is kept whole: each split of it lengthened those wires and the
# route overflowed (top_r18, top_r23 to top_r26).
set banks [instances_of $block fakeregfile_64x64]
set carry [instances_of $block fakeram7_64x28]
if {[llength $banks] != 4 || [llength $carry] != 1} {
  error "macros.tcl: expected 4 fakeregfile_64x64 and 1 fakeram7_64x28, found [llength $banks] and [llength $carry]"
}
lassign [size_of $block [lindex $banks 0]] bank_width bank_height
lassign [size_of $block $carry] carry_width carry_height

set ports_lx $core_ux
set ports_ux $core_lx
foreach bterm [$block getBTerms] {
  if {[string match s_rows_* [$bterm getName]]} {
    set ports_lx [expr {min($ports_lx, [[$bterm getBBox] xMin] / double($dbu))}]
    set ports_ux [expr {max($ports_ux, [[$bterm getBBox] xMax] / double($dbu))}]
  }
}
if {$ports_ux < $ports_lx} {
  error "macros.tcl: the row ports are not placed"
}

set pin_channel 10.0
set x [expr {$ports_ux + $pin_channel}]
set y [below_on_track [expr {$core_uy - $bank_height}] $track_pitch]
foreach bank $banks {
  place_macro -macro_name $bank -location [list [on_site $x $site_width] $y] -orientation R0 -exact
  set x [expr {$x + $bank_width + $pin_channel}]
}
set x [expr {$ports_lx - $pin_channel - $carry_width}]
set carry_y [below_on_track [expr {$core_uy - $carry_height}] $track_pitch]
place_macro -macro_name $carry -location [list [on_site $x $site_width] $carry_y] -orientation MY -exact

foreach name [concat $lanes $banks $carry] {
  [$block findInst $name] setPlacementStatus FIRM
}
