load_stage $previous
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/reports/$stage.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_routing_layer -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage $stage

save_stage $stage
