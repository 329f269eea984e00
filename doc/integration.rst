Rockslide-VLSU integration notes
================================

The block is delivered as the hardened top ``vlsu``, with its eight bank
partitions (``vlsu_bank``, ``u_bank0`` to ``u_bank7``) already merged into its
GDS. The core connects to it through the ports of *Rockslide-VLSU interface*.
This page gives what chip integration needs beyond that page: the outline,
power, clocks, budgets, resets, test and the views.

The block comes in two speed grades with the same function, ports, outline
and pin positions, so either grade's views fit the same slot. Both are
layouts of the same RTL, the 1066 MHz grade for parts whose LPDDR4X
interface runs at 4,266 MT/s. Where the grades differ, this page says so.
What stays open is listed under Open items.

Outline and pins
----------------

=============  ======================  =====================================
level          outline (DEF DIEAREA)   pins
=============  ======================  =====================================
``vlsu``       500.688 x 211.140 um    632 on the west edge, 219 on the
                                       east edge, alternating M4 and M6
``vlsu_bank``  107.136 x 77.220 um     290 on the south edge, on M5
=============  ======================  =====================================

Both grades have these outlines, and their pins are placed by the pin
settings of release 1.1, which have not changed since. ``make top-pins``
holds the 1066 MHz top's LEF pins equal to the 933 MHz top's in name,
direction, layer and shape, and the banks' own pins stand where release
1.1's do.
The views describe the block unrotated (R0), with the core's request side to the
west and the vector register file to the east.

On the west edge ``clk`` sits in the middle. South of it, from the south
corner up, come the TAP pins, ``scan_in`` and ``scan_out``, the register
port, the load request port, then ``test_mode`` and ``scan_en`` next to
``clk``. North of it come ``rst_n``, ``req_flush`` and the store request port.
The east edge carries ``ld_rsp_*`` and ``cpl_*`` from the south to the north
corner. The exact pin shapes are in the LEF abstract.

Inside, the banks stand in two rows of four with 6 um channels. The south row
(``u_bank0`` to ``u_bank3``, west to east) is placed R0 and the north row
(``u_bank4`` to ``u_bank7``) mirrored (MX), so that every bank's pin edge
faces the outer strip.

Layers and blockage
-------------------

The top routes signals on M1 to M7 and the banks on M1 to M6. M8 and M9 carry
only the power mesh. The LEF abstract blocks the whole outline on M1 to M9,
so no chip wire may cross the block on any layer. The only shapes open to the
chip are the signal pins on the west and east edges and the M9 supply straps.

Power
-----

The block has one supply pair, ``VDD`` (0.63 V at SS) and ``VSS``. Its pins
are M9 straps, 1.6 um wide, running north to south over the whole height,
with VDD and VSS alternating every 5 um. Below them an M8 mesh and the top's
M7 straps reach the cell rows and the banks' M6 supply pins.

The grid is designed for bumps on a 50 um pitch with 16 um pads, VDD and VSS
alternating along rows and columns. Over the block that gives 40 bump sites
in 10 columns and 4 rows:

=========  ==========================================================
axis       bump centres (um from the lower left corner)
=========  ==========================================================
x          25.344 + 50 k, for k = 0 to 9
y          30.570 + 50 j, for j = 0 to 3
net        VDD where k + j is even, VSS where it is odd
=========  ==========================================================

Sign-off's IR-drop check feeds the grid at these sites (``[power]`` of the
top's sign-off configuration). The static drop limit at the sustained load
and store run is 2.4% per rail, shared as 1.9% for the top and 0.5% inside a
bank. In the 933 MHz grade the top reads 0.826% (top-signoff-4) at 88.0 mW
and a bank 0.149% (bank-signoff-10); in the 1066 MHz grade the top reads
0.955% (top1066-signoff-5) at 102.1 mW and a bank 0.279%
(bank1066-signoff-5). These figures rest on the SRAM macros' abstract power
and are estimates. A chip grid with another bump pattern must be checked again.

Clocks
------

