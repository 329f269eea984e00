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

Run top-route-2 took top-place-3 through the real flow to GDS with the
widened floorplan. Global routing and detailed routing finished with no
overflow and no router violations, but the slack fell far below what
placement had estimated.

======================  ============  ============  ============
step                    SS setup      FF setup      FF hold
======================  ============  ============  ============
after the tree          +0.7 ps       +203 ps       +10.1 ps
global route            -238 ps       +98 ps        -17.9 ps
repaired on global      -656 ps       -146 ps       +6.2 ps
extracted               -530 ps       -87 ps        +8.8 ps
final                   -585 ps       -123 ps       -8.7 ps
======================  ============  ============  ============

Of 2,501 failing endpoints after extraction, the worst families are the
completion registers into the ``cpl_*`` ports (-585 ps), the store data and
index into the far banks (-508 ps), the load ring's read pointer into
dispatch (-488 ps) and the reset synchronizer into the completion record
(-474 ps). The completion path shows the mechanism: its registers stay in
the west region beside their sources, and the 490 um to the east edge went
through some 25 small slew buffers, about 1,000 ps. Placement repair worked
on estimated wires far shorter and faster than the routed ones, and repair on
global routes made the slack worse. Both are flow problems, taken up next.
