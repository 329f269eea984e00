Top clock tree and global route
===============================

Run top-route-1 took top-place-1 through the clock tree and global routing,
with bank views made from the routed bank, to see the top's routing before
the RTL and floorplan fixes.

The tree builder took each bank's internal latency from its timing view. The
bank clock pins arrive at 352 to 367 ps at SS, which puts the bank registers
25 to 35 ps after the top's registers (mean 468 ps). The clock tree has 295
buffers and nine to twelve levels; tck has its own tree of 20 buffers.

Global routing stopped with 47,084 tracks of overflow, 8.2% of the die over
capacity, with a peak of 268% at the east edge. About two thirds of it was
vertical, in the 20 um east region, and one third horizontal in the strips,
which carry every horizontal wire of the top because the banks block M1 to M6
and M7 runs vertically over them. The east region is now 30 um wide and the
strips 24 um high. The run did not reach detailed routing.
