set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set database build/flow/$level/$stage.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set output $::env(CHECK_OUT)
set netlist $::env(CHECK_NETLIST)

proc give_up {reason} {
    puts "FAIL scan_chains $::level: $reason"
    exit 1
}

if {![file exists $database]} {
    give_up "no database $database"
}
read_db $database
set block [ord::get_db_block]
write_verilog $netlist

# CLOCK PORT OF A NET
# Followed back through buffers, inverters and clock gates to an input port.
proc clock_port {net} {
    global clock_ports
    if {[info exists clock_ports($net)]} {
        return $clock_ports($net)
    }
    set port ""
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            set port [$term getName]
        }
    }
    if {$port eq ""} {
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set inst [$term getInst]
            if {![regexp {^(ICG|BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set port [clock_port [$input getNet]]
                }
            }
        }
    }
    set clock_ports($net) $port
    return $port
}

# DRIVER OF A NET
proc driver {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return [list port [$term getName]]
        }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [list pin $term]
        }
    }
    return [list none ""]
}

# CHAINS FROM EACH SCAN OUTPUT BACK TO ITS SCAN INPUT
# A chain element is a scan flop (its edge and clock port), a buffer or inverter on
# a link, or a hard macro passed from one of its scan outputs to the scan input of
# the same index.
set channel [open $output.part w]
puts $channel [join {chain scan_in scan_out element name detail clock} \t]
set visited [dict create]
set chains 0
foreach port [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {![regexp {^scan_out\[(\d+)\]$} $port -> index]} continue
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        give_up "$port is not connected"
    }
    set elements {}
    while 1 {
        lassign [driver $net] kind object
        if {$kind eq "none"} {
            give_up "chain to $port stops at undriven net [$net getName]"
        }
        if {$kind eq "port"} {
            if {![regexp {^scan_in\[\d+\]$} $object]} {
                give_up "chain to $port starts at port $object"
            }
            set scan_in $object
            break
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        set pin [[$object getMTerm] getName]
        # A hard macro holds several chains, so it is passed once for each scan output.
        set key $name
        if {[[$inst getMaster] isBlock]} {
            set key $name/$pin
        }
        if {[dict exists $visited $key]} {
            give_up "$key is reached twice, the second time from $port"
        }
        dict set visited $key $port
        if {[regexp {^SDF([HL])} $master -> edge]} {
            if {$pin ne "QN"} {
                give_up "chain to $port leaves $name at $pin"
            }
            set clock [clock_port [[$inst findITerm CLK] getNet]]
            lappend elements [list flop $name [expr {$edge eq "H" ? "rise" : "fall"}] $clock]
            set next [$inst findITerm SI]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend elements [list buffer $name - -]
            set next [$inst findITerm A]
        } elseif {[regexp {^INV} $master]} {
            lappend elements [list inverter $name - -]
            set next [$inst findITerm A]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
            set clock [clock_port [[$inst findITerm clk] getNet]]
            lappend elements [list block $name "$master:$pin" $clock]
            set next [$inst findITerm "scan_in\[$inner\]"]
        } else {
            give_up "chain to $port passes $name ($master) at $pin"
        }
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
            give_up "chain to $port is open at $name"
        }
        set net [$next getNet]
    }
    foreach element [lreverse $elements] {
        puts $channel [join [concat [list $index $scan_in $port] $element] \t]
    }
    incr chains
}
close $channel
file rename -force $output.part $output

# EVERY SCAN FLOP IN A CHAIN
set flops 0
set loose {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr flops
    if {![dict exists $visited [$inst getName]]} {
        lappend loose [$inst getName]
    }
}
if {!$chains} {
    give_up "no scan_out port"
}
if {[llength $loose]} {
    give_up "[llength $loose] of $flops scan flops are in no chain, such as [lindex $loose 0]"
}
puts "PASS scan_chains $level $stage: $chains chains traced over all $flops scan flops"
