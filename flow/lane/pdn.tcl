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
# M1 and M2 rails on the rows, M5 straps upright over the rows, M6
# straps across everything. The M6 straps are the block's supply pins,
# which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.300

# The M6 pair runs VSS first, with the pair over the run table's middle
# supply stripes (y 3.84 and 4.22 um), where the drop analysis draws the
# macro's current.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 2.808 -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------
# Each macro has its supply stripes on M4. M5 straps of its own cross it
# and drop vias onto them and up to the core's M6. The run table, small
# and drawing its current near one point, gets wide straps and a narrow
# halo, so that the core's rail vias beside it are not removed.
# Its M4 vias are held to two cuts. A wider array gets an M4 enclosure
# as wide as the strap and 96 nm tall, which breaks rule M4.W.3.
define_pdn_grid -name store -macro -cells {fakeram_256x64} -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid store -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 1.000
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}

define_pdn_grid -name runs -macro -cells {fakeram7_64x28} -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid runs -layer M5 -width 0.312 -spacing 0.072 -pitch 0.768 -offset 0.600
add_pdn_connect -grid runs -layers {M4 M5} -max_columns 2
add_pdn_connect -grid runs -layers {M5 M6}
