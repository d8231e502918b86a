name,figure,value
srch_slice,bench_hypothesis_cycles,32
srch_slice,bench_lanes,8
srch_slice,bench_sustained_hypothesis_cycles,47.63
srch_slice,cell_area_um2,3470.29
srch_slice,core_area_um2,10084.4
srch_slice,die_area_um2,10255.8
srch_slice,excepted_endpoints,0
srch_slice,exceptions,2
srch_slice,hold_slack_ns,0.004109
srch_slice,period_ns,0.889
srch_slice,power_mw,26.2793
srch_slice,setup_slack_ns,0.012738
srch_slice,synth_cells,21160
srch_slice,timed_endpoints,18116
srch_slice,wire_length_um,96231
