Release 1.5
===========

Release 1.5 repairs the MBIST aborted flag in both grades and lays out both
tops again. The RTL change is commit 69d1261, the layout changes d65cb3f.
Both banks are release 1.4's layouts, byte for byte.

The aborted flag
----------------

Release 1.4's TAP set aborted when a status message with the reset marker
arrived while its own record said that a start was requested or a test ran.
That record could not tell a start requested after a clk reset from one that
the reset ended, and nothing cleared it at done. Three cases failed at both
clk periods with tck at 20 ns: a start 15 to 80 ns after a short reset read
``STATUS`` 0x13 for a few tck periods (case A); the same with tck stopped
until done ended at ``MBIST_STATUS`` 12'h005 (case B); and a short reset in
the idle unit, long after a run that finished with tck stopped, set aborted
(case C).

The clk side now decides, since it sees the start and the reset in one
order. Its start synchronizer and acknowledge have no reset, so each rise of
the request is judged once, and every reset edge ORs a running test or a
rising request into a bit that the messages carry with the marker
(*Rockslide-VLSU specification*, Crossings). The TAP sets aborted on a marker
message with that bit.

``tb/tap_aborted_tb.sv`` was written from the interface and the case list,
without the RTL. Its full sweep (81 starts from 6 to 130 ns in case A, 41 in
B, 20 resets of 2 to 6 cycles over the tck phase in C) runs in
``make repair-benches`` and CI; sign-off runs a short sweep (21, 4 and 5
trials) at both tops, since it repeats the bench for every mutant under
Verilator, where the full sweep takes 170 s a period.

=====================  ==========================  ===============
run                    release 1.4's RTL           repaired RTL
=====================  ==========================  ===============
case A, 938.1 ps       BENCH FAIL, STATUS 0x13     BENCH PASS
case A, 1071.8 ps      BENCH FAIL, STATUS 0x13     BENCH PASS
case B, 938.1 ps       BENCH FAIL, 12'h005, 0x15   BENCH PASS
case B, 1071.8 ps      BENCH FAIL, 12'h005, 0x15   BENCH PASS
case C, 938.1 ps       BENCH FAIL, 12'h004, 0x11   BENCH PASS
case C, 1071.8 ps      BENCH FAIL, 12'h004, 0x11   BENCH PASS
=====================  ==========================  ===============

In the full sweep 41 starts of case A failed at 938.1 ps and 42 at
1071.8 ps (16.85 to 78.85 ns), 24 of B and all 20 of C. The twelve runs of
the main bench, the TAP status bench and release 1.4's repair benches pass on
the repaired RTL with the same figures.

Two weaknesses remain, found by reasoning and not simulated. After power-up
the clk side's bit holds what the first reset edges found until the marker
is first taken, and the TAP heeds it once a start was requested; a start in
that window, a few tck periods after the clk domain leaves its power-up
reset, can therefore read aborted. And after ``trst_n`` the TAP heeds the bit
only once it has requested a start or taken a message without the marker or
with running, so a clk reset within those few tck periods that ends a test
still running from before ``trst_n`` is not reported.

The layouts
-----------

The first layouts of the repaired RTL (top-route-16, top1066-14) closed at
their own level but left two of the project's figures short:

- Flat timing of the 933 MHz grade read -2.3 ps at SS, on the request inputs
  into the load input buffer (``ld_req_base[1]`` to
  ``u_core.u_load_input.entry[1][12]``), where the flow read +11.4 ps and
  sign-off +15.8 ps. The port budgets count from the register nearest the
  mean clock arrival. Flat timing takes the banks' registers into that mean,
  and its reference register (in ``u_bank2``) clocked 14 ps after the flow's.
- Sign-off's capture mode at FF read two inputs into the same buffer 2.5 ps
  short of hold at the 1066 MHz top. Sign-off picks the reference register at
  each corner alone, and at FF it clocked 22 ps before the one that the flow
  picks for both corners.

The timing ECO now repairs the functional inputs against tighter budgets
where a level asks for it: 15 ps of setup at the 933 MHz top, which also
repairs to 12 ps of setup, and 10 ps of hold at the 1066 MHz top. The SDC's
budgets come back before the ECO's routing and its report.

The 1066 MHz top's spares reach every cell within 27.0 um. Release 1.4's miss
came from the span search, which took the first free span of a nearer row
even where it lay far from the cluster's centre; a cluster meant for the
south-west corner went elsewhere. The search now keeps a span only where it is
nearer than the best so far, and a clock port beyond reach of every placed
spare gets a cluster there (none was needed in this layout). The banks'
clusters land where they did.

=================================  ==============  ==============  =============  =============
figure                             top-route-16    top-route-17    top1066-14     top1066-15
=================================  ==============  ==============  =============  =============
flow, setup at SS                  +11.4 ps        +22.6 ps        +2.7 ps        +2.0 ps
flow, hold at FF                   +13.5 ps        +13.0 ps        +13.8 ps       +17.4 ps
sign-off slack, setup              +15.8 ps        +28.0 ps           +3.0 ps        +3.2 ps
sign-off slack, hold               +12.5 ps        +9.8 ps            -2.5 ps        +10.0 ps
flat timing, setup at SS           -2.3 ps         +6.6 ps         +2.8 ps        +3.0 ps
flat timing, hold at FF            not run         +13.0 ps        not run        +2.4 ps
spares, farthest cell              no spares       no spares       not measured   27.0 um
=================================  ==============  ==============  =============  =============

