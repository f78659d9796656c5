# The tree runs on M5 to M7, so its wires are priced on M5.
set_wire_rc -clock -layer M5

# DESIGNED TRUNK AND H-TREE
# The clock enters at the northeast corner. A trunk runs down the east edge to the middle
# of the spine and along it to the centre, where the tree parts into the north and south
# strips, then into the west and east halves, then into the four tile columns. Each of
# the eight taps serves one tile and the top's sinks in its column and half, so that
# registers that talk to each other share the tree down to their tap. The tree builder
# only builds below the taps and the clock gates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx16f_ASAP7_75t_L
set spine_middle 120.69
set north_strip 167.4
set south_strip 72.36
set column_edges {91.5 185.0 278.5}
set column_taps {45.8 138.3 231.7 325.4}

proc clock_buffer {name x y input} {
    global block dbu trunk_cell trunk_nets trunk_cells
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] $name]
    $inst setLocation [expr {round($x * $dbu / 54) * 54}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend trunk_nets $output
    lappend trunk_cells $inst
    return $output
}

set root_net [[$block findBTerm clk] getNet]
set sinks [$root_net getITerms]
set trunk_nets {}
set trunk_cells {}

set east_edge [clock_buffer clk_trunk_east 365.04 $spine_middle $root_net]
set spine_east [clock_buffer clk_trunk_spine 268.02 $spine_middle $east_edge]
set centre [clock_buffer clk_htree_centre 178.98 $spine_middle $spine_east]
set taps {}
foreach {half y} [list north $north_strip south $south_strip] {
    set strip [clock_buffer clk_htree_$half 178.98 $y $centre]
    set west [clock_buffer clk_htree_${half}_west 91.5 $y $strip]
    set east [clock_buffer clk_htree_${half}_east 278.5 $y $strip]
    foreach column {0 1 2 3} {
        set side [expr {$column < 2 ? $west : $east}]
        dict set taps $half $column [clock_buffer clk_tap_${half}_$column [lindex $column_taps $column] $y $side]
    }
}

# WIDE CLOCK GATES
# Gates whose registers lie on both sides of the spine (the drain's, the feeder's F1,
# the loader's) would hang on a north or a south tap, so that paths between two such
# groups part at the centre. They get a tap of their own, behind three buffers down the
# centre channel, so that they share that part of the tree too.
set wide_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set low 1e9
    set high -1e9
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$gated getIoType] ne "INPUT"} continue
        set y [expr {[lindex [[$gated getInst] getLocation] 1] / double($dbu)}]
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    if {$low < $spine_middle - 30.0 && $high > $spine_middle + 30.0} {
        lappend wide_gates [$inst getName]
    }
}
puts "wide clock gates: [llength $wide_gates]"
set wide_first [clock_buffer clk_wide_0 178.98 141.75 $centre]
set wide_second [clock_buffer clk_wide_1 178.98 99.63 $wide_first]
set wide_tap [clock_buffer clk_tap_wide 178.98 120.15 $wide_second]

# Each sink goes to the tap of its half and column, found from its pin's position.
set moved 0
foreach iterm $sinks {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[$iterm getInst] getName] in $wide_gates} {
        $iterm disconnect
        $iterm connect $wide_tap
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set column 0
    foreach edge $column_edges {
        if {$x >= $edge} {
            incr column
        }
    }
    set half [expr {$y >= $spine_middle ? "north" : "south"}]
    $iterm disconnect
    $iterm connect [dict get $taps $half $column]
    incr moved
}
puts "clock sinks moved to the taps: $moved"
global_connect
detailed_placement
foreach inst $trunk_cells {
    $inst setPlacementStatus FIRM
}
set tap_nets [list [$wide_tap getName]]
dict for {half columns} $taps {
    dict for {column net} $columns {
        lappend tap_nets [$net getName]
    }
}
set ::clock_trunk_nets [lmap net $trunk_nets {
    if {[$net getName] in $tap_nets} continue
    $net getName
}]
set_dont_touch $::clock_trunk_nets
set_dont_touch [lmap inst $trunk_cells {$inst getName}]
run_hook clock_trunk

