Spare cells in the 1066 MHz grade
=================================

Release 1.3 puts spare clusters into both levels of the 1066 MHz grade and
closes the grade again with them. The bank was laid out first and its views
taken into the top. Figures are at SS for setup and FF for hold, from the
flow's own reports unless a line says sign-off or flat timing. The runs
follow release 1.2's last runs of the grade (bank1066-2 and top1066-7).

Bank
----

Run bank1066-3 was the first with spares: 15 clusters, placed after global
placement from the cells' first positions. Its whole sign-off failed two
checks. The structure check found 30 undriven clock pins, the spare flops'
CLK: the script connected only pins of signal type SIGNAL, and the flops'
clock pins are of type CLOCK. Setup missed by 1.3 ps on ``st_valid[0]`` into
``store_data[2][28]`` in func and mbist, where the flow had read +2.2 ps.
Every other check passed, equivalence and the RTL proof with the unconnected
spares among them. The script now connects every pin that is not a supply,
stops if any spare input is left on no net, and places the clusters on the
legalized cells (run top1066-8 below shows why).

Run bank1066-4 added a timing ECO on the routed bank with 10 ps of setup
margin. The repair took back every step it tried and ended at -4.6 ps, while
its hold repair added 392 cells at 15 ps of margin:

::

  Iter | Resized | Inserted |   WNS   | Viol | Worst Endpt
     0 |       0 |        0 |  -3.309 |  191 | store_index\[3\]\[3\]$_DFFE_PP_/D
   1cx |       0 |        0 |  -4.443 |  195 | store_data\[1\]\[15\]$_DFFE_PP_/D
 final |       0 |        0 |  -4.443 |   27 | store_index\[3\]\[3\]$_DFFE_PP_/D

The path from ``st_valid[0]`` through the slot allocation is SLVT and sized
already, and its capture registers clock 30 ps ahead of the register that
the port budget counts from (``wq_data[0][17]``). The ECO was therefore
dropped. Release 1.2's flat timing had left the top 38.9 ps of the request
pins' 600 ps, so the request pins now get 580 ps (constraints and the bank's
sign-off configuration), and the bank was synthesized and laid out again
(bank1066-5).

=========================  ============  ============  ============
figure                     bank1066-3    bank1066-4    bank1066-5
=========================  ============  ============  ============
request budget             600 ps        600 ps        580 ps
setup, flow                +2.2 ps       -4.6 ps       +13.4 ps
hold, flow                 +7.7 ps       +17.8 ps      +9.7 ps
setup, sign-off            -1.3 ps       not run       +12.5 ps
hold, sign-off             not judged    not run       +9.7 ps
sign-off                   FAIL (2)      not run       PASS
spare clusters             15            17            16
=========================  ============  ============  ============

Run bank1066-5 is the released bank. Its whole sign-off passed every check
(29 passed), and the target script read 224 spares in 16 clusters, 1.14% of
the cells, with every cell within 18.6 um of a spare. Both levels now take
OpenROAD's extractor for their routed stages and views (finding G7), and the
flow read within 0.9 ps of sign-off here (+13.4 against +12.5 ps setup,
+9.7 against +9.7 ps hold).

Top
---

A first start of run top1066-8 placed the clusters from the cells' positions
after global placement, as bank1066-3 did. That gave 70 clusters and 980
spares (1.81%), since the placer also leaves cells where no row runs, in the
channels between the banks, and each of those needed a cluster of its own.
It was stopped at the tree. On the legalized cells the same share gave 43
clusters (602 spares, 1.08%), which every later run keeps. Run top1066-8 then
missed in two places.

- Setup: -6.1 ps after the ECO on ``u_core.u_load_input.read_slot`` to
  ``u_core.u_load_dispatch.slots[1][2]``. The launch register clocked 108 ps
  after the capture register, the path's cells were SLVT, and it ended at an
  RVT flop with 28.6 ps of setup time. The ECO's repair stopped at -5.9 ps.
- Clock slew: the tree builder put the lockup latches ``scan_lockup_0`` and
  ``scan_lockup_8``, 130 um apart, on one leaf buffer. Its routed wire gave
  ``scan_lockup_0`` 95.5 ps of clock slew against sign-off's 60 ps. No other
  clock pin was over 60 ps.

Run top1066-9 took one fix for each. Register clock pins more than 40 um from
their driver get a buffer beside them after the tree (four pins: the two
latches and the flops of one spare cluster). The ECO may swap each capture
flop still within its margin to the flop's SLVT twin, and keeps a swap only
where the slack rises (three flops).