======  ========  ======================================================
clock   period    use
======  ========  ======================================================
clk     1071.8    933 MHz grade in the functional, MBIST and TAP modes,
                  10 ns in scan shift and capture
clk     938.1     1066 MHz grade in the same modes, 10 ns in scan shift
                  and capture
tck     20 ns     TAP clock, asynchronous to clk; ``tdo`` changes on its
                  falling edge
======  ========  ======================================================

Insertion delay from the pin to the registers, from the flat timing of both
levels' final netlists with their parasitics (checks-8 and checks1066-4),
rising edge:

==============================  ==================  ==================
sinks                           933 MHz, SS and FF  1066 MHz, SS and FF
==============================  ==================  ==================
clk, mean at the top's flops    598.6, 351.3 ps     466.7, 301.3 ps
clk, mean at the banks' flops   590.4, 354.5 ps     468.7, 302.4 ps
clk, bank clock pins            442.6 to 487.5 ps,  328.2 to 354.4 ps,
                                255.1 to 295.4 ps   209.5 to 236.6 ps
==============================  ==================  ==================

The 933 MHz grade's top tree keeps its cells at most 60 um apart, which
costs insertion delay but keeps the west region's input registers with the
rest of the tree at both corners. The 1066 MHz grade's tree has no such bound
and is shallower. In that grade the four registers of the accept pointer
(``u_core.u_order.accept_pointer``) take their clock through a buffer of
their own, about 30 ps after their leaf, which puts them 41.8 ps after the
mean arrival at SS (sign-off allows registers on port paths 46.9 ps).

The Liberty views are written from the routed layout, so their arcs from
``clk`` and ``tck`` include the block's own insertion delay.

Port budgets
------------

Budgets are the delay outside the block, counted from the register nearest
the mean clock arrival at the top's own registers, as sign-off times the top
with the banks by their views, one corner at a time. Every input is driven by a ``BUFx2_ASAP7_75t_R``
and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ports
     - func, mbist, tap (933 MHz, 1066 MHz)
     - shift, capture
   * - ``ld_req_*``, ``st_req_*``
     - 480 ps, 420 ps, in and out (the readies)
     - 5 ns
   * - ``req_flush``
     - 480 ps, 420 ps
     - 5 ns
   * - ``csr_*``
     - 430 ps, 376 ps, in and out
     - 5 ns
   * - ``ld_rsp_*``, ``cpl_*``
     - 535 ps, 468 ps, out
     - 5 ns
   * - ``scan_in``, ``scan_out``
     - hold only (setup at half the period is not timed)
     - 5 ns
   * - ``test_mode``
     - held at 0
     - held at 1
   * - ``scan_en``
     - held at 0
     - held at 1 in shift, 5 ns in capture
   * - ``rst_n``
     - asynchronous, one clk period
     - 5 ns
   * - ``tms``, ``tdi``, ``trst_n``
     - 10 ns against tck
     - 10 ns against tck
   * - ``tdo``
     - 10 ns from the falling edge of tck
     - 10 ns from the falling edge of tck

Outside the scan modes the scan inputs carry no data, so their setup is not
timed. *Rockslide-VLSU scan and TAP* (Scan enable) gives the timing of
``scan_en`` in capture. The crossings between clk and tck, and ``rst_n``
outside test mode, are bounded to one clk period. Each bank's own pins have
550 ps (933 MHz) or 580 ps (1066 MHz) for inputs and
700 ps for outputs in the functional and MBIST modes and 5 ns in the scan
modes, which matters only to a chip that reuses the bank alone.

Resets
------

``rst_n`` asserts asynchronously and is released through the block's own
two-flop synchronizer, so it can come straight from the chip's reset.
``trst_n`` resets the TAP alone. Either reset can be applied without the
other.

=====================  ==================================  ======================================
reset                  effect                              first access after it
=====================  ==================================  ======================================
``rst_n`` low          ``ld_req_ready``, ``st_req_ready``  The readies rise in the cycle after the
                       and ``csr_ack`` drop in the cycle   synchronizer releases, two rising
                       in which it asserts. Beats in       edges after ``rst_n`` rises. A beat
                       flight, the store queue and the     offered then is taken at the next
                       write queues are discarded, a       edge, and the first instruction must
                       running MBIST is aborted and the    carry tag 0. A register access is
                       TAP then reads aborted.             acknowledged in the same way.
