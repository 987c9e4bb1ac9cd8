# ==============================================================
# pdn.tcl
# Lane power grid up to M6 supply pins
# ==============================================================

# --------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Core grid
# --------------------------------------------------------------
# M1 and M2 rails on the rows, M5 straps upright over rows and macros,
# M6 straps across them. The M6 straps are the block's supply pins,
# which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------
# Each macro has its supply stripes on M4. The core's M5 straps cross
# it and drop vias onto them.
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
