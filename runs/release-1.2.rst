Release 1.2
===========

Release 1.2 was built and signed off by one run (release-4) from a clean
checkout of commit 15d2bae, with an empty build folder, and its views were
built at commit fff18e3, which changes only the hand-off check's handling of
its failing cases:

::

  make -k -j2 signoff SIGNOFF_FLAGS=--record
  make handoff

The first command took the 933 MHz grade and then the 1066 MHz grade. For
the 933 MHz grade it synthesized and laid out the bank and release 1.0's top,
ran ECO 1 on that top, and signed off the bank (bank-signoff-7) and ECO 1's
top (eco1-signoff-4) with release 1.2's configurations, then ran the
project's checks on the ECO's layout (checks-5). The final DEFs of all three
layouts equal release 1.1's byte for byte. For the 1066 MHz grade it signed
off the grade's bank (bank1066-signoff-1) and top (top1066-signoff-1), whose
layouts equal those of runs bank1066-2 and top1066-7 byte for byte, and ran
the project's checks on them (checks1066-1). It wrote the figures of all four
levels to ``runs/signoff.csv`` and ended with exit status 0 after 6,640 s.
``make handoff`` then built both grades' views and checked their constraint
files in 342 s, but its self-test of the 1066 MHz grade stopped at the first
case, which names the bank's design rather than the grade's level. Commit
fff18e3 matched cases to designs, and ``make handoff`` at that commit, in the
same checkout, passed in 369 s.

Two things were not as a single make call would leave them. The 1066 MHz
grade's layouts were built by ``make GRADE=1066`` in the same checkout while
the 933 MHz grade was being signed off, to save an hour; the sign-off make
found them up to date and did not build them again. A first start of the run
at commit d65785a was stopped after nine minutes, when the 1066 MHz top's
views were seen to rest on the layout tool's extraction (commit 15d2bae).
Other runs shared the machine throughout, and sign-off's mutant check of
ECO 1's top could not prove its survivors equivalent because its prover ran
out of memory (``yosys exited with -9``); the check passed on its counts, as
it does without that proof.

933 MHz grade
-------------

::

  SIGNOFF PASS vlsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vlsu_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures are release 1.1's: setup +17.6 ps and hold +10.4 ps in the bank,
+20.4 ps and +12.0 ps at the top, IR drop 0.149% and 0.83%, mutants 27 of 30
and 19 of 20 in the bank, 27 of 30 and 17 of 20 at the top. The checks read
+6.6 ps of setup and +12.3 ps of hold in flat timing, passed the scan shift
through all 16 chains and MBIST (12'h001, then 12'h403 with the planted
fault in bank 6), met every target, passed the reset-tree check and ECO 1's
unit bench. The changed entry of the scan pins outside the scan modes (half
the period, H2) passed the sdc check of ``vlsu_eco1`` in every mode.

1066 MHz grade
--------------

::

  SIGNOFF PASS vlsu_bank_1066: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vlsu_1066: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==================  ==================
figure                     vlsu_bank_1066      vlsu_1066
=========================  ==================  ==================
setup slack, SS            +2.5 ps             +4.3 ps
hold slack, FF             +9.7 ps             +17.0 ps
IR drop (share)            0.327% (0.5%)       0.945% (1.9%)
power, sustained run       9.2 mW              102.2 mW
synthesized cells          17,662              42,728
outline                    107.136 x 77.220    500.688 x 211.140
mutants, all and control   27 of 30, 19 of 20  26 of 30, 17 of 20
coverage, lines, branches  100%, 100%          100%, 100%
=========================  ==================  ==================

Power rose from 7.9 to 9.2 mW in the bank and from 88.3 to 102.2 mW at the
top, about 15%, with the clock and the SLVT cells, and the IR drop with it
(0.149% to 0.327% in the bank, 0.83% to 0.945% at the top), within both
shares. The sdc check passed in every mode with the scan pins' entry at half
of 938.1 ps (H2), and the goals held both outlines to the slot (H1).

