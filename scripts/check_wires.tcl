# Wire parasitics for the own checks. A routed stage is timed on wires extracted with
# the kit's rules and read back through SPEF, as the ECO stage and sign-off read them;
# a placed one on the placement estimate. CHECK_WIRES (placement or extracted) names
# the model for a database outside the flow's stages.
proc check_wires {stage spef} {
    set stages {2_floorplan 3_scan 4_tap 5_pdn 6_place 7_stitch 8_detail 9_repair 10_cts 11_groute 12_droute 13_eco}
    set wires [expr {[lsearch -exact $stages $stage] >= [lsearch -exact $stages 12_droute] ? "extracted" : "placement"}]
    if {[info exists ::env(CHECK_WIRES)]} {
        set wires $::env(CHECK_WIRES)
    }
    if {$wires eq "placement"} {
        estimate_parasitics -placement
        return placement
    }
    if {$wires ne "extracted"} {
        error "unknown wire model $wires"
    }

    # A net left without wires would be timed as ideal.
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend open [$net getName]
    }
    if {[llength $open]} {
        error "[llength $open] nets have no wires, the first [lindex $open 0]"
    }
    if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
        error "the wires could not be extracted ($message)"
    }
    write_spef $spef
    read_spef $spef
    return extracted
}
