The 1066 MHz grade
==================

The grade is a new synthesis and layout of both levels with release 1.1's
RTL, at 938.1 ps instead of 1,071.8 ps, in release 1.1's outline and pin
positions. The bank was laid out first and its timing views taken into the
top. Figures are at SS for setup and FF for hold, from the flow's own reports
unless a line says sign-off or flat timing.

Bank
----

Run bank1066-1 took the bank through the whole flow with the first split of
the partition budgets (620 ps on the request pins, 700 ps on the outputs).
Synthesis estimated a miss of 23 ps and used SLVT for 12.9% of the cells.
With ideal clocks, placement closed the register paths and missed only on
input paths:

=========================  ========
path kind (placed)         slack
=========================  ========
input to register          -7.5 ps
register to register       +4.3 ps
register to output         +25.0 ps
into macros                +18.0 ps
out of macros              +28.9 ps
=========================  ========

After the tree and routing, every failing endpoint still started at
``st_valid[0]`` (-18.7 ps, TNS -1.98 ns). The path is the store slot
allocation: nine SLVT cells, 262 ps from the input buffer through the free
slot choice into the enables of the store slots' registers, which already sit
at the slot logic. With the port budget counted from a reference register
27 ps later than the slots' own clock, nothing in the layout was left to
take. Release 1.1's flat timing gave the top 460 ps (nearest bank) to 650 ps
(farthest bank) of this cycle, so the request budget was split again at
600 ps (finding H4).

Run bank1066-2 then read:

=========================  ===================  ==================
check                      bank1066-1           bank1066-2
=========================  ===================  ==================
setup, extracted           -18.7 ps             +2.1 ps
hold, extracted            +9.7 ps              +9.9 ps
sign-off slack, setup      not run              +2.5 ps
sign-off slack, hold       not run              +9.7 ps
slot index to wq_count     not reached          +18.9 ps
SLVT                       12.9% (synthesis)    11.8% (final)
=========================  ===================  ==================

The binding path of release 1.1 (a load slot's index to the write-queue
count, +17.6 ps at 1,071.8 ps) reads +18.9 ps at 938.1 ps, so the bank itself
gave 135 ps through its Vt mix and sizing, with no change to its floorplan
or RTL (finding H5). Hold repair added 239 cells. The whole sign-off of this
layout passed every check but the record, which asks for a row in
``signoff.csv`` that only a recorded run writes.

Top
---

Run top1066-1 took release 1.1's top settings with the grade's constraints
and bank views. Placement was nearly met (-53.2 ps, TNS -66.6 ps, on a
repeater chain from the store queue to bank 7), but the clock tree made it
-88.4 ps (TNS -12.6 ns) and the routed top read -86.7 ps. The tree had 612
cells in 23 to 28 levels and put the registers 543 to 724 ps behind the
clock port: release 1.1's bound of 60 um between tree cells makes the
builder chain single-fanout buffers along the strips, and the 5% derate on
the unshared part of launch and capture then costs some 40 to 60 ps (an
estimate from the path reports) on paths between the top's registers and
into the banks. The worst paths were the
request inputs into the input buffers, whose registers clocked 84 ps before
the budgets' reference register, and 2,086 hold cells were added at the tree.

Trees built on the same placement, before repair and after the tree stage's
repairs:

==================================  ==============  ========  =========  ==========
tree                                latency (ps)    depth     setup      hold cells
==================================  ==============  ========  =========  ==========
60 um bound (release 1.1)           543 to 724      23 to 28  -88.4 ps   2,086
no bound                            347 to 504      7 to 10   -5.1 ps    724
no bound, 30 sinks a cluster        307 to 456      8 to 11   -14.9 ps   994
120 um bound                        377 to 514      11 to 15  -17.0 ps   1,392
==================================  ==============  ========  =========  ==========

Without the bound the input and output registers stayed as near the mean
arrival as in release 1.1. Run top1066-2 took the unbounded tree:

======================  ============  ============
check                   top1066-1     top1066-2
======================  ============  ============
after the tree          -88.4 ps      -5.1 ps
global route, repaired  -81.5 ps      +1.8 ps
routed, extracted       -86.7 ps      -10.9 ps
after the timing ECO    not run       +0.1 ps
hold, after the ECO     +8.0 ps       +12.0 ps
======================  ============  ============

