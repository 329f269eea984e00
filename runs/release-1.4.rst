Release 1.4
===========

Release 1.4 was built and signed off by one run (release-8) from a clean
checkout of commit 50638c3, with an empty build folder, and its views were
built by one ``make handoff`` in the same checkout after it:

::

  make -k -j2 signoff SIGNOFF_FLAGS=--record
  make handoff

The first command took the 933 MHz grade and then the 1066 MHz grade. For
each grade it made the copy of the sources with ECO 1's patches, synthesized
and laid out the bank and the top, signed off the bank (bank-signoff-10,
bank1066-signoff-5) and the top (top-signoff-4, top1066-signoff-5), and ran
the project's checks on both levels (checks-8, checks1066-4). It wrote the
figures of all four levels to ``runs/signoff.csv``. All four sign-offs
ended SIGNOFF PASS, and the checks passed but for one target of the 1066 MHz
top (below), for which make ended with exit status 2 after 7,166 s. Development runs went on in another
checkout while it ran (the 1066 MHz top's sign-off on its development
layout for its first 40 minutes, and a CI dry run), so the machine was
shared.

Every final DEF of this run equals the one that the development builds of
the same settings gave, byte for byte, and both banks' DEFs equal release
1.3's (the constraint change reaches the sign-off modes, not the layout's):

::

  95ab07709bc8d6dcfd6bef9d75c713d7  build/vlsu_bank/6_final.def
  2eeaa1928d37305dbdf67faf271bc432  build/vlsu/6_final.def
  2755f9205d1625a320bcb3c6acf221bd  build/vlsu_bank_1066/6_final.def
  928185f9b298e3743751564413c6d257  build/vlsu_1066/6_final.def

``runs/signoff.csv`` now holds ``vlsu``'s figures for the new 933 MHz top.
The rows of ``vlsu_eco1``, which no longer ships, were taken out.

933 MHz grade
-------------

::

  SIGNOFF PASS vlsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vlsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==================  ==================
figure                     vlsu_bank           vlsu
=========================  ==================  ==================
setup slack, SS            +17.6 ps            +14.6 ps
hold slack, FF             +10.4 ps            +12.2 ps
IR drop (share)            0.149% (0.5%)       0.826% (1.9%)
power, sustained run       7.9 mW              88.0 mW
synthesized cells          17,357              41,665
placed cells               19,571              58,206
mutants, all and control   27 of 30, 19 of 20  27 of 30, 18 of 20
coverage, lines, branches  100%, 100%          100%, 100%
=========================  ==================  ==================

The bank is release 1.3's layout. Its sign-off now times ``scan_en`` in the
capture mode (26,393 timed endpoints against 23,555, one case analysis
fewer) with the same slacks. The top is new: release 1.3 shipped ECO 1's top
at +20.4 ps of setup and +12.0 ps of hold. Its mutants check runs the main
bench and, as extra benches, the TAP status bench and the three repair
benches, all of which pass on the unmutated RTL in that check; sign-off's
bench check runs the main bench alone.

The checks (checks-8) read, in flat timing, +4.7 ps of setup at SS and
+12.5 ps of hold at FF, with no unconstrained endpoint in any mode. The scan
shift passed through all 16 chains (1,946 flops each) and MBIST read
12'h001 after 10,274 cycles, then 12'h403 with the planted fault in bank 6,
on the routed netlists. The reset tree passed, and so did the parity log's
unit bench (2^32 edges). The target script met every rule: SLVT 0.9% of the
bank's cells, 17.1% of the top's and 5.3% over the block, hold cells 0.69%
of the block's cell area, channels 6.05 and 3.78 um, 16 lockup latches. The
scan_en check timed all 2,838 sinks in the bank (hold +34.3 ps) and all
8,472 at the top (hold +158.0 ps), and reported every one untimed with
release 1.3's constraints.

1066 MHz grade
--------------

::

  SIGNOFF PASS vlsu_bank_1066: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vlsu_1066: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==================  ==================
figure                     vlsu_bank_1066      vlsu_1066
=========================  ==================  ==================
setup slack, SS            +12.5 ps            +4.3 ps
hold slack, FF             +9.7 ps             +17.7 ps
IR drop (share)            0.279% (0.5%)       0.955% (1.9%)
power, sustained run       9.2 mW              102.1 mW
synthesized cells          17,527              42,541
placed cells               19,664              59,052
spares                     224 in 16 clusters  644 in 46 clusters
mutants, all and control   27 of 30, 19 of 20  27 of 30, 18 of 20
coverage, lines, branches  100%, 100%          100%, 100%
=========================  ==================  ==================

The bank is release 1.3's layout, signed off with ``scan_en`` timed in the
capture mode and the same slacks. The top is new, and closes with less
margin than release 1.3's (+10.5 ps and +14.8 ps): its worst setup path runs
from ``st_req_valid`` to the load input buffer's ready. The ECO's clock delay
left the accept pointer's registers 41.8 ps after the mean arrival at SS,
within sign-off's 46.9 ps for registers on port paths (clocks check, 40 of 40
items).

