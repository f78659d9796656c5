load_stage $previous
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $flow_dont_use
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_options {}
if {$allow_congestion} {
    set congestion_options -allow_congestion
}
global_route -congestion_iterations 50 -congestion_report_file $build/reports/$stage.congestion.rpt {*}$congestion_options
estimate_parasitics -global_routing

# REPAIR
global_route -start_incremental
repair_setup global_routing
if {[llength [info commands ::hook_groute_hold]]} {
    run_hook groute_hold
} else {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage $stage

save_stage $stage
