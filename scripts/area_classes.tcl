set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set database build/flow/$level/$stage.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set output $::env(CHECK_OUT)
set rows_output [file rootname $output]_rows.tsv

proc give_up {reason} {
    puts "FAIL area_classes $::level: $reason"
    exit 1
}
if {![file exists $database]} {
    give_up "no database $database"
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source scripts/layout_classes.tcl
find_regions $block

# CLASSES BY MASTER, THEN BY INSTANCE NAME
# Taps, end caps and fillers stay out, and so do the macros, as scripts/check_floorplan.py
# leaves them out of the utilization (SKIPPED_CLASSES and BLOCK), so that the cells here
# add up to its cell area. A buffer or inverter takes the class of the command that put
# it in (layout_classes.tcl); one that synthesis made counts as logic.
set skipped_types {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}

proc area_class {inst master} {
    set name [$master getName]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} {
        return registers
    }
    if {[regexp {^ICG} $name]} {
        return clock_gates
    }
    if {[is_repeater $master]} {
        set class [class_of [$inst getName]]
        if {$class ne "synthesis"} {
            return $class
        }
    }
    return logic
}

# ONE ROW A STANDARD CELL
set table [open $output.part w]
puts $table [join {instance master area_um2 class repeater region module} \t]
set count 0
set skipped 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in $skipped_types} {
        incr skipped
        continue
    }
    lassign [$inst getLocation] x y
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    puts $table [join [list [$inst getName] [$master getName] [format %.6f $area] [area_class $inst $master] \
        [is_repeater $master] [region_of $x $y] [module_of [$inst getName]]] \t]
    incr count
}
close $table

# ROWS
# Their area as check_floorplan.py takes it: the summed row lengths times the smallest
# step between row heights.
set length 0
set heights {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set length [expr {$length + [$box dx]}]
    lappend heights [$box yMin]
}
set heights [lsort -integer -unique $heights]
set pitch {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    if {$high > $low && ($pitch eq "" || $high - $low < $pitch)} {
        set pitch [expr {$high - $low}]
    }
}
if {$pitch eq ""} {
    give_up "fewer than two row heights in $database"
}
set rows [open $rows_output.part w]
puts $rows [join {rows row_length_um row_pitch_um row_area_um2} \t]
puts $rows [join [list [llength [$block getRows]] [format %.4f [expr {$length / double($micron)}]] \
    [format %.4f [expr {$pitch / double($micron)}]] \
    [format %.6f [expr {$length * $pitch / double($micron * $micron)}]]] \t]
close $rows

if {!$count} {
    give_up "no standard cell in $database"
}
file rename -force $output.part $output
file rename -force $rows_output.part $rows_output
puts "DONE area_classes $level $stage: $count cells written to $output ($skipped taps, end caps and fillers and $macros macros left out)"
