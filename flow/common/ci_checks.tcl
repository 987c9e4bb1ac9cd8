# ==============================================================
# ci_checks.tcl
# Constraints, macros and supplies of a placed level
# ==============================================================

# The caller fails the run on any "not found" warning of the SDC, any
# unconstrained endpoint that check_setup lists, and any CHECK line
# with problems.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------
# Placed and fixed, inside the core, on the placement grid, apart.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
set problems {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site != 0} {
    lappend problems "$name is off the site grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend problems "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "CHECK macros [llength $problems] [lrange $problems 0 4]"

# --------------------------------------------------------------
# Supplies
# --------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "CHECK supplies $unconnected unconnected supply pins"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "CHECK grid 1 $net: $message"
  } else {
    puts "CHECK grid 0 $net"
  }
}
