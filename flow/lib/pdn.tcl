load_stage $previous

# POWER GRID
source flow/$level/power.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $stage
