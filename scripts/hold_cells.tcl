set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set build build/flow/$level
set database $build/$stage.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set output $::env(CHECK_OUT)
set wires placement
if {[info exists ::env(CHECK_WIRES)]} {
    set wires $::env(CHECK_WIRES)
}

source flow/lib/procs.tcl
source flow/$level/setup.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

proc give_up {reason} {
    puts "FAIL hold_cells $::level: $reason"
    exit 1
}
if {![file exists $database]} {
    give_up "no database $database"
}

# FAST CORNER, AS THE FLOW REPAIRS HOLD
# The flow leaves scan_en open, so the shift paths into the SI pins are timed with the
# functional clock, as its hold repair saw them.
set ::env(FLOW_CORNER) fast
read_libraries
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
switch $wires {
    placement {
        estimate_parasitics -placement
    }
    global {
        # The global-route stage keeps no routes, so they are made again for the estimate.
        set_routing_layers -signal $signal_layers -clock $clock_layers
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations 50 -allow_congestion
        estimate_parasitics -global_routing
    }
    extracted {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $output.spef
        read_spef $output.spef
    }
    default {
        give_up "unknown CHECK_WIRES $wires"
    }
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc plain {name} {
    string map {\\ ""} $name
}

# Register and pin names with their indices folded, so that a bus or an array of
# instances is one group.
proc group_of {name} {
    set name [plain $name]
    regsub {\$_[A-Z0-9_]+_} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    regsub {^u_tile\d+} $name {u_tile*} name
    regsub {^u_(act|wgt|acc|exp)_sram\d+} $name {u_\1_sram*} name
    return $name
}

# Clock gate behind a clock pin: back through the tree's buffers and inverters to a
# gate's output or to the clock port.
proc gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return [plain [[lindex [$net getBTerms] 0] getName]]
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [regsub {\.u_cell$} [plain [$driver getName]] {}]
        }
        set next NULL
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set next [$candidate getNet]
            }
        }
        set net $next
    }
    return unknown
}

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk}} {
            return $iterm
        }
    }
    return ""
}

proc gate_of_pin {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash > 0 && [set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]] ne "NULL"} {
        set clock [clock_iterm $inst]
        if {$clock ne ""} {
            return [gate_of $clock]
        }
        if {[[$inst getMaster] isBlock]} {
            return macro
        }
    }
    return port
}

# ENDPOINTS OF EACH HOLD CELL
# Forward through repeaters, so that a chain of hold cells ends at the pin it delays.
set endpoints [dict create]
set cells 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr cells
    set queue [list [output_net $inst]]
    set reached {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq ""} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[is_repeater $sink]} {
                lappend queue [output_net $sink]
            } else {
                lappend reached "[$sink getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend reached [$bterm getName]
        }
    }
    dict set endpoints [$inst getName] [lsort -unique $reached]
}
if {!$cells} {
    give_up "no hold cell in $database"
}

# WORST HOLD PATH BEHIND EACH PIN
# A hold cell in front of logic is judged by the worst hold path through the logic pin
# it drives. Launch is the early clock at the start register, or the input delay of a
# port; capture is the late clock at the end, less the pessimism that the two share.
proc launch_of {path start} {
    set name [get_full_name $start]
    if {[regexp {^(.*)/[^/]+$} $name -> owner]} {
        set clock [get_pins -quiet "$owner/CLK"]
        if {$clock ne ""} {
            return [get_property $clock arrival_min_rise]
        }
    }
    get_property [lindex [get_property $path points] 0] arrival
}

set timed [dict create]
dict for {cell pins} $endpoints {
    foreach name $pins {
        if {[dict exists $timed $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            give_up "no pin $name behind $cell"
        }
        set ending [expr {[get_property $pin is_port] || [regexp {/(D|SI|SE)$} $name]
            || [[[$block findInst [lindex [split $name /] 0]] getMaster] isBlock]}]
        if {$ending} {
            set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
        } else {
            set path [lindex [find_timing_paths -path_delay min -through $pin] 0]
        }
        if {$path eq ""} {
            dict set timed $name {}
            continue
        }
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set launch [launch_of $path $start]
        set capture [expr {([sta::PathEnd_target_clk_arrival $path] - [sta::PathEnd_target_clk_time $path]
            - [sta::PathEnd_crpr $path]) * 1e12}]
        dict set timed $name [list [get_property $path slack] [get_full_name $end] [get_full_name $start] \
            $launch $capture [gate_of_pin $start] [gate_of_pin $end]]
    }
}

# ONE ROW A HOLD CELL
# A cell that several endpoints share counts for its endpoint with the least slack.
set table [open $output.part w]
puts $table [join {cell endpoint endpoint_group pin startpoint start_group slack_ps launch_ps capture_ps \
    difference_ps start_gate end_gate} \t]
set untimed 0
dict for {cell pins} $endpoints {
    set best ""
    foreach name $pins {
        set row [dict get $timed $name]
        if {![llength $row]} continue
        if {$best eq "" || [lindex $row 0] < [lindex $best 1 0]} {
            set best [list $name $row]
        }
    }
    if {$best eq ""} {
        incr untimed
        puts $table [join [list $cell [join $pins ,] - - - - - - - - - -] \t]
        continue
    }
    lassign $best name row
    lassign $row slack end start launch capture start_gate end_gate
    set pin [lindex [split $end /] end]
    puts $table [join [list $cell $end [group_of [join [lrange [split $end /] 0 end-1] /]] $pin $start \
        [group_of [lindex [split $start /] 0]] [format %.1f $slack] [format %.1f $launch] [format %.1f $capture] \
        [format %.1f [expr {$capture - $launch}]] [group_of $start_gate] [group_of $end_gate]] \t]
}
close $table
file rename -force $output.part $output
# CLOCK ARRIVAL BY GATE
# Late arrival at the fast corner, at each gate's clock pin and at the registers below it.
set arrivals [dict create]
set gate_pins [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set clock [get_pins -quiet "[$inst getName]/CLK"]
        lassign [$inst getLocation] x y
        dict set gate_pins [regsub {\.u_cell$} [plain [$inst getName]] {}] [list [get_property $clock arrival_max_rise] \
            [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
        continue
    }
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master]} continue
    set clock [clock_iterm $inst]
    if {$clock eq ""} continue
    set pin [get_pins -quiet "[$inst getName]/[[$clock getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    dict lappend arrivals [gate_of $clock] $arrival
}
set channel [open $output.gates w]
puts $channel [join {gate registers gate_arrival_ps gate_x_um gate_y_um mean_ps earliest_ps latest_ps} \t]
dict for {gate values} $arrivals {
    set gate_arrival -
    set gate_x -
    set gate_y -
    if {[dict exists $gate_pins $gate]} {
        lassign [dict get $gate_pins $gate] gate_arrival gate_x gate_y
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $channel [join [list $gate [llength $values] $gate_arrival $gate_x $gate_y [format %.1f $mean] \
        [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]] \t]
}
close $channel

puts "DONE hold_cells $level $stage: $cells hold cells, [dict size $timed] endpoints, $untimed cells on untimed pins, wires $wires"
