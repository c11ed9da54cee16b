name,figure,value
bullhead_rpd,bench_block_cycles,1033
bullhead_rpd,bench_cycles,14179
bullhead_rpd,bench_msamples_per_s,2081.9
bullhead_rpd,cell_area_um2,1.11007e+06
bullhead_rpd,core_area_um2,6.86958e+06
bullhead_rpd,die_area_um2,6.9938e+06
bullhead_rpd,die_aspect_ratio,2
bullhead_rpd,excepted_endpoints,206
bullhead_rpd,exceptions,11
bullhead_rpd,hold_slack_ns,0.082324
bullhead_rpd,max_delays_ns,9.523
bullhead_rpd,period_ns,9.523
bullhead_rpd,power_mw,299.304
bullhead_rpd,setup_slack_ns,0.32283
bullhead_rpd,synth_cells,79336
bullhead_rpd,timed_endpoints,103075
bullhead_rpd,wire_length_um,5.08835e+06
