# Bank partition settings, 1066 MHz grade
#
# The grade starts from release 1.1's settings, and its own changes follow them.

source [file join $flow_dir vlsu_bank config.tcl]

# Outline
# The grade takes the 933 MHz grade's outline as it stands, so that the top keeps its
# floorplan, pins and bumps.
set die_size {107.136 77.220}

# Placement
# In release 1.1 the input buffer of a store data pin, a BUFx2 held at its size, took
# 128 ps of the crossing from the top, whose share does not shrink with the period. The
# repairs may size the port buffers before they are fixed in place.
set size_port_buffers 1

# Spare cells
# About 1% of the cells, in clusters, with one within 20 um of every cell. The
# specification derives the distance from the bank's logic area.
set spare_share 0.01
set spare_distance 20.0

# Extraction
# The bank's routed stages and views take OpenROAD's extractor, as sign-off and the top
# do, so that both levels of the grade are timed on the same wires.
set open_extraction 1
