name,figure,value
gemm_tile,bench_b2b_macs_per_cycle,340.78
gemm_tile,bench_column_depth,16
gemm_tile,bench_cycles,18721
gemm_tile,bench_macs_per_cycle,512
gemm_tile,bench_selftest_cycles,20544
gemm_tile,bench_steady_end_ns,2084.5
gemm_tile,bench_steady_start_ns,691.9
gemm_tile,cell_area_um2,3539.54
gemm_tile,core_area_um2,5159.75
gemm_tile,die_area_um2,5523.66
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,4
gemm_tile,hold_slack_ns,0.009177
gemm_tile,period_ns,0.68
gemm_tile,power_mw,15.0667
gemm_tile,setup_slack_ns,0.016038
gemm_tile,synth_cells,22446
gemm_tile,timed_endpoints,8734
gemm_tile,wire_length_um,156241
gemm_unit,bench_b2b_macs_per_cycle,340.78
gemm_unit,bench_column_depth,16
gemm_unit,bench_cycles,18721
gemm_unit,bench_macs_per_cycle,512
gemm_unit,bench_selftest_cycles,20544
gemm_unit,bench_steady_end_ns,2084.5
gemm_unit,bench_steady_start_ns,691.9
gemm_unit,cell_area_um2,8784.6
gemm_unit,core_area_um2,88302.8
gemm_unit,die_area_um2,88960.9
gemm_unit,excepted_endpoints,474
gemm_unit,exceptions,12
gemm_unit,hold_slack_ns,0.005815
gemm_unit,mac_rate_ratio,1
gemm_unit,max_delays_ns,0.6
gemm_unit,multicycles,3
gemm_unit,period_ns,0.68
gemm_unit,power_mw,309.057
gemm_unit,setup_slack_ns,0.000659
gemm_unit,synth_cells,41300
gemm_unit,timed_endpoints,55311
gemm_unit,wire_length_um,1.18156e+06
