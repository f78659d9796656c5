load_stage $previous

# DETAILED PLACEMENT
set_placement_padding -global -left $cell_pad -right $cell_pad
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage $stage

save_stage $stage
