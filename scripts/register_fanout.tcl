set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set database build/flow/$level/$stage.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set limit 32

# WATCHED REGISTERS
# Broadcast, clock-gate enable and weight-swap registers of the RTL, by level. Each
# pattern must find a register, so that a renamed one is not silently dropped. All
# F1 registers of the feeder and all W2 registers of the loader feed the tiles.
set patterns(gemm_tile) {
    {^t0_valid_q}
    {^t0_swap_q}
    {^t0_row_(sign|mag|exp)_q}
    {^t0_fill_q}
    {^t0_fill_(sign|mag|exp)_q}
    {^t1_valid_q}
    {^t2_valid_q}
}
set patterns(gemm_unit) {
    {^u_feeder\.f0_valid_q}
    {^u_feeder\.f0_swap_q}
    {^u_feeder\.f1_\w+_q}
    {^u_loader\.w0_valid_q}
    {^u_loader\.w1_valid_q}
    {^u_loader\.w2_\w+_q}
    {^u_loader\.w3_\w+_q}
    {^u_accumulator\.t1_valid_q}
    {^u_accumulator\.t2_group_valid_q}
    {^u_accumulator\.a1_group_valid_q}
    {^u_accumulator\..*\.t2_new_exp_copy_q}
    {^u_accumulator\..*\.t2_sum_shift_q}
    {^u_accumulator\..*\.t2_keep_q}
    {^u_drain\.d0_valid_q}
    {^u_drain\.d1_valid_q}
    {^u_control\.u_mbist\.run_q}
    {^u_control\.u_mbist\.done_q}
    {^u_control\.u_mbist\.m1_}
}

if {![info exists patterns($level)]} {
    puts "FAIL register_fanout $level: no register patterns for this level"
    exit 1
}
if {![file exists $database]} {
    puts "FAIL register_fanout $level: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# SINKS ON EACH OUTPUT NET
# A sink is an input pin of an instance or an output port on the register's own net,
# so a buffer counts once whatever it drives.
set found [dict create]
set rows {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    set matched ""
    foreach pattern $patterns($level) {
        if {[regexp $pattern $name]} {
            set matched $pattern
            break
        }
    }
    if {$matched eq ""} continue
    dict incr found $matched
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set sinks 0
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                incr sinks
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                incr sinks
            }
        }
        lappend rows [list $sinks $name [$net getName]]
    }
}

# REPORT
set missing {}
foreach pattern $patterns($level) {
    if {![dict exists $found $pattern]} {
        lappend missing $pattern
    }
}
set rows [lsort -integer -decreasing -index 0 $rows]
puts [format "%6s  %s" sinks "register (net)"]
foreach row [lrange $rows 0 9] {
    lassign $row sinks name net
    puts [format "%6d  %s (%s)" $sinks $name $net]
}
set over 0
foreach row $rows {
    if {[lindex $row 0] > $limit} {
        incr over
    }
}
set worst [expr {[llength $rows] ? [lindex $rows 0 0] : 0}]
set summary "$level $stage: [llength $rows] register outputs watched, worst $worst sinks, $over over $limit"
if {[llength $missing]} {
    puts "FAIL register_fanout $summary; no register matches [join $missing {, }]"
    exit 1
}
if {$over} {
    puts "FAIL register_fanout $summary"
    exit 1
}
puts "PASS register_fanout $summary"
