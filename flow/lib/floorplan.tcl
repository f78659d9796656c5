read_physical
read_verilog $netlist
link_design $level
read_constraints

source flow/$level/floorplan.tcl

run_hook floorplan
save_stage $stage