The flow's slack of top-route-17 counts the ECO's tighter inputs out again;
its worst flat path is now the banks' ``load_index`` path, as in releases 1.0
to 1.3. Flat timing at FF was not run on the first layouts, nor the target
script on top1066-14. The flat figures here come from single sessions of
``flow/flat_timing.tcl`` in the func mode (hold also in the capture mode) on
the development build.

The release run
---------------

One ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit d65cb3f with an empty build folder (run release-10) took 5,888 s and
exited with status 2::

  SIGNOFF PASS vlsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vlsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS vlsu_bank_1066: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  ERROR mutants      0 of 1 items passed, 49 s
          error run: Yosys cannot read the RTL: Removed top 29 address bits (of 32) from memory init port vlsu.$8418 (u_core.u_return.error).
  SIGNOFF FAIL vlsu_1066 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The quoted line is only the last that Yosys wrote: its log ends in the middle
of a cleaning pass, at the same place as in an earlier release run
(release-9, stopped), where the kernel's log shows Yosys killed for memory at
11 GB while CI's dry run and a timing check ran beside it. Release-10 ran
alone, but with ``-j2`` the 933 MHz grade's checks ran beside it. The check
is open in ``signoff/pending``. Run alone afterwards on the same build
(``signoff run signoff/vlsu_1066.toml --only mutants``, run mutants1066-solo,
822 s), the check passed with 26 of 30 and 18 of 20 caught; the survivors
include the same ``u_tap.start_request_q`` mutant as at the 933 MHz top.

================================  =============  =============  ==============  ==============
figure                            vlsu_bank      vlsu           vlsu_bank_1066  vlsu_1066
================================  =============  =============  ==============  ==============
setup slack, SS                   +17.6 ps       +28.0 ps       +12.5 ps        +3.2 ps
hold slack, FF                    +10.4 ps       +9.8 ps        +9.7 ps         +10.0 ps
IR drop                           0.149%         0.813%         0.279%          0.975%
power, sustained run              7.9 mW         88.7 mW        9.2 mW          103.4 mW
synthesized cells                 17,357         41,841         17,527          42,644
placed cells                      19,571         59,506         19,664          61,312
mutants, all and control          27 of 30,      26 of 30,      27 of 30,       not run
                                  19 of 20       18 of 20       19 of 20
================================  =============  =============  ==============  ==============

The project's checks passed at both grades: flat timing +6.6 ps SS and
+13.0 ps FF (933 MHz, worst in the banks' ``load_index`` path) and +3.0 ps
and +2.4 ps (1066 MHz), with no unconstrained endpoint in any mode; scan shift
and MBIST (12'h001, then 12'h403 with the planted fault) on the routed
netlists; the reset tree; every target (``targets: all met``), with the
1066 MHz top's spares within 27.0 um and 41 clusters of 574 cells; the
scan_en check with every sink timed (8,474 at the top) and untimed with
release 1.3's constraints; the parity log's unit bench and the 1066 MHz top's
853 pins equal to the 933 MHz top's. Both banks' final DEFs equal release
1.4's. ``make handoff`` was not run. A CI dry run at commit d65cb3f passed its
21 steps in 1,059 s.

At the 933 MHz top the mutants check left a new survivor,
``u_tap.start_request_q`` stuck at 0 where the acknowledge clears it; no
better test was written in this release.

Open at release 1.5
-------------------

The README of release 1.5 listed these items as open:

- Flat timing of the 933 MHz grade reads +6.6 ps at SS where the aim is
  +10 ps, in the banks' ``load_index`` path, which the bank's layout has
  carried since release 1.0.
- The 1066 MHz grade closes with little margin: +3.2 ps of setup at the top by
  sign-off and +3.0 ps of setup and +2.4 ps of hold in flat timing.
- After power-up the clk side's ended-test record holds what the first reset
  edges found until the TAP first takes the marker, so a start requested in
  those few tck periods can read aborted. After ``trst_n`` the TAP heeds the
  record only once it has requested a start or taken a message without the
  marker or with running, so a clk reset within those few tck periods that
  ends a test still running from before ``trst_n`` reads no aborted. Both come
  from reasoning and were not simulated.
- The flow's timer counts the port budgets from one reference register for
  both corners, where sign-off takes one per corner and flat timing counts
  the banks' registers too. The ECO's tighter input budgets at each top are
  set from the gaps seen in this release's first layouts (14 ps of setup,
  22 ps of hold).
- Sign-off runs the aborted bench's short sweep (21, 4 and 5 trials) and
  counts the extra benches for mutants and coverage, but not at a release
  (``--release``); its bench check runs the main bench alone.
- The 1066 MHz top's mutants check did not run in the release run (above);
  run alone it caught 26 of 30 and 18 of 20, as at the 933 MHz top. A new survivor there,
  ``u_tap.start_request_q`` stuck at 0 where the acknowledge clears it, gets
  no better test in this release.
- The wider sweeps of release 1.4's drain and crossing repairs ran on
  scratch benches that watch internal signals and are not in the repository.
- The first global route leaves 391 tracks of overflow on the 933 MHz top and
  50 on the 1066 MHz top, against the routing reserves, with no gcell edge
  short of tracks. Detailed routing clears them.
- The 933 MHz grade's levels are extracted by the layout tool in the flow,
  which differs from sign-off's extraction on long clock wires.
- Sign-off's mutant check runs only the top bench, which cannot reach a
  saturated parity count; the parity log's unit bench covers that case alone.
- The gate-level simulations run at zero delay, and no capture is simulated.
- The top is 2.5 times its first estimate of 17,000 instances.
- The SRAM macros have only typical timing and abstract power, so the
  figures that rest on them are estimates.
