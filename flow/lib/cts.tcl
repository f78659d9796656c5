load_stage $previous

# CLOCK TREE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $flow_dont_use
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers once the tree is built,
# so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_setup
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -global -left $cell_pad -right $cell_pad
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew > $build/reports/$stage.skew.rpt
report_stage $stage

save_stage $stage
