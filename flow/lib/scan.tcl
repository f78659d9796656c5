load_stage $previous

# SCAN FLOP SWAP
# Each plain flop becomes the scan flop of the same edge, drive and threshold.
# Synchronizer flops stay plain.
set excluded {}
if {[file exists $synchronizers]} {
    set channel [open $synchronizers]
    set excluded [split [string trim [read $channel]] \n]
    close $channel
}
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} continue
    set synchronizer 0
    foreach prefix $excluded {
        if {$prefix ne "" && [string first "$prefix/" [$inst getName]] == 0} {
            set synchronizer 1
        }
    }
    if {$synchronizer} {
        incr kept
        continue
    }
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        set twin [$db findMaster SDF${edge}x1_ASAP7_75t_$flavour]
    }
    # The scan flop has more pins, so the plain one is rebuilt under the same name.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"

# Scan enable goes to its port now; the scan data pins are wired by the stitch.
set enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect $enable
    }
}

save_stage $stage
