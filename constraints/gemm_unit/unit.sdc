set_units -time ps -capacitance fF

# CLOCKS
if {$mode eq "shift"} {
    set core_period 5000
    set apb_period 5000
} else {
    set core_period 680
    set apb_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# TEST
# Scan enable and test mode are static pins: held low in function and self-test, high in shift.
# The layout flow sets flow_scan_free to leave both open, so that the scan data inputs
# get hold repair at the functional period and test_mode, held constant, still gets its
# buffer tree to the eight tiles (2.1 ns of slew unbuffered).
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {!([info exists ::flow_scan_free] && $::flow_scan_free)} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# ACTIVATION AND WEIGHT INPUTS
set south_inputs [get_ports {act_in_valid act_in_data[*] wgt_in_valid wgt_in_data[*]}]
set_input_delay {*}$core_edge -max 300 $south_inputs
set_input_delay {*}$core_edge -min 0 $south_inputs
set_output_delay {*}$core_edge -max 340 [get_ports {act_in_ready wgt_in_ready}]
set_output_delay {*}$core_edge -min 0 [get_ports {act_in_ready wgt_in_ready}]

# RESULT OUTPUTS
set_input_delay {*}$core_edge -max 300 [get_ports res_out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_out_ready]
set_output_delay {*}$core_edge -max 340 [get_ports {res_out_valid res_out_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_out_valid res_out_data[*]}]

# APB
# The slave error follows the address within the cycle, so in shift, with its 5 ns clock,
# the budgets stay at 40 % of the period each way as in function.
set apb_budget [expr {$mode eq "shift" ? 2000 : 4000}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr done}]
set_input_delay {*}$apb_edge -max $apb_budget $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max $apb_budget $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN CHAINS
# Chains 0 to 8 are clocked by clk and chain 9 by pclk. The scan ports carry data only
# in shift, where the tester takes 1 ns each way; in function and self-test they keep
# a token 100 ps, since the tile chains end far from the west edge.
if {$mode eq "shift"} {
    set scan_budget 1000
} else {
    set scan_budget 100
}
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max $scan_budget [get_ports scan_in[9]]
set_input_delay {*}$apb_edge -min 0 [get_ports scan_in[9]]
set_output_delay {*}$apb_edge -max $scan_budget [get_ports scan_out[9]]
set_output_delay {*}$apb_edge -min 0 [get_ports scan_out[9]]

# SELF-TEST COMPARE
# A wrapper's background select holds still for two cycles around every compare, since
# the engine changes it only in the idle cycle between two passes (an assertion in the
# wrapper, which the bench runs), so its paths into the compare register have two cycles.
set background_select [get_cells -quiet {u_*_sram*.m2_select_q*}]
set compare_fail [get_cells -quiet {u_*_sram*.m4_fail_q*}]
set_multicycle_path -setup 2 -from $background_select -to $compare_fail
set_multicycle_path -hold 1 -from $background_select -to $compare_fail

# ASYNCHRONOUS RESETS
# rst_n and presetn assert asynchronously and are released through the reset
# synchronizers, so only the wire to the synchronizers is bounded.
set_max_delay 600 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# Core and APB clocks are asynchronous. Every crossing ends in a two-stage synchronizer
# or a word qualified by one, so only the wire delay between the domains is bounded.
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 600 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
