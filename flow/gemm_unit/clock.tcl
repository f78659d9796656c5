# The tree runs on M5 to M7, so its wires are priced on M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAM clock pins come off the clock net while the tree is built and go back on a
# branch of their own near the root, so the macros are clocked early. That pays their
# 50 ps of input hold with skew rather than with a delay cell on every input pin.
set block [ord::get_db_block]
set sram_pins {}
foreach master {fakeram_256x128 fakeram7_256x32} {
    foreach inst [macros_of_master $master] {
        set term [$inst findITerm clk]
        lappend sram_pins $term
        $term disconnect
    }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable

set root [[$block findBTerm clk] getNet]
set sram_clock [odb::dbNet_create $block sram_clk]
$sram_clock setSigType CLOCK
set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] sram_clk_root]
[$driver findITerm A] connect $root
[$driver findITerm Y] connect $sram_clock
foreach term $sram_pins {
    $term connect $sram_clock
}
set die [$block getDieArea]
place_inst -name sram_clk_root -location [list [expr {[$die xMax] / 1000.0 - 20}] [expr {[$die yMax] / 2000.0}]] -status PLACED
repair_clock_nets
