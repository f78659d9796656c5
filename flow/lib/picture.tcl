set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set build build/flow/$level
set ::env(FLOW_DONT_USE) {}
source flow/$level/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $block_lefs] {
    read_lef $lef
}
read_def $build/$stage.def

# PICTURE
set width [expr {$level eq "gemm_tile" ? 800 : 1400}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} runs/$level.png
