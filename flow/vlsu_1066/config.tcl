# Top level settings, 1066 MHz grade
#
# The grade starts from release 1.1's settings, and its own changes follow them.

source [file join $flow_dir vlsu config.tcl]

# The banks are the grade's own partition.
set partition_levels {vlsu_bank vlsu_bank_1066}

# Extraction and timing ECO
# The layout tool's extraction put the clock trunks up to 32 ps earlier than sign-off's,
# so sign-off read the routed top 13.3 ps short of setup where the flow read +0.1 ps
# (run top1066-2), and repairs to a margin of 20 ps on those wires still left -6.7 ps
# (top1066-3). The top's routed stages and views therefore take OpenROAD's extractor, as
# sign-off does. The bank has no such trunks, and its own extraction read within 1 ps of
# sign-off. With both corners loaded, the flow's port budgets count from another reference
# register than sign-off's, one corner at a time, which moved single port paths by
# about 10 ps at SS and 12 ps at FF (top1066-2 and top1066-6), so the ECO repairs to
# 20 ps of setup and 15 ps of hold.
set open_extraction 1
set eco_setup_margin 20
set eco_hold_margin 15

# The input buffers of the request ports, BUFx2 held at their pins, take 29 ps of the
# 420 ps paths into the input buffer entries, which missed by 9.2 ps after the timing
# ECO (run top1066-4). The ECO may size them where they stand.
set eco_size_port_buffers 1

# With the spares on the tree, the slot read of the load input buffer into dispatch
# still missed by 5.9 ps after the ECO's repair, ending at an RVT flop with 28.6 ps of
# setup time (run top1066-8). The ECO may give such capture flops their SLVT twin.
set eco_swap_capture_flops 1

# Spare cells
# About 1% of the cells, in clusters, with one within 30 um of every cell of the strips
# and regions. The specification derives the distance from the strips' widths.
set spare_share 0.01
set spare_distance 30.0
