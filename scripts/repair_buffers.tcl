set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set database build/flow/$level/$stage.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set output $::env(CHECK_OUT)

proc give_up {reason} {
    puts "FAIL repair_buffers $::level: $reason"
    exit 1
}
if {![file exists $database]} {
    give_up "no database $database"
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source scripts/layout_classes.tcl

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return {}
}

# Through repeaters back to the cell or port that starts the chain.
proc source_of {net} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set driver [driver_of $net]
        if {![llength $driver]} {
            return undriven
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return "port"
        }
        if {![is_repeater [$object getMaster]]} {
            return [module_of [$object getName]]
        }
        set net [input_net $object]
        if {$net eq ""} {
            return undriven
        }
    }
    return deep
}

# Through repeaters forward to the cells and ports at the end of the chain.
proc sinks_of {net} {
    set found [dict create]
    set queue [list $net]
    set seen 0
    while {[llength $queue] && $seen < 20000} {
        set queue [lassign $queue current]
        incr seen
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater [$inst getMaster]]} {
                set next [output_net $inst]
                if {$next ne ""} {
                    lappend queue $next
                }
                continue
            }
            set key [module_of [$inst getName]]
            if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
                append key ":[[$iterm getMTerm] getName]"
            }
            dict incr found $key
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict incr found port
            }
        }
    }
    return [dict keys $found]
}

# DIE REGIONS (layout_classes.tcl)
find_regions $block

proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {[$wire getLength] / double($::micron)}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::micron)}
}

# ONE ROW A REPEATER
set table [open $output.part w]
puts $table [join {instance class master area_um2 x_um y_um region fanout length_um routed source sinks} \t]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_repeater $master]} continue
    set net [output_net $inst]
    if {$net eq "" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set class [class_of [$inst getName]]
    lassign [$inst getLocation] x y
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    incr fanout [llength [$net getBTerms]]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    set routed [expr {[$net getWire] ne "NULL"}]
    set input [input_net $inst]
    set source [expr {$input eq "" ? "undriven" : [source_of $input]}]
    puts $table [join [list [$inst getName] $class [$master getName] [format %.4f $area] \
        [format %.2f [expr {$x / double($micron)}]] [format %.2f [expr {$y / double($micron)}]] \
        [region_of $x $y] $fanout [format %.2f [net_length $net]] $routed $source \
        [join [lsort [sinks_of $net]] ,]] \t]
    incr count
}
close $table
file rename -force $output.part $output
if {!$count} {
    give_up "no buffer or inverter in $database"
}
puts "DONE repair_buffers $level $stage: $count buffers and inverters written to $output"
