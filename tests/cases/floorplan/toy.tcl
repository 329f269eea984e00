# Settings of the small level that the cases are drawn on
set macro_masters {fakeram7_256x34}
set utilization_band {0.05 0.20}
set aspect_band {1.3 1.5}
set top_signal_layer M6
set pin_edge south
set power_pin_layer M6
set macro_halo 2.0
set macro_front_min 10.0
set scan_chains 2
set scan_length_tolerance 0.02