The checks (checks1066-4) read, in flat timing, +2.9 ps of setup at SS and
+9.7 ps of hold at FF, with no unconstrained endpoint in any mode. The scan
shift passed through all 16 chains (1,946 flops each) and MBIST read
12'h001 after 10,274 cycles, then 12'h403 with the planted fault in bank 6,
on the routed netlists. The reset tree passed, the top's 853 LEF pins equal
the 933 MHz top's, and the scan_en check timed every sink (bank hold
+21.4 ps, top +67.1 ps). SLVT was 13.7% of the bank's cells, 22.5% of the
top's and 16.1% over the block, and hold cells 2.59% of the top's cell area
and 0.89% of the block's. The target script met every rule but one:

::

  spare_distance  every cell within 30 um of a spare (spare_distance), centre to centre  at most 33.5 um over 58408 cells (no spares, fill, decap or taps): clkbuf_0_tck at (1.7, 1.2) to spare_c17_dff1
  targets: 1 miss(es): top:spare_distance

``clkbuf_0_tck``, the root buffer of the tck tree, stands in the die's
south-west corner beside the tck pin. The tree builder places it after the
spares, which cover the cells that stand at placement, so no cluster was
placed for it. Release 1.3's top met the target at 26.0 um; why this layout
has no cluster nearer that corner was not traced. The miss is listed as open
in the README. The bank met its spare rules (16 clusters, 224 cells, 1.14%,
18.6 um), and the top its share (46 clusters, 644 cells, 1.09%) and the other
spare rules.

Hand-off
--------

``make handoff`` in the same checkout after the sign-off run exited with
status 0 after 356 s. Every hand-off constraint check passed (``vlsu_bank``
and ``vlsu_bank_1066`` in four modes, ``vlsu`` and ``vlsu_1066`` in five, at
slow, typical and fast, every port and endpoint within 1 ps), each of its
failing cases failed, and each level's spare list of the 1066 MHz grade was
written. The capture mode's files carry ``scan_en``'s input delay of 0 to
5 ns; the shift mode's hold it at 1.

Not run
-------

``make GRADE=1066 eco2-endpoints`` was not run on this layout, so the
endpoints of ECO 2 in ``runs/spares-1066.rst`` describe release 1.3's top.

Open at release 1.4
-------------------

These items stood open when release 1.4 shipped, as its README listed them.

- The 1066 MHz top's spares miss their distance target at one cell: the tck
  tree's root buffer, which the tree builder places in the die's south-west
  corner after the spares are placed, is 33.5 um from the nearest spare
  against 30 um. The spare placement covers the cells that exist at
  placement, and that buffer does not exist then. Release 1.3's top met the
  target (26.0 um); why this layout has no cluster nearer that corner was not
  traced. ``make checks`` fails on it, so the release run exited with status
  2.
- The 1066 MHz top closes with little margin (+4.3 ps of setup by
  sign-off, on the load input buffer's ready from ``st_req_valid``), and the
  accept pointer's delayed registers clock 41.8 ps after the mean arrival
  against sign-off's 46.9 ps for registers on port paths.
- Flat timing of the 933 MHz grade reads +4.7 ps at SS where the aim was
  +10 ps.
- The flow's timer reads the 1066 MHz top's load input ready at -3.2 ps where
  sign-off reads +4.3 ps, since the two count the port budgets from
  different reference registers.
- The first global route leaves 36 tracks of overflow on the 1066 MHz top
  and 648 on the 933 MHz top, against the routing reserves, with no gcell
  edge short of tracks. Detailed routing clears them, and sign-off's routing
  check finds no violation.
- The 933 MHz grade's levels are extracted by the layout tool in the flow,
  which differs from sign-off's extraction on long clock wires.
- Sign-off counts the extra benches for mutants and coverage but not at a
  release (``--release``), and its bench check runs the main bench alone.
  The repair benches run in CI and in ``make repair-benches``.
- The wider sweeps of the drain and the crossing ran on scratch benches that
  watch internal signals and are not in the repository; the committed
  benches check the ports only.
- A start requested just after a short clk reset, before the TAP has taken
  the reset marker, reads aborted until the first message that shows the
  test running (*Rockslide-VLSU specification*, Crossings). This comes from
  reasoning and was not simulated.
- ``make GRADE=1066 eco2-endpoints`` was not run on the new 1066 MHz top, so
  the ECO 2 endpoints in ``runs/spares-1066.rst`` describe release 1.3's.
- Sign-off's mutant check runs only the top bench, which cannot reach a
  saturated parity count; the parity log's unit bench covers that case
  alone.
- The gate-level simulations run at zero delay, and no capture is simulated.
- The top is 2.5 times its first estimate of 17,000 instances.
- The SRAM macros have only typical timing and abstract power, so the
  figures that rest on them are estimates.
