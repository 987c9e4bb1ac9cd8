# ==============================================================
# macros.tcl
# Lane macro placement, found by master name
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set site_width 0.054

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# --------------------------------------------------------------
# Key store
# --------------------------------------------------------------
# Macros 0 and 1 (side 0) stand in the west column, 2 and 3 (side 1) in
# the east column, one flush with the south core edge and one with the
# north. All pins are on a macro's left edge, so the west column is
# mirrored about its vertical axis to turn the pins toward the centre.
set store [instances_of $block fakeram_256x64]
if {[llength $store] != 4} {
  error "macros.tcl: expected 4 fakeram_256x64 instances, found [llength $store]"
}
set store_cell   [[$block findInst [lindex $store 0]] getMaster]
set store_width  [expr {[$store_cell getWidth] / double($dbu)}]
set store_height [expr {[$store_cell getHeight] / double($dbu)}]

# Every macro pin is on M4, whose tracks lie every 0.048 um from the
# die's edge, so each macro's y is a multiple of that pitch; off it, the
# router finds no access point on any pin.
set track_pitch 0.048
set west_x  $core_lx
set east_x  [expr {floor(($core_ux - $store_width) / $site_width) * $site_width}]
set south_y [expr {ceil($core_ly / $track_pitch - 1e-6) * $track_pitch}]
set north_y [expr {floor(($core_uy - $store_height) / $track_pitch + 1e-6) * $track_pitch}]

place_macro -macro_name [lindex $store 0] -location [list $west_x $south_y] -orientation MY -exact
place_macro -macro_name [lindex $store 1] -location [list $west_x $north_y] -orientation MY -exact
place_macro -macro_name [lindex $store 2] -location [list $east_x $south_y] -orientation R0 -exact
place_macro -macro_name [lindex $store 3] -location [list $east_x $north_y] -orientation R0 -exact

# The channel between the two macros of a column gets a soft placement
# blockage. Logic placed there routes out through the channel's mouth,
# beside the macros' pin wires, and that edge overflowed (lane_r21).
foreach column_x [list $west_x $east_x] {
  odb::dbBlockage_create $block \
    [expr {round($column_x * $dbu)}] [expr {round(($south_y + $store_height) * $dbu)}] \
    [expr {round(($column_x + $store_width) * $dbu)}] [expr {round($north_y * $dbu)}]
}
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

# --------------------------------------------------------------
# Run table
# --------------------------------------------------------------
# Centre of the south edge, between the two key-store columns.
set runs [instances_of $block fakeram7_64x28]
if {[llength $runs] != 1} {
  error "macros.tcl: expected 1 fakeram7_64x28 instance, found [llength $runs]"
}
set runs_width [expr {[[[$block findInst $runs] getMaster] getWidth] / double($dbu)}]
set runs_x [expr {round(($core_lx + $core_ux - $runs_width) / 2 / $site_width) * $site_width}]
place_macro -macro_name $runs -location [list $runs_x $south_y] -orientation R0 -exact

foreach name [concat $store $runs] {
  [$block findInst $name] setPlacementStatus FIRM
}
