# The timing model would count the ports' driving cells into every arc.
set ::views_without_drivers 1
load_stage $::env(VIEW_STAGE)
set routed [string match *droute $::env(VIEW_STAGE)]
if {$routed} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# ABSTRACT AND TIMING VIEWS
# The timing views are written one corner a session, since with both corners loaded the
# fast view takes the slow clock-to-output.
set views $build/views
file mkdir $views
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set corner $::env(FLOW_CORNER)
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/gemm_tile.lef
    drop_obstructions $views/gemm_tile.lef $open_layers
}
write_timing_model -library_name gemm_tile_$corner $views/gemm_tile_$corner.lib
