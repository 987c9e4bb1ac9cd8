# ==============================================================
# scan_stitch.tcl
# Scan chains in placement order after global placement
# ==============================================================

# The scan flops are cut into SCAN_CHAINS chains of equal length. Each
# chain covers a vertical strip of the core, west to east, and runs down
# the west half of its strip and back up the east half, so that it starts
# and ends near the ports on the north edge. A DLLx1 lockup latch, open
# while the launching clock is low, goes wherever the chain passes to
# another clock root. SDFH flops have only QN, so each stage inverts.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  $::env(SCAN_CHAINS)
set port_in      $::env(SCAN_PORT_IN)
set port_out     $::env(SCAN_PORT_OUT)
set row_bin      [expr {round(2.16 * $dbu)}]
set lockup_cell  [$db findMaster DLLx1_ASAP7_75t_L]

# --------------------------------------------------------------
# Clock root of a flop
# --------------------------------------------------------------
# The clock net is followed back through clock gates and buffers to the
# port that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$gate findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      return [$gate getName]
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# --------------------------------------------------------------
# Scan flops with place and clock
# --------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [clock_root [$inst findITerm CLK]]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch.tcl: $flop_count scan flops for $chain_count chains"
}

# The smallest clock domain (lite_clk at the top) comes first, so that
# it fills the west end of the first chain.
set by_root [dict create]
foreach flop $flops {
  dict lappend by_root [lindex $flop 3] $flop
}
set sizes {}
dict for {root members} $by_root {
  lappend sizes [list $root [llength $members]]
}
set roots [lmap entry [lsort -integer -index 1 $sizes] {lindex $entry 0}]

# --------------------------------------------------------------
# Order along strips
# --------------------------------------------------------------
proc snake {flops row_bin descending} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $row_bin}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

set ordered {}
foreach root $roots {
  set members [lsort -integer -index 1 [dict get $by_root $root]]
  set strips [expr {max(1, round($chain_count * [llength $members] / double($flop_count)))}]
  set size [expr {int(ceil([llength $members] / double($strips)))}]
  for {set s 0} {$s < $strips} {incr s} {
    set strip [lrange $members [expr {$s * $size}] [expr {($s + 1) * $size - 1}]]
    set half [expr {[llength $strip] / 2}]
    lappend ordered {*}[snake [lrange $strip 0 [expr {$half - 1}]] $row_bin 1]
    lappend ordered {*}[snake [lrange $strip $half end] $row_bin 0]
  }
}

# --------------------------------------------------------------
# Port ends
# --------------------------------------------------------------
# Every scan port gets a buffer of its own. An input port may already
# have one from the flow's port buffering; an output port that the RTL
# tied low loses its tie.
set ::port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# Port buffers are kept from repair, which at the top removed the one
# on scan_in[0] and left the port driving a flop directly.
proc add_buffer {block master name input_net x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block "${name}_y"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $output_net
}

proc port_location {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {0 0}
}

proc input_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  if {[llength $loads] == 0} {
    lassign [port_location $bterm] x y
    return [add_buffer $block $::port_buffer "scan_port_[string map {[ _ ] {}} $name]" $net $x $y]
  }
  return $net
}

proc attach_output {block name source_net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set tie_net [[$inst findITerm A] getNet]
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $source_net
        remove_tie $tie_net
        return
      }
    }
    $bterm disconnect
    remove_tie $net
  }
  lassign [port_location $bterm] x y
  set buffer_name "scan_port_[string map {[ _ ] {}} $name]"
  set buffer [odb::dbInst_create $block $::port_buffer $buffer_name]

  # The port's net takes the port's name, as the flow's own port buffers
  # do. Named after the buffer, it is written to Verilog as an assign,
  # and the extracted parasitics of the net miss it.
  set port_net [odb::dbNet_create $block $name]
  if {$port_net eq "NULL"} {
    error "scan_stitch.tcl: a net named $name is still in use"
  }
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

proc remove_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# --------------------------------------------------------------
# Hardened blocks on the chains
# --------------------------------------------------------------
# At a level with hardened blocks, chain i goes on through the block
# chains 2i and 2i+1 (SCAN_BLOCK_CHAINS of them), counted block by
# block from the west, before it reaches its output port.
set block_chains {}
set per_channel 0
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  set per_channel $::env(SCAN_BLOCK_CHAINS)
  set hard_blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm "$port_in\[0\]"] ne "NULL"} {
      lappend hard_blocks [list $inst [lindex [$inst getLocation] 0]]
    }
  }
  foreach entry [lsort -integer -index 1 $hard_blocks] {
    set inst [lindex $entry 0]
    for {set k 0} {[$inst findITerm "$port_in\[$k\]"] ne "NULL"} {incr k} {
      lappend block_chains [list $inst $k]
    }
  }
  if {[llength $block_chains] != $chain_count * $per_channel} {
    error "scan_stitch.tcl: [llength $block_chains] block chains for $chain_count chains of $per_channel"
  }
}

proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc add_lockup {block master name data_net clock_net x y} {
  set latch [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $output_net
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output_net
}

# --------------------------------------------------------------
# Stitch
# --------------------------------------------------------------
set length [expr {int(ceil($flop_count / double($chain_count)))}]
set lockups 0
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance clock_root (every flop stage inverts)"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set previous_net [input_net $block "$port_in\[$chain\]"]
  set previous_root ""
  set position 0
  foreach flop $members {
    lassign $flop inst x y root
    if {$previous_root ne "" && $root ne $previous_root} {
      set previous_net [add_lockup $block $lockup_cell "scan_lockup_${chain}_$position" \
        $previous_net [[$previous_inst findITerm CLK] getNet] $x $y]
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    puts $chain_file "$chain $position [$inst getName] $root"
    set previous_net [[$inst findITerm QN] getNet]
    set previous_inst $inst
    set previous_root $root
    incr position
  }

  # Through the block chains: a lockup ahead of each block, whose clock
  # tree is its own.
  for {set k 0} {$k < $per_channel} {incr k} {
    lassign [lindex $block_chains [expr {$chain * $per_channel + $k}]] hard index
    set scan_input [$hard findITerm "$port_in\[$index\]"]
    set pin_box [$scan_input getBBox]
    set x [$pin_box xMin]
    set y [expr {[$pin_box yMax] + $row_bin}]
    if {$k == 0} {
      set previous_net [add_lockup $block $lockup_cell "scan_lockup_${chain}_$position" \
        $previous_net [[$previous_inst findITerm CLK] getNet] $x $y]
      incr lockups
    }
    set tie_net [$scan_input getNet]
    $scan_input disconnect
    remove_tie $tie_net
    $scan_input connect $previous_net
    puts $chain_file "$chain $position [$hard getName]/$port_in\[$index\] block"
    set previous_net [pin_net $block [$hard findITerm "$port_out\[$index\]"] "[$hard getName]_${port_out}_$index"]
    incr position
  }
  attach_output $block "$port_out\[$chain\]" $previous_net
}
close $chain_file
puts "scan_stitch: $flop_count flops in $chain_count chains of at most $length, $lockups lockup latches"

# The new buffers and latches join the supply nets.
global_connect
