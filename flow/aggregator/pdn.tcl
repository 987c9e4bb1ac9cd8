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
# in a checkerboard of VDD and VSS. Their straps are as wide as the deck
# allows (2 um) and as close as it allows (1 um), six microns a pair, so
# both nets lie under every 16 um pad; with 1.6 um straps ten microns
# apart the strip dropped 4.9% against its 2.0%. M5 runs at half the
# lanes' pitch over the band, whose centre draws the most current.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513

# M6 keeps the 5.4 um pitch over the whole band. Extra pairs between
# these over the band's upper part held the drop at the counter banks
# while the banks stood between two VDD bumps, but took a seventh of
# M6, the only layer that crosses the banks horizontally, and the route
# overflowed there (top_r21). The bank row now stands under a VDD bump
# (top_r28).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.400 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 2.000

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
# Each lane's grid ends in M6 supply pins; M7 straps of their own
# cross them and drop vias. Over the lanes M7 carries no signal of the
# top, so these run dense.
define_pdn_grid -name lanes -macro -cells {^lane$} -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.256 -pitch 1.600 -offset 0.500
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# --------------------------------------------------------------
# Band memories
# --------------------------------------------------------------
# Supply stripes on M4, crossed by wide M5 straps of their own, because
# the drop analysis draws a memory's current near its centre.
define_pdn_grid -name memories -macro -cells {^fake.*} -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.312 -spacing 0.072 -pitch 0.768 -offset 0.600
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
