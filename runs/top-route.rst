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

Run top-route-3 repeated top-route-2's netlist through the flow with three
fixes, in a scratch build folder, to find the cause before the next real run.

The placement estimate was far too optimistic. On the worst ``cpl_address``
path the wire load summed to 90 fF at placement, 182 fF at global route and
144 fF extracted (one net, 49 um between its pins, routed 83 um on M6 and M7
with 31 vias: 8.5, 19.0 and 16.4 fF). The completion port registers sat in
the west region, so the 490 um to the east edge went through 25 small
buffers inside the 535 ps output budget. Repair on global routes buffered
18,133 nets over and into the banks against crosstalk, which no limit asks
for, and took WNS to -1,546 ps before timing repair removed 8,338 of them.

The fixes: estimates from the extraction rules, no crosstalk buffering, a
region that holds the completion port registers at the east edge, and a 5%
slew margin in repair on global routes.

======================  ==========  =========  ========  ===========  ==========
run                     place       tree       global    extracted    FF hold
======================  ==========  =========  ========  ===========  ==========
top-route-2             +16.4 ps    +0.7 ps    -238 ps   -530 ps      -8.7 ps
top-route-3             -83.9 ps    +6.5 ps    -58.1 ps  +15.4 ps     +13.4 ps
======================  ==========  =========  ========  ===========  ==========

Global routing overflow fell from 9,655 tracks at the first route to 119,
and timing repair cells from 38,432 buffers (3,366 um2) to 5,252 buffers and
9,424 inverters (1,050 um2). Long nets now get repeaters every 80 to 110 um
on M4 and M6, about 0.65 ps/um. Sign-off's slack and electrical checks on
this layout left one miss, a hold of -1.4 ps at FF from ``scan_in[2]`` to a
store-queue flop's scan input; the flow reads that path about 15 ps better
than sign-off. The bank through the same flow went from +19.9 to +27.4 ps
setup with +11.6 ps hold at FF. The placement figure is after legalization,
which the tree stage repairs.

Run top-route-4 is the first real run with those fixes, on the RTL with the
full-depth hazard compare and the parity count fix (41,327 cells
synthesized, 2,100 more than top-route-2), and the bank rebuilt through the
same flow (run bank-route-3: +27.4 ps setup at SS, +11.6 ps hold at FF).

======================  ==========  =========  ========  ===========  ==========
run                     place       tree       global    extracted    FF hold
======================  ==========  =========  ========  ===========  ==========
top-route-4             -69.8 ps    +0.4 ps    -72.3 ps  -8.7 ps      +10.1 ps
======================  ==========  =========  ========  ===========  ==========

The second timing repair on global routes ran, since the first left -33.1 ps,
and brought it to +5.7 ps. Detailed routing finished with no violations. The
top misses setup by 8.7 ps at SS (TNS -0.14 ns), inside the 5% of the period
that the trial netlist aims at but not closed; the worst register clock slew
read by the flow is 78.5 ps at one of its corners, which sign-off holds to
60 ps at the typical corner.

Sign-off's slack and electrical checks on top-route-4
(``signoff run signoff/vlsu.toml --only slack,electrical,clocks``, run
top-slack-2) read it better than the flow did:

::

  FAIL  electrical   30 of 31 items passed, 1191 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: st_req_offset[119]
  PASS  slack        120 of 120 items passed, 1192 s
          note: timed by the project's Liberty views as given, not flat: vlsu_bank

Setup, hold, recovery, removal and pulse width pass in all five modes at SS,
TT and FF. The one port that meets logic without a buffer is left for the
next run of the placement stage. The clocks check had not reported when this
record was written.

Runs top-route-5 to top-eco-1: port buffers and the new RTL
-----------------------------------------------------------

Run top-route-5 laid out the frozen RTL (41,397 cells synthesized) with port
nets held by ``set_dont_touch``. It routed at -50.0 ps setup at SS (TNS
-0.55 ns). Every worst path started at a west input and ended at an input
buffer's ready register, and the first of them showed why:

::

  480.0 1037.0 ^ input external delay
  151.8 1188.8 ^ st_req_last (in)                      74.1 fF, 613 ps slew
  181.1 1369.9 ^ rebuffer24614/A (BUFx6f_ASAP7_75t_SL)
               -50.0   slack (VIOLATED)

