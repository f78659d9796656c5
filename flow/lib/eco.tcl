load_stage $previous
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $flow_dont_use
remove_fillers
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# Port budgets count from the registers' mean clock arrival, which moves once the wires
# are extracted: the constraints are read again, so that the reference register is the
# one that sign-off, reading extracted wires, would take.
read_constraints
set_propagated_clock [all_clocks]

# PORT BUFFERS
# Placement repair took the buffer off a few ports, which then meet logic directly.
# Each gets a buffer again, placed at its pin: a strong one for an input, which had
# fanned out from the port, and a small one for an output. Hold cells count as buffers.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set input_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set output_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set index 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$term getName] in {clk pclk}} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set buffers 0
    foreach iterm $iterms {
        if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    if {$buffers == [llength $iterms] && ([$term getIoType] eq "INPUT" || $buffers == 1)} continue
    set inner [odb::dbNet_create $block port_net_$index]
    if {[$term getIoType] eq "INPUT"} {
        set buffer [odb::dbInst_create $block $input_buffer port_buffer_$index]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        set buffer [odb::dbInst_create $block $output_buffer port_buffer_$index]
        $term disconnect
        $term connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        # The port's shape, drawn as metal of its net when routed, goes with the port.
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                set wire [odb::dbSWire_create $inner ROUTED]
                odb::dbSBox_create $wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] STRIPE
            }
        }
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "port [$term getName] gets [$buffer getName]"
    incr index
}
puts "ports given a buffer: $index"

# SLEW AT HOLD CELLS
# Hold cells are weak, and a few of them drive long scan wires to the 320 ps slew limit
# and past it. Each hold cell over 80 % of the limit gets a buffer beside it that drives
# the wire on.
set slow_holds {}
foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]
        && [get_property [get_pins [$inst getName]/Y] slew_max] > 256} {
        lappend slow_holds $inst
    }
}
set index 0
foreach inst $slow_holds {
    set net [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name slew_buffer_$index -net_name slew_net_$index
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr index
}
puts "hold cells given a slew buffer: $index"

# SLEW ON LONG WIRES
# The repair after the tree may fold a long wire's repeater into a new gate, and the
# routed repair below leaves slew alone. A net with an input over 90 % of the 320 ps
# slew limit gets a buffer halfway to its farthest input, which drives every input in
# the far half of the span.
proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set slow_nets {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        if {[get_property [pin_of $iterm] slew_max] > 288 && [lsearch -exact $slow_nets $net] < 0} {
            lappend slow_nets $net
        }
    }
}
set index 0
foreach net $slow_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} {
        error "net [$net getName] has an input over the slew limit and no driving cell"
    }
    lassign [iterm_point $driver] dx dy
    set span 0
    foreach iterm $loads {
        lassign [iterm_point $iterm] x y
        set span [expr {max($span, abs($x - $dx) + abs($y - $dy))}]
        set far_x $x
        set far_y $y
    }
    set far {}
    foreach iterm $loads {
        lassign [iterm_point $iterm] x y
        if {abs($x - $dx) + abs($y - $dy) > $span / 2} {
            lappend far [pin_of $iterm]
            if {abs($x - $dx) + abs($y - $dy) == $span} {
                set far_x $x
                set far_y $y
            }
        }
    }
    set location [list [expr {($dx + $far_x) / 2.0 / $micron}] [expr {($dy + $far_y) / 2.0 / $micron}]]
    puts "net [$net getName]: [llength $far] of [llength $loads] inputs behind a buffer at $location,\
          span [format %.1f [expr {double($span) / $micron}]] um"
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $far -location $location \
        -buffer_name wire_buffer_$index -net_name wire_net_$index
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr index
}
puts "long nets given a buffer for slew: $index"
detailed_placement

# HOLD CELLS ON LATE PATHS
# Hold repair before routing works on estimated clock wires and both corners at once,
# and pads port paths by 60 ps and more than extracted wires ask for. A hold cell on a
# path that misses setup goes, nearest the endpoint first, if hold keeps 30 ps beyond
# the cell's own delay; the margin covers the difference to one corner at a time.
proc hold_cell_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

set late_holds {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set output [get_pins [$inst getName]/Y]
    if {[get_property $output slack_max] < 0} {
        lappend late_holds [list [get_property $output arrival_max_rise] $inst]
    }
}
set removed_holds 0
foreach entry [lsort -real -decreasing -index 0 $late_holds] {
    set inst [lindex $entry 1]
    set input [hold_cell_input $inst]
    set output [$inst findITerm Y]
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {[llength [$out_net getBTerms]]} continue
    set in_pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
    set out_pin [get_pins [$inst getName]/Y]
    set delay [expr {max([get_property $out_pin arrival_min_rise] - [get_property $in_pin arrival_min_rise],
                         [get_property $out_pin arrival_min_fall] - [get_property $in_pin arrival_min_fall])}]
    if {[get_property $out_pin slack_min] - $delay < $hold_margin + 30} continue
    set sinks {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $in_net
    }
    $input disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    if {[$in_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$in_net getWire]
    }
    incr removed_holds
}
puts "hold cells on late paths: [llength $late_holds], removed: $removed_holds"

# TIMING REPAIR ON THE ROUTED DESIGN
# Repair on extracted wires, with routing of what changed, is the tool's own step
# (tools/pnr_hooks.tcl).
foreach hook {routed_repair drc_report} {
    if {![llength [info commands ::hook_$hook]]} {
        error "no hook_$hook for this tool"
    }
}
set ::eco_hold_margin $hold_margin
set ::eco_route_args [list -bottom_routing_layer M2 -top_routing_layer $top_routing_layer]
# The clock tree stays as the clock stage built it. Left free, the routed repair gave
# late registers clock buffers of their own, which took 11 of them past the 640 ps cap
# on insertion delay.
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        incr clock_nets
    }
}
puts "clock nets kept as built: $clock_nets"
run_hook routed_repair

# FILL
filler_placement $fill_cells
global_connect
check_placement
set ::eco_drc_report $build/reports/$stage.drc.rpt
run_hook drc_report

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints
set_propagated_clock [all_clocks]
report_stage $stage

save_stage $stage
