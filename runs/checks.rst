Project checks on the final layouts
===================================

The project's own scripts ran on bank-route-6 and top-eco-2, the layouts of
the second whole sign-off runs, with ``make gatesim targets flat-timing`` at
commit 5d56a9d (run checks-1). Each passed. Each was also seen to fail on its
bad inputs (``make gatesim-faults``, ``targets-selftest``,
``flat-timing-selftest``) on the layouts before these.

Flat timing
-----------

Both levels' final netlists were timed as one design, with the top's SPEF and
each bank's read with ``read_spef -path``, sign-off's 5% OCV, its uncertainty
and its memory derate, one mode and corner per session (about 30 s and
1.4 GB each).

=======  ===========  ==========  =========  ===============  ================
mode     setup at SS  hold at FF  endpoints  into banks s/h   out of banks s/h
=======  ===========  ==========  =========  ===============  ================
func     +1.7 ps      +8.1 ps     65,098     +23.9 / +56.7    +68.1 / +26.2
mbist    +1.7 ps      +8.1 ps     67,020     +23.9 / +56.7    +68.1 / +51.2
tap      +1.7 ps      +8.1 ps     64,502     +23.9 / +56.7    +68.1 / +51.2
shift    +872.8 ps    +8.1 ps     64,469     +3974.7 / +56.7  +3622.8 / +51.2
capture  +872.8 ps    +8.1 ps     64,469     +3974.7 / +56.7  +3622.8 / +51.2
=======  ===========  ==========  =========  ===============  ================

Crossing setup is the slow-corner figure and crossing hold the fast one. No
endpoint is unconstrained; the 33 unused register-port inputs
(``csr_addr[1:0]``, ``csr_wdata[31:1]``) drive nothing. The top's registers
and the banks' registers reach 451.1 and 452.9 ps of mean clock insertion at
SS, so the trees of the two levels meet within 2 ps. The flat setup figure
(+1.7 ps) lies below sign-off's hierarchical one on the earlier ECO
(+7.8 ps, top-slack-3). On an earlier layout, most of such a gap came from
the port-budget reference, which flat timing takes over the whole block's
registers; it was not traced again on this one.

Scan shift and MBIST on the final netlists
------------------------------------------

``make gatesim`` ran the routed top with its eight routed banks (about
215,000 cells) in the simulator from unknown state, with the kit's cell
models at zero delay.

::

  scan: exit 0 in 15 s, BENCH PASS
  CHAIN 0 whole 1945 flops inverting
  CHAIN 1 whole 1946 flops not inverting
  ...
  IDCODE 0a57c0db
  FIGURE mbist_cycles 10274
  MBIST_STATUS 001: done 1, fail 0, aborted 0, running 0, failing banks 00000000

All 16 chains agree with both levels' chain reports in length and inversion.
March C- passes on all 32 macros in 10,274 cycles, polled through the TAP
about every six cycles, so the figure is an upper bound (limit 11,000).

Targets
-------

``make targets`` found every target met (excerpt of
``build/targets/targets.rpt``):

::

  vlsu_bank  utilization        53% (49 to 57%)       54.8% of 7879.5 um2 core       pass
  vlsu_bank  slvt_share         at most 32%            0.9% (179 of 19571)            pass
  vlsu_bank  hold_share         under 8% of area       0.04% (15 hold cells)          pass
  vlsu       aspect             2.3 to 2.6:1           500.69 x 205.74 um, 2.43:1     pass
  vlsu       channels           at most 10 um          6.05 um in rows, 3.78 between  pass
  vlsu       slvt_share         at most 32%            23.7% (13729 of 57928)         pass
  vlsu       hold_share         under 8% of area       1.45% (1454 hold cells)        pass
  block      slvt_share         at most 32%            7.1% (15161 of 214496)         pass
  block      scan_lengths       within 2%              1945 to 1946 flops, 0.05%      pass
  block      lockup_latches     every crossing         16 of 16                       pass

Not checked by these runs: timing in the gate-level simulations (zero
delay), scan capture, and the typical corner in flat timing. In this run hold
buffers were recognized by the repair's instance names only.
