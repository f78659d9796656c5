# PORT PATHS OF SIGN-OFF
# The timer that the sign-off command runs, on the database, wires and constraints of the
# level's sign-off run at one corner and mode. The place and route tool times output
# budgets that count from a reference register at that register's early arrival, with
# clock reconvergence credit, where sign-off takes its late arrival: 48 ps apart on one
# top output.
set out $::env(PORT_OUT)
# Sign-off times some cells from copies of their libraries that it wrote into its run,
# the clock gates among them, and those copies are read in their place.
foreach library $::env(PORT_LIBS) {
    set copy $::env(PORT_SIGNOFF)/liberty[file normalize $library]
    read_liberty [expr {[file exists $copy] ? $copy : $library}]
}
read_db $::env(PORT_ODB)
set_cmd_units -time ns -capacitance fF
read_sdc $::env(PORT_SDC)
set_cmd_units -time ps -capacitance fF
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# The extraction names hierarchy with its own divider.
set spef $::env(PORT_SPEF)
set channel [open $spef]
while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $channel
if {![info exists divider]} {
    puts "FAIL port_paths: no divider in $spef"
    exit 1
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

if {[info exists ::env(PORT_SDC_OUT)]} {
    write_sdc -digits 4 $::env(PORT_SDC_OUT)
}

# WORST PATH FROM AND TO EACH PORT
proc clock_name {clock} {
    expr {$clock in {NULL {}} ? "-" : [get_name $clock]}
}

set channel [open $out w]
foreach clock [all_clocks] {
    puts $channel [join [list period [get_name $clock] [get_property $clock period]] \t]
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    set direction [get_property $port direction]
    foreach delay {max min} {
        # An input's own figure is its worst path into the level. A path through to an
        # output is the output's figure. The timer crashes on the endpoint of a path into
        # a block, so ends are taken from the paths' last points.
        if {$direction eq "input"} {
            set paths {}
            foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 100 \
                -endpoint_path_count 1 -sort_by_slack] {
                if {![[get_property [lindex [get_property $path points] end] pin] is_top_level_port]} {
                    lappend paths $path
                    break
                }
            }
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        }
        foreach path $paths {
            set points [get_property $path points]
            set launch [clock_name [get_property $path startpoint_clock]]
            set start [get_full_name [get_property $path startpoint]]
            # An input's first point carries the external delay alone. The driving cell,
            # which the chip brings, ends at the next point.
            set first [lindex $points [expr {[llength [get_ports -quiet $start]] ? 1 : 0}]]
            set capture [clock_name [get_property $path endpoint_clock]]
            puts $channel [join [list path $name $direction $delay [get_property $path slack] \
                $start $launch [get_property $first arrival] \
                [get_full_name [get_property [lindex $points end] pin]] $capture \
                [get_property [lindex $points end] arrival]] \t]
        }
    }
    # A port's slew_max and slew_min are those of its falling edge alone.
    if {$direction eq "input"} {
        puts $channel [join [list slew $name [get_property $port slew_max_rise] [get_property $port slew_max_fall] \
            [get_property $port slew_min_rise] [get_property $port slew_min_fall]] \t]
    }
}

# CLOCK PINS
# The arrival and rising slew of each clock at its pin, early and late. The timer ends
# the driving cell at the first loads of the clock net and gives their arrival as the
# pin's. A register captures at the early arrival for setup and at the late one for hold.
# They are read after the port paths, since the timer crashes on a pin's arrival before
# timing has been updated.
foreach clock [all_clocks] {
    set port [get_ports [get_name $clock]]
    set loads [get_pins -quiet -of_objects [get_nets [get_name $port]] -filter "direction == input"]
    if {![llength $loads]} {
        puts "FAIL port_paths: no load on the clock pin [get_name $port]"
        exit 1
    }
    set early [tcl::mathfunc::min {*}[lmap load $loads {get_property $load arrival_min_rise}]]
    set late [tcl::mathfunc::max {*}[lmap load $loads {get_property $load arrival_max_rise}]]
    puts $channel [join [list pin [get_name $clock] $early $late [get_property $port slew_min_rise] \
        [get_property $port slew_max_rise]] \t]
}

close $channel
puts "port_paths: [file tail $out] written"
