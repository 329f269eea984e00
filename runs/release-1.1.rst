Release 1.1
===========

Release 1.1 was built and signed off by one run (release-3) from a clean
checkout of commit b00c744, with an empty build folder:

::

  make -k -j2 signoff SIGNOFF_FLAGS=--record
  make handoff

The first command synthesized and laid out the bank and release 1.0's top
from the frozen sources, which reproduce the figures of top-route-15 and
bank-route-6, synthesized the patched top and ran ECO 1 on the released top
(eco1-route-1 again, with a byte-identical final DEF). It then ran the
sign-off command on the bank (bank-signoff-6) and on the ECO's top
(eco1-signoff-3), wrote the figures of both to ``runs/signoff.csv``, and ran
the project's checks on the ECO's layout (checks-4). It ended with exit
status 0 after 4,502 s. ``make handoff`` then built the views of release
1.1 and checked its constraint files in 326 s.

An earlier run of the same commands at commit 97d72ab (release-2) gave the
same verdicts and figures. A dry run of CI made after it failed at its ECO
step, which passed the check groups to the sign-off command in a form that
make split at the commas, and commit b00c744 fixed that. The commits between
the two runs changed only CI's files and the tools' notes, which neither
command uses.

Bank (bank-signoff-6)
---------------------

::

  PASS  lock, placement, grid, macros, size, structure, design, equiv,
        parasitics, electrical, lvs, slack, corners, routing, crossings,
        rtl, exceptions, constrained, clocks, sdc, drc, coverage, bench,
        gatesim, mutants, power, ir, goals
  N/A   rebuilt, frozen, antenna, levels, faults, record
  SIGNOFF PASS vlsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack +17.6 ps at SS and hold +10.4 ps at FF, static IR drop 0.149%,
7.9 mW at the sustained run, mutants 27 of 30 and 19 of 20: the figures of
release 1.0, since the bank is the same layout.

Top of release 1.1 (eco1-signoff-3)
-----------------------------------

::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 41 s
  PASS  structure    7 of 7 items passed, 50 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 194 s
  PASS  bench        16 of 16 items passed, 207 s
  PASS  equiv        6 of 6 items passed, 212 s
  PASS  coverage     3 of 3 items passed, 215 s
  PASS  crossings    17 of 17 items passed, 239 s
  PASS  frozen       7 of 7 items passed, 388 s
        note: placement: frozen.except allows 58 changes
  PASS  placement    4 of 4 items passed, 421 s
  PASS  rtl          6 of 6 items passed, 518 s
  PASS  gatesim      24 of 24 items passed, 546 s
  PASS  lvs          7 of 7 items passed, 1011 s
  PASS  grid         7 of 7 items passed, 1105 s
  PASS  macros       7 of 7 items passed, 1186 s
  PASS  power        4 of 4 items passed, 1192 s
  PASS  parasitics   3 of 3 items passed, 1472 s
  PASS  electrical   31 of 31 items passed, 1473 s
  PASS  slack        120 of 120 items passed, 1481 s
  PASS  corners      20 of 20 items passed, 1482 s
  PASS  mutants      2 of 2 items passed, 1768 s
  PASS  drc          3 of 3 items passed, 1773 s
  PASS  ir           2 of 2 items passed, 2484 s
  PASS  routing      6 of 6 items passed, 2607 s
  PASS  exceptions   3 of 3 items passed, 3046 s
  PASS  clocks       40 of 40 items passed, 3046 s
  PASS  constrained  40 of 40 items passed, 3046 s
  PASS  sdc          53 of 53 items passed, 3048 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        11 of 11 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       23 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vlsu_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup slack +20.4 ps at SS and hold +12.0 ps
at FF in every mode, static IR drop 0.83% of the top's 1.9% share at
88.3 mW, clock latency 574 ps, skew 58.3 ps, register clock slew 45.7 ps.
The frozen check found no change to ports, clock tree, pins, pin order or
outline, and none to placement beyond the 58 excepted cells: 71 cells
added, 58 removed, 4 resized, none moved and 392 nets rerouted, within the
ECO's goals. Mutants 27 of 30 and 17 of 20, line and branch coverage 100%
(1,100 lines, 512 branches). The levels check found the bank's whole run on
the same GDS and RTL.

