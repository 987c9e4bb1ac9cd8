# ==============================================================
# pins.tcl
# Top ports: rows north, results east, control west
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# The band's height above the lanes, which block M1 to M6 below it; the
# east and west pins stay within it.
set lane_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane"} {
    set lane_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  }
}
set band_ly [expr {[[$block getCoreArea] yMin] / double($dbu) + $lane_height + 2.0}]

set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}

proc ports_of {signals patterns} {
  set found {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $signals] {
      if {[string match $pattern $name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

# Beat slot 0 (tdata[63:0]) lies west of the controls and slot 1 east.
set slot0 {}
set slot1 {}
foreach name [ports_of $signals {s_rows_tdata*}] {
  if {[regexp {\[(\d+)\]$} $name -> bit] && $bit < 64} {
    lappend slot0 $name
  } else {
    lappend slot1 $name
  }
}
set controls [ports_of $signals {s_rows_tvalid s_rows_tready s_rows_tlast s_rows_tuser s_rows_tkeep* clk rst_n}]
set north [concat $slot0 $controls $slot1]
set east  [ports_of $signals {m_results_*}]
set west  [ports_of $signals {tck trst_n tms tdi tdo scan_enable scan_in* scan_out* lite_clk lite_rst_n s_axil_*}]

set placed [concat $north $east $west]
set left {}
foreach name $signals {
  if {$name ni $placed} {
    lappend left $name
  }
}
if {[llength $left]} {
  error "pins.tcl: ports on no edge: $left"
}

# --------------------------------------------------------------
# North edge centre, on M5
# --------------------------------------------------------------
# Every sixth M5 track. The ports stand over the counter banks, whose
# memory grid takes much of M5 there, and at every fourth track their
# wires turned along the north edge on M6 and overflowed it.
set pitch [expr {6 * 0.048}]
set span  [expr {([llength $north] - 1) * $pitch}]
set x [expr {0.012 + round((($die_lx + $die_ux - $span) / 2 - 0.012) / 0.048) * 0.048}]
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list $x $die_uy] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# --------------------------------------------------------------
# East and west edges within the band, on M4
# --------------------------------------------------------------
# Every third M4 track, from the top of the band downward.
set pitch [expr {3 * 0.048}]
foreach {edge names x} [list east $east $die_ux west $west $die_lx] {
  set y [expr {0.012 + floor(($die_uy - 2.0 - 0.012) / 0.048) * 0.048}]
  if {$y - ([llength $names] - 1) * $pitch < $band_ly} {
    error "pins.tcl: [llength $names] $edge ports do not fit within the band"
  }
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}