# LEAVES
# The tree builder starts at the port as usual. It keeps the designed cells and nets,
# which are not to be touched, builds below the taps and every clock gate, and balances
# the branches against each other through the designed levels.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -sink_clustering_enable

# TILE CLOCK PINS
# Each tap drives its tile's clock pin directly, which is early, since the tile's own
# tree (the max_clock_tree_path of its slow view at a sharp edge) should end with the
# top's registers. Buffers go in front of each tile pin while it arrives more than half a
# buffer (about 28 ps) ahead of the top registers' mean arrival, less the tile's tree,
# plus a lag. The lags are skew on purpose:
# the tiles whose inputs have less room than their outputs are clocked later (runs, top
# clock design).
set tile_lags {u_tile0 25 u_tile1 15 u_tile2 -20 u_tile3 -15 u_tile4 -5 u_tile5 0 u_tile6 35 u_tile7 50}
set library [open [lindex $block_libs [expr {[lsearch -exact $block_libs slow] + 1}]]]
regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([0-9.]+)} [read $library] -> tile_tree
close $library
puts "tile clock tree from its slow view: $tile_tree ps"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_arrival {pin} {
    expr {[get_property [get_pins $pin] arrival_max_rise]}
}
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {$arrival eq "" || [llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "clk"} continue
    set total [expr {$total + $arrival}]
    incr count
}
set register_mean [expr {$total / $count}]
puts "top register mean clock arrival [format %.1f $register_mean] ps over $count registers"
foreach tile [lsort [get_cells u_tile*]] {
    set name [get_full_name $tile]
    set pin $name/clk
    set target [expr {$register_mean + [dict get $tile_lags $name] - $tile_tree}]
    for {set step 0} {$step < 6} {incr step} {
        set arrival [clock_arrival $pin]
        if {$arrival >= $target - 14.0} break
        lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
        set offset [expr {[string index $name end] % 2 ? 1.0 : -1.0}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $offset}]] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
        estimate_parasitics -placement
    }
    puts "$name clock pin at [format %.1f [clock_arrival $pin]] ps for [format %.1f $target] ps"
}

# SELF-TEST COMPARE REGISTERS
# The read of a macro reaches its wrapper's fail register through the compare and
# missed by up to 10 ps at sign-off (top-26), while the register's output has 98 ps or
# more to spare and its inputs 63 ps of hold. Each fail register is clocked one buffer
# (about 25 ps) late.
set compare_clocks [get_pins {u_*_sram*.m4_fail_q*/CLK}]
if {[llength $compare_clocks] != 20} {
    error "found [llength $compare_clocks] self-test fail registers, not 20"
}
foreach pin $compare_clocks {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name compare_clock_delay -net_name compare_clock_delay
}

# SRAM CLOCK LAG
# The westmost accumulator macro takes the A3 row overflow from both accumulator groups
# in its write data, which missed by 3.3 ps in top-26, while its reads had 47 ps to
# spare. Its clock pin is one buffer late.
set macro_clock [get_pins u_acc_sram0.g_wide.u_macro/clk]
lassign [[sta::sta_to_db_pin $macro_clock] getAvgXY] found x y
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $macro_clock \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name macro_clock_delay -net_name macro_clock_delay
estimate_parasitics -placement
puts "fail registers clocked late: [llength $compare_clocks]"

