load_stage $previous

# SCAN STITCH BY LOCATION
# Flops are grouped by the clock port that reaches them, ordered along a snake over
# the rows and cut into the chains of that clock. Falling-edge flops close a chain,
# since their half cycle needs no lockup latch there.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [$block getDbUnitsPerMicron]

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
    dict lappend groups $source [list [expr {$edge eq "L"}] $row $position $inst $x $y]
}

# CHAIN LENGTHS
# A chain runs from a scan_in port to a scan_out port. Where it passes a hard macro,
# whose own scan flops (the third field) the netlist already joins to the scan_in port,
# the chain starts at the macro's last scan output pin instead, so that the macro's
# inputs keep the synthesized connections. Each clock's flops, with those in its
# macros, are shared out so that its chains come out near equal.
foreach {source chains} $scan_chains {
    if {![dict exists $groups $source]} {
        error "no scan flops are clocked from $source"
    }
    set entries [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [dict get $groups $source]]]]
    dict unset groups $source
    set count [llength $chains]
    set total [llength $entries]
    foreach chain $chains {
        incr total [expr {[llength $chain] > 2 ? [lindex $chain 2] : 0}]
    }
    set own {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set behind [expr {[llength [lindex $chains $chain]] > 2 ? [lindex $chains $chain 2] : 0}]
        set length [expr {($chain + 1) * $total / $count - $chain * $total / $count}]
        if {$length < $behind} {
            error "[lindex $chains $chain 1] holds $behind flops, more than the even share of $length on $source"
        }
        lappend own [expr {$length - $behind}]
    }

    # SEGMENTS AFTER MACRO PINS
    # Each macro pin takes the rising-edge flops nearest to it, closest pairs first.
    # Falling-edge flops stay in the chains without a macro, which they must close.
    set pins {}
    set pairs {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set start [lindex $chains $chain 0]
        if {![regexp {^(.+)/([^/]+)$} $start -> inst_name pin_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
            error "no pin $start for the chain to [lindex $chains $chain 1]"
        }
        set term [$inst findITerm $pin_name]
        set box [$term getBBox]
        dict set pins $chain $term
        set index 0
        foreach entry $entries {
            lassign $entry falling - - - x y
            if {!$falling} {
                lappend pairs [list [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}] $chain $index]
            }
            incr index
        }
    }
    set segments [dict create]
    set taken [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair - chain index
        if {[dict exists $taken $index]} continue
        if {[dict exists $segments $chain] && [llength [dict get $segments $chain]] >= [lindex $own $chain]} continue
        dict lappend segments $chain [lindex $entries $index]
        dict set taken $index $chain
    }
    set remaining {}
    set index 0
    foreach entry $entries {
        if {![dict exists $taken $index]} {
            lappend remaining $entry
        }
        incr index
    }

    # STITCH
    set first 0
    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [lindex $chains $chain] scan_in scan_out behind
        if {[dict exists $pins $chain]} {
            set term [dict get $pins $chain]
            set segment [expr {[dict exists $segments $chain] ? [dict get $segments $chain] : {}}]
            if {[llength $segment] != [lindex $own $chain]} {
                error "only [llength $segment] of [lindex $own $chain] flops found for the segment after $scan_in"
            }
            set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $segment]] {lindex $entry 3}]

            # The segment goes between the buffered pin net and the port.
            set previous_net [[$block findBTerm $scan_out] getNet]
            if {$previous_net eq "NULL"} {
                error "$scan_out is not connected"
            }
            if {[$term getNet] eq "NULL"} {
                error "$scan_in is not connected"
            }
            set net $previous_net
            while {[[$term getNet] getName] ne [$net getName]} {
                set driver ""
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal] && [regexp {^(BUF|HB)} [[[$candidate getInst] getMaster] getName]]} {
                        set driver [[$candidate getInst] findITerm A]
                    }
                }
                if {$driver eq "" || [$driver getNet] eq "NULL"} {
                    error "$scan_out is not reached from $scan_in through buffers"
                }
                set net [$driver getNet]
            }
        } else {
            set ordered [lmap entry [lrange $remaining $first [expr {$first + [lindex $own $chain] - 1}]] {lindex $entry 3}]
            incr first [lindex $own $chain]
            set previous_net [[$block findBTerm $scan_in] getNet]
            if {$previous_net eq "NULL"} {
                set previous_net [odb::dbNet_create $block $scan_in]
                [$block findBTerm $scan_in] connect $previous_net
            }
        }

        # The flops next to the ports are port registers, which sign-off holds near the
        # mean clock arrival. Where the level asks for it, an ungated flop of the chain,
        # on the clock port's own net until the tree is built, takes each port end.
        set ungated {}
        if {[info exists ::scan_ends_ungated] && $::scan_ends_ungated} {
            set ungated [lmap inst $ordered {
                if {![llength [[[$inst findITerm CLK] getNet] getBTerms]]} continue
                set inst
            }]
        }
        if {[llength $ungated]} {
            set last [lindex $ungated end]
            set ordered [concat [lsearch -all -inline -not -exact $ordered $last] [list $last]]
            if {![dict exists $pins $chain] && [llength $ungated] > 1} {
                set head [lindex $ungated 0]
                set ordered [concat [list $head] [lsearch -all -inline -not -exact $ordered $head]]
            }
        }

        set links 0
        set last_x ""
        foreach inst $ordered {
            [$inst findITerm SI] connect $previous_net
            set output [$inst findITerm QN]
            set previous_net [$output getNet]
            if {$previous_net eq "NULL"} {
                set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous_net
            }
            lassign [$inst getLocation] x y
            if {$last_x ne ""} {
                incr links [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            lassign [list $x $y] last_x last_y
        }

        set port [$block findBTerm $scan_out]
        set old_net [$port getNet]
        $port disconnect
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
            set tie [[lindex [$old_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
        } elseif {$old_net ne "NULL" && [$old_net getName] eq $scan_out} {
            # The port's former net stays as the head of the segment. Keeping the
            # port's name, it would be written as a second driver of the port.
            $old_net rename "[string map {[ _ ] {}} $scan_out]_segment"
        }
        $port connect $previous_net
        set length [expr {[llength $ordered] + ($behind eq "" ? 0 : $behind)}]
        puts "chain $scan_in -> $scan_out: [llength $ordered] flops on $source ($length in all),\
              [format %.0f [expr {$links / double($dbu)}]] um between flops"
    }
}
if {[dict size $groups]} {
    error "scan flops without a chain, clocked from: [dict keys $groups]"
}

save_stage $stage
