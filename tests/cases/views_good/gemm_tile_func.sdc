current_design gemm_tile
create_clock -name clk -period 680.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 500.0000 -clock [get_clocks {clk}] -max [get_ports {bc_valid}]
