# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PINS
# Every pin sits on the north edge, which faces the SRAM spine once the tile is placed.
# The clock enters at the middle of that edge, where the spine tree ends.
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] $die_height] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
set others {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getName] ne "clk"} {
        lappend others [$term getName]
    }
}
set_io_pin_constraint -pin_names $others -region top:*
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 0.096 \
    -exclude left:* -exclude right:* -exclude bottom:*
