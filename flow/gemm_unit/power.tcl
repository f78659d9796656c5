# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 in the strips and channels, and a mesh of M8 and M9 over the whole
# die whose M9 straps are the supply pins under the bumps.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The SRAMs take the mesh on their M4 pins and the tiles on their M6 straps, by via
# stacks from M9, so that M5 to M7 stay free for signals over the macros.
define_pdn_grid -macro -name sram -cells {fakeram_256x128 fakeram7_256x32} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M9}
define_pdn_grid -macro -name tile -cells gemm_tile -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid tile -layers {M6 M9}
