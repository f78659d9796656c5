# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, and a mesh of M8 and M9 over the whole die whose M9 straps are the
# supply pins under the bumps. M5 straps join the rails to the mesh, since the narrow
# strips and channels get no M8 or M9 strap of both nets.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 10.8 -offset 2.0
# The via stacks below M8 draw pads on M6 and M7 as wide as the straps above, and the
# deck allows 640 nm there (M6.W.2, M7.W.2), so the mesh straps are 0.544 um wide and
# twice as dense. The V6 cuts of the stacks need 45 nm between them (V6.S.1-2-3).
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 0.544 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 0.544 -spacing 0.544 -pitch 6.25 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The SRAMs take their M4 pins from the M5 straps that cross them. The tiles take their
# M6 straps from the M9 mesh by via stacks.
define_pdn_grid -macro -name sram -cells {fakeram_256x128 fakeram7_256x32} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
define_pdn_grid -macro -name tile -cells gemm_tile -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch {0.34 0.08}
