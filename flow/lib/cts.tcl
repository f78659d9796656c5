load_stage $previous

# CLOCK GATES
# Each clock gate moves to the middle of the box of the registers it drives, where the
# tree below it starts (gates_centred in the level's setup).
if {[info exists gates_centred] && $gates_centred} {
    set block [ord::get_db_block]
    set moved 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
        $gate setLocation $x $y
        incr moved
    }
    puts "clock gates moved to their registers' middle: $moved"
    detailed_placement
}

# CLOCK TREE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $flow_dont_use
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers once the tree is built,
# so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_setup
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -global -left $cell_pad -right $cell_pad
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew > $build/reports/$stage.skew.rpt
report_stage $stage

save_stage $stage
