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

# Sign-off reads input hold at FF from the register nearest the fast corner's mean, which
# lay 22 ps before the one that this flow picks for both corners, and two inputs into the
# load input buffer missed hold by 2.5 ps in the capture mode (run top1066-14). The ECO
# repairs the inputs' hold 10 ps tighter. On release 1.6's layout sign-off's reference at SS
# clocked 12 ps after the flow's, and the inputs into the load input buffer read -9.7 ps
# there where the flow read +2.1 ps (run top1066-18), so the ECO repairs the inputs' setup
# 12 ps tighter too.
set eco_input_hold_margin 10
set eco_input_setup_margin 12

# On the layout of release 1.6 an input path into the store input buffer stayed 5.8 ps
# short of hold at FF after the ECO (run top1066-16). Its last three cells also carry a
# path from st_req_mode with 24 ps of setup, where the hold repair put its buffers and
# stopped, while the input's own branch into the adder had 169 ps to spare. The ECO may
# put hold cells on such a branch.
set eco_branch_hold_cell BUFx2_ASAP7_75t_R

# With the hold buffers on setup paths removed, the ECO still left st_req_ready 1.6 ps
# short, on a path from the reset synchronizer with 130 ps slews on its long wires,
# where the setup repair stopped with room to spare (run top1066-18). The ECO may give
# the gates of the last such paths a larger drive.
set eco_upsize_paths 1

# The input buffers of the request ports, BUFx2 held at their pins, take 29 ps of the
# 420 ps paths into the input buffer entries, which missed by 9.2 ps after the timing
# ECO (run top1066-4). The ECO may size them where they stand.
set eco_size_port_buffers 1

# With the spares on the tree, the slot read of the load input buffer into dispatch
# still missed by 5.9 ps after the ECO's repair, ending at an RVT flop with 28.6 ps of
# setup time (run top1066-8). The ECO may give such capture flops their SLVT twin.
set eco_swap_capture_flops 1

# Repairs
# The accept pointer's path from the store input buffer runs 250 um from the west region
# into the south strip. With the tool's own balance of area against period, placement
# repairs stopped at -31.8 ps on it and the ECO at -27.0 ps, with 72% of the core used.
# Every repair may spend up to 20% of area for 1% of the period.
set repair_area_per_period 20

# Clock delay
# After the ECO's repairs sign-off still read the accept pointer's registers 1.2 to 2.6 ps
# short, on the path from the store input buffer's read slot. Launch and capture clocks
# split 107 ps from the port, and the 5% derate on the rest of the 475 ps tree costs
# such a path about 45 ps. These registers launch paths with 63 ps or more to spare and
# have 44 ps of hold or more. The ECO may give such a register its own clock buffer,
# about 30 ps later, where its clock then stays within 44 ps of the mean arrival
# (sign-off allows 5% of the period, 46.9 ps, at registers on port paths).
set eco_clock_delay_cell BUFx4_ASAP7_75t_L
set eco_clock_delay_mean 44

# Spare cells
# About 1% of the cells, in clusters, with one within 30 um of every cell of the strips
# and regions. The specification derives the distance from the strips' widths.
set spare_share 0.01
set spare_distance 30.0
