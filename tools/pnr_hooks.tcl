proc hook_constraints {} {
    set_effort normal
}

# ROUTED TIMING REPAIR
# Rounds of repair on extracted wires, each routed and kept only if it gains, for any
# gain: with the port buffers back the top started 76 ps short, where the repair stops
# unless asked. The top's die is fixed by its macros and has room, so a point of the
# period may cost up to twenty points of cell area. Slew and capacitance repair is left
# out: on the top it also buffered 1,951 long nets over the tiles that no limit asks for,
# which took setup from -61 to -253 ps in one trial. The buffers of the ports stay, as
# sign-off requires. Top-26 still gained in its eighth and last round, so the rounds
# are doubled.
proc hook_routed_repair {} {
    set_opt_config -area_per_period 20 -keep_port_buffers 1
    repair_routed_timing -skip_design -all_gains -rounds 6 -more_rounds -hold_margin $::eco_hold_margin \
        -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
        -route_args $::eco_route_args -hold_args {-hold_missed_only}
}

# SETUP REPAIR BEFORE ROUTING
# A level whose settings price a point of the period in cell area lets the repair at
# placement, after the tree and on global routes spend that area too. Without it the
# top's repair stopped about 58 ps short on global routes while 27 % of its room was free.
proc hook_setup_repair {} {
    if {[info exists ::repair_area_per_period]} {
        set_opt_config -area_per_period $::repair_area_per_period
    }
}

# HOLD REPAIR ON GLOBAL ROUTES
# Ends that already meet the margin get no padding. Left to pad, the top's last pass took
# 3,345 cells at ends of which only 297 missed the margin (runs, hold cells of the top).
proc hook_groute_hold {} {
    repair_timing -hold -hold_margin $::hold_margin -hold_missed_only
}

# The designed clock trunk keeps to the two upper routing layers.
proc hook_clock_trunk {} {
    set_net_routing -layers M6-M7 $::clock_trunk_nets
}

proc hook_drc_report {} {
    drt::check_drc -output_file $::eco_drc_report
}
