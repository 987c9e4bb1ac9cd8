# ==============================================================
# write_netlist.tcl
# Logical netlist of a layout, without tap cells
# ==============================================================

read_db $::env(ODB)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
