# Bank settings of the cases

set macro_masters {case_ram}
set target_utilization 0.53
set utilization_band {0.49 0.57}
set aspect_ratio 1.4
set aspect_band {1.3 1.5}
set top_signal_layer M6
set pin_edge south
set power_pin_layer M6
set scan_chains 2
set spare_share 0.5
set spare_distance 3.0
