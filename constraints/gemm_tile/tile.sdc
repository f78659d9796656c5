set_units -time ps -capacitance fF

# CLOCK
if {$mode eq "shift"} {
    set period 5000
} else {
    set period 680
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST
# Scan enable and test mode are static pins: held low in function, high in shift.
# The layout flow sets flow_scan_free to leave scan_en open, so that the scan data
# inputs get hold repair at the functional period.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {[info exists ::flow_scan_free] && $::flow_scan_free} {
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ELECTRICAL
set data_inputs [get_ports {rst_n bc_* wf_* scan_in[*]}]
set data_outputs [get_ports {ps_* scan_out[*]}]
# The timing views are written without driving cells, which the timing model would
# otherwise count into every arc; the top drives the pins with its own cells.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 8 $data_outputs

source /opt/signoff/sdc.tcl
set tile_edge [at_mean_arrival clk]

# BROADCAST ROW
# The row and fill inputs and the reset come from the top's registers, so their
# earliest change is a clock to output of 20 ps (fastest flop at FF).
set_input_delay {*}$tile_edge -max 500 [get_ports bc_*]
set_input_delay {*}$tile_edge -min 20 [get_ports bc_*]

# WEIGHT FILL
set_input_delay {*}$tile_edge -max 350 [get_ports wf_*]
set_input_delay {*}$tile_edge -min 20 [get_ports wf_*]

# PARTIALS
set_output_delay {*}$tile_edge -max 510 [get_ports ps_*]
set_output_delay {*}$tile_edge -min 0 [get_ports ps_*]

# RESET
set_input_delay {*}$tile_edge -max 350 [get_ports rst_n]
set_input_delay {*}$tile_edge -min 20 [get_ports rst_n]

# SCAN CHAINS
set_input_delay {*}$tile_edge -max 200 [get_ports scan_in[*]]
set_input_delay {*}$tile_edge -min 0 [get_ports scan_in[*]]
set_output_delay {*}$tile_edge -max 200 [get_ports scan_out[*]]
set_output_delay {*}$tile_edge -min 0 [get_ports scan_out[*]]