The port's lone buffer stood at (227, 22) um, 227 um from its pin at the
west edge, so the port drove the whole wire. Holding the net kept the buffer
on it but not in its place: the repairs had pulled it toward its loads. The
same mechanism had left ``st_req_offset[119]`` without a buffer on
top-route-4. Each port buffer is now set at its pin, legalized and kept FIRM
before the repairs (run top-route-6), and the global-route stage stops if a
switching port meets logic without a lone buffer. The bank was rebuilt with
M5 straps at half the pitch and then with the same placement script (runs
bank-route-5 and bank-route-6).

A bank clock pin more than 40 um from its leaf driver now gets a buffer of
its own beside the pin, since the tree builder had hung two bank clock pins
on one leaf cell 47 and 69 um away, which routed to 78 ps of slew where it
estimated 52 ps.

=============  ==========  ============  ==========  =============  ==============
run            extracted   TNS           FF hold     clock slew     router DRC
=============  ==========  ============  ==========  =============  ==============
top-route-5    -50.0 ps    -545.6 ps     +8.6 ps     not reported   0
top-route-6    -9.1 ps     -13.5 ps      +4.0 ps     59.9 ps (SS)   0
top-eco-1      -3.6 ps     -6.5 ps       +12.2 ps                   0
=============  ==========  ============  ==========  =============  ==============

top-route-6 had two setup misses left, into ``u_bank4/st_valid[0]`` (-9.1 ps,
two long wires at 409 and 338 ps of slew behind the store queue's register)
and into the load input buffer's ready register (-4.4 ps). The ECO stage
(``make eco-top``) resized 12 cells, which its estimate put at +2.6 ps, and
then added 273 hold buffers for its 10 ps hold margin at FF; after the
incremental route the flow reads -3.6 ps at SS and +12.2 ps at FF.

Sign-off's slack and electrical checks on top-eco-1 (run top-slack-3) pass
every slack item and read the layout better than the flow did, but find
three pins over the slew limit:

::

  FAIL  electrical   16 of 32 items passed, 1911 s
          fail slew/func/SS: 3 pins over; worst _72701_/A3 0.3423 ns (at most 0.32), rebuffer32060/A 0.334 ns (at most 0.32)
          fail slew/func/TT: 1 pins over; worst rebuffer16485/A 0.328 ns (at most 0.32)
  PASS  slack        120 of 120 items passed, 1913 s
  figures: period_ns=1.0718 setup_slack_ns=0.007839 hold_slack_ns=0.006261

The port-buffer item now passes. The three nets were within the 5% slew
margin of the global-route repair and went over it once routed, so the ECO
stage now repairs slews on extracted wires before it repairs timing (run
top-eco-2).

Run top-eco-2 is the same routed top (top-route-6, which the flow
reproduced exactly) with the ECO stage repairing slews before timing. The
flow reads -7.9 ps setup at SS (TNS -13.4 ps) and +12.2 ps hold at FF; sign-off
reads it better, and its whole run (top-signoff-2) passes every slack and
electrical item.

A variant left out of the landed flow (run top-route-7, scratch) set the port
buffers FIRM only after the first repairs, so that 278 of them were sized
(FIRM from the start, 812 of 816 stay BUFx2, which cost sign-off's worst path
48.5 ps), and dropped the bank clock-pin buffers. Sign-off's electrical,
slack and clocks checks passed on it (setup +1.6 ps at SS, hold +4.3 ps at
FF, register clock slew 39.0 ps at TT, port-register skew 24.9 ps). In paired
runs every form of the bank clock-pin buffer gave worse extracted setup than
none (for example +1.9 against -16.6 ps), and sign-off does not count the
bank clock pins in its slew check. The landed flow keeps the form that the
whole run top-signoff-2 judged (+3.8 ps). The same study found that
top-route-4 had seven ports without a lone buffer, not one: six drove a lone
inverter, which sign-off accepts. The route stage's repairs move the
extracted result by up to 70 ps between near-identical inputs.

Runs top-route-8 to top-route-12: the release netlist and a taller south strip
------------------------------------------------------------------------------

The reset synchronizer's change (no output mux) gave a new top netlist of
42,350 cells (run top-synth-3, against 41,397). Synthesis now treats the
clk domain's resets as synchronous resets of the registers, so the logic
differs throughout, and its latest path by estimate is the load dispatch cone
from ``u_core.u_load_input.read_slot`` to ``u_core.u_load_dispatch.slots``
(+12 ps). A clean synthesis of the previous RTL today gives 41,609 cells, not
the 41,397 of top-route-5 to top-eco-2: those layouts were synthesized with
an older view of the bank, so they could not have been rebuilt from the
checkout.

With the port buffers sized before they are fixed and no bank clock-pin
buffers, run top-route-8 placed at +35.2 ps and reached -49.6 ps after the
tree, but global routing overflowed by 28,477 track units, all but 48 of them
in the south strip between x = 0 and 300 um:

::

  Total          5934914       1658627           27.95%             9 /  4 / 28477
  global route   slow  setup WNS   -168.1 TNS   -25276.6
  repaired again slow  setup WNS   -175.1 TNS   -21565.6

The worst path ran from ``read_slot`` at x = 89 um to a dispatch slot at
x = 294 um. Its launch clock came 117 ps after the capture clock, because the
clock wires through the crowded gcells were detoured (slews of 84 to 129 ps
inside the tree, where the placement estimate had kept the top's registers
within 41 ps of each other). The run was stopped before detailed routing.

What the south strip carries was counted on the placement: about 1,050 to
1,150 nets cross each vertical cut between x = 100 and 250 um, against about
1,000 horizontal tracks that global routing leaves in a 23.76 um strip. The
load path from the input buffers in the west region to dispatch and the order
unit, which settle near x = 300 um, runs there beside the south banks' buses.

============  ======================================  ===========  ===========  ==========
run           change                                  overflow     setup, SS    hold, FF
============  ======================================  ===========  ===========  ==========
top-route-8   strips 23.76 um                         28,477       -175.1 (GR)  +10.2 (GR)
top-route-9   the same, global route adjustment 0.1   7.7% of die  -199.7 (GR)  +5.9 (GR)
top-place-4   order registers in the west region      (placed)     -47.2 (pl.)
top-route-10  south strip 29.16 um                    296          +1.6         +1.9
top-route-11  both strips 26.46 um                    4,895        -66.7 (GR)   +10.4 (GR)
top-route-12  as top-route-10, through the ECO        296          -1.0         +10.6
top-route-13  top-route-12, tree cells 60 um apart    365          +12.9        +12.3
top-route-14  top-route-12, rule on every tree level  367          +0.4         +10.4
============  ======================================  ===========  ===========  ==========

Setup and hold are the flow's extracted figures after detailed routing (after
the ECO for top-route-12 to top-route-14) unless marked GR (after the
global-route repairs) or pl. (placement estimate).
Holding the order unit's registers beside the handshake pins in the west
region (top-place-4) took the order-to-completion paths to -40 ps at
placement, so it was dropped. The outline's area limit of 106,000 um2 leaves
5.9 um of height. Given to the south strip (top-route-10) it cleared the
overflow but for 296 units at the south banks' pin edge, and the top routed
with no router violations; split between both strips (top-route-11) it did
not. The floorplan now has a 29.16 um south strip and a 23.76 um north strip,
and the die is 500.688 x 211.140 um. Run top-route-12 is that floorplan
through make, which reproduced top-route-10 exactly up to routing. Its ECO
stage added 1,776 hold cells for the 10 ps margin at FF and ended at -1.0 ps
setup at SS (TNS -1.4 ps) by the flow's extraction.

