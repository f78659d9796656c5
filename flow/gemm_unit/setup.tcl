set netlist $build/1_synth/gemm_unit.v
set synchronizers $build/1_synth/synchronizers.txt
set sdc_file constraints/gemm_unit/func.sdc
set tile_views build/flow/gemm_tile/views
set block_libs [list slow $tile_views/gemm_tile_slow.lib fast $tile_views/gemm_tile_fast.lib]
set block_lefs [list $tile_views/gemm_tile.lef]
set site asap7sc7p5t

# OUTLINE
# The die follows from the tile outline, the SRAM spine and these gaps, all derived in
# the flow notes. The floorplan script computes die and core from them.
set edge_gap 2.16               ;# die edge to the tile rows
set strip_height 9.18           ;# spine edge to the tile rows, for the tile pin fan-out
set tile_channel 8.64           ;# between tile columns
# The channels between the pin edges of a pair hold the wrappers' self-test logic beside
# the SRAMs' read and write logic. They take the spine's room to spare at the die width
# that the tile row sets: at 4.32 um the top routed 41 ps worse (runs, top clock design).
set sram_channel 5.184
set macro_halo 1.08

# PINS
set vertical_pin_layer M7
set horizontal_pin_layer M6

# ROWS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo $macro_halo

# PLACEMENT
set buffered_ports {-inputs -outputs}
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.70
set cell_pad 0
set setup_margin 0
# The die is fixed by its macros and has room, so a point of the period may cost up to
# twenty points of cell area in every setup repair, as in the routed repair.
set repair_area_per_period 20
set slvt_share 0.33
set flow_dont_use $::env(FLOW_DONT_USE)

# The core reset synchronizer gates act_in_ready, wgt_in_ready and res_out_valid, whose
# output budgets leave about 300 ps. Left to the placer it sat by the APB block in the
# northwest, 304 um from the south ports (top-17), so it starts in the south strip at the
# mouth of the middle tile channel, under the south ports and 170 um from the north ones.
set placement_hints {u_control.u_core_rst_sync/* 185.0 71.0}

# SCAN
# Chains 0 to 7 run through the tiles and are joined in the netlist. Each ends with a
# segment of core flops after its tile's last scan output, sized so that chains 0 to 8
# come out near equal. The tile's scan inputs keep their synthesized drivers, which
# equivalence checking compares. The third field is the tile's scan flop count (2,098
# in its two chains), which must be updated whenever the tile's count changes.
set scan_chains {
    clk {
        {u_tile0/scan_out[1] scan_out[0] 2098}
        {u_tile1/scan_out[1] scan_out[1] 2098}
        {u_tile2/scan_out[1] scan_out[2] 2098}
        {u_tile3/scan_out[1] scan_out[3] 2098}
        {u_tile4/scan_out[1] scan_out[4] 2098}
        {u_tile5/scan_out[1] scan_out[5] 2098}
        {u_tile6/scan_out[1] scan_out[6] 2098}
        {u_tile7/scan_out[1] scan_out[7] 2098}
        {scan_in[8] scan_out[8]}
    }
    pclk {{scan_in[9] scan_out[9]}}
}
# A gated flop at a chain's end came 35 ps after the mean clock arrival (top-31), where
# sign-off allows 34 ps at the registers of port paths, so ungated flops take the ends.
set scan_ends_ungated 1

# CLOCK TREE AND ROUTING
# The drain's word gates serve registers along the whole spine (about 400 um of half
# perimeter). Left where the placer put them, the tree below one of them came out at
# 649.7 ps against the 640 ps cap (top-18); from the middle of their registers, the
# latest register is at 633.1 ps (top-19).
set gates_centred 1
set hold_margin 10
set layer_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.05 M6 0.05 M7 0.05}
# The first routes overflowed over the west SRAM group; the router goes on to detailed
# routing so that the shorts and spacing faults can be counted.
set allow_congestion 1
set port_metal 1
set top_routing_layer M7
# Every threshold flavour needs its own fill, since implant layers may not meet.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
