Release 1.0
===========

Release 1.0 was built and signed off by one run (release-1) from a clean
checkout of commit 9f9c206, with an empty build folder:

::

  make -k -j2 signoff SIGNOFF_FLAGS=--record
  make handoff

The first command synthesized and laid out both levels (the bank as
bank-route-6 and the top as top-route-15, which reproduce the earlier runs
byte for byte), ran the sign-off command on the bank (bank-signoff-4) and then
on the top (top-signoff-3), wrote the figures of both to ``runs/signoff.csv``,
and then ran the project's checks (checks-2). It ended with exit status 0
after 7,610 s. ``make handoff`` then built the top's timing views and
collected every hand-off view in 121 s.

Bank (bank-signoff-4)
---------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 35 s
  PASS  grid         7 of 7 items passed, 50 s
  PASS  macros       7 of 7 items passed, 62 s
  PASS  size         2 of 2 items passed, 71 s
  PASS  structure    7 of 7 items passed, 77 s
  PASS  design       14 of 14 items passed, 100 s
  PASS  equiv        6 of 6 items passed, 268 s
  PASS  electrical   25 of 25 items passed, 270 s
  PASS  parasitics   3 of 3 items passed, 272 s
  PASS  corners      17 of 17 items passed, 283 s
  PASS  slack        72 of 72 items passed, 283 s
  PASS  lvs          7 of 7 items passed, 316 s
  PASS  crossings    6 of 6 items passed, 342 s
  PASS  rtl          6 of 6 items passed, 494 s
  PASS  routing      6 of 6 items passed, 583 s
  PASS  coverage     3 of 3 items passed, 926 s
  PASS  bench        15 of 15 items passed, 1014 s
  PASS  gatesim      24 of 24 items passed, 1058 s
  PASS  drc          3 of 3 items passed, 1103 s
  PASS  exceptions   3 of 3 items passed, 1114 s
  PASS  constrained  33 of 33 items passed, 1115 s
  PASS  clocks       20 of 20 items passed, 1115 s
  PASS  sdc          42 of 42 items passed, 1116 s
  PASS  mutants      2 of 2 items passed, 1161 s
  PASS  power        3 of 3 items passed, 1209 s
  PASS  ir           2 of 2 items passed, 1264 s
  N/A   levels       no macro is a hardened block with a gds a
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       22 figures were written to runs/signoff.c
  figures: bench_stream_cycles=1024 bench_masked_stream_cycles
  SIGNOFF PASS vlsu_bank: 28 passed; not applicable: frozen, a

Setup slack +17.6 ps at SS and hold +10.4 ps at FF in every mode, static IR
drop 0.149% of its 0.5% share, 7.9 mW at the sustained run. Mutants: 27 of
30 drawn (90%) and 19 of 20 of the control set (95%); line and branch
coverage 100%.

Top (top-signoff-3)
-------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 81 s
  PASS  size         2 of 2 items passed, 82 s
  PASS  structure    7 of 7 items passed, 96 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 325 s
  PASS  equiv        6 of 6 items passed, 332 s
  PASS  coverage     3 of 3 items passed, 333 s
  PASS  placement    4 of 4 items passed, 756 s
  PASS  crossings    17 of 17 items passed, 774 s
  PASS  rtl          6 of 6 items passed, 774 s
  PASS  gatesim      24 of 24 items passed, 786 s
  PASS  lvs          7 of 7 items passed, 1863 s
  PASS  mutants      2 of 2 items passed, 2125 s
  PASS  grid         7 of 7 items passed, 2165 s
  PASS  power        4 of 4 items passed, 2262 s
  PASS  macros       7 of 7 items passed, 2289 s
  PASS  parasitics   3 of 3 items passed, 2597 s
  PASS  electrical   31 of 31 items passed, 2598 s
  PASS  slack        120 of 120 items passed, 2613 s
  PASS  corners      20 of 20 items passed, 2619 s
  PASS  ir           2 of 2 items passed, 2855 s
  PASS  drc          3 of 3 items passed, 3079 s
  PASS  routing      6 of 6 items passed, 4909 s
  PASS  exceptions   3 of 3 items passed, 5894 s
  PASS  constrained  40 of 40 items passed, 5897 s
  PASS  clocks       40 of 40 items passed, 5897 s
  PASS  sdc          53 of 53 items passed, 5901 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       23 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vlsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack +20.9 ps at SS and hold +12.0 ps at FF in every mode (the shift
and capture modes +523.9 ps setup at SS), static IR drop 0.83% of its 1.9%
share at 88.2 mW, clock latency 574 ps, skew 57.6 ps, port-register skew
21.2 ps, register clock slew 45.7 ps. Mutants: 27 of 30 drawn (90%) and 17 of
20 of the control set (85%); line and branch coverage 100%. The crossing
check finds 84 crossings, each under a listed scheme. Its size check counts
the standard cells of the synthesized netlists other than buffers and tie
cells: 42,223 at the top and 17,354 in a bank, 181,055 with the eight banks.
The final netlists, without fill, taps and decaps, hold 58,675 standard cells
at the top and 19,571 in a bank, 215,243 in all, and these are the cells that
flat timing and the gate-level simulations read.

