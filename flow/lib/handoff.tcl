set out $::env(HANDOFF_DIR)
set corner $::env(FLOW_CORNER)
file mkdir $out

read_db $build/$::env(HANDOFF_STAGE).odb
set block [ord::get_db_block]

# EXTRACTED WIRES
# Port budgets count from the registers' mean clock arrival, so the constraints are read
# only once the wires are extracted, as sign-off reads them.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1

if {[info exists ::env(HANDOFF_MODE)]} {
    # MODE CONSTRAINTS
    # The mode's own file, with the test pins held as in sign-off, written out flat with
    # the reference registers that this database gives.
    read_sdc constraints/$level/$::env(HANDOFF_MODE).sdc
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $out/${level}_$::env(HANDOFF_MODE).sdc
} else {
    # CONSTRAINTS WITHOUT DRIVING CELLS
    # The timing model would count the ports' driving cells into every arc, so each corner
    # reads a copy of the constraints without the set_driving_cell lines. The test pins
    # stay free, as in the flow, so that the scan ports get their arcs.
    set copies $build/handoff_sdc
    file mkdir $copies
    foreach file [glob constraints/$level/*.sdc] {
        set channel [open $file]
        set kept [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
        close $channel
        set channel [open $copies/[file tail $file] w]
        puts -nonewline $channel [join $kept \n]
        close $channel
    }
    set ::flow_scan_free 1
    read_sdc $copies/[file tail $sdc_file]
    run_hook constraints
    set_propagated_clock [all_clocks]

    # TIMING VIEW AND WIRES OF THE CORNER
    write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
    write_spef $out/${level}_$corner.spef

    if {$corner eq "slow"} {
        # ABSTRACT
        # The layer of the supply pins is opened again, since the bloated abstract covers
        # it whole where only straps stand.
        set supply_layers {}
        foreach term [$block getBTerms] {
            if {[$term getSigType] ni {POWER GROUND}} continue
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    lappend supply_layers [[$box getTechLayer] getName]
                }
            }
        }
        set supply_layers [lsort -unique $supply_layers]
        puts "supply pin layers: $supply_layers"
        write_abstract_lef -bloat_occupied_layers $out/$level.lef
        drop_obstructions $out/$level.lef $supply_layers

        # NETLISTS
        set physical_cells [concat [masters_of_class CORE_SPACER] [masters_of_class CORE_WELLTAP]]
        write_verilog -remove_cells $physical_cells $out/$level.v
        write_verilog -include_pwr_gnd $out/${level}_physical.v
    }
}
