# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps down to the rails, and a mesh of M8 and M9 over the whole
# die, tile rows included. The M9 straps are the supply pins under the bumps.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 10.8 -offset 2.0

# The regular M5 pattern leaves the edge strips beside the tile rows with a strap of one net
# or a sliver, so each strip gets a pair of its own outside the tiles. The spine's end columns,
# which hold the clock trunk buffers, get a second pair each.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / 1000.0}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 10.8 -offset 0.12 -number_of_straps 1
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 10.8 -offset 5.0 -number_of_straps 1
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.2 -pitch 10.8 -offset [expr {$core_width - 0.802}] \
    -number_of_straps 1
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 10.8 -offset [expr {$core_width - 4.0}] \
    -number_of_straps 1

# The stacks from M5 draw M6 pads as tall as the M8 strap above (640 nm at most, M6.W.2), and
# every pad cuts the M6 tracks under it. M8 at twice this density left 199 router violations
# over the SRAMs, so only M9, which has no stack below it, is wide.
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 0.544 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The SRAMs take their M4 pins from the M5 straps that cross them.
define_pdn_grid -macro -name sram -cells fakeram_256x128 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
# The exponent SRAMs are too narrow for the regular M5 pattern to cross them with more than
# one strap of each net, so they get M5 straps of their own at 2.16 um.
define_pdn_grid -macro -name exp_sram -cells fakeram7_256x32 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid exp_sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_connect -grid exp_sram -layers {M4 M5}
add_pdn_connect -grid exp_sram -layers {M5 M8} -cut_pitch {0.34 0.08}

# Each tile column gets M7 straps that join its M6 pins to the M8 mesh. A stack from M9 to M6
# would draw M7 pads as wide as the M9 strap (640 nm at most, M7.W.2) and would cut the M8
# mesh out of the tile rows. The offsets, counted from the tile's own edge, put every landing
# where the tile's sign-off reads it (6.25 um apart on each M6 strap). The straps are narrow
# because they block the M7 tracks over the tiles along their whole length, which straps of
# 0.544 um did at a cost of 94 router violations. The halo keeps the regular M5 straps back
# from the tile edges, where the top's pin wiring runs on M6. With no halo, straps that ran up to
# the pin edge left 84 router violations there. The die edge side has none, so that the edge
# strips keep their M5 pairs.
foreach {column offset halo} {0 1.38 {0 0.54 0.54 0.54} 1 1.386 0.54 2 1.824 0.54 3 1.83 {0.54 0.54 0 0.54}} {
    set south [expr {2 * $column}]
    define_pdn_grid -macro -name tile$column -instances [list "^u_tile$south\$" "^u_tile[expr {$south + 1}]\$"] \
        -halo $halo
    add_pdn_stripe -grid tile$column -layer M7 -width 0.16 -spacing 0.928 -pitch 6.25 -offset $offset
    add_pdn_connect -grid tile$column -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid tile$column -layers {M7 M8} -cut_pitch {0.34 0.08}
}
