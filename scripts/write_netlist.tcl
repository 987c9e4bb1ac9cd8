# ==============================================================
# write_netlist.tcl
# Gate-level Verilog of a layout database
# ==============================================================

read_db $::env(ODB)
write_verilog $::env(NETLIST)
