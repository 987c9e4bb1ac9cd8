# ==============================================================
# fastroute.tcl
# Global-route layers and capacity of the top
# ==============================================================

# The stock reservation of a quarter of each layer left the band's
# centre over capacity, while detailed routing of the same guides
# ended clean. A tenth is kept back on every layer.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
