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
    puts "FAIL clone_slack $::level: $reason"
    exit 1
}

# CLONE FAMILIES
# Registers that the RTL copies for fan-out. The parenthesised indices tell the copies
# apart; the rest of the name keys one group of equal registers.
set families(gemm_unit) {
    t1_group_first  {^u_accumulator\.t1_group_first_q\[(\d+)\]}
    t2_group_valid  {^u_accumulator\.t2_group_valid_q\[(\d+)\]}
    a1_group_valid  {^u_accumulator\.a1_group_valid_q\[(\d+)\]}
    t2_new_exp_copy {^u_accumulator\.g_group\[(\d+)\]\.t2_new_exp_copy_q\[\d+\]}
    t2_sum_shift    {^u_accumulator\.g_group\[(\d+)\]\.g_lane\[(\d+)\]\.t2_sum_shift_q\[\d+\]}
    t2_keep         {^u_accumulator\.g_group\[\d+\]\.g_lane\[(\d+)\]\.t2_keep_q}
}
if {![info exists families($level)]} {
    give_up "no clone families for this level"
}
if {![file exists $database]} {
    give_up "no database $database"
}

set ::env(FLOW_CORNER) slow
read_libraries
read_db $database
set block [ord::get_db_block]

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc sink_terms {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# GROUPS
set groups [dict create]
set found [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    foreach {family pattern} $families($level) {
        set spans [regexp -inline -indices $pattern $name]
        if {![llength $spans]} continue
        set key $name
        foreach span [lreverse [lrange $spans 1 end]] {
            set key [string replace $key [lindex $span 0] [lindex $span 1] *]
        }
        regsub {\$.*$} $key {} key
        dict lappend groups [list $family $key] $inst
        dict set found $family 1
        break
    }
}
foreach {family pattern} $families($level) {
    if {![dict exists $found $family]} {
        give_up "no register matches the clone family $family"
    }
}

# TIMING
# Slow corner in function: scan_en is held low, as sign-off holds it.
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

proc output_slack {inst} {
    set term [output_term $inst]
    if {$term eq ""} {
        give_up "[$inst getName] drives nothing"
    }
    set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e20} {
        give_up "no setup slack at [$inst getName]"
    }
    return $slack
}

# AS ROUTED
# On a routed database each copy must meet setup on its extracted wires. The single
# register was never routed, so the comparison below is made on the placement estimate
# for both sides.
set routed [dict create]
if {$wires eq "extracted"} {
    dict for {group members} $groups {
        dict set routed $group [lsort -real [lmap inst $members {output_slack $inst}]]
    }
    estimate_parasitics -placement
}

# BEFORE AND AFTER
# After: each copy as placed. Before: all loads of the group moved onto its first copy,
# with no new buffering, which is the one register that the copies replace.
set table [open $output.part w]
puts $table [join {family group copies sinks before_ps after_worst_ps after_best_ps routed_worst_ps routed_best_ps} \t]
set copies_total 0
set worse {}
dict for {group members} $groups {
    lassign $group family key
    if {[llength $members] < 2} {
        give_up "$key has no copy"
    }
    set after {}
    set sinks 0
    foreach inst $members {
        lappend after [output_slack $inst]
        incr sinks [llength [sink_terms [[output_term $inst] getNet]]]
    }
    set first [lindex $members 0]
    set first_net [[output_term $first] getNet]
    set moved {}
    foreach inst [lrange $members 1 end] {
        set net [[output_term $inst] getNet]
        foreach sink [sink_terms $net] {
            lappend moved $sink $net
            $sink disconnect
            $sink connect $first_net
        }
    }
    estimate_parasitics -placement
    set before [output_slack $first]
    foreach {sink net} $moved {
        $sink disconnect
        $sink connect $net
    }
    estimate_parasitics -placement

    set after [lsort -real $after]
    set worst [lindex $after 0]
    set routed_text {- -}
    set meets [expr {$worst >= 0}]
    if {[dict exists $routed $group]} {
        set slacks [dict get $routed $group]
        set routed_text [list [format %.1f [lindex $slacks 0]] [format %.1f [lindex $slacks end]]]
        set meets [expr {[lindex $slacks 0] >= 0}]
    }
    puts $table [join [list $family $key [llength $members] $sinks [format %.1f $before] \
        [format %.1f $worst] [format %.1f [lindex $after end]] {*}$routed_text] \t]
    puts [format "%-16s %-64s %3d copies %4d sinks  before %8.1f  after %8.1f to %8.1f ps  routed %s to %s" \
        $family $key [llength $members] $sinks $before $worst [lindex $after end] {*}$routed_text]
    incr copies_total [llength $members]
    if {!$meets || $worst < $before} {
        lappend worse $key
    }
}
close $table
file rename -force $output.part $output

set summary "$level $stage: [dict size $groups] groups of [dict size $found] families, $copies_total copies, $wires wires"
if {[llength $worse]} {
    puts "FAIL clone_slack $summary; a copy misses setup or is slower than the single register at [join $worse {, }]"
    exit 1
}
puts "PASS clone_slack $summary; every copy meets setup and is faster than the single register"
