set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set database build/flow/$level/$stage.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set limit 0.35

if {![file exists $database]} {
    puts "FAIL slvt_share $level: no database $database"
    exit 1
}
read_db $database

# CELLS BY THRESHOLD
# Standard cells only: macros, taps, fill and decaps are left out.
set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavour
}
if {[llength $unknown]} {
    puts "FAIL slvt_share $level: masters of no known threshold: [lsort -unique $unknown]"
    exit 1
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
    puts "FAIL slvt_share $level: no standard cells in $database"
    exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "%-6s %7s %7s" flavour cells share]
foreach flavour {R L SL} {
    puts [format "%-6s %7d %7.3f" $flavour [dict get $counts $flavour] [expr {double([dict get $counts $flavour]) / $total}]]
}
set summary [format "%s %s: SLVT %d of %d cells, share %.3f, limit %.2f" $level $stage [dict get $counts SL] $total $share $limit]
if {$share > $limit} {
    puts "FAIL slvt_share $summary"
    exit 1
}
puts "PASS slvt_share $summary"
