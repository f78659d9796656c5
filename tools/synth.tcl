set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# SOURCES
set read_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

# Synchronizers stay modules, so that the scan swap can find and leave out their flops.
set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP)

# Area by module (SYNTH_BY_MODULE=1), a run of its own beside the flow's: the design is
# optimised across module borders as in the flat run, and its cells are then grouped
# back into the modules, which report_cell_usage lists each with its own cells
# (cells_by_module.txt). Its netlist is not the flow's.
set by_module [expr {[info exists ::env(SYNTH_BY_MODULE)] && $::env(SYNTH_BY_MODULE) eq "1"}]
if {$by_module} {
    set_keep_hierarchy -all -across
}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design
set gates [get_cells -hier -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the registers, so the estimate of
# the clock tree is taken off the ports by a zero network latency.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_clock_latency 0 [all_clocks]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
if {$by_module} {
    report_cell_usage > $out/cells_by_module.txt
}
report_checks -path_count 20 > $out/paths.txt

# SYNCHRONIZER INSTANCES
set netlist [open $out/$top.v]
set text [read $netlist]
close $netlist
set names {}
foreach {line module name} [regexp -all -inline -line {^\s*((?:gemm_sync|gemm_rst_sync)\S*)\s+(\S+)\s*\(} $text] {
    lappend names [string trimleft $name \\]
}
set listing [open $out/synchronizers.txt w]
puts $listing [join [lsort -unique $names] \n]
close $listing
