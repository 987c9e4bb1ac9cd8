# ==============================================================
# congestion.tcl
# Global-route overflow of a placed layout
# ==============================================================

read_db $::env(ODB)
source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT)
