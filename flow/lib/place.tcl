load_stage $previous

# GLOBAL PLACEMENT
# Every input port, and at the top every output port, gets a plain buffer of its own,
# so that no port meets logic directly. Left to choose, the command took a hold delay cell.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $flow_dont_use
set_dont_use HB*
buffer_ports {*}$buffered_ports -buffer_cell BUFx2_ASAP7_75t_R
global_placement -timing_driven -density $place_density -pad_left $cell_pad -pad_right $cell_pad
estimate_parasitics -placement
repair_design
report_stage $stage

save_stage $stage
