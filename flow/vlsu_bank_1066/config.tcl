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
