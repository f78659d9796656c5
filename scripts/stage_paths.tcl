set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set build build/flow/$level
set database $build/$stage.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set output $::env(CHECK_OUT)

source flow/lib/procs.tcl
source flow/$level/setup.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

proc give_up {reason} {
    puts "FAIL stage_paths $::level: $reason"
    exit 1
}

if {![file exists $database]} {
    give_up "no database $database"
}

# SLOW CORNER, FUNCTION MODE
# The constraints are read without the flow's scan_free setting, so scan_en is held
# low as in function. Clocks are propagated once the stage has a tree, and a routed
# stage is timed on its extracted wires.
set ::env(FLOW_CORNER) slow
read_libraries
read_db $database
set stages {2_floorplan 3_scan 4_tap 5_pdn 6_place 7_stitch 8_detail 9_repair 10_cts 11_groute 12_droute 13_eco}
set tree_built [expr {[lsearch -exact $stages $stage] >= [lsearch -exact $stages 10_cts]}]
if {$tree_built} {
    set ::clock_tree_built 1
}
set ::flow_scan_free 0
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
run_hook constraints
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
source scripts/check_wires.tcl
if {[catch {check_wires $stage $output.spef} wires]} {
    give_up $wires
}

# ENDPOINTS BY STAGE
# The activation read is captured at edge 0, so the issue logic in front of it (the f0_
# registers and the SRAM address) comes before the pipeline that the balance rule covers.
# Weight fill registers carry t0_ but load weights, so they are no part of the row
# pipeline. At the top a tile's broadcast pins close F2, and the write data and
# enable pins of the accumulator and exponent macros close A3.
set prefix_stage {f1 F1 f2 F2 t0 F2 t1 T1 t2 T2 a1 A1 a2 A2}
set endpoints [dict create]
foreach name {F1 F2 T1 T2 A1 A2 A3} {
    dict set endpoints $name {}
}
set starts {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set leaf [lindex [split $name .] end]
    if {[string match fakeram* $master]} {
        if {[regexp {^u_(acc|exp)_sram} $name]} {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[regexp {/(wd_in\[\d+\]|we_in)$} [get_full_name $pin]]} {
                    dict lappend endpoints A3 $pin
                }
            }
        }
        continue
    }
    if {[regexp {^m[1-4]_} $leaf]} {
        continue
    }
    if {$master eq "gemm_tile"} {
        lappend starts $cell
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[regexp {/bc_} [get_full_name $pin]]} {
                dict lappend endpoints F2 $pin
            }
        }
        continue
    }
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master]} continue
    lappend starts $cell
    if {![regexp {^([fta][012])_} $leaf -> prefix] || ![dict exists $prefix_stage $prefix]} continue
    if {[regexp {^t0_(fill|shadow|active)} $leaf]} continue
    set data [get_pins -of_objects $cell -filter "direction == input"]
    foreach pin $data {
        if {[regexp {/D$} [get_full_name $pin]]} {
            dict lappend endpoints [dict get $prefix_stage $prefix] $pin
        }
    }
}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk}} {
        lappend starts $port
    }
}

# WORST PATH A STAGE
# Paths that start at an SRAM output or a self-test register are left out by the
# start list above.
set channel [open $output.part w]
puts $channel [join {level stage endpoints slack arrival required start_clock end_clock startpoint endpoint} \t]
foreach name {F1 F2 T1 T2 A1 A2 A3} {
    set pins [dict get $endpoints $name]
    if {![llength $pins]} {
        puts $channel [join [list $level $name 0 - - - - - - -] \t]
        continue
    }
    set paths [find_timing_paths -path_delay max -from $starts -to $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts $channel [join [list $level $name [llength $pins] - - - - - - -] \t]
        continue
    }
    set path [lindex $paths 0]
    set fields [list $level $name [llength $pins]]
    foreach property {slack arrival required} {
        lappend fields [format %.1f [get_property $path $property]]
    }
    lappend fields [get_full_name [get_property $path startpoint_clock]]
    lappend fields [get_full_name [get_property $path endpoint_clock]]
    lappend fields [get_full_name [get_property $path startpoint]]
    lappend fields [get_full_name [get_property $path endpoint]]
    puts $channel [join $fields \t]
}
close $channel
file rename -force $output.part $output
puts "wrote $output from $database, $wires wires"
