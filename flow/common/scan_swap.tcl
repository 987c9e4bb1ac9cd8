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