=========================  ============  ============
figure                     top1066-8     top1066-9
=========================  ============  ============
setup after the tree       +0.2 ps       +1.6 ps
setup, extracted routes    -10.1 ps      -22.6 ps
setup after the ECO        -6.1 ps       +12.0 ps
hold after the ECO         +17.7 ps      +16.6 ps
register clock slew        95.7 ps       47.1 ps
global route overflow      103 tracks    80 tracks
setup, sign-off            not run       +10.5 ps
hold, sign-off             not run       +14.8 ps
=========================  ============  ============

The ECO of top1066-9 resized 594 cells against 33 in top1066-8, since its
routed start was worse, and swapped three capture flops. The whole sign-off
of top1066-9 passed every check but coverage and mutants, which both stopped
while compiling the new TAP bench: Verilator's code for a ``fork`` with
local variables did not compile in those two builds
(``__Vfork_1__sync`` undeclared), though the bench check's build did. The
bench now runs the clk reset from an initial block of its own, and the
coverage and mutants checks were run again on the same layout
(top1066-signoff-2). The flow read +12.0 ps setup and +16.6 ps hold,
sign-off +10.5 and +14.8 ps.

Global route
------------

Finding G6 asked where release 1.2's 697 tracks of overflow lay. A global
route alone of release 1.2's ``4_cts.odb`` reproduced it exactly (run g6-map,
same report checksum). ``make congestion-map`` sums a report by region:

=============  ==============  ==============
region         release 1.2     top1066-9
=============  ==============  ==============
south strip    648             69
east region    17              7
die edge       32              3
west region    0               1
north strip    0               0
channels       0               0
over banks     0               0
total          697             80
=============  ==============  ==============

.. image:: ../doc/images/congestion_1066.svg
   :width: 700
   :alt: global route overflow of the top, release 1.2 and 1.3

In release 1.2, 98% of it was horizontal, on M4 (365), M6 (202) and M2 (126),
in the south strip between x = 110 and 200 um. The banks block M1 to M6 and
M7 runs north-south, so every east-west wire stays in its strip, and there
the routes filled 94 to 97% of the strip's 1,849 horizontal tracks after the
25% reserve. Demand had grown 21% over release 1.1: the return crossbar's
registers had all gone to the south strip (1,797, against 813 south and
1,049 north in release 1.1), which pushed the store queue's southern half
west. Every overflowing edge still had free tracks, and detailed routing
cleared it. Three single changes were tried on a global route alone:

=====================================  =========  ==========
setting                                overflow   slow WNS
=====================================  =========  ==========
release 1.2, 25% on M2 to M7           697        -17.0 ps
15% on M4 to M7                        33         -24.2 ps
100 congestion iterations              697        -17.0 ps
no timing priority                     584        -114.9 ps
=====================================  =========  ==========

Cell pins are reached on M2 and M3, so the grade's top now keeps 15% of M4
to M7 in reserve (``flow/vlsu_1066/route.tcl``). With the spares in, the
first global route of top1066-9 left 80 tracks, 69 of them in two gcell
columns of the south strip (x = 130.5 and 171.0 um), where the vertical power
straps' vias take horizontal tracks, with 21 against 23 or 17 against 19
tracks. The router reported 0 edges short of real tracks, and detailed
routing ended with 0 violations, so the remainder is left as it is. The
placement cause (the return crossbar all in the south strip) was not taken
on in this release.

Endpoints of ECO 2
------------------

``make GRADE=1066 eco2-endpoints`` timed top1066-9 at SS in func mode with
sign-off's own SPEF (finding S4):

=========================  =====  ========  ==========================  ==================
registers                  flops  slack     centre (um)                 nearest clusters
=========================  =====  ========  ==========================  ==================
completion error flags     16     +111.5    245.5, 9.8 (south strip)    c15 7.7, c04 21.8
parity count               32     +263.3    16.8, 45.3 (west region)    c18 8.5, c20 15.2
parity address             32     +230.1    19.5, 51.4 (west region)    c20 11.5, c18 14.7
register read data         32     +260.0    10.3, 42.5 (west region)    c18 9.2, c20 17.0
=========================  =====  ========  ==========================  ==================

The completion logic's error flags settle in the middle of the south strip,
not in the west region as the plan has it, with 111 ps to spare and a
cluster within 8 um. The parity log and the read data sit in the west region
with over 230 ps and two clusters within 18 um.
