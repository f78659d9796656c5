read_db $::env(CASE_IN)
set block [ord::get_db_block]

# FORTY MORE SINKS ON THE TILE VALID REGISTER
set register ""
foreach inst [$block getInsts] {
    if {[string match {t0_valid_q*} [$inst getName]]} {
        set register $inst
    }
}
if {$register eq ""} {
    error "no t0_valid_q register in $::env(CASE_IN)"
}
set net [[$register findITerm QN] getNet]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 40} {incr index} {
    set sink [odb::dbInst_create $block $buffer "case_sink_$index"]
    [$sink findITerm A] connect $net
}
write_db $::env(CASE_OUT)