Project checks (checks-4)
-------------------------

Flat timing of both levels' final netlists with their parasitics met every
mode at both corners: +6.6 ps setup at SS and +12.3 ps hold at FF, as in
release 1.0, the binding path still inside the banks. The scan shift
simulation passed through all 16 chains (1,945 and 1,946 flops) and the
MBIST simulation read 12'h001 after 10,274 cycles, then 12'h403 with a
parity bit planted stuck in bank 6. The target script met every rule:

::

  vlsu       channels     6.05 to 6.05 um in the rows, 3.78 um between them
  vlsu       slvt_share   21.8% (12796 of 58688; R 36476, L 9416, SL 12796)
  vlsu       hold_share   2.40% (2400 recorded hold cells, 198.1 of 8249.3 um2; 128 recorded but since removed, 2472 named hold<N>)
  block      slvt_share   6.6% (14228 of 215256; R 185020, L 16008, SL 14228)
  block      hold_share   0.68% (2520 recorded hold cells, 207.3 of 30413.0 um2; 128 recorded but since removed, 2592 named hold<N>)
  block      scan_lengths 1945 to 1946 flops, 0.05%

The top's recorded hold cells are release 1.0's 2,393, less the 4 that the
ECO removed, plus its 11. The reset-structure check passed, and ECO 1's unit
bench passed with 3 tries that met a write at the same edge:

::

  BENCH 4294968854 edges, 4294968359 errors, write and error at one edge 3 times (6 before, 4 after)
  BENCH PASS

Hand-off views
--------------

``make handoff`` wrote the views of the bank and of the ECO's top under
``build/handoff``, with one self-contained SDC for each mode: four for the
bank and five for the top. Each was then timed alone, from inside its
folder, with only the hand-off netlist, Liberty and SPEF, and compared with
the repository's constraints on the same layout:

::

  HANDOFF SDC CHECK PASS: vlsu_bank, 4 modes within 1.0 ps, in 50 s
  HANDOFF SDC CHECK PASS: vlsu, 5 modes within 1.0 ps, in 142 s
  SELF-TEST PASS: case dropped_derate fails as it must: ... slow setup: worst slack +45.019 ps against +6.625 ps
  SELF-TEST PASS: case renamed_port fails as it must: ... unmatched: get_ports ld_tag_0 finds nothing
  SELF-TEST PASS: case sourced_common fails as it must: ... not self-contained: 2 calls, first line 2 runs set, line 3 runs source

In the top's func mode the layout tools' timer reads +16.99 ps setup at SS
and +12.31 ps hold at FF with the hand-off file and with the repository's
files alike; sign-off, with its own extraction, reads +20.4 and +12.0 ps. With one
corner alone, the repository's files pick another reference register than
the hand-off file, and single port slacks move by up to 29.2 ps at FF (the
integration notes, Views); the worst slacks stay within 0.4 ps.

What was not run
----------------

No gate-level simulation with delays and no capture simulation was run.
CI is not part of the release run: a dry run of ``.ci/run`` from a fresh
clone at b00c744, with an empty HOME and no environment but PATH, passed all
13 steps in 909 s, ECO 1's step in 522 s of it.

Open at release 1.1
-------------------

These items stood open when release 1.1 shipped, as its README listed them.

- Flat timing reads +6.6 ps at SS where the aim was +10 ps, in a path inside
  each bank, as in release 1.0.
- The hand-off SDC named one reference register for the port budgets, found
  with both corners loaded, where sign-off finds one per corner. Worst slacks
  agreed within 1 ps, single port slacks by up to 29 ps. Release 1.2 closes
  this (G3).
- Sign-off's mutant check runs only the top bench, which cannot reach a
  saturated parity count. That case is covered by ECO 1's unit bench alone.
- 72 hold cells that the setup repairs add are not in the hold records, so
  the hold-share target leaves them out (about 6 um2 against a share of
  0.68%).
- The gate-level simulations run at zero delay, and no capture is simulated.
- The top is 2.5 times its first estimate of 17,000 instances.
- The SRAM macros have only typical timing and abstract power, so the
  figures that rest on them are estimates.
