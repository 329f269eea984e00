Repairs of release 1.4
======================

Release 1.4 repairs three defects of the RTL that both grades shipped in
release 1.3 and times ``scan_en`` in sign-off. The RTL changes are in commit
642989c, the constraints in 6e8abab. Both grades are laid out again from
synthesis: the RTL change reaches the top of each grade, and the 933 MHz grade
now ships a new top in place of ECO 1's.

The tests
---------

Each repair has a bench of its own, written from the interface and run by
sign-off at both tops (the specification lists them). ``make
repair-benches-selftest`` runs them on release 1.3's RTL, where every run
must fail:

==========================  =======================  ================================
run                         release 1.3's RTL        repaired RTL
==========================  =======================  ================================
``mbist_flush_tb`` store    BENCH FAIL, 5 errors     BENCH PASS
``mbist_flush_tb`` load     BENCH FAIL, 3 errors     BENCH PASS
``status_reset_tb`` 938.1   BENCH FAIL, 5 errors     BENCH PASS
``status_reset_tb`` 1071.8  BENCH FAIL, 5 errors     BENCH PASS
``seg_fault_tb``            BENCH FAIL, 4 errors     BENCH PASS
==========================  =======================  ================================

On release 1.3's RTL the store run reads the ready high two cycles after
``req_flush`` while MBIST is not done, and then no byte of the restarted store
in the younger load. The sweep reads ``MBIST_STATUS`` 000 and ``STATUS``
0x01 after resets released 1.75 to 4.75 ns before a rising tck edge. The seg
store run reads element 2 for 18 (and 22 and 60 for eew 1 and 0).

Wider sweeps were run on scratch benches that also watch internal signals,
and are not in the repository:

- The drain: 292 cases (``req_flush`` 0 to 10 cycles after the hold, beat
  offsets 0 to 5, capture delays 0 to 30, both periods). 165 failed on
  release 1.3's RTL and none on the repaired one. One more case of the same
  cause was found and is covered by the repair: a beat offered at the first
  edge after the hold in an idle unit was taken as the run started.
- The crossing: about 9,000 cases at each clk period (two-cycle resets every
  0.25 ns over 12 tck periods from six start offsets, reset lengths from none
  to 400 cycles, starts at the edge of a take, ``trst_n`` during a test, tck
  at 58 ns). Release 1.3's RTL missed aborted 103 times at 1071.8 ps and 86
  at 938.1 ps in the first set, and changed its holding register within
  1.5 ns of a TAP capture 724 times; the repaired crossing missed none and
  kept the register stable for at least 57 ns before every capture.

The main bench's twelve runs and the TAP status bench pass on the repaired
RTL with the same figures, but for one: an MBIST start in an idle unit now
starts its run three cycles later, so ``mbist_cycles`` reads 10,276 at
938.1 ps (10,271 before) and 10,273 at 1071.8 ps, as before.

scan_en
-------

The capture mode now leaves ``scan_en`` free with 0 to 5 ns of input delay.
``make scan-en`` walks the scan-enable tree from the port and needs every
sink timed at SS and FF:

====================  ===========  ==================  ==============
level                 sinks        worst setup, hold   release 1.3's
                                                       constraints
====================  ===========  ==================  ==============
933 MHz bank, final   2,838        +4,539, +34.3 ps    all untimed
933 MHz top, final    8,472        +3,338, +158.0 ps   all untimed
====================  ===========  ==================  ==============

The bank's sinks are its 2,834 scan flops and the four macro clock gates'
test enables; the top's are its 8,464 scan flops and the eight banks'
``scan_en`` pins. Both banks, laid out again with the new constraints, came
out byte for byte as in release 1.3 (the layout's own mode did not change),
and sign-off's slack, electrical, sdc, constrained, exceptions and clocks
checks passed on them with release 1.3's figures (+17.6 and +10.4 ps, +12.5
and +9.7 ps).

Closing the 1066 MHz top
------------------------

The 933 MHz top closed on its first layout of the repaired RTL. The flow read
-1.0 ps after its ECO with the place-and-route tool's extraction, which reads
long clock wires pessimistically in this grade; sign-off read +16.4 ps of
setup and +8.1 ps of hold on a development layout of the same settings.

The 1066 MHz top did not. Every miss was on the accept pointer's path from
the store input buffer's read slot, 250 um from the west region into the
south strip, and on the load input buffer's ready from ``st_req_valid``. The
launch and capture branches of the tree split 107 ps from the port, and the
5% derate on the rest of the 475 ps tree costs such a path about 45 ps.

=========================  ============  ============  ============  ============
figure                     top1066-10    top1066-11    top1066-12    top1066-13
=========================  ============  ============  ============  ============
change                     none          area 20       and margin    area 20 and
                                                       30 ps at      clock delay
                                                       placement     in the ECO
setup after placement      -31.8 ps      -1.8 ps       -13.5 ps      -1.8 ps
setup after the tree       -26.8 ps      -29.6 ps      -31.0 ps      -29.6 ps
setup, extracted routes    -49.7 ps      -9.4 ps       -41.4 ps      -9.4 ps
setup after the ECO        -27.0 ps      -3.2 ps       -34.6 ps      -3.2 ps
setup, sign-off            not run       -2.6 ps       not run       see release
=========================  ============  ============  ============  ============

- top1066-11: the place-and-route tool's repairs had stopped with 23,000 um2
  of the core free, because each further step was priced above its gain. The
  level now lets them spend up to 20% of area for 1% of the period. Sign-off
  then read four endpoints short, the accept pointer's registers, by 1.2 to
  2.6 ps, and the load input's ready at +5.4 ps.
- top1066-12: a setup margin of 30 ps for the placement repairs, against the
  tree's skew, gave a worse placement and was dropped.
- Skew on purpose in the tree builder was tried on top1066-11's placement.
  With 40 ps of useful skew under the 30 ps skew bound the builder kept the
  tree as before (-29.6 ps after it). With the bound at 65 ps it found
  nothing to gain by skew within 10 ps, and read -31.0 ps after the tree and
  -24.4 ps after routing. The run was stopped there and the change dropped.
- top1066-13: the ECO gave the accept pointer's four registers a clock buffer
  of their own (setup -2.8 to +23.2 ps, launched paths 33.8 ps or more to
  spare, hold 30.5 ps or more, 40.8 ps after the mean arrival against
  sign-off's 46.9 ps for registers on port paths). It took back the one it
  tried on the load input's ready, whose hold would have fallen to 14.7 ps.
  The flow's timer reads that register at -3.2 ps, sign-off at +5.4 ps, as
  the two count the port budgets from different reference registers.

The figures of the layouts that ship are in ``runs/release-1.4.rst``.
