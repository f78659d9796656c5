read_db $::env(CASE_IN)
set db [ord::get_db]

# EVERY LOGIC CELL TO ITS SLVT TWIN
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(CASE_OUT)
