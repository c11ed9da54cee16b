name,figure,value
bullhead_rpd,bench_block_cycles,1033
bullhead_rpd,bench_cycles,14216
bullhead_rpd,bench_msamples_per_s,2379.2
bullhead_rpd,cell_area_um2,1.07334e+06
bullhead_rpd,core_area_um2,6.86958e+06
bullhead_rpd,die_area_um2,6.9938e+06
bullhead_rpd,die_aspect_ratio,2
bullhead_rpd,excepted_endpoints,322
bullhead_rpd,exceptions,11
bullhead_rpd,hold_slack_ns,0.122237
bullhead_rpd,max_delays_ns,8.333
bullhead_rpd,period_ns,8.333
bullhead_rpd,power_mw,261.226
bullhead_rpd,setup_slack_ns,0.410775
bullhead_rpd,synth_cells,62734
bullhead_rpd,timed_endpoints,109404
bullhead_rpd,wire_length_um,4.42973e+06
bullhead_rpd_3lane,bench_block_cycles,1033
bullhead_rpd_3lane,bench_cycles,22343
bullhead_rpd_3lane,bench_msamples_per_s,1427.5
bullhead_rpd_3lane,cell_area_um2,710688
bullhead_rpd_3lane,core_area_um2,4.88486e+06
bullhead_rpd_3lane,die_area_um2,4.9896e+06
bullhead_rpd_3lane,die_aspect_ratio,1.90123
bullhead_rpd_3lane,excepted_endpoints,244
bullhead_rpd_3lane,exceptions,11
bullhead_rpd_3lane,hold_slack_ns,0.085917
bullhead_rpd_3lane,max_delays_ns,8.333
bullhead_rpd_3lane,period_ns,8.333
bullhead_rpd_3lane,power_mw,182.927
bullhead_rpd_3lane,setup_slack_ns,0.345071
bullhead_rpd_3lane,synth_cells,40683
bullhead_rpd_3lane,timed_endpoints,70492
bullhead_rpd_3lane,wire_length_um,3.33496e+06
