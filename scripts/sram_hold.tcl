# SRAM input hold: how the 50 ps hold at the SRAM inputs is paid.
#
# For every data, address and control input of every SRAM macro, walks back from the
# pin through the buffers and hold cells that drive it, counts the hold cells met on the
# way, and reports the pin's hold slack at the fast corner with extracted wires. It also
# counts the level's hold cells by master, as the cell count by type that the SRAM hold
# plan is judged by. The report is written to CHECK_OUT; the log gets the totals.
#
# It is a report with no limit of its own. It fails when the database, an SRAM macro or a timed SRAM input is missing.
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

proc give_up {reason} {
    puts "FAIL sram_hold $::level: $reason"
    exit 1
}
if {![file exists $database]} {
    give_up "no database $database"
}

set ::env(FLOW_CORNER) fast
read_libraries
read_db $database
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match fakeram* [$master getName]]} {
        incr macros
    }
}
if {$macros == 0} {
    give_up "no SRAM macro in $database"
}
set ::clock_tree_built 1
set ::flow_scan_free 0
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output.spef
read_spef $output.spef

set block [ord::get_db_block]

# Hold cells are the instances that hold repair named hold*; the ECO stage's buffers
# behind them are named otherwise and are not counted.
proc is_hold {inst} {
    string match hold* [$inst getName]
}
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match BUF* $name] || [string match HB* $name]}
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

set by_master [dict create]
set level_hold 0
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        incr level_hold
        dict incr by_master [[$inst getMaster] getName]
    }
}

set pins 0
set pins_with_hold 0
set cone_hold 0
set worst_hold ""
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $pin_name]
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
            give_up "$pin_name has no hold check"
        }
        incr pins
        set chain 0
        set net [$iterm getNet]
        set seen 0
        while {[set drv [driver_of $net]] ne "" && [is_buffer $drv] && $seen < 64} {
            if {[is_hold $drv]} {
                incr chain
            }
            set net [input_net $drv]
            if {$net eq ""} break
            incr seen
        }
        if {$chain > 0} {
            incr pins_with_hold
        }
        incr cone_hold $chain
        if {$worst_hold eq "" || $slack < $worst_hold} {
            set worst_hold $slack
        }
        lappend rows [list $pin_name $chain [format %.1f $slack]]
    }
}
if {$pins == 0} {
    give_up "no timed SRAM input in $database"
}

set out [open $output w]
puts $out "pin\thold_cells\thold_slack_ff_ps"
foreach row $rows {
    puts $out [join $row \t]
}
close $out

puts "sram_hold $level $stage: $macros macros, $pins inputs, $pins_with_hold with hold cells,\
$cone_hold hold cells behind SRAM inputs, worst hold slack [format %.1f $worst_hold] ps at FF"
puts "hold cells in the level: $level_hold"
foreach master [lsort [dict keys $by_master]] {
    puts "  $master [dict get $by_master $master]"
}
puts "DONE sram_hold $level"
