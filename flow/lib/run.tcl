set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set build build/flow/$level
set stages {2_floorplan 3_scan 4_tap 5_pdn 6_place 7_stitch 8_detail 9_repair 10_cts 11_groute 12_droute 13_eco}
set previous [lindex $stages [expr {[lsearch -exact $stages $stage] - 1}]]

source flow/lib/procs.tcl
source flow/$level/setup.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

read_libraries
source flow/lib/[regsub {^\d+_} $stage {}].tcl
