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
              the bound of 328 and listed as pending
============  ===================================================================

None of these fixes has yet been seen through a second whole run of the top.
