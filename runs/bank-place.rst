Bank placement
==============

Run bank-place-1 placed the bank at 107.568 x 77.760 um (1.38:1) with 53.6%
utilization counting cells, taps and macros. The four macros stand along the
north edge, the west pair mirrored so that their pin edges face the middle
column of logic, and the 290 signal pins sit on M5 along the south edge.
All 2,834 flops were swapped for scan flops and stitched by location into two
chains of 1,417.

=========================  ========
path kind                  slack
=========================  ========
input to register          +42.0 ps
register to register       +68.3 ps
register to output         +83.5 ps
into macros                +78.3 ps
out of macros              +94.8 ps
=========================  ========

The worst path runs from ``st_valid[0]`` through about 13 levels of store
slot allocation into ``store_data[3]``, about 400 ps of logic and 4 ps of
wire. It is set by the RTL and the 550 ps input budget, not by placement.
The floorplan check passed all ten targets on this DEF.
