load_stage $previous

# SCAN STITCH BY LOCATION
# Flops are grouped by the clock port that reaches them, ordered along a snake over
# the rows and cut into the chains of that clock. Falling-edge flops close a chain,
# since their half cycle needs no lockup latch there.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc clock_source {net} {
    global clock_sources
    if {[info exists clock_sources($net)]} {
        return $clock_sources($net)
    }
    set source ""
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            set source [$term getName]
        }
    }
    if {$source eq ""} {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL" && [regexp {^(ICG|BUF|HB|INV|CKINV)} $master]} {
                    set source [clock_source [$input getNet]]
                }
            }
        }
    }
    set clock_sources($net) $source
    return $source
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF([HL])} [[$inst getMaster] getName] -> edge]} continue
    set net [[$inst findITerm CLK] getNet]
    set source [expr {$net eq "NULL" ? "" : [clock_source $net]}]
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    set position [expr {$row % 2 ? -$x : $x}]
    dict lappend groups $source [list [expr {$edge eq "L"}] $row $position $inst]
}

foreach {source chains} $scan_chains {
    if {![dict exists $groups $source]} {
        error "no scan flops are clocked from $source"
    }
    set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [dict get $groups $source]]]] {
        lindex $entry 3
    }]
    dict unset groups $source
    set count [llength $chains]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [lindex $chains $chain] scan_in scan_out
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set previous_net [[$block findBTerm $scan_in] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block $scan_in]
            [$block findBTerm $scan_in] connect $previous_net
        }
        foreach inst [lrange $flops $first $last] {
            [$inst findITerm SI] connect $previous_net
            set output [$inst findITerm QN]
            set previous_net [$output getNet]
            if {$previous_net eq "NULL"} {
                set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous_net
            }
        }
        set port [$block findBTerm $scan_out]
        set old_net [$port getNet]
        $port disconnect
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
            set tie [[lindex [$old_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
        }
        $port connect $previous_net
        puts "chain $scan_in -> $scan_out: [expr {$last - $first + 1}] flops on $source"
    }
}
if {[dict size $groups]} {
    error "scan flops without a chain, clocked from: [dict keys $groups]"
}

save_stage $stage
