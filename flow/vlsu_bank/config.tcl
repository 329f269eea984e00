# Bank partition settings

set macro_masters {fakeram7_256x34}

# Outline
set target_utilization 0.53
set placement_growth 0.04
set utilization_band {0.49 0.57}
set aspect_ratio 1.4
set aspect_band {1.3 1.5}
set core_margin 1.08

# Layers
set signal_layers M2-M6
set clock_layers M4-M6
set top_signal_layer M6
set pin_layer M5
set pin_edge south
set power_pin_layer M6

# Macros
set macro_halo 2.0
set macro_column_min 18.5
set macro_front_min 10.0

# Taps
set tap_distance 25
set row_min_width 14.0

# Scan
set scan_chains 2
set scan_length_tolerance 0.02

# Placement
set place_density 0.60
