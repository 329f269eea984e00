Release 1.3
===========

Release 1.3 was built and signed off by one run (release-7) from a clean
checkout of commit dc48168, with an empty build folder and nothing else
built on the machine while it ran, and its views were built by one ``make
handoff`` in the same checkout after it:

::

  make -k -j2 signoff SIGNOFF_FLAGS=--record
  make handoff

The first command took the 933 MHz grade and then the 1066 MHz grade. For
the 933 MHz grade it synthesized and laid out the bank and release 1.0's top,
ran ECO 1 on that top, signed off the bank (bank-signoff-9) and ECO 1's top
(eco1-signoff-6), and ran the project's checks on the ECO's layout
(checks-7). For the 1066 MHz grade it synthesized and laid out both levels
with their spares, signed off the bank (bank1066-signoff-4) and the top
(top1066-signoff-4), and ran the project's checks on them (checks1066-3). It
wrote the figures of all four levels to ``runs/signoff.csv`` and ended with
exit status 0 after 13,410 s (the machine ran slower than in release
1.2's run: the top's routing check alone took 3,926 s). ``make handoff`` then built
both grades' views, with the 1066 MHz grade's spare lists, and checked every
constraint file; it exited with status 0.

Every sign-off run that make started had an unlimited stack (finding G8).
No check crashed in this run. In the clean run of release 1.2 that the
review reports, the synthesis tool under ``vlsu_eco1``'s mutants check had
overflowed its 8 MB stack in ``opt_clean`` while reading the RTL, and in
release-4 its equivalence prover ran out of memory beside other runs.

The final DEFs were not compared with release 1.2's or with the
development runs bank1066-5 and top1066-9 in this run, whose build folders
were not kept. Their MD5 sums, for later comparison, are:

::

  95ab07709bc8d6dcfd6bef9d75c713d7  build/vlsu_bank/6_final.def
  3e10bce476cf6afcdeb6ddd5acda7c0a  build/vlsu/6_final.def
  3f99a021c977ae8a5436ec70d78a979d  build/vlsu_eco1/6_final.def
  2755f9205d1625a320bcb3c6acf221bd  build/vlsu_bank_1066/6_final.def
  17e3943a2b22417c0a7273f372f1882b  build/vlsu_1066/6_final.def

``runs/signoff.csv`` as written by this run equals the one that the spare
runs gave for the 1066 MHz grade, and is unchanged for the 933 MHz grade.

933 MHz grade
-------------

::

  SIGNOFF PASS vlsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vlsu_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures are release 1.1's, as in release 1.2: setup +17.6 ps and hold
+10.4 ps in the bank, +20.4 ps and +12.0 ps at the top, IR drop 0.149% and
0.83%, mutants 27 of 30 and 19 of 20 in the bank, 27 of 30 and 17 of 20 at
the top. ``runs/signoff.csv`` did not change for these two levels. The
checks read +6.6 ps of setup and +12.3 ps of hold in flat timing, passed the
scan shift through all 16 chains and MBIST (12'h001, then 12'h403 with the
planted fault in bank 6), met every target (with no spare at either level,
as the grade's settings ask), passed the reset-tree check and ECO 1's unit
bench. ECO 1's mutants check read its RTL and finished this time.

1066 MHz grade
--------------

::

  SIGNOFF PASS vlsu_bank_1066: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vlsu_1066: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==================  ==================
figure                     vlsu_bank_1066      vlsu_1066
=========================  ==================  ==================
setup slack, SS            +12.5 ps            +10.5 ps
hold slack, FF             +9.7 ps             +14.8 ps
IR drop (share)            0.279% (0.5%)       0.951% (1.9%)
power, sustained run       9.2 mW              103.0 mW
synthesized cells          17,527              42,600
placed cells               19,664              60,862
spares                     224 in 16 clusters  602 in 43 clusters
mutants, all and control   27 of 30, 19 of 20  27 of 30, 17 of 20
coverage, lines, branches  100%, 100%          100%, 100%
=========================  ==================  ==================

Against release 1.2 the bank gained 10.0 ps of setup with the request pins
at 580 ps, and the top 6.2 ps with its far clock pins buffered and three
capture flops in SLVT. Power rose by 0.4% in the bank and 0.8% at the top
with the spares' flops and tie cells on the tree. The top's mutants check
counts the TAP bench (``tb/tap_status_tb.sv``) as an extra bench, which
caught survivor 6 of release 1.2; sign-off's note says that at a release
the locked bench alone binds, which catches 26 of 30 (86.7%).

The checks (checks1066-3) read, in flat timing, +12.3 ps of setup at SS and
+9.7 ps of hold at FF, +59.8 ps into the banks and +47.4 ps out of them at
SS. Every mode and corner had no unconstrained endpoint, with the 342 spare
flops (86 at the top, 32 in each bank) timed as ordinary sinks. The scan shift passed
through all 16 chains (1,945 to 1,946 flops) and MBIST read 12'h001, then
12'h403 with the planted fault in bank 6, on the routed netlists. The reset
tree passed, and the top's 853 LEF pins equal release 1.1's. The target
script met every rule, the spare rules among them:

::

  spare_share     1.14% (224 of 19664 cells with the spares, no fill, decap or taps; 1.15% of the 19440 without them)  pass
  spare_distance  at most 18.6 um over 19440 cells: g_macro\[3\].u_sram.u_clock_gate.u_icg at (93.6, 73.8) to spare_c12_tiehi  pass
  spare_share     0.99% (602 of 60862 cells with the spares, no fill, decap or taps; 1.00% of the 60260 without them)  pass
  spare_distance  at most 26.0 um over 60260 cells: rebuffer28439 at (30.8, 207.2) to spare_c35_dff1  pass
  spare_clocks    86 spare flops on clk  pass

SLVT was 13.7% of the bank's cells, 24.2% of the top's and 16.7% over the
block, and hold cells 3.35% of the top's cell area and 1.11% of the block's.

Hand-off
--------

``make handoff`` in the same checkout after the sign-off run exited with
status 0, with every hand-off constraint check passing at both grades and
each level's spare list written.

Not run
-------

``make GRADE=1066 eco2-endpoints`` on this run's
layout, a dry run of CI at the release commit and a rebuild of release
1.2's 933 MHz layouts for a byte-for-byte comparison were not completed
for this record. The figures of ``runs/spares-1066.rst`` (Endpoints of
ECO 2) come from the development runs on the same files.

Open at release 1.3
-------------------

These items stood open when release 1.3 shipped, as its README listed them.

- The TAP's status crossing can change its holding register after a short
  clk reset while the TAP is still taking a message sampled before it,
  against the crossing's own rule (found while writing the TAP bench,
  ``runs/bench.rst``). The RTL and bench are locked in this release, so no
  test or fix covers it.
- Sign-off counts the TAP bench for mutants but not at a release
  (``--release``); the locked bench alone catches 26 of 30 at the top.
- Global routing of the 1066 MHz top still leaves 80 tracks of overflow
  against its reserve, in two gcell columns of the south strip, which
  detailed routing clears. Its placement cause, the return crossbar all in
  the south strip, is not taken on.
- ECO 2's gating registers of the completion logic settle in the south
  strip, not in the west region as the plan has them (+111.5 ps and a
  cluster within 8 um, ``runs/spares-1066.rst``).
- The 933 MHz grade's levels are extracted by the layout tool in the flow,
  which differs from sign-off's extraction on long clock wires; the 1066 MHz
  grade's levels and sign-off use OpenROAD's extractor.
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
