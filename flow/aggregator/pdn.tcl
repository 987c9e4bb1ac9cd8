# ==============================================================
# pdn.tcl
# Top power grid: band rails, M7 to the lanes, M8 and M9 mesh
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
# Rails on the band's rows, M5 and M6 straps over the band, and M7
# straps over the whole strip, which reach the lanes' M6 supply pins.
# M8 and M9 form the mesh under the bumps, which stand at a 50 um pitch
# in a checkerboard of VDD and VSS; ten-micron strap pairs put both nets
# under every 16 um pad.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.400 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.400 -pitch 10.000 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.400 -pitch 10.000 -offset 2.000

# The default via arrays break the deck's cut spacing between M6 and
# M7 and leave M8 to M9 vias off the GDS grid, so both get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------
# Lanes
# --------------------------------------------------------------
# Each lane's grid ends in M6 supply pins; the top's M7 straps cross
# them and drop vias.
define_pdn_grid -name lanes -macro -cells {^lane$} -halo 1.0 -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# --------------------------------------------------------------
# Band memories
# --------------------------------------------------------------
# Supply stripes on M4, reached by the band's M5 straps.
define_pdn_grid -name memories -macro -cells {^fake.*} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}
