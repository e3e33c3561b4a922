source $::env(FLOW_DIR)/scripts/load.tcl

# port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
load_design grouted {slow fast}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]

# detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# fill, then supplies again for the new cells
filler_placement [list FILLER* DECAP*]
check_placement -verbose
check_supplies

save_design routed
