# ==============================================================
# regions.tcl
# Placement regions of the counter's beat slots
# ==============================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set centre  [expr {($core_lx + $core_ux) / 2}]

# --------------------------------------------------------------
# Members by instance name
# --------------------------------------------------------------
# The netlist is flat, so only registers keep their module's name.
# The placer keeps every other cell out of a region, so a region that
# held registers alone pushed their own logic out and split it from
# them (top_r23). Each region therefore also takes the unnamed logic
# whose loads are all its own registers, found backwards from them.
proc named_group {inst prefixes} {
  set plain [string map {\\ ""} [$inst getName]]
  foreach {group prefix_list} $prefixes {
    foreach prefix $prefix_list {
      if {[string first $prefix $plain] == 0} {
        return $group
      }
    }
  }
  if {[string first . $plain] >= 0 || [[$inst getMaster] isBlock]} {
    return other
  }
  return {}
}

proc drivers_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        lappend found [$candidate getInst]
      }
    }
  }
  return $found
}

proc label_cones {block prefixes} {
  global cone_labels
  array unset cone_labels
  set queue {}
  foreach inst [$block getInsts] {
    set group [named_group $inst $prefixes]
    if {$group ne {}} {
      lappend queue $inst $group
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          lappend queue [$candidate getInst] other
        }
      }
    }
  }

  while {[llength $queue]} {
    set next {}
    foreach {inst group} $queue {
      foreach driver [drivers_of $inst] {
        if {[named_group $driver $prefixes] ne {}} {
          continue
        }
        set name [$driver getName]
        if {![info exists cone_labels($name)]} {
          set cone_labels($name) $group
        } elseif {$group ni $cone_labels($name)} {
          lappend cone_labels($name) $group
        } else {
          continue
        }
        lappend next $driver $group
      }
    }
    set queue $next
  }
}

# Logic fed by the overflow store stays free of both regions. Each slot
# compares its request with all 48 entries, and with those comparators
# inside the slots' regions the store's contents crossed the band's
# centre twice and the route failed (top_r25).
proc mark_shared {block shared} {
  global shared_logic
  array unset shared_logic
  set queue {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string first $shared $plain] == 0} {
      lappend queue $inst
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach load [$net getITerms] {
          set cell [$load getInst]
          set name [$cell getName]
          if {[$load isInputSignal] && [string first . $name] < 0 && ![[$cell getMaster] isBlock]
              && ![info exists shared_logic($name)]} {
            set shared_logic($name) 1
            lappend next $cell
          }
        }
      }
    }
    set queue $next
  }
}

proc region_of {block name box prefixes} {
  global cone_labels shared_logic
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box lx ly ux uy
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set registers 0
  set logic 0
  foreach inst [$block getInsts] {
    set owner [named_group $inst $prefixes]
    if {$owner eq $name && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr registers
    } elseif {$owner eq {} && [info exists cone_labels([$inst getName])] && $cone_labels([$inst getName]) eq $name
              && ![info exists shared_logic([$inst getName])]} {
      $group addInst $inst
      incr logic
    }
  }
  if {$registers == 0} {
    error "regions.tcl: no register in region $name"
  }
  puts [format "region %-6s %5d registers %5d logic cells in (%.1f %.1f) (%.1f %.1f)" \
    $name $registers $logic $lx $ly $ux $uy]
}

proc bank_box {block index} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string first "u_counter.g_bank\[$index\]." $plain] == 0 && [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}]]
    }
  }
  error "regions.tcl: bank $index not found"
}

# --------------------------------------------------------------
# Beat slots
# --------------------------------------------------------------
# Slot s's pipeline and bank wrappers stay on its own side, from behind
# its outer bank to the inner edge of its pin channels, and from the
# north core edge down to a little below the banks. The gap between the
# pairs is left to the overflow store and the read-out, which both slots
# use, and the band's lower part to the buses to the lanes.
set prefixes {
  slot0 {u_counter.g_slot[0]. u_counter.g_bank[0]. u_counter.g_bank[1].}
  slot1 {u_counter.g_slot[1]. u_counter.g_bank[2]. u_counter.g_bank[3].}
}
label_cones $block $prefixes
mark_shared $block u_counter.store_

set reach 40.0
set drop  12.0
set inner [expr {$::env(COUNTER_PAIR_GAP) / 2}]
lassign [bank_box $block 0] outer_lx bank_ly
region_of $block slot0 [list [expr {$outer_lx - $reach}] [expr {$bank_ly - $drop}] [expr {$centre - $inner}] $core_uy] \
  $prefixes
lassign [bank_box $block 3] bank_lx bank_ly outer_ux
region_of $block slot1 [list [expr {$centre + $inner}] [expr {$bank_ly - $drop}] [expr {$outer_ux + $reach}] $core_uy] \
  $prefixes
