# Top level settings

set macro_masters {vlsu_bank}

# Outline, measured from the die edge
# The banks' size comes from their abstract. Each length below is rounded in the floorplan
# to the placement step of its direction. The east region holds the return crossbar and
# buffer, about 2,200 registers with their muxes. At 10 um it did not place, and at 20 um
# global routing overflowed there by up to 268%, mostly in the vertical direction, so it is
# 30 um wide. The strips carry every horizontal signal of the top, since the banks block
# M1 to M6 and M7 runs vertically over them; at 18 um they overflowed. The south strip
# also carries the load path from the input buffers to dispatch and the order unit, and
# at 24 um its global routes overflowed there by up to 40%, in 26,000 track units. The
# outline's area allows 5.9 um more height, and with all of it in the south strip the
# overflow fell to 300 units; shared between both strips it stayed at 4,900.
set west_region 24.0
set east_region 30.0
set south_strip_width 29.16
set north_strip_width 23.76
set channel_x 6.0
set channel_y 4.0
set channel_max 10.0
set core_margin 1.08
set utilization_band {0.70 0.85}
set aspect_band {2.3 2.6}

# Region fill after placement, cells and taps over free row area
set region_utilization_max 0.70

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set pin_layers {M4 M6}
set power_pin_layer M9
set bank_power_layer M6

# Ports by edge
set west_ports {clk rst_n test_mode scan_en scan_in* scan_out* tck trst_n tms tdi tdo
  ld_req_* st_req_* req_flush csr_*}
set east_ports {ld_rsp_* cpl_*}

# Banks
set bank_rows {{u_bank0 u_bank1 u_bank2 u_bank3} {u_bank4 u_bank5 u_bank6 u_bank7}}
set bank_orientations {R0 MX}
set macro_halo 1.08
set macro_front_min 10.0

# Taps
set tap_distance 25
set row_min_width 5.0

# Power grid
set bump_pitch 50.0
set bump_pad 16.0

# Scan
# The TAP's flops reset on trst_n and are tested through its instructions, and the reset
# synchronizer's flops clear asynchronously, so neither joins a chain.
set scan_chains 16
set scan_length_tolerance 0.02
set scan_exclude {u_tap.* u_reset_sync.*}
set bank_scan_segments 2
set scan_enable_fanout 16

# Placement
set place_density 0.55

# Timing ECO
# Flat timing of release 1.4's top, on this flow's extraction, read +4.7 ps at SS on the
# slot read of the load input buffer into dispatch, whose launch clock arrives 90 ps after
# its capture clock, against +14.6 ps in the top's own sign-off. The ECO repairs to 12 ps
# of setup so that the block keeps the 10 ps aim in flat timing. On the next layout flat
# timing counted the input budgets from a bank register 14 ps after the one this flow
# uses, and the request inputs into the load input buffer read -2.3 ps there against
# +11.4 ps here (run top-route-16), so the ECO also repairs the inputs 15 ps tighter.
set eco_setup_margin 12
set eco_input_setup_margin 15

# On the layout of release 1.6 the ECO's repair stopped 12.5 ps short of that margin on
# the inputs into the store input buffer (run top-route-18). Their worst path carried two
# hold buffers, 74 ps at SS, while the hold slack through them was 43 ps at FF. The ECO
# removes such buffers before its setup repair, here and in the 1066 MHz grade.
set eco_remove_spare_hold_buffers 1
