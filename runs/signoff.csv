name,figure,value
srch_slice,bench_base_end_ns,32405.5
srch_slice,bench_hypothesis_cycles,32
srch_slice,bench_lanes,8
srch_slice,bench_peak_end_ns,40354.9
srch_slice,bench_peak_start_ns,36713.5
srch_slice,bench_sustained_hypothesis_cycles,46.43
srch_slice,cell_area_um2,3697.25
srch_slice,cell_leakage_power_mw,0.023536
srch_slice,core_area_um2,10371.1
srch_slice,die_area_um2,10546.1
srch_slice,excepted_endpoints,0
srch_slice,exceptions,2
srch_slice,hold_slack_ns,0.005032
srch_slice,period_ns,0.889
srch_slice,power_mw,30.3397
srch_slice,setup_slack_SS_ns,0.011016
srch_slice,setup_slack_ns,0.011016
srch_slice,synth_cells,22880
srch_slice,timed_endpoints,18482
srch_slice,wire_length_um,103513
srch_top,bench_base_end_ns,32405.5
srch_top,bench_hypothesis_cycles,32
srch_top,bench_lanes,8
srch_top,bench_peak_end_ns,40354.9
srch_top,bench_peak_start_ns,36713.5
srch_top,bench_sustained_hypothesis_cycles,46.43
srch_top,cell_area_um2,7690.6
srch_top,cell_leakage_power_mw,0.0465284
srch_top,core_area_um2,67598.4
srch_top,die_area_um2,68461.8
srch_top,excepted_endpoints,5538
srch_top,exceptions,26
srch_top,hold_slack_ns,0.0071
srch_top,hypothesis_interval_16_lanes,16
srch_top,max_delays_ns,0.889
srch_top,own_power_mw,27.3625
srch_top,period_ns,0.889
srch_top,power_mw,159.121
srch_top,setup_slack_SS_ns,0.010222
srch_top,setup_slack_ns,0.010222
srch_top,sustained_hypothesis_interval_16_lanes,23.215
srch_top,synth_cells,46803
srch_top,timed_endpoints,52645
srch_top,wire_length_um,522492
srch_top-wake_irq,bench_hypothesis_cycles,32
srch_top-wake_irq,bench_lanes,8
srch_top-wake_irq,bench_sustained_hypothesis_cycles,47.63
srch_top-wake_irq,cell_area_um2,8083.55
srch_top-wake_irq,core_area_um2,67453.2
srch_top-wake_irq,die_area_um2,68314.9
srch_top-wake_irq,excepted_endpoints,5538
srch_top-wake_irq,exceptions,26
srch_top-wake_irq,hold_slack_ns,0.000744
srch_top-wake_irq,hypothesis_interval_16_lanes,16
srch_top-wake_irq,max_delays_ns,0.889
srch_top-wake_irq,period_ns,0.889
srch_top-wake_irq,power_mw,147.085
srch_top-wake_irq,setup_slack_ns,0.000339
srch_top-wake_irq,sustained_hypothesis_interval_16_lanes,23.815
srch_top-wake_irq,synth_cells,46605
srch_top-wake_irq,timed_endpoints,52072
srch_top-wake_irq,wire_length_um,546616
