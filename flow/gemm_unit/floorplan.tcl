set db [ord::get_db]
set block [ord::get_db_block]
set tile [$db findMaster gemm_tile]
set sram [$db findMaster fakeram_256x128]
set exp_sram [$db findMaster fakeram7_256x32]
set micron [$block getDbUnitsPerMicron]
set tile_width [expr {[$tile getWidth] / double($micron)}]
set tile_height [expr {[$tile getHeight] / double($micron)}]
set sram_width [expr {[$sram getWidth] / double($micron)}]
set sram_height [expr {[$sram getHeight] / double($micron)}]
set exp_width [expr {[$exp_sram getWidth] / double($micron)}]
set exp_height [expr {[$exp_sram getHeight] / double($micron)}]

proc snap {value {grid 0.054}} {
    expr {round(ceil($value / $grid - 1e-6)) * $grid}
}

# SPINE
# Pairs face each other across a channel that holds both pin edges: the west macro is
# mirrored (pins east), the east one is not (pins west). The lanes of the west tile
# columns sit in the west accumulator group, those of the east columns in the east group.
set pair_width [expr {2 * $sram_width + $sram_channel}]
set west_pairs {{acc 0 acc 6} {acc 1 acc 7} {acc 2 acc 8}}
set middle_pairs {{act 0 act 1} {act 2 act 3} {wgt 0 wgt 1}}
set east_pairs {{acc 3 acc 9} {acc 4 acc 10} {acc 5 acc 11}}
set spine_width [expr {9 * $pair_width + $exp_width + $sram_channel}]
set tile_row_width [expr {4 * $tile_width + 3 * $tile_channel}]

set die_width [snap [expr {max($spine_width + 2 * $macro_halo, $tile_row_width + 2 * $edge_gap)}]]
# Macros sit on a grid common to the rows and the M4 and M5 tracks (2.16 um up,
# 0.432 um across), or the router finds no access to their pins (DRT-0073).
set spine_y [snap [expr {$edge_gap + $tile_height + $strip_height}] 2.16]
# The row exponent macros stand one above the other with a gap: abutted, the router ran
# a wire along their common edge into both blockages.
set exp_gap 2.16
set spine_height [expr {max($sram_height, 2 * $exp_height + $exp_gap)}]
set north_tile_y [snap [expr {$spine_y + $spine_height + $strip_height}] 0.27]
set die_height [snap [expr {$north_tile_y + $tile_height + $edge_gap}] 0.27]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0.54 0.54 [expr {$die_width - 0.54}] [expr {$die_height - 0.54}]] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "die $die_width x $die_height, tile $tile_width x $tile_height, spine at $spine_y"

# SRAM MACROS
# Macros are found by master and told apart by the store name in their instance path.
set macros [dict create]
foreach master {fakeram_256x128 fakeram7_256x32} {
    foreach inst [macros_of_master $master] {
        if {![regexp {u_(act|wgt|acc|exp)_sram(\d+)} [$inst getName] -> store index]} {
            error "SRAM macro [$inst getName] belongs to no known store"
        }
        dict set macros $store $index $inst
    }
}

proc place_sram {store index x y orientation} {
    global macros
    set inst [dict get $macros $store $index]
    set x [snap $x 0.432]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Neighbouring pairs stand back to back, since their backs carry no pins.
proc place_pairs {pairs x} {
    global sram_width sram_channel spine_y
    foreach pair $pairs {
        lassign $pair west_store west_index east_store east_index
        set west [snap $x 0.432]
        set east [snap [expr {$west + $sram_width + $sram_channel}] 0.432]
        place_sram $west_store $west_index $west $spine_y MY
        place_sram $east_store $east_index $east $spine_y R0
        set x [expr {$east + $sram_width}]
    }
    return $x
}

set x [snap [expr {($die_width - $spine_width) / 2}]]
set x [place_pairs $west_pairs $x]
set x [place_pairs $middle_pairs $x]
set x [snap [expr {$x + $sram_channel}] 0.432]
place_sram exp 0 $x $spine_y R0
place_sram exp 1 $x [expr {$spine_y + $exp_height + $exp_gap}] R0
set x [expr {$x + $exp_width}]
place_pairs $east_pairs $x

# TILES
# Tile t sits in column t / 2, the even one south and the odd one north. The north row
# is mirrored about the x axis so that every tile turns its pin edge to the spine, and
# the two west columns about the y axis so that the broadcast and fill pins, on the
# tile's west part, face the middle of the spine.
set tile_x0 [snap [expr {($die_width - $tile_row_width) / 2}]]
for {set index 0} {$index < 8} {incr index} {
    set column [expr {$index / 2}]
    set x [snap [expr {$tile_x0 + $column * ($tile_width + $tile_channel)}] 0.432]
    set west [expr {$column < 2}]
    if {$index % 2} {
        set y $north_tile_y
        set orientation [expr {$west ? "R180" : "MX"}]
    } else {
        set y [snap $edge_gap 0.27]
        set orientation [expr {$west ? "MY" : "R0"}]
    }
    set found [lsearch -inline -all -regexp [lmap inst [macros_of_master gemm_tile] {$inst getName}] "u_tile$index\$"]
    if {[llength $found] != 1} {
        error "tile $index is not found once: $found"
    }
    place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orientation -exact
    [$block findInst [lindex $found 0]] setPlacementStatus FIRM
}

# PINS
# Operands enter at the middle of the south edge and results leave at the middle of the
# north edge, on M7 over the tiles. APB, resets and test sit on the west end of the
# spine. The clock enters at the northeast corner.
set middle [expr {$die_width / 2}]
set south_pins {}
set north_pins {}
set west_pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] ne "SIGNAL" || $name eq "clk"} continue
    if {[regexp {^(act_in|wgt_in)_} $name]} {
        lappend south_pins $name
    } elseif {[regexp {^res_out_} $name]} {
        lappend north_pins $name
    } else {
        lappend west_pins $name
    }
}
place_pin -pin_name clk -layer $vertical_pin_layer -location [list [expr {$die_width - 2.0}] $die_height] \
    -pin_size {0.032 0.4} -force_to_die_boundary
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$middle - 60}]-[expr {$middle + 60}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$middle - 40}]-[expr {$middle + 40}]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$spine_y - $strip_height}]-[expr {$spine_y + $spine_height + $strip_height}]
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 0.128 \
    -exclude right:*
