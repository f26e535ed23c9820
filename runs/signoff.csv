name,figure,value
ibw_part,bench_cell_writes_per_kcycle,1000
ibw_part,bench_cycles,4235
ibw_part,bench_header_latency_max_cycles,3
ibw_part,bench_mbist_cycles,2112
ibw_part,bench_read_latency_max_cycles,5
ibw_part,bench_read_words_per_kcycle,4000
ibw_part,bench_steady_end_ns,1175
ibw_part,bench_steady_start_ns,520
ibw_part,cell_area_um2,23301.7
ibw_part,core_area_um2,75552.9
ibw_part,die_area_um2,77956.6
ibw_part,excepted_endpoints,8
ibw_part,exceptions,4
ibw_part,hold_slack_ns,0.004054
ibw_part,period_ns,0.64
ibw_part,power_mw,415.434
ibw_part,setup_slack_ns,-0.031017
ibw_part,synth_cells,91499
ibw_part,timed_endpoints,163308
ibw_part,wire_length_um,1.76324e+06