Project checks (checks-2)
-------------------------

::

  flat func    slow setup      6.6 ps  hold     29.7 ps  endpoints 65098  unconstrained 0
  flat func    fast setup    237.7 ps  hold     12.3 ps  endpoints 65098  unconstrained 0
  flat shift   slow setup    492.2 ps  hold     29.7 ps  endpoints 64454  unconstrained 0
  PASS every mode and corner
  targets: all met
  reset tree: rst_n clears the two synchronizer flops and sets them through the test-mode gate, and meets nothing else
  scan: exit 0 in 8 s, BENCH PASS
  mbist: exit 0 in 10 s, BENCH PASS
  MBIST_STATUS 001: done 1, fail 0, aborted 0, running 0, failing banks 00000000
  MBIST_STATUS 403: done 1, fail 1, aborted 0, running 0, failing banks 01000000

Flat timing passes every mode at SS and FF. Its worst setup path, +6.6 ps at
SS, runs inside each bank from ``load_index`` to ``wq_count``, which the bank
alone times at +17.6 ps; the aim of +10 ps in flat timing is not reached
there. The scan simulation shifted 4,404 cycles through all 16 chains (1,945
and 1,946 flops, each one bank segment of 1,417 flops). The MBIST simulation
read 12'h001 after 10,274 cycles, then 12'h403 with a parity bit planted
stuck in bank 6. The target script met every rule: SLVT 6.6% of the block's
cells, hold cells 0.68% of its cell area, both outlines, pins, channels,
chains and lockup latches. Its report was not kept. The same script, run
again on the rebuilt layouts of this release (which the flow reproduces
exactly), reads:

::

  vlsu_bank  utilization  54.8% of 7879.5 um2 core, cells and macros
  vlsu_bank  aspect       107.14 x 77.22 um, 1.39:1
  vlsu_bank  hold_share   0.04% (15 recorded hold cells, 1.2 of 2770.5 um2; 0 recorded but since removed, 15 named hold<N>)
  vlsu       aspect       500.69 x 211.14 um, 2.37:1
  vlsu       channels     6.05 to 6.05 um in the rows, 3.78 um between them
  vlsu       hold_share   2.39% (2393 recorded hold cells, 197.5 of 8247.6 um2; 124 recorded but since removed, 2465 named hold<N>)
  block      slvt_share   6.6% (14227 of 215243; R 185009, L 16007, SL 14227)
  block      hold_share   0.68% (2513 recorded hold cells, 206.7 of 30411.3 um2; 124 recorded but since removed, 2585 named hold<N>)

The block's 2,513 hold cells are the top's 2,393 and 15 in each bank. The
top's hold repairs added 2,517 cells (1,387 after the tree, 953 in the
routing stage and 177 in the ECO), and later repairs removed 124 of them.
The other 72 cells named ``hold<N>`` in the top come from the hold passes
inside the setup repairs, which the records do not list, so the hold share
leaves them out.

Hand-off views
--------------

``make handoff`` wrote, under ``build/handoff/vlsu`` and
``build/handoff/vlsu_bank``, the GDS (200 MB and 39 MB), the LEF abstracts,
the Liberty views at SS, TT and FF, the final netlists, SPEF for SS, TT and
FF, the SDC of every mode with the views' SDC, the scan chain reports and,
for the top, the scan and interface documents. None of these is committed.

What was not run
----------------

The release run made no gate-level simulation with delays and no capture
simulation. CI's steps ran separately: a dry run of ``.ci/run`` from a fresh
clone with an empty HOME at commit 711e40d passed 11 of 12 steps (its early
run of the top failed on the exception that 9f9c206 removes), and the same
dry run at 9f9c206 passed all 12 in 1,068 s.
