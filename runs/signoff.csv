name,figure,value
vlsu,bench_gather_beside_stores_cycles,256
vlsu,bench_gather_stream_cycles,256
vlsu,bench_load_latency_cycles,7
vlsu,bench_masked_scatter_stream_cycles,256
vlsu,bench_masked_stream_cycles,1024
vlsu,bench_mbist_cycles,10273
vlsu,bench_scatter_stream_cycles,256
vlsu,bench_seg4_cycles,16
vlsu,bench_seg_store_mix_cycles,320
vlsu,bench_stream_cycles,1024
vlsu,cell_area_um2,8247.56
vlsu,core_area_um2,104182
vlsu,die_area_um2,105715
vlsu,excepted_endpoints,287
vlsu,exceptions,23
vlsu,hold_slack_ns,0.011957
vlsu,max_delays_ns,1.0718
vlsu,period_ns,1.0718
vlsu,power_mw,88.2448
vlsu,setup_slack_ns,0.020875
vlsu,synth_cells,42342
vlsu,timed_endpoints,96130
vlsu,wire_length_um,864136
vlsu_1066,bench_gather_beside_stores_cycles,256
vlsu_1066,bench_gather_stream_cycles,256
vlsu_1066,bench_load_latency_cycles,7
vlsu_1066,bench_masked_scatter_stream_cycles,256
vlsu_1066,bench_masked_stream_cycles,1024
vlsu_1066,bench_mbist_cycles,10271
vlsu_1066,bench_scatter_stream_cycles,256
vlsu_1066,bench_seg4_cycles,16
vlsu_1066,bench_seg_store_mix_cycles,320
vlsu_1066,bench_stream_cycles,1024
vlsu_1066,cell_area_um2,8395.73
vlsu_1066,core_area_um2,104182
vlsu_1066,die_area_um2,105715
vlsu_1066,excepted_endpoints,287
vlsu_1066,exceptions,23
vlsu_1066,hold_slack_ns,0.014813
vlsu_1066,max_delays_ns,0.9381
vlsu_1066,period_ns,0.9381
vlsu_1066,power_mw,103.03
vlsu_1066,setup_slack_ns,0.010528
vlsu_1066,synth_cells,42600
vlsu_1066,timed_endpoints,96130
vlsu_1066,wire_length_um,926906
vlsu_bank,bench_gather_beside_stores_cycles,256
vlsu_bank,bench_gather_stream_cycles,256
vlsu_bank,bench_load_latency_cycles,7
vlsu_bank,bench_masked_scatter_stream_cycles,256
vlsu_bank,bench_masked_stream_cycles,1024
vlsu_bank,bench_mbist_cycles,10273
vlsu_bank,bench_scatter_stream_cycles,256
vlsu_bank,bench_seg4_cycles,16
vlsu_bank,bench_seg_store_mix_cycles,320
vlsu_bank,bench_stream_cycles,1024
vlsu_bank,cell_area_um2,2770.46
vlsu_bank,core_area_um2,7879.5
vlsu_bank,die_area_um2,8273.04
vlsu_bank,excepted_endpoints,0
vlsu_bank,exceptions,10
vlsu_bank,hold_slack_ns,0.01037
vlsu_bank,period_ns,1.0718
vlsu_bank,power_mw,7.89131
vlsu_bank,setup_slack_ns,0.017598
vlsu_bank,synth_cells,17357
vlsu_bank,timed_endpoints,23555
vlsu_bank,wire_length_um,144972
vlsu_bank_1066,bench_gather_beside_stores_cycles,256
vlsu_bank_1066,bench_gather_stream_cycles,256
vlsu_bank_1066,bench_load_latency_cycles,7
vlsu_bank_1066,bench_masked_scatter_stream_cycles,256
vlsu_bank_1066,bench_masked_stream_cycles,1024
vlsu_bank_1066,bench_mbist_cycles,10271
vlsu_bank_1066,bench_scatter_stream_cycles,256
vlsu_bank_1066,bench_seg4_cycles,16
vlsu_bank_1066,bench_seg_store_mix_cycles,320
vlsu_bank_1066,bench_stream_cycles,1024
vlsu_bank_1066,cell_area_um2,2795.92
vlsu_bank_1066,core_area_um2,7879.5
vlsu_bank_1066,die_area_um2,8273.04
vlsu_bank_1066,excepted_endpoints,0
vlsu_bank_1066,exceptions,10
vlsu_bank_1066,hold_slack_ns,0.009694
vlsu_bank_1066,period_ns,0.9381
vlsu_bank_1066,power_mw,9.19345
vlsu_bank_1066,setup_slack_ns,0.012546
vlsu_bank_1066,synth_cells,17527
vlsu_bank_1066,timed_endpoints,23555
vlsu_bank_1066,wire_length_um,147940
vlsu_eco1,bench_gather_beside_stores_cycles,256
vlsu_eco1,bench_gather_stream_cycles,256
vlsu_eco1,bench_load_latency_cycles,7
vlsu_eco1,bench_masked_scatter_stream_cycles,256
vlsu_eco1,bench_masked_stream_cycles,1024
vlsu_eco1,bench_mbist_cycles,10273
vlsu_eco1,bench_scatter_stream_cycles,256
vlsu_eco1,bench_seg4_cycles,16
vlsu_eco1,bench_seg_store_mix_cycles,320
vlsu_eco1,bench_stream_cycles,1024
vlsu_eco1,cell_area_um2,8249.32
vlsu_eco1,core_area_um2,104182
vlsu_eco1,die_area_um2,105715
vlsu_eco1,excepted_endpoints,287
vlsu_eco1,exceptions,23
vlsu_eco1,hold_slack_ns,0.011957
vlsu_eco1,max_delays_ns,1.0718
vlsu_eco1,period_ns,1.0718
vlsu_eco1,power_mw,88.2542
vlsu_eco1,setup_slack_ns,0.020441
vlsu_eco1,synth_cells,41951
vlsu_eco1,timed_endpoints,96130
vlsu_eco1,wire_length_um,866532
