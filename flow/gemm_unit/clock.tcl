# The tree runs on M5 to M7, so its wires are priced on M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAM clock pins come off the clock net while the tree is built and are hung back
# one level above the leaves, on the input of the nearest leaf buffer. The macros are
# then clocked a buffer earlier than the registers around them, which pays their 50 ps
# of input hold with skew rather than with a delay cell on every input pin.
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

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}
foreach term $sram_pins {
    lassign [[$term getInst] getLocation] x y
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    $term connect [[$nearest findITerm A] getNet]
}
puts "SRAM clock pins hung on [llength $sram_pins] leaf buffer inputs"