``trst_n`` low, or     The TAP returns to                  The next Shift-DR reads IDCODE. The
five ``tms`` highs     Test-Logic-Reset with IDCODE        clk domain keeps running, and a
                       selected. ``trst_n`` also           running MBIST completes and can be
                       withdraws a start request that      read afterwards.
                       clk has not taken and clears
                       aborted.
=====================  ==================================  ======================================

The full behaviour is in *Rockslide-VLSU interface* (Resets). In test mode
(``test_mode`` 1) the synchronizer's flops follow ``rst_n`` through their
clear and set, so ``rst_n`` reaches the flops directly, and the tester must
hold it high through each capture.

Test
----

Production test uses 16 scan chains at 100 MHz and MBIST started and read
through the TAP. The chains, the settings of each test pin, the TAP's
registers and the MBIST sequence with its expected cycle count and status are
described in *Rockslide-VLSU scan and TAP*. MBIST takes about 10,300 clk
cycles, and TCM contents are undefined after it.

``TCM_BASE`` (default ``32'h2000_0000``) places the 32 KB window and must be
aligned to 32 KB. The delivered layout is built with the default. Another base
needs a new synthesis of the top, but no change to the banks.

Spare cells
-----------

Release 1.3 puts spare cells into both levels of the 1066 MHz grade, so that
a later fix can be made in the metal and via layers alone while the base
layers stay as they are. The 933 MHz grade has none. The spares stand in
clusters of 14 RVT cells (two DFFHQNx1, two NAND2x1, two NOR2x1, AOI22x1,
OAI22x1, XOR2x1, two INVx2, BUFx4, TIELOx1 and TIEHIx1) in one row each, 16
clusters in a bank and 43 at the top, so that every cell of a bank has one
within 20 um and every cell of the top within 30 um. Instance names start
with ``spare_`` and name the cluster (``spare_c07_nand1``).

Every gate input is tied to its cluster's ``spare_cNN_tie_low`` or
``spare_cNN_tie_high`` net and every output is open. The flops are clocked
from clk through the tree like any other register, with D tied low, and sit
outside the scan chains. ``make handoff`` writes the list of each level
(``vlsu/vlsu_spares.tsv`` and ``vlsu_bank/vlsu_bank_spares.tsv``): instance,
cell, place in um (the cell's lower-left corner), orientation, the net on
each input and the open output.

A metal-only fix uses a spare where it stands. It cuts the inputs that the
new logic needs from the tie net, wires them and the output to the new
nets, and leaves every other spare as it is. Such a fix changes the metal
and via layers only (the signal layers up to M7 at the top and up to M6 in a
bank, with their vias) and moves, adds, removes or resizes no cell, so the base layers,
the outline, the pins and the timing views of the other level are kept. A
fix inside a bank changes its GDS and views, which the top then takes as a
whole. A used spare flop keeps its place on the tree, whose arrival at it
the grade's sign-off has already measured.

Views
-----

``make handoff`` builds every view below for each grade and collects them
in ``build/handoff/933/`` and ``build/handoff/1066/``, each with ``vlsu/``
for the block and ``vlsu_bank/`` for the partition. The file names are the
same in both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - file
     - corner, mode
     - contents
   * - ``vlsu/vlsu.gds``
     - all
     - layout, the eight banks merged in
   * - ``vlsu/vlsu.lef``
     - all
     - abstract: outline, pins, blockages
   * - ``vlsu/vlsu_slow.lib``
     - SS
     - timing view, 0.63 V, 100 C
   * - ``vlsu/vlsu_typical.lib``
     - TT
     - timing view
   * - ``vlsu/vlsu_fast.lib``
     - FF
     - timing view
   * - ``vlsu/vlsu.v``
     - all
     - final netlist, banks as instances, without fill, taps and decaps
   * - ``vlsu/vlsu_SS.spef``, ``vlsu_TT.spef``, ``vlsu_FF.spef``
     - SS, TT, FF
     - parasitics of the final layout
   * - ``vlsu/vlsu_func_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``
     - func at SS, TT, FF
     - the mode's constraints at one corner, self-contained: case analysis,
       clocks, budgets, drivers, loads, derates and exceptions
   * - ``vlsu/vlsu_mbist_*.sdc``, ``vlsu_tap_*.sdc``
     - mbist, tap
     - the same
   * - ``vlsu/vlsu_shift_*.sdc``, ``vlsu_capture_*.sdc``
     - shift, capture
     - the same
   * - ``vlsu/vlsu_scan_chains.rpt``
     - shift
     - every chain flop by flop, with lockup latches and bank segments
   * - ``vlsu/vlsu_spares.tsv``
     - 
     - 1066 MHz grade: the top's spare cells with their places and tie nets
   * - ``vlsu/scan.rst``
     - 
     - *Rockslide-VLSU scan and TAP*
   * - ``vlsu/interface.rst``
     - 
     - *Rockslide-VLSU interface*
   * - ``vlsu_bank/vlsu_bank.gds``
     - all
     - bank layout
   * - ``vlsu_bank/vlsu_bank.lef``
     - all
     - bank abstract
   * - ``vlsu_bank/vlsu_bank_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - SS, TT, FF
     - bank timing views
   * - ``vlsu_bank/vlsu_bank.v``
     - all
     - bank final netlist
   * - ``vlsu_bank/vlsu_bank_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - SS, TT, FF
     - bank parasitics
   * - ``vlsu_bank/vlsu_bank_MODE_CORNER.sdc``
     - func, mbist, shift, capture at SS, TT, FF
     - one self-contained file a mode and corner (the bank has no TAP)
   * - ``vlsu_bank/vlsu_bank_scan_chains.rpt``
     - shift
     - order inside the two bank segments
   * - ``vlsu_bank/vlsu_bank_spares.tsv``
     - 
     - 1066 MHz grade: the bank's spare cells

The kit's extraction rules have one process corner, so the three SPEF files
of a level hold the same wires. The timing views are written one corner a
session, from the layout's constraints without port drivers (in which
``test_mode`` and ``scan_en`` are free), so that the fast view keeps its own
clock-to-output.

Each SDC file holds one mode at one corner and needs nothing else: it is
read alone, with the level's netlist, the cell and bank Liberty files of that
corner and the SPEF, in a timer session started anywhere. ``make handoff``
writes it from the repository's own constraints as they resolve on the final
database with only that corner loaded, as sign-off times them. The port
budgets count from the register nearest the mean clock arrival, and that
register differs between corners, so each file names its own (for the 933
MHz top's functional mode ``u_core.u_load_input.entry[1][128]`` at SS and
``u_core.u_store_input.entry[0][68]`` at FF). The same step loads each file
alone in a fresh session at its corner and compares it with the
repository's constraints on the same layout: every port's worst setup and
hold slack and every endpoint must agree within 1 ps, with the same
reference register, no unmatched object and no unconstrained endpoint.

Open items
----------

Both grades of release 1.4 are signed off at the bank and at the top
(*runs: Release 1.4*). What stays open is listed here and in the README.

- The 933 MHz grade's flat timing reads +4.7 ps setup at SS, against an aim
  of +10 ps.
- The 1066 MHz grade closes with little margin: +4.3 ps of setup at the
  top by sign-off, on the load input buffer's ready from ``st_req_valid``,
  and +2.9 ps in flat timing at SS.
- The 1066 MHz grade's top and views are extracted by OpenROAD's extractor,
  as sign-off extracts them. Its bank and the 933 MHz grade's levels use the
  layout tool's own, which reads the top's clock trunks up to 32 ps early.
- Every gate-level simulation runs at zero delay, and capture is timed by
  sign-off but not simulated (see *Rockslide-VLSU scan and TAP*, Not
  checked).
- The top holds 41,665 (933 MHz) and 42,549 (1066 MHz) synthesized cells
  against an estimate of 17,000 (see the specification, Top size after
  synthesis).
