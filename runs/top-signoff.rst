First sign-off of the top
=========================

Run top-signoff-1 was a whole ``signoff run signoff/vlsu.toml`` on run
top-route-2, the top's first pass to GDS. It was stopped after 22 checks,
once the flow fixes below made its layout obsolete; routing, clocks, sdc,
constrained, exceptions, levels, goals and record did not report.

::

  PASS  lock, size, design, placement, lvs, grid, macros, power, parasitics,
        corners, drc, ir
  FAIL  structure    33 unread inputs not listed: csr_addr[0], csr_addr[1],
                     csr_wdata[10] ... (csr_wdata[31:1])
  FAIL  bench        run/test=order: seg4 and store mix of 320 beats a port
                     took 548 cycles
  FAIL  gatesim      synth/test=order and final/test=order, the same miss
  FAIL  equiv, rtl   16 of 1952 macro inputs differ: u_bank7/scan_in[0] ...
  FAIL  crossings    11 crossings with no [[crossing]] entry:
                     u_mbist.message_done_q (clk) to u_tap.done_q (tck) ...
  FAIL  electrical   2 ports meet logic with no buffer: req_flush,
                     st_req_base[21]
  FAIL  slack        setup/func/SS -0.6204 ns, scan_in[15] to
                     u_core.u_return.ld_rsp_data[126]/SI; 2263 endpoints miss
                     output_setup/func/SS -0.84026 ns, u_bank7/scan_out[1]
                     to scan_out[15]
                     hold/func/FF -0.007744 ns, ld_req_offset[43] to
                     u_core.u_load_input.entry[0][51]/D
  ERROR coverage, mutants   run test=order does not pass with no mutant on

The static IR drop passed at the bumps' 480 feed points, and DRC found nothing
beyond the stock blocks' rules on 215 of 1,071 windows.

What followed from each:

============  ===================================================================
check         fix
============  ===================================================================
structure     the register map ignores those bits by design; listed under
              ``[[allow]]`` with the reason
equiv, rtl    the stitcher drives the banks' ``scan_in`` from the lockup
              latches; the bank pins are listed as rewired under ``[[inserted]]``
crossings     the configuration named the status message by an older register
              name; it now names ``u_mbist.message_*``, qualified
slack (scan)  outside the scan modes ``scan_en`` is held at 0, so setup from
              ``scan_in`` and to ``scan_out`` is false there; hold stays
slack, hold   the flow's fixes in top-route-3 (extraction-based estimates,
              no crosstalk buffering, completion registers at the east edge)
bench         the hazard compare now covers all 20 store-queue entries and a
              commit bug it exposed is fixed: 548 to 358 cycles, still over
              the bound of 328 and listed as pending (320 cycles at release 1.0)
============  ===================================================================

Run top-signoff-2 below is the first whole run of the top with these fixes.

Run top-signoff-2
-----------------

The second whole run of the top (``signoff run signoff/vlsu.toml --record``
at commit b8fadd3, on top-eco-2 with the banks of bank-route-6) ran every
check in 103 minutes on a loaded machine. 24 checks pass, among them slack
(120 of 120 items), electrical (31 of 31), clocks, power, ir, drc, lvs,
routing, gatesim and bench. It failed three and left two open:

::

  ERROR rtl          0 of 1 items passed, 107 s
  ERROR equiv        0 of 1 items passed, 107 s
          run [[inserted]] ports: u_bank*/scan_in* matches no port of the final netlist
  FAIL  crossings    16 of 17 items passed, 1515 s
          fail reset/rst_n: in mode mbist, rst_n to u_core.core_drained: stage 1 of 2 (u_core.core_drained) must feed one flip-flop of its own clock and nothing else, and feeds nothing, ...
  OPEN  mutants      1 of 2 items passed, 5641 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL vlsu (not signed off): 24 passed; failed: equiv, rtl, crossings; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===============
