# Top settings of the cases

set aspect_band {2.3 2.6}
set channel_max 10.0
set top_signal_layer M7
set power_pin_layer M9
set bank_rows {{u_bank0 u_bank1 u_bank2 u_bank3} {u_bank4 u_bank5 u_bank6 u_bank7}}
set bank_orientations {R0 MX}
set scan_chains 16
set scan_length_tolerance 0.02
set bank_scan_segments 2
set spare_share 0.5
set spare_distance 40.0
