Release 1.6
===========

Release 1.6 repairs the MBIST aborted flag again in both grades and lays out
both tops again. The RTL changes are commits 90a9475 and 0470867, the layout
changes 5fe3198. Both banks are release 1.5's layouts, byte for byte.

The aborted flag
----------------

Release 1.5's TAP set aborted on any status message with the reset marker and
the ended-test bit, whenever that message was loaded, and cleared it only on a
message with running. A message loaded before the clk side took a new start
was therefore judged as if it came after it. Three cases failed at both clk
periods (tck 20 ns), each after a clk reset of 2 to 6 periods had ended a
running test:

- D: a new start 400 cycles later with tck stopped from the update until done
  ended at ``MBIST_STATUS`` 12'h005 and ``STATUS`` 0x15;
- E: the same with the new start 6 to 130 ns after the release;
- F: with tck running, ``STATUS`` read 0x13 again 25 to 92 cycles after the
  update for starts 30 to 86 ns after the release.

The clk side now copies its start acknowledge into every status message. The
TAP raises a request only once a message has shown the acknowledge low, holds
it until a message carries it, and skips the messages taken in between. The
update clears done, fail, the bank flags and aborted at once, and a start
clears the clk side's ended-test bit, so only a reset after the start sets
aborted for it (*Rockslide-VLSU specification*, Crossings; the rule and its
remaining limit after ``trst_n`` are in *Rockslide-VLSU interface*,
Registers).

Cases D, E and F were added to ``tb/tap_aborted_tb.sv`` from the interface and
the case list, without the RTL. A fourth, case G, requests a start during a
300-cycle clk reset and a second one 5 to 15 tck periods later, just after the
release, with and without the reset. On the first version of the repair
(commit 90a9475) G failed where the second update came while the first
request still waited for its acknowledge: the TAP merged it into a request
that the clk side had judged as ended by the reset, so no test ran and aborted
came back. Such an update now stays pending and raises a request of its own
(commit 0470867).

=====================  ============================  =============================  ===============
run                    release 1.5's RTL             commit 90a9475                 release 1.6
=====================  ============================  =============================  ===============
case D, both periods   20 of 20 trials fail          pass                           pass
case E, both periods   161 of 161 fail               pass                           pass
case F, 938.1 ps       144 of 161 fail               pass                           pass
case F, 1071.8 ps      145 of 161 fail               pass                           pass
case G, 938.1 ps       88 of 99 fail                 8 of 99 fail                   pass
case G, 1071.8 ps      88 of 99 fail                 6 of 99 fail                   pass
=====================  ============================  =============================  ===============

Cases A to C, the main bench (MBIST 10,273 cycles at 1071.8 ps, unchanged),
the TAP status bench and the earlier repair benches pass on release 1.6's RTL.
``make repair-benches-selftest`` applies each earlier release's RTL as a
patch and sees every run of the next release's repair benches fail there. The
reset check no longer counts the start acknowledge among the controls, since
it now travels in the status message, which stays unknown while ``trst_n``
holds the TAP.

The layouts
-----------

Both tops were laid out again from the repaired RTL. The first layouts met
their own timing but missed on the request inputs into the input buffers,
where hold buffers from the tree and routing stages sat on setup paths:

- At 933 MHz (top-route-18) the ECO's setup repair stopped 12.5 ps short of
  its margin, and flat timing read -16.5 ps at SS on ``st_req_base[28]`` into
  ``u_core.u_store_input.entry[0][2]``. The path carried two hold buffers,
  74 ps at SS, with 43 ps of hold through them at FF. Letting the ECO spend
  20% of area for 1% of the period gained nothing (top-route-19).
- At 1066 MHz (top1066-16) ``st_req_offset[46]`` into
  ``u_core.u_store_input.entry[1][54]`` stayed 5.8 ps short of hold at FF.
  The hold repair had buffered the last three cells of the path, which also
  carry a path from ``st_req_mode`` with 24 ps of setup, and stopped, while
  the input's own branch into the adder had 169 ps of setup to spare.