figure                      top-signoff-2
==========================  ===============
setup slack, all modes      +3.8 ps (SS)
hold slack, all modes       +6.2 ps (FF)
clock slew, skew            51.1 ps, 65.5 ps
port skew                   28.8 ps
clock latency               460 ps
power at the sustained run  88.9 mW
IR drop                     0.84% (share 1.9%)
placed cells                57,928 (73.4% of the core)
==========================  ===============

The fix for equiv and rtl from the first run was wrong: ``[[inserted]]``
names ports, and the banks' scan inputs are instance pins. They are now held
at 0 for the functional comparison instead, since a bank reads them only
while ``scan_en`` shifts. The crossing check takes the MBIST hold register
and the core's drained flag for a synchronizer's first stage in the mbist
and tap modes, which rst_n reaches only through the synchronizer's
asynchronous clear; func passes on the same netlist. The row was entered in
``signoff/pending`` with a reason starting 'tool:', and ``make reset-tree``
stood in for it until the trace below. The mutants ran on the bench of that
commit (24 of 30); the extended bench catches 27 (top-mutants-2). Levels
stayed open while the bank's mutants were one short.

With the banks' scan inputs held, ``signoff run signoff/vlsu.toml --only
equiv,rtl`` on the same layout (run top-equiv-3) passes both checks:

::

  PASS  equiv        6 of 6 items passed, 98 s
          note: compared only with scan_en = 0, u_bank*/scan_in[0] = 0, u_bank*/scan_in[1] = 0
  PASS  rtl          6 of 6 items passed, 203 s

The reset crossing traced (run top-crossings-4)
-----------------------------------------------

The crossing check failed ``reset/rst_n`` in the mbist and tap modes only, so
we traced the path by static timing on the final netlist of top-eco-2, with
the mbist mode's case analysis and with the synchronizer's two flops taken out
of the timing graph. ``rst_n`` still reached 843 endpoints in every mode,
among them ``u_core.core_drained`` and ``u_mbist.hold_q``:

::

  rst_n (in)
  input26007/Y     BUFx2_ASAP7_75t_R     input buffer
  rebuffer13266/Y  INVx4_ASAP7_75t_SL
  rebuffer71/Y     INVx6_ASAP7_75t_SL
  rebuffer72/Y     INVx3_ASAP7_75t_SL    ~rst_n
  _41776_/Y        OA222x2_ASAP7_75t_SL  pin C1, the synchronizer's output mux
  rebuffer9278/Y   INVx3_ASAP7_75t_SL    rst_sync_n, into the reset tree
  ...
  _74582_/Y        AND2x2_ASAP7_75t_R
  u_core.core_drained$_DFF_P_/D

Synthesis had mapped the synchronizer's output mux (``test_mode ? rst_n :
released``) to one OA222 with the terms ``(~rst_n | ~test_mode)``,
``(~released | test_mode)`` and the consensus term ``(~rst_n | ~released)``.
``test_mode = 0`` makes the first term 1 but leaves the consensus term open,
so the raw reset reached every reset register beside the synchronizer. With
pin C1 tied high in a copy of that layout, static timing from ``rst_n``
reaches only the two clears and the blocked gate, and sign-off's crossing
check passes:

::

  PASS  crossings    17 of 17 items passed, 241 s
          note: nothing fails under the pending row vlsu:crossings:reset/rst_n in signoff 1.6d: remove the row if its fault is mended

The check was right, and the 'tool:' row is removed. The synchronizer now has
no output mux: in test mode its two flops follow ``rst_n`` through their own
asynchronous clear and set. ``make reset-tree`` now also requires that the
gate on the set pins drive nothing else, and it fails the netlist of
top-eco-2:

::

  FAULT rst_n reaches _41780_/B, _41803_/B, _41810_/B, _42016_/B and 231 more through _41776_ (OA222x2_ASAP7_75t_SL)
  reset tree: FAIL
