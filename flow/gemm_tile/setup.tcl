set netlist $build/1_synth/gemm_tile.v
set synchronizers $build/1_synth/synchronizers.txt
set sdc_file constraints/gemm_tile/func.sdc
set block_libs {}
set block_lefs {}

# OUTLINE
set site asap7sc7p5t
set die_width 84.888
set die_height 65.07
set die_area [list 0 0 $die_width $die_height]
set core_area [list 1.08 0.54 [expr {$die_width - 1.08}] [expr {$die_height - 2.16}]]

# PINS
set pin_layer M5
set operand_pin_span 48

# ABSTRACT
set open_layers {M6}
set pin_depth 0.4

# ROWS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 0

# PLACEMENT
set buffered_ports {-inputs}
# Signals stop at M5, so that the top can route across the tile on M6 between its
# supply straps.
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.72
set cell_pad 0
set setup_margin 0
set slvt_share 0.33
set flow_dont_use $::env(FLOW_DONT_USE)

# SCAN
set scan_chains {clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}}

# CLOCK TREE AND ROUTING
set hold_margin 10
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.1}
set allow_congestion 0
set port_metal 0
set top_routing_layer M5
# Every threshold flavour needs its own fill, since implant layers may not meet.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
