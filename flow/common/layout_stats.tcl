# ==============================================================
# layout_stats.tcl
# Cell counts, areas and threshold mix of a layout
# ==============================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
    incr flops
  }
}

set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "STATS die %.3f x %.3f um, core %.1f um2, cells %d, flops %d, cell_area %.1f um2, macro_area %.1f um2, utilization %.1f%%, slvt %.1f%%" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area $cells $flops $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / max(1, $cells)}]]
