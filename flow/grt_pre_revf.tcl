# Before global routing, revision F: revision E's layers and capacities with more of the upper layers given to
# routing, and the issue window's padding for the repair steps
source $::env(FLOW_DIR)/fastroute.tcl
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_UPPER_ADJUSTMENT)
source $::env(FLOW_DIR)/issue_padding.tcl
