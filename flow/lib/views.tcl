# The timing model would count the clock port's driving cell into every arc.
set ::views_without_clock_driver 1
load_stage $::env(VIEW_STAGE)

# ABSTRACT AND TIMING VIEWS
# The timing views are written one corner a session, since with both corners loaded the
# fast view takes the slow clock-to-output.
set views $build/views
file mkdir $views
estimate_parasitics -placement
set corner $::env(FLOW_CORNER)
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/gemm_tile.lef
    drop_obstructions $views/gemm_tile.lef $open_layers
}
write_timing_model -library_name gemm_tile_$corner $views/gemm_tile_$corner.lib