# PORT REGISTERS
# Sign-off holds the registers on port paths within 34 ps (5 % of the period) of the
# mean clock arrival of the clk registers, midway between early and late. The
# tree builder left the loader's and feeder's input registers up to 45 ps early at SS
# (top-27), since their wide gates hang on the centre tap. Each leaf net's early port
# registers get a buffer in front of them until they are within 25 ps of that mean.
# Registers that only capture from inputs go to within 8 ps, since their budgets count
# from the mean: in top-32 wgt_in_valid missed by 15.9 ps into sequencer registers
# that the 25 ps window had left early.
set port_registers {}
set capturing [dict create]
foreach port [all_inputs] {
    if {[regexp {^(clk|pclk|rst_n|presetn|scan_en|test_mode)} [get_full_name $port]]} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        lappend port_registers [get_full_name [get_cells -of_objects $pin]]
        dict set capturing [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $pin direction] eq "input" && ![string match */CLK [get_full_name $pin]]} continue
        lappend port_registers [get_full_name [get_cells -of_objects $pin]]
    }
}
set port_clocks {}
set launching [dict create]
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[string match */CLK [get_full_name $pin]] || [get_property $pin direction] eq "output"} {
            dict set launching [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}
foreach name [lsort -unique $port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "clk"} continue
    lappend port_clocks $pin
}
# The late arrival carries the 5 % derate on the whole clock path.
proc nominal_arrival {pin} {
    expr {[get_property $pin arrival_max_rise] / 1.05}
}
set ::clock_tree_built 1
set sink_mean [mean_clock_arrival clk slow]
if {$sink_mean <= 0.0} {
    error "no mean clock arrival of clk"
}
puts "port registers on clk: [llength $port_clocks], mean arrival of the clk sinks [format %.1f $sink_mean] ps"
for {set step 0} {$step < 3} {incr step} {
    set early [dict create]
    foreach pin $port_clocks {
        set name [get_full_name [get_cells -of_objects $pin]]
        set window [expr {[dict exists $capturing $name] && ![dict exists $launching $name] ? 8.0 : 25.0}]
        if {[nominal_arrival $pin] >= $sink_mean - $window} continue
        dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    if {![dict size $early]} break
    dict for {net pins} $early {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
            set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
        }
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
            -buffer_name port_clock_delay -net_name port_clock_delay
    }
    estimate_parasitics -placement
    set sink_mean [mean_clock_arrival clk slow]
    puts "port registers clocked later, round $step: [llength [concat {*}[dict values $early]]] on [dict size $early] leaf nets"
}
set arrivals [lmap pin $port_clocks {nominal_arrival $pin}]
puts "port registers from [format %.1f [expr {[tcl::mathfunc::min {*}$arrivals] - $sink_mean}]] to\
      [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - $sink_mean}]] ps of the mean"

# FLAT CLOCK WINDOW
# Over both levels, the registers and SRAM clock pins of clk arrive within 120 ps of
# each other at SS (the specification's skew cap). The latest are a tile's: its clock
# pin plus its own tree, taken from its slow view and derated as the top's clock. Top
# sinks that the tree below the taps left more than the window ahead of them get a
# buffer on their leaf net: in top-34, u_control.u_core.selftest_q[1] came 127.8 ps
# before a u_tile7 register. The window keeps 12 ps for the routed wires.
set flat_window 108.0
proc flat_latest {} {
    global tile_tree tile_lags
    set latest 0.0
    foreach tile [dict keys $tile_lags] {
        set arrival [expr {[clock_arrival $tile/clk] + 1.05 * $tile_tree}]
        set latest [expr {max($latest, $arrival)}]
    }
    return $latest
}
set top_clocks {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "clk"} continue
    lappend top_clocks $pin
}
set macro_clocks 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_memory]} continue
    lappend top_clocks $pin
    incr macro_clocks
}
if {$macro_clocks != 20} {
    error "found $macro_clocks SRAM clock pins on clk, not 20"
}
for {set step 0} {$step < 3} {incr step} {
    set floor [expr {[flat_latest] - $flat_window}]
    set early [dict create]
    set earliest 1e9
    foreach pin $top_clocks {
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        if {$arrival >= $floor} continue
        dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
    puts "flat window, round $step: latest tile register [format %.1f [flat_latest]] ps, earliest top sink\
          [format %.1f $earliest] ps, [llength [concat {*}[dict values $early]]] sinks on [dict size $early] leaf nets\
          before [format %.1f $floor] ps"
    if {![dict size $early]} break
    dict for {net pins} $early {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
            set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
            -buffer_name flat_clock_delay -net_name flat_clock_delay
    }
    estimate_parasitics -placement
}
detailed_placement
