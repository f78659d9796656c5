# The tree runs on M5 to M7, so its wires are priced on M5.
set_wire_rc -clock -layer M5

# The SRAM and tile clock pins stay sinks of the one tree. Hanging the SRAMs on leaf
# buffer inputs after the tree, and giving the macros branches of their own, both left
# the clock worse (runs, first clock tree of the top).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable
