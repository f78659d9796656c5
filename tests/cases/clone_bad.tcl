read_db $::env(CASE_IN)
set block [ord::get_db_block]

# ONE GROUP VALID COPY MOVED TO THE FAR CORNER
set register ""
foreach inst [$block getInsts] {
    if {[string match {u_accumulator.t2_group_valid_q\\\[0\\\]*} [$inst getName]]} {
        set register $inst
    }
}
if {$register eq ""} {
    error "no t2_group_valid_q\[0\] register in $::env(CASE_IN)"
}
set die [$block getDieArea]
$register setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
write_db $::env(CASE_OUT)
