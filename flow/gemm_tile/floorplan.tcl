# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PINS
# Every pin sits on the north edge, which faces the SRAM spine once the tile is placed.
# The clock enters at the middle of that edge, where the spine tree ends.
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] $die_height] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
# The broadcast and weight fill pins sit on the west part of the edge. The top mirrors
# the west tiles, so that this part faces the middle of the spine, where the feeder
# and loader drive them.
set operands {}
set others {}
foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[$term getSigType] ne "SIGNAL" || $name eq "clk"} continue
    if {[regexp {^(bc|wf)_} $name]} {
        lappend operands $name
    } else {
        lappend others $name
    }
}
set_io_pin_constraint -pin_names $operands -region top:0-$operand_pin_span
set_io_pin_constraint -pin_names $others -region top:$operand_pin_span-*
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 0.096 \
    -exclude left:* -exclude right:* -exclude bottom:*
