name,figure,value
redhead_rlm,bench_coreset_cycles,283
redhead_rlm,bench_fft_latency_cycles,2
redhead_rlm,cell_area_um2,10709.5
redhead_rlm,core_area_um2,31249
redhead_rlm,die_area_um2,32805
redhead_rlm,die_aspect_ratio,1.25
redhead_rlm,excepted_endpoints,328
redhead_rlm,exceptions,7
redhead_rlm,hold_slack_ns,0.006372
redhead_rlm,max_delays_ns,0.833
redhead_rlm,period_ns,0.833
redhead_rlm,power_mw,47.5828
redhead_rlm,setup_slack_ns,0.020434
redhead_rlm,synth_cells,52791
redhead_rlm,timed_endpoints,82779
redhead_rlm,wire_length_um,542890
redhead_rlm_ns,bench_coreset_cycles,283
redhead_rlm_ns,bench_fft_latency_cycles,2
redhead_rlm_ns,cell_area_um2,10686.2
redhead_rlm_ns,core_area_um2,31249
redhead_rlm_ns,die_area_um2,32805
redhead_rlm_ns,die_aspect_ratio,0.8
redhead_rlm_ns,excepted_endpoints,328
redhead_rlm_ns,exceptions,7
redhead_rlm_ns,hold_slack_ns,0.009268
redhead_rlm_ns,max_delays_ns,0.833
redhead_rlm_ns,period_ns,0.833
redhead_rlm_ns,power_mw,47.6951
redhead_rlm_ns,setup_slack_ns,0.027817
redhead_rlm_ns,synth_cells,52791
redhead_rlm_ns,timed_endpoints,82779
redhead_rlm_ns,wire_length_um,528602
redhead_rlm_wide,bench_coreset_cycles,283
redhead_rlm_wide,bench_fft_latency_cycles,2
redhead_rlm_wide,cell_area_um2,10685.8
redhead_rlm_wide,core_area_um2,31249
redhead_rlm_wide,die_area_um2,32805
redhead_rlm_wide,die_aspect_ratio,1.25
redhead_rlm_wide,excepted_endpoints,328
redhead_rlm_wide,exceptions,7
redhead_rlm_wide,hold_slack_ns,0.009106
redhead_rlm_wide,max_delays_ns,0.833
redhead_rlm_wide,period_ns,0.833
redhead_rlm_wide,power_mw,44.8635
redhead_rlm_wide,setup_slack_ns,0.018113
redhead_rlm_wide,synth_cells,52579
redhead_rlm_wide,timed_endpoints,82451
redhead_rlm_wide,wire_length_um,523488
