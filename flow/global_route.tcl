# the outline revision keeps the base outline's scan-inserted logic
if {[info exists ::env(KEEP_LOGIC_TCL)]} {
    source $::env(KEEP_LOGIC_TCL)
}

# capacity held back for detailed routing, most on Metal2, whose crowding slows the router most, and least on
# Metal5, the only layer free over the SRAMs
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

source $::env(CORNERS_TCL)
