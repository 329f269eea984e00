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
vlsu,cell_area_um2,8140.17
vlsu,core_area_um2,104182
vlsu,die_area_um2,105715
vlsu,excepted_endpoints,337
vlsu,exceptions,22
vlsu,hold_slack_ns,0.01246
vlsu,max_delays_ns,1.0718
vlsu,period_ns,1.0718
vlsu,power_mw,88.3017
vlsu,setup_slack_ns,0.023788
vlsu,synth_cells,42069
vlsu,timed_endpoints,104715
vlsu,wire_length_um,895671
vlsu_1066,bench_gather_beside_stores_cycles,256
vlsu_1066,bench_gather_stream_cycles,256
vlsu_1066,bench_load_latency_cycles,7
vlsu_1066,bench_masked_scatter_stream_cycles,256
vlsu_1066,bench_masked_stream_cycles,1024
vlsu_1066,bench_mbist_cycles,10276
vlsu_1066,bench_scatter_stream_cycles,256
vlsu_1066,bench_seg4_cycles,16
vlsu_1066,bench_seg_store_mix_cycles,320
vlsu_1066,bench_stream_cycles,1024
vlsu_1066,cell_area_um2,8547.2
vlsu_1066,core_area_um2,104182
vlsu_1066,die_area_um2,105715
vlsu_1066,excepted_endpoints,337
vlsu_1066,exceptions,22
vlsu_1066,hold_slack_ns,0.01767
vlsu_1066,max_delays_ns,0.9381
vlsu_1066,period_ns,0.9381
vlsu_1066,setup_slack_ns,0.000452
vlsu_1066,synth_cells,42709
vlsu_1066,timed_endpoints,104715
vlsu_1066,wire_length_um,949255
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
vlsu_bank,exceptions,9
vlsu_bank,hold_slack_ns,0.01037
vlsu_bank,period_ns,1.0718
vlsu_bank,power_mw,7.89131
vlsu_bank,setup_slack_ns,0.017598
vlsu_bank,synth_cells,17357
vlsu_bank,timed_endpoints,26393
vlsu_bank,wire_length_um,144972
vlsu_bank_1066,bench_gather_beside_stores_cycles,256
vlsu_bank_1066,bench_gather_stream_cycles,256
vlsu_bank_1066,bench_load_latency_cycles,7
vlsu_bank_1066,bench_masked_scatter_stream_cycles,256
vlsu_bank_1066,bench_masked_stream_cycles,1024
vlsu_bank_1066,bench_mbist_cycles,10276
vlsu_bank_1066,bench_scatter_stream_cycles,256
vlsu_bank_1066,bench_seg4_cycles,16
vlsu_bank_1066,bench_seg_store_mix_cycles,320
vlsu_bank_1066,bench_stream_cycles,1024
vlsu_bank_1066,cell_area_um2,2795.92
vlsu_bank_1066,core_area_um2,7879.5
vlsu_bank_1066,die_area_um2,8273.04
vlsu_bank_1066,excepted_endpoints,0
vlsu_bank_1066,exceptions,9
vlsu_bank_1066,hold_slack_ns,0.009694
vlsu_bank_1066,period_ns,0.9381
vlsu_bank_1066,power_mw,9.19345
vlsu_bank_1066,setup_slack_ns,0.012546
vlsu_bank_1066,synth_cells,17527
vlsu_bank_1066,timed_endpoints,26393
vlsu_bank_1066,wire_length_um,147940
