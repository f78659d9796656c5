# CLOCK GATES
# Every gate becomes the strongest SLVT gate, so that most of them drive their 21 to 32
# registers without a buffer below. The gates are barred from repair, which would leave
# them at the x1 of the RTL.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}
detailed_placement

# TREE
# Clock wires are routed on M4 and M5 and priced on M5.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_size 64 -sink_clustering_max_diameter 100