The ECO now takes every hold buffer off a path short of its setup margin
where the hold slack less the buffer's own delay at FF keeps the hold margin,
before its setup repair and again after its hold repair, and gives a buffer
that hold still needs its LVT or SLVT twin where that keeps the margin and
raises setup. At 933 MHz that removed 215 buffers and closed the top. At
1066 MHz, where the input registers clock early at SS and late at FF against
the reference register, it removed 844 and swapped 493, but sign-off then
read the inputs into the load input buffer at -9.7 ps where the flow read
+2.1 ps (top1066-18): its reference at SS clocked 12 ps after the flow's. The
1066 MHz ECO therefore repairs the inputs' setup 12 ps tighter, may put a hold
buffer on the earliest pin of a path with setup to spare (two in the final
layout), and upsizes the gates along the last paths short of the margin (130
gates; ``st_req_ready`` went from -1.6 to +53.9 ps in the ECO's view).
Tightening the inputs by 20 ps instead, with 100 paths upsized, took the
accept pointer to -6.4 ps (top1066-20) and was not kept.

=================================  ==============  ==============  ==============  ==============
figure                             top-route-18    top-route-21    top1066-16      top1066-19
=================================  ==============  ==============  ==============  ==============
flow, setup at SS                  +1.7 ps         +26.9 ps        +0.2 ps         +0.9 ps
flow, hold at FF                   +1.8 ps         +13.0 ps        -5.8 ps         +17.7 ps
sign-off slack, setup              not run         +23.8 ps        not run         +0.5 ps
sign-off slack, hold               not run         +12.5 ps        not run         +17.7 ps
flat timing, setup at SS           -16.5 ps        +6.6 ps         not run         +0.9 ps
flat timing, hold at FF            +12.5 ps        +13.0 ps        not run         +9.7 ps
=================================  ==============  ==============  ==============  ==============

The flow's figures count the ECO's tighter inputs out again. The worst flat
path at 933 MHz is again the banks' ``load_index`` path into ``wq_count``, and
at 1066 MHz the accept pointer's path from the store input buffer's read slot.

The sign-off figures of top-route-21 are those of its rebuild in run
release-11 (top-signoff-6). Those of top1066-19 come from ``signoff run
signoff/vlsu_1066.toml --only slack`` on the development build, and equal the
release run's.

The release run
---------------

One ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 5fe3198 with an empty build folder (run release-11) took 7,917 s and
exited with status 2::

  SIGNOFF PASS vlsu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vlsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS vlsu_bank_1066: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  ERROR mutants      0 of 1 items passed, 92 s
          error run: Yosys cannot read the RTL: Removed top 29 address bits (of 32) from memory init port vlsu.$8418 (u_core.u_return.error).
  ERROR power        0 of 1 items passed, 1029 s
          error run: the parasitics do not fit the layout (instance clock_sink_u_core.u_store_input.payload_port\[47\]$_DFF_P_32312:A not found)
  FAIL  parasitics   0 of 3 items passed, 1236 s
          fail SS: 2 of 63331 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_62_clk, clock_sink_u_core.u_store_input.payload_port_47_$_DFF_P_32210
  SIGNOFF FAIL vlsu_1066 (not signed off): 25 passed; failed: mutants, power, ir, parasitics; not applicable: frozen, antenna, rebuilt, faults, record

The parasitics, power and IR checks failed on one cause in the flow. The clock
tree stage puts a buffer beside each clock pin far from its driver and named
it after the register. For the bus register
``u_core.u_store_input.payload_port[47]`` the layout tool escaped the brackets
in the instance's name but replaced them in the net's, and sign-off could not
join the two. The 933 MHz top has no such buffers. Commit
89c3588 gives the buffers plain names; the layout is otherwise the same (the
1066 MHz top's flow figures are unchanged at +0.9 and +17.7 ps), but no whole
sign-off has run on it. On the development build at that commit,
``signoff run signoff/vlsu_1066.toml --only parasitics,power,ir`` (run
fix1066-1) found nothing to fail in the three checks but their own pending
rows, with an IR drop of 0.872%; the rows stay until a whole run passes.

The mutants check stopped as it did in release 1.5's run, at the same place
in the synthesis step's log. This time the memory log, sampled every 30 s,
showed under 13 GB of the machine's 47 GB in use around it, so the stop is
not the memory shortage seen in release-9. Run alone on the release run's
build afterwards (run mutants1066-solo-2, 968 s), the check passed with 26 of
30 and 18 of 20 caught. Both the check and its synthesis step are sign-off's
own; the item is listed with a 'tool:' reason in ``signoff/pending``, and
CI's mutants step (the same check on the 933 MHz grade's sources) stands in.

================================  =============  =============  ==============  ==============
figure                            vlsu_bank      vlsu           vlsu_bank_1066  vlsu_1066
================================  =============  =============  ==============  ==============
setup slack, SS                   +17.6 ps       +23.8 ps       +12.5 ps        +0.5 ps
hold slack, FF                    +10.4 ps       +12.5 ps       +9.7 ps         +17.7 ps
IR drop                           0.149%         0.810%         0.279%          no verdict
power, sustained run              7.9 mW         88.3 mW        9.2 mW          no verdict
synthesized cells                 17,357         42,069         17,527          42,709
placed cells                      19,571         57,997         19,664          62,750
mutants, all and control          27 of 30,      26 of 30,      27 of 30,       no verdict;
                                  19 of 20       18 of 20       19 of 20        alone 26, 18
================================  =============  =============  ==============  ==============

The project's checks passed at both grades: flat timing +6.6 ps SS and
+13.0 ps FF (933 MHz, worst in the banks' ``load_index`` path) and +0.9 ps
and +9.7 ps (1066 MHz, the accept pointer and inside the banks), with no
unconstrained endpoint in any mode; scan shift and MBIST (12'h001, then
12'h403 with the planted fault) on the routed netlists; the reset tree; every
target (``targets: all met``), with the 1066 MHz top's spares within 27.3 um
and 42 clusters of 588 cells; the scan_en check with every sink timed (8,475
at the top) and untimed with release 1.3's constraints; the parity log's unit
bench and the 1066 MHz top's 853 pins equal to the 933 MHz top's. Both banks'
final DEFs equal release 1.5's. ``make handoff`` was not run. A CI dry run at
commit 5fe3198 passed its 21 steps in 1,285 s.

At both tops the mutants check left a new survivor in the TAP,
``u_tap.message_current`` stuck at 0 where it arms the ended-test bit; no
better test was written in this release.
