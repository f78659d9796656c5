load_stage $previous
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/reports/$stage.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_routing_layer -verbose 1

# PORT METAL
# The router lands on a port with a stub that can miss the minimum area once the port
# is taken away, as it did on the top's clock pin, so each port's shape is drawn as
# metal of its net.
if {$port_metal} {
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                set wire [odb::dbSWire_create $net ROUTED]
                odb::dbSBox_create $wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
            }
        }
    }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage $stage

save_stage $stage
