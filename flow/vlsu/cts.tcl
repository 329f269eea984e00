# Top level clock tree settings

# Tree cells at most 60 um apart
# Unbounded, the builder ran the top's first branches over long wires, up to 69 ps a
# stage at the slow corner, and the routed tree kept the west region's registers 25 to
# 30 ps behind the mean. The input registers there then needed hold cells on their port
# paths, which cost those paths their setup at the slow corner (sign-off read -12.6 ps
# on top-route-12). Within 60 um the routed top read +15.3 ps before its ECO, and the
# hold repairs added 2,517 cells instead of 6,054 (run top-route-13).
set clock_buffer_distance 60
