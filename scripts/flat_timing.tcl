set step $::env(FLAT_STEP)
set flat build/checks/flat
file mkdir $flat

source flow/lib/procs.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

proc give_up {reason} {
    puts "FAIL flat_$::step $::context: $reason"
    exit 1
}

# NETLIST AND WIRES OF ONE LEVEL
# The database is copied first, since the flow may replace it while this runs.
if {$step eq "extract"} {
    set level $::env(CHECK_LEVEL)
    set stage $::env(CHECK_STAGE)
    set context $level
    set database build/flow/$level/$stage.odb
    if {[info exists ::env(CHECK_DB)]} {
        set database $::env(CHECK_DB)
    }
    foreach kind {odb v spef wires} {
        file delete $flat/$level.$kind
    }
    if {![file exists $database]} {
        give_up "no database $database"
    }
    set built [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S} -gmt 1]
    file copy -force $database $flat/$level.odb
    read_db $flat/$level.odb
    set block [ord::get_db_block]

    # Taps, decaps and fill have no timing model, so they stay out of the netlist.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    set signal 1
                }
            }
            if {!$signal} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $flat/$level.v.part
    file rename -force $flat/$level.v.part $flat/$level.v

    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set channel [open $flat/$level.wires w]
    if {!$routed} {
        puts $channel "none\t$stage of $built has no routed wires"
        close $channel
        puts "$level: netlist of $stage ($built), no routed wires to extract"
        exit 0
    }

    # A layout with opens or shorts is extracted again with its faults, so that its paths
    # can still be looked at. The verdict then fails on that level.
    set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    set state extracted
    if {[catch {extract_parasitics -exact -ext_model_file $rules} message]} {
        puts "$level: extraction refused ($message), extracting again with the faults"
        extract_parasitics -exact -allow_connection_faults -ext_model_file $rules
        set state faults
    }
    write_spef $flat/$level.spef.part
    file rename -force $flat/$level.spef.part $flat/$level.spef
    set detail "$stage of $built"
    if {$state eq "faults"} {
        append detail ", faults listed in the extraction log"
    }
    puts $channel "$state\t$detail"
    close $channel
    puts "$level: netlist and wires of $stage ($built), $state"
    exit 0
}

# FLAT TIMING AT ONE CORNER
# The tile's own Liberty view is not read, so each u_tileN links to the tile's netlist
# and is timed through its cells and wires.
set corner $::env(FLAT_CORNER)
set context $corner
set levels {gemm_tile gemm_unit}
foreach level $levels {
    foreach kind {v wires} {
        if {![file exists $flat/$level.$kind]} {
            give_up "no $flat/$level.$kind, run the extraction of $level first"
        }
    }
}
foreach library [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_verilog $flat/gemm_tile.v
read_verilog $flat/gemm_unit.v
if {![link_design -no_black_boxes gemm_unit]} {
    give_up "gemm_unit does not link from the two netlists and the $corner libraries"
}
set tiles [get_cells -regexp {u_tile[0-9]+}]
if {[llength $tiles] != 8} {
    give_up "[llength $tiles] tile instances, 8 expected"
}
foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} {
        give_up "[get_full_name $tile] is a leaf cell, not the tile's netlist"
    }
}

set summary [open $flat/$corner.tsv.part w]
puts $summary [join {corner item value detail} \t]
foreach level $levels {
    set channel [open $flat/$level.wires]
    lassign [split [string trim [read $channel]] \t] state detail
    close $channel
    if {$state ne "none" && ![file exists $flat/$level.spef]} {
        give_up "no $flat/$level.spef, although $level was extracted"
    }
    puts $summary [join [list $corner wires_$level $state $detail] \t]
}

# PARASITICS
if {[file exists $flat/gemm_unit.spef]} {
    read_spef $flat/gemm_unit.spef
}
if {[file exists $flat/gemm_tile.spef]} {
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $flat/gemm_tile.spef
    }
}
with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
foreach {item pattern} {unannotated_drivers {Found (\d+) unannotated} partial_drivers {Found (\d+) partially}} {
    if {![regexp $pattern $annotation -> count]} {
        give_up "no $item count in the parasitic annotation report"
    }
    puts $summary [join [list $corner $item $count -] \t]
}

# CONSTRAINTS
# Function mode, scan_en held low, clocks through the built tree.
set ::clock_tree_built 1
read_sdc constraints/gemm_unit/func.sdc
run_hook constraints
set_propagated_clock [all_clocks]

# SETUP AND HOLD
# Only paths between registers and macros are judged. The port budgets count from the
# register nearest the mean clock arrival, which the tiles' own registers move in the
# flat netlist (about 35 ps at SS in top-27), so port paths are left to sign-off, which
# reads each tile as a macro.
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $starts -to $ends -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    set path [lindex [find_timing_paths -from $starts -to $ends -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        give_up "no $check path between registers"
    }
    set worst [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $summary [join [list $corner ${check}_wns [format %.1f $worst] $endpoint] \t]
    puts $summary [join [list $corner ${check}_tns [format %.1f $total] -] \t]
    puts "$corner $check: WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps, worst at $endpoint"
    report_checks -from $starts -to $ends -path_delay $delay -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 -group_path_count 10 > $flat/$corner.$check.rpt
}

# CLOCK ARRIVAL
# Late arrival of the rising edge of clk at every register and SRAM clock pin of both
# levels, derate included. The SRAMs are sinks of the one tree and count in the skew.
if {$corner eq "slow"} {
    set latest {-1e30 -}
    set earliest {1e30 -}
    set registers 0
    set macros 0
    set unclocked 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e20} {
            incr unclocked
            continue
        }
        set name [get_full_name $pin]
        if {[get_property [get_property $pin instance] is_memory]} {
            incr macros
        } else {
            incr registers
        }
        if {$arrival > [lindex $latest 0]} {
            set latest [list $arrival $name]
        }
        if {$arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $name]
        }
    }
    set falling [llength [all_registers -fall_clock clk -clock_pins]]
    puts $summary [join [list $corner clock_pins [expr {$registers + $macros}] "$registers registers and $macros SRAMs, $unclocked pins without arrival and $falling on the falling edge left out"] \t]
    puts $summary [join [list $corner sram_clock_pins $macros -] \t]
    foreach {item figure} [list insertion $latest sink_latest $latest sink_earliest $earliest] {
        if {[lindex $figure 1] ne "-"} {
            puts $summary [join [list $corner $item [format %.1f [lindex $figure 0]] [lindex $figure 1]] \t]
        }
    }
    report_clock_latency -clocks clk -digits 1 > $flat/$corner.clock.rpt
}

close $summary
file rename -force $flat/$corner.tsv.part $flat/$corner.tsv
puts "wrote $flat/$corner.tsv"
