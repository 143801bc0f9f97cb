name,figure,value
txa_subblock,bench_cycles,57835
txa_subblock,bench_fill_tones_per_cycle,3.993
txa_subblock,bench_rx_latency_cycles,3
txa_subblock,bench_tone_latency_cycles,12
txa_subblock,cell_area_um2,4503.98
txa_subblock,core_area_um2,20453.8
txa_subblock,die_area_um2,20516.8
txa_subblock,excepted_endpoints,0
txa_subblock,exceptions,2
txa_subblock,hold_slack_ns,0.003908
txa_subblock,period_ns,0.8928
txa_subblock,power_mw,70.9869
txa_subblock,setup_slack_ns,0.002612
txa_subblock,synth_cells,27913
txa_subblock,timed_endpoints,22960
txa_subblock,wire_length_um,382787
txa_top,bench_cycles,57835
txa_top,bench_fill_tones_per_cycle,3.993
txa_top,bench_rx_latency_cycles,3
txa_top,bench_tone_latency_cycles,12
txa_top,cell_area_um2,7522.17
txa_top,core_area_um2,122309
txa_top,die_area_um2,125503
txa_top,excepted_endpoints,380
txa_top,exceptions,13
txa_top,hold_slack_ns,0.004124
txa_top,max_delays_ns,0.8928
txa_top,period_ns,0.8928
txa_top,power_mw,326.055
txa_top,setup_slack_ns,0.013788
txa_top,synth_cells,36696
txa_top,timed_endpoints,47050
txa_top,wire_length_um,688959
