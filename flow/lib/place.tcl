load_stage $previous

# GLOBAL PLACEMENT
# Every input port, and at the top every output port, gets a plain buffer of its own,
# so that no port meets logic directly. Left to choose, the command took a hold delay cell.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $flow_dont_use
set_dont_use HB*
buffer_ports {*}$buffered_ports -buffer_cell BUFx2_ASAP7_75t_R

# PLACEMENT HINTS
# A level may name instances that start at a given point (placement_hints in its setup,
# patterns with x and y in um). They are held there through global placement and
# legalized with the rest afterwards. A pattern that matches nothing stops the stage.
set hinted {}
if {[info exists placement_hints]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach {pattern x y} $placement_hints {
        set matched 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus FIRM
            lappend hinted $inst
            incr matched
        }
        if {!$matched} {
            error "placement hint $pattern matches no instance"
        }
        puts "placement hint: $matched instance(s) of $pattern at $x $y um"
    }
}
global_placement -timing_driven -density $place_density -pad_left $cell_pad -pad_right $cell_pad
foreach inst $hinted {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design
report_stage $stage

save_stage $stage