Sign-off's slack check on top-route-12 (run top-slack-4, stopped once slack,
equiv and crossings had reported) failed on input paths, where the flow had
read -1.0 ps:

::

  st_req_offset[101] -> u_core.u_store_input.entry[0][132]   -12.6 ps (func, SS)
  PASS  equiv        6 of 6 items passed
  PASS  crossings    17 of 17 items passed

Two things made the input paths worse than the flow saw. First, the routed
tree kept the west region's registers, the input buffers among them, 25 to
30 ps behind the mean arrival at both corners. Against the mean, with a
minimum input delay of 0 and 5% OCV on the tree, those paths needed hold
cells: without them the worst input hold at FF read -95.6 ps, and one path at
SS carried 160 ps of hold cells. Second, sign-off times each corner in a
session of its own against the register nearest that corner's mean, while
the layout's one session takes the register nearest the mean at both
corners; with sign-off's reference register the flow reads the worst path at
-16.2 ps instead of -1.0 ps. Sign-off's extraction also puts the top's clock
pins 5 to 38 ps (9.3 ps on average) later than the flow's.

The tree's first branches ran over long wires, up to 69 ps a stage at SS.
With the tree's cells at most 60 um apart (top-route-13), the same placement
routed at +15.3 ps setup and +9.6 ps hold before the ECO and +12.9 ps after
it, and the hold repairs added 2,517 cells in all instead of 6,054. A
non-default rule on every level of the tree instead (top-route-14) gave
+0.4 ps. The flow takes the 60 um bound at the top.
