set database $::env(EQUIV_DB)
set netlist $::env(EQUIV_NETLIST)

if {![file exists $database]} {
    puts "no database $database"
    exit 1
}
read_db $database

# PHYSICAL CELLS
# Taps, decaps and fill carry power pins alone and have no model in the
# libraries, so they are left out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $netlist
