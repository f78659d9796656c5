load_stage $previous

# TIMING REPAIR
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $flow_dont_use
set_dont_use HB*
estimate_parasitics -placement
repair_design
repair_setup
set_placement_padding -global -left $cell_pad -right $cell_pad
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage $stage

save_stage $stage
