set out $::env(HANDOFF_DIR)
set corner $::env(FLOW_CORNER)
set mode $::env(HANDOFF_MODE)
set raw $build/handoff_raw
file mkdir $out $raw

read_db $build/$::env(HANDOFF_STAGE).odb
set block [ord::get_db_block]

# SIGN-OFF WIRES
# The views are timed on the wires that sign-off extracted at this corner, so that their
# arcs count what sign-off counts.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# CONSTRAINTS WITHOUT DRIVING CELLS
# The timing model would count the ports' driving cells into every arc, and the chip
# brings its own, so each session reads a copy of the constraints without the
# set_driving_cell lines. In function the test pins stay free, as in the flow, so that
# the scan ports get their arcs.
set copies $build/handoff_sdc
file mkdir $copies
foreach file [glob constraints/$level/*.sdc] {
    set channel [open $file]
    set kept [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
    close $channel
    set channel [open $copies/[file tail $file] w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
set ::flow_scan_free [expr {$mode eq "func"}]
read_sdc $copies/$mode.sdc
run_hook constraints
set_propagated_clock [all_clocks]

# TIMING MODEL
# One corner and one mode a session, since with both corners loaded the fast model
# takes the slow clock to output. The model is finished outside (derates, resets).
set suffix [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
write_timing_model -library_name ${level}_$suffix $raw/${level}_$suffix.lib

# RESET RELEASE
# The model gives an asynchronous reset's recovery as a setup check and leaves out its
# removal, which the constraints do not time (the reset is released through its
# synchronizer). Both are measured here against each clock whose registers the reset
# clears, without the reset's path exceptions and without uncertainty, as the model's
# checks are, over a grid of clock and reset slews.
set channel [open $raw/${level}_${suffix}_resets.tsv w]
if {[llength $::env(HANDOFF_RESETS)]} {
    set resets [get_ports $::env(HANDOFF_RESETS)]
    unset_path_exceptions -setup -hold -from $resets
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set slews {0 40 160}
    foreach port $resets {
        foreach clock [all_clocks] {
            set clock_port [get_ports [get_name $clock]]
            set period [get_property $clock period]
            set_input_delay 0 -clock $clock $port
            foreach clock_slew $slews {
                set_input_transition $clock_slew $clock_port
                foreach reset_slew $slews {
                    set_input_transition $reset_slew $port
                    foreach {check delay} {recovery max removal min} {
                        set paths [find_timing_paths -from $port -to $clock -path_delay $delay \
                            -group_path_count 100 -endpoint_path_count 1]
                        if {![llength $paths]} continue
                        set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
                        set figure [expr {$check eq "recovery" ? $period - $worst : -$worst}]
                        puts $channel [join [list $check [get_name $port] [get_name $clock] $clock_slew $reset_slew \
                            [format %.3f $figure]] \t]
                    }
                }
            }
            unset_input_delay -clock $clock $port
            set_input_transition 0 $clock_port
        }
    }
}
close $channel

# DRIVING CELLS
# The constraints' driving cells go back on the inputs for the measurements below, which
# count the ports as sign-off does.
foreach file [glob constraints/$level/*.sdc] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            eval $line
        }
    }
    close $channel
}

# CHECKS AS SIGN-OFF COUNTS THEM
# The model's checks start at an input pin driven by an ideal ramp, which the wire behind
# the pin delays and degrades before the first cell. Sign-off's timer drives the pin
# through the driving cell, whose delay takes in that wire and whose slew reaches the
# first load nearly whole, and counts the input from that load: at act_in_data[19] (SS)
# the model's first cell took 6.3 ps more and its wire 2.5 ps less than the wire shift
# assumed, so its hold came out 3.9 ps short. Setup and hold of each input are measured
# here that way instead, by data edge, against the clock's first loads and without
# uncertainty as in the model, and the finished model takes them at the driving cells'
# slews. The resets keep their own measurement above.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set measured {}
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in $clock_names || $name in $::env(HANDOFF_RESETS)} continue
    foreach delay {max min} {
        foreach edge {rise fall} {
            foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100 \
                -endpoint_path_count 1 -sort_by_slack] {
                set points [get_property $path points]
                set launch [get_property $path startpoint_clock]
                set capture [get_property $path endpoint_clock]
                if {[[get_property [lindex $points end] pin] is_top_level_port] || $launch in {NULL {}}
                    || $capture in {NULL {}} || [get_name $launch] ne [get_name $capture]} continue
                foreach point $points {
                    if {![[get_property $point pin] is_top_level_port]} break
                }
                lappend measured [list $name [get_name $capture] $delay $edge [get_property $path slack] \
                    [get_property $point arrival] [get_property $port slew_${delay}_$edge]]
                break
            }
        }
    }
}
set channel [open $raw/${level}_${suffix}_checks.tsv w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    set pin_early($name) [tcl::mathfunc::min {*}[lmap load $loads {get_property $load arrival_min_rise}]]
    set pin_late($name) [tcl::mathfunc::max {*}[lmap load $loads {get_property $load arrival_max_rise}]]
    set periods($name) [get_property $clock period]
    puts $channel [join [list clock $name [get_property [get_ports $name] slew_min_rise] \
        [get_property [get_ports $name] slew_max_rise]] \t]
}
foreach item $measured {
    lassign $item name clock delay edge slack load slew
    if {$delay eq "max"} {
        set check setup
        set figure [expr {$periods($clock) - $slack - $load + $pin_early($clock)}]
    } else {
        set check hold
        set figure [expr {-$slack + $load - $pin_late($clock)}]
    }
    puts $channel [join [list $check $name $clock $edge [format %.3f $figure] [format %.3f $slew]] \t]
}
close $channel

# WIRES BEHIND THE INPUT PINS
# The model's delay arcs and clock tree paths start at each input pin, with the wire from
# the pin to its first load inside. Sign-off's timer folds that wire into the delay of the
# driving cell, so its arrival at a pin is the arrival at the first load, and a chip
# timed the same way would count the wire twice. The wire is measured here as this
# timer splits it, from the rows of each input's worst path and of the clocks' paths.
if {$mode eq "func"} {
    set report $raw/wires.rpt
    set channel [open $raw/${level}_${corner}_wires.tsv w]
    foreach port [all_inputs] {
        set name [get_name $port]
        foreach delay {max min} {
            if {[llength [get_clocks -quiet $name]]} {
                report_checks -path_delay $delay -format full_clock_expanded -fields {input_pins} -digits 3 \
                    -group_path_count 1 -from [get_clocks $name] > $report
            } else {
                report_checks -path_delay $delay -format full -fields {input_pins} -digits 3 -from $port > $report
            }
            set file [open $report]
            set lines [split [read $file] \n]
            close $file
            set at [lsearch -regexp $lines "\\s[regsub -all {[][]} $name {\\&}] \\(in\\)\$"]
            if {$at < 0} continue
            if {![regexp {([-\d.]+)\s+[\^v]\s} [lindex $lines $at] -> pin]
                || ![regexp {([-\d.]+)\s+[\^v]\s} [lindex $lines $at+1] -> load]} continue
            puts $channel [join [list wire $name $delay [format %.3f [expr {$load - $pin}]]] \t]
        }
    }
    close $channel
}
if {$mode ne "func"} {
    exit
}

if {$corner eq "slow"} {
    # ABSTRACT
    # The layer of the supply pins is opened again, since the bloated abstract covers
    # it whole where only straps stand.
    set supply_layers {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
    set supply_layers [lsort -unique $supply_layers]
    puts "supply pin layers: $supply_layers"
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    drop_obstructions $out/$level.lef $supply_layers

    # NETLISTS
    set physical_cells [concat [masters_of_class CORE_SPACER] [masters_of_class CORE_WELLTAP]]
    write_verilog -remove_cells $physical_cells $out/$level.v
    write_verilog -include_pwr_gnd $out/${level}_physical.v
}
