proc run_hook {name} {
    if {[llength [info commands ::hook_$name]]} {
        ::hook_$name
    }
}

proc read_libraries {} {
    set corners {slow fast}
    if {[info exists ::env(FLOW_CORNER)]} {
        set corners $::env(FLOW_CORNER)
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
        foreach {view lib} $::block_libs {
            if {$view eq $corner} {
                read_liberty -corner $corner $lib
            }
        }
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::block_lefs] {
        read_lef $lef
    }
}

proc read_constraints {} {
    set ::flow_scan_free 1
    read_sdc $::sdc_file
    source $::env(PLATFORM_DIR)/setRC.tcl
    run_hook constraints
}

proc load_stage {name} {
    read_db $::build/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    puts "saved $name"
}

proc report_stage {name} {
    set out $::build/reports/$name
    file mkdir $::build/reports
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 5 > $out.setup.rpt
    report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 5 > $out.hold.rpt
    set summary [open $out.summary w]
    puts $summary "wns [sta::worst_slack -max] tns [sta::total_negative_slack -max] hold_wns [sta::worst_slack -min] hold_tns [sta::total_negative_slack -min]"
    puts $summary "utilization [format %.4f [design_utilization]] cells [llength [[ord::get_db_block] getInsts]]"
    close $summary
    report_cell_usage > $out.cells.rpt
}

proc design_utilization {} {
    set block [ord::get_db_block]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
    set free_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free_area [expr {$free_area + [$box dx] * double([$box dy])}]
    }
    expr {$cell_area / $free_area}
}

proc masters_of_class {class} {
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq $class} {
                lappend found [$master getName]
            }
        }
    }
    return $found
}

proc macros_of_master {name} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found [$inst getName]
        }
    }
    lmap instance [lsort -dictionary $found] {$block findInst $instance}
}

# Swaps the SLVT cells with the most setup slack to their LVT twins until SLVT cells are
# at most the given share of the logic cells. Clock tree cells count in the share but are
# never swapped: their slack is that of the registers they clock, and a slower one would
# unbalance the tree and lengthen the insertion that the level above pays for.
proc limit_slvt {share} {
    set cells [get_cells -filter {ref_name =~ *_ASAP7_75t_*}]
    set slvt [get_cells -filter {ref_name =~ *_ASAP7_75t_SL}]
    set logic [llength [lsearch -all -inline -not -regexp [lmap cell $cells {get_property $cell ref_name}] {^(TAPCELL|FILLER|DECAP)}]]
    set excess [expr {[llength $slvt] - int(floor($share * $logic))}]
    puts "SLVT cells [llength $slvt] of $logic, [expr {max(0, $excess)}] to swap"
    if {$excess <= 0} {
        return
    }
    set ranked {}
    foreach cell $slvt {
        set worst 1e30
        set clocking 0
        foreach pin [get_pins -of_objects $cell -filter {direction == output}] {
            set worst [expr {min($worst, [get_property $pin slack_max])}]
            if {[llength [get_property $pin clocks]]} {
                set clocking 1
            }
        }
        if {$clocking} continue
        lappend ranked [list $worst [get_full_name $cell] [get_property $cell ref_name]]
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        lassign $entry slack name master
        [$block findInst $name] swapMaster [$db findMaster [regsub {_SL$} $master _L]]
    }
}

# Setup repair that keeps the SLVT share under the cap: a free pass, the cut back to the
# cap, and a second pass that keeps every cell's threshold and mends what the cut cost.
# Barring SLVT instead would have the resizer replace the SLVT cells already placed.
# The hold buffers (HB*) are delay cells: setup repair must not take them for buffers,
# as it did on the tile's inputs (HB1xp67, 66 ps). Hold repair gets them back.
proc repair_setup {{parasitics placement}} {
    run_hook setup_repair
    set_dont_use HB*
    repair_timing -setup -setup_margin $::setup_margin
    limit_slvt $::slvt_share
    estimate_parasitics -$parasitics
    set_opt_config -keep_sizing_vt 1
    repair_timing -setup -setup_margin $::setup_margin -skip_vt_swap
    set_opt_config -keep_sizing_vt 0
    limit_slvt $::slvt_share
    unset_dont_use HB*
}

# Takes the obstructions of the given layers out of an abstract LEF. The bloated
# abstract covers a layer whole as soon as the block draws on it, also where only
# supply straps stand, which are pins of their own.
proc drop_obstructions {lef layers} {
    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set inside 0
    set dropping 0
    foreach line $lines {
        set words [string trim $line]
        if {$words eq "OBS"} {
            set inside 1
        } elseif {$inside && [string match "END*" $words]} {
            set inside 0
            set dropping 0
        } elseif {$inside && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
            set dropping [expr {$layer in $layers}]
        }
        if {!$dropping} {
            lappend kept $line
        }
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