The top's mutant check left one survivor more than release 1.1's: survivor
6, ``u_tap.marker_q`` inverted in ``running_q || marker_q`` (the TAP's
status expectation). The bench is locked for the grade, so it gets no better
test in this release; it is listed as a weakness, with the others in
``runs/bench.rst``.

The checks (checks1066-1) read, in flat timing of both levels' final
netlists and parasitics:

::

  func     slow    4.4    23.5  64953  0 (+33 unused inputs)  38.9 / 101.8  44.3 / 119.5  467.4 / 467.2
  func     fast    179.4  9.9   64953  0 (+33 unused inputs)  199.9 / 50.3  378.2 / 45.2  302.7 / 306.0

The scan shift simulation passed through all 16 chains (1,945 and 1,946
flops, 4,404 shifts), MBIST read 12'h001 after 10,274 cycles on the routed
netlists and 12'h403 (bank 6) with the planted fault, every target was met
(SLVT 11.8% in the bank, 24.1% at the top and 15.2% over the block; hold
cells 0.63%, 2.50% and 1.14% of cell area), the reset tree passed, and the
top's LEF pins equalled release 1.1's (853 pins), with the moved-pin case
failing as it must.

Hand-off
--------

``make handoff`` wrote both grades' views to ``build/handoff/933`` and
``build/handoff/1066``, with one constraint file for each mode and corner.
Each file, timed alone at its corner, agreed with the repository's
constraints at every port and endpoint within 1 ps:

::

  HANDOFF SDC CHECK PASS: vlsu_bank, 4 modes at slow, typical, fast, every port and endpoint within 1.0 ps
  HANDOFF SDC CHECK PASS: vlsu, 5 modes at slow, typical, fast, every port and endpoint within 1.0 ps
  HANDOFF SDC CHECK PASS: vlsu_bank_1066, 4 modes at slow, typical, fast, every port and endpoint within 1.0 ps
  HANDOFF SDC CHECK PASS: vlsu_1066, 5 modes at slow, typical, fast, every port and endpoint within 1.0 ps

All five failing cases failed at both grades as they must, among them the
933 MHz top's SS file timed at FF (270 ports over 1 ps, G3's case) and, for
the 1066 MHz top, 214 ports. The functional mode's reference registers are
``u_core.u_load_input.entry[1][128]`` at SS and
``u_core.u_store_input.entry[0][68]`` at FF in the 933 MHz grade, and
``u_core.u_return.meta[4][69]`` and ``u_core.u_return.data[6][1][5]`` in the
1066 MHz grade.

Open at release 1.2
-------------------

These items stood open when release 1.2 shipped, as its README listed them.

- The 1066 MHz grade closes with little margin: +2.5 ps in the bank and
  +4.3 ps at the top by sign-off, +4.4 ps in flat timing. Its binding paths
  are the request ports into the input buffer entries.
- The 1066 MHz bank and both levels of the 933 MHz grade are extracted by the
  layout tool in the flow, which differs from sign-off's extraction on long
  clock wires; sign-off itself extracts every level the same way.
- The 1066 MHz top's mutant check left one survivor that release 1.1's draw
  did not have (``u_tap.marker_q`` inverted, ``runs/bench.rst``). The bench
  is locked for the grade, so it gets no new test in this release.
- In run release-4 the mutant check of ECO 1's top could not try its
  survivors for equivalence, because the prover ran out of memory beside
  other runs; the check passed on its counts.
- Flat timing of the 933 MHz grade reads +6.6 ps at SS where the aim was
  +10 ps, in a path inside each bank.
- Sign-off's mutant check runs only the top bench, which cannot reach a
  saturated parity count; ECO 1's unit bench covers that case alone.
- 72 hold cells that the 933 MHz top's setup repairs add are not in its hold
  records (about 6 um2).
- The gate-level simulations run at zero delay, and no capture is simulated.
- The top is 2.5 times its first estimate of 17,000 instances.
- The SRAM macros have only typical timing and abstract power, so the
  figures that rest on them are estimates.
