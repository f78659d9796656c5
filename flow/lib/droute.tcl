load_stage $previous
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build/11_groute.guide
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]
detailed_route -output_drc $build/reports/$stage.drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer
filler_placement $fill_cells
global_connect
check_placement
report_stage $stage

save_stage $stage
