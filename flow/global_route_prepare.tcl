# ---------------------------------------------------------------------------
# global_route_prepare.tcl : layers and capacity for global routing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] cell_padding.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity kept back on each layer for the detailed router. The placer
# reads the floorplan's flat adjustment, so these are set only here.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
