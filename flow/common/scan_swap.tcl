# ==============================================================
# scan_swap.tcl
# Plain flops to scan flops after the floorplan
# ==============================================================

# Every edge-triggered flop without a set or clear becomes the scan flop
# of the same drive and threshold. Flops with an asynchronous reset (TAP,
# test-mode and MBIST-enable bits, synchronizers) stay plain, as do the
# instances that SCAN_EXCLUDE names (reset synchronizers), because they
# must hold the test setup while the chains shift.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

set excluded_patterns $::env(SCAN_EXCLUDE)

# --------------------------------------------------------------
# Scan enable net
# --------------------------------------------------------------
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  error "scan_swap.tcl: no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# --------------------------------------------------------------
# Swap
# --------------------------------------------------------------
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QNx[123])_ASAP7_75t_(\w+)$} $master_name -> kind vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded_patterns {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  set twin [$db findMaster "[dict get $scan_twin $kind]_ASAP7_75t_$vt"]
  if {$twin eq "NULL"} {
    error "scan_swap.tcl: no scan twin for $master_name"
  }

  # The scan flop has two more pins, so the instance is made anew under
  # the same name and joined to the same nets.
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops, $kept kept out of the chains"

# --------------------------------------------------------------
# Test enable of inferred clock gates
# --------------------------------------------------------------
# Synthesis leaves the test enable of each clock gate that it infers
# tied low. Those gates are opened by scan enable, so that every scan
# flop takes the shift clock while their enable logic still acts, and
# is tested, in capture. Gates whose test enable is driven by logic
# come from the RTL and keep test_mode.
set joined 0
set tie_cells {}
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set test_term [$inst findITerm SE]
  set net [$test_term getNet]
  set driver_kind none
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver_kind [[[$term getInst] getMaster] getName]
        if {[string match TIELO* $driver_kind]} {
          dict set tie_cells [[$term getInst] getName] [$term getInst]
          set driver_kind tie
        }
      }
    }
    if {$driver_kind eq "none" && [llength [$net getBTerms]] > 0} {
      set driver_kind port
    }
  }
  if {$driver_kind ne "none" && $driver_kind ne "tie"} {
    continue
  }
  $test_term disconnect
  $test_term connect $enable_net
  incr joined
}

# Tie cells left without a load go with their nets
dict for {name tie} $tie_cells {
  set out_net [[$tie findITerm L] getNet]
  if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $out_net
  }
}
puts "scan_swap: $joined inferred clock gates joined to scan enable"
