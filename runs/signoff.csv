name,figure,value
srch_slice,bench_hypothesis_cycles,32
srch_slice,bench_lanes,8
srch_slice,bench_sustained_hypothesis_cycles,47.63
srch_slice,cell_area_um2,3589.79
srch_slice,core_area_um2,10323.3
srch_slice,die_area_um2,10497.7
srch_slice,excepted_endpoints,0
srch_slice,exceptions,2
srch_slice,hold_slack_ns,0.003984
srch_slice,period_ns,0.889
srch_slice,power_mw,26.8804
srch_slice,setup_slack_ns,0.001639
srch_slice,synth_cells,22063
srch_slice,timed_endpoints,18108
srch_slice,wire_length_um,102514