Global routing left 350 tracks of overflow, as release 1.1's did (365), and
detailed routing ended with no violations. Flat timing of top1066-2 with the
bank of bank1066-2 read +0.3 ps of setup and +5.3 ps of hold over the whole
block, +83.2 ps into the banks and +52.2 ps out of them, which confirms the
split of H4. Every target of the target script was met (SLVT 11.8% in the
bank, 21.9% at the top, 14.5% over the block), the scan shift simulation
passed through all 16 chains, MBIST read 12'h001 and 12'h403 with the
planted fault, and the top's LEF pins equalled release 1.1's.

Sign-off's slack check read -13.3 ps of setup (four endpoints from
``u_load_input.read_slot`` into ``u_load_dispatch.bank_ld_valid``) and
-0.2 ps of hold (``ld_req_be[4]`` at FF), where the flow read +6.8 and
+12.0 ps. Sign-off's extraction puts the clock tree up to 32 ps later at the
launching register, and at FF the port budgets count from the fast corner's
own reference register, which the flow, with both corners loaded, does not
pick.

Closing the top against sign-off
--------------------------------

Each run below changed one cause and was judged by sign-off's slack check on
its routed top (``signoff run --only slack,electrical,clocks``).

Run top1066-3 repaired the ECO to 20 ps of setup and hold on the flow's own
extraction. Hold passed, but setup stayed at -6.7 ps on three endpoints of
the same cone, while the flow read +14.8 ps there. Timing the flow's database
with sign-off's SPEF gave sign-off's figures exactly, so the gap lay in the
extraction, not the timer: on the trunk net ``clknet_4_0_0_clk`` sign-off's
extractor found 32.0 fF with 11.2 fF of coupling in 18 segments, the flow's
27.8 fF with 6.3 fF in 68, and each long trunk stage took 3 to 14 ps more.
Raising the weight that the repair gives slack over area (a setting of the
layout tool, tried on a copy) moved the flow's slack by 0.2 ps.

Run top1066-4 therefore extracted the grade's routed stages (the ECO and the
finishing stage) with OpenROAD's extractor on the stage's DEF, with the kit's
via resistances, as sign-off does (``flow/extract_open.tcl``). The bank's
finishing stage then read +3.2 ps against sign-off's +2.5 ps. The top's ECO,
now seeing what sign-off sees, repaired the dispatch cone but left -9.2 ps
on the request ports into the input buffer entries, whose capturing registers
clock up to 46 ps ahead of the budgets' reference register near the clock
port, with 5% of the tree on each side. The registers after them had only
+6.4 ps, so skewing their clock would not pay, and the tree builder's own
allowance for late inputs changed nothing.

Run top1066-5 let the ECO size the request ports' input buffers, held at
BUFx2 beside their pins (-5.4 ps, eight endpoints from ``ld_req_base[15]``
through the index adder). Run top1066-6 gave synthesis the request and
register ports 50 ps later than their budgets, the time the tree takes from
these paths after synthesis, so that the adders and window checks came out
faster. The ECO then read +9.9 ps, sign-off -0.4 ps on one endpoint and flat
timing -1.5 ps on four, all request paths: with both corners loaded, the
flow's budgets count from another reference register than sign-off's, one
corner at a time. Run top1066-7 repaired the ECO to 20 ps of setup.

==========  =====================================  ==============  ==============
run         change                                 flow, after     sign-off
                                                   the ECO         slack, setup
==========  =====================================  ==============  ==============
top1066-2   tree without the 60 um bound           +0.1 ps         -13.3 ps
top1066-3   ECO to 20 ps of setup and hold         +1.5 ps         -6.7 ps
top1066-4   OpenROAD's extractor in the ECO        -9.2 ps         not run
top1066-5   input buffers sized in the ECO         -5.4 ps         not run
top1066-6   request ports 50 ps later in           +9.9 ps         -0.4 ps
            synthesis
top1066-7   ECO to 20 ps of setup                  +14.7 ps        pass
==========  =====================================  ==============  ==============

Top1066-7 passed sign-off's slack, electrical, clock and sdc checks, and flat
timing read +3.4 ps of setup at SS and +9.7 ps of hold at FF over the whole
block, with every target met (SLVT 24.1% at the top and 15.2% over the block,
hold cells 2.50% of the top's cell area). Global routing left 697 tracks of
overflow, which detailed routing cleared with no violation. Its views were
then taken on OpenROAD's extraction as well, so that the hand-off's Liberty
and parasitics are those that sign-off times; the bank keeps the layout
tool's extraction, whose finished timing read +2.1 ps against sign-off's
+2.5 ps, so that the views that the top is synthesized against do not move.
A first start of the release run, at the commit before that change, was
stopped after nine minutes.

