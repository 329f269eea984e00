Functional ECO 1
================

From release 1.1 ``PARITY_ADDR`` keeps the byte address of the first load
word with a parity error since ``PARITY_COUNT`` was last cleared, where
release 1.0 kept the last (*Rockslide-VLSU interface*, Parity log). The RTL
change is ``eco/eco1/rtl.patch``. The address register of ``vlsu_csr`` now
loads only while the count is 0 and not at an edge where a write clears the
count. Nothing else changes, so the ECO touches the fan-in of the 32
registers ``u_csr.parity_addr_q[31:0]`` and no other register.

How it is built
---------------

``make eco1`` copies ``rtl/`` and ``tb/`` to ``build/vlsu_eco1/src``, applies
the patches of ``eco/eco1``, and synthesizes the patched top with the
release's script, settings and bank view (41,959 cells against the release's
42,350; the netlist is used only for its cones, so the difference elsewhere
does not reach the layout). ``scripts/eco_cone.py`` walks back from the D pin
of each register in ``eco/eco1/registers.txt`` through the synthesized
netlist to registers, macros and ports, which gives 54 cells and 109 nets at
the cone boundary: 32 OAI22 (the load multiplexers), and 22 gates that form
the new enable (the count-is-zero tree and the clear term).

``flow/functional_eco.tcl`` then works on the released top's final
database, which make rebuilds from the frozen sources first (run
top-route-15, reproduced exactly). It takes the fill out, creates the new
cells and nets with the prefix ``eco1_``, moves the registers' D pins to
them, and removes the old cones, which are then driven by nothing. Each new
cell is placed at the mean of the cells it connects to, and detailed
placement moves only new cells, with every other instance locked. Only the
nets that were touched lose their wires, and incremental global and
detailed routing connect them again. The release's own timing-repair and
finishing scripts follow on the ECO's folder.

Run eco1-route-1
----------------

The first run of the ECO, in the working build, gave these figures. The
release runs (release-2 and release-3) repeated it with a byte-identical
final DEF.

::

  Start: 63466 cells
  ECO: 54 cells added, 58 removed
  [WARNING DPL-9537] On the routed layout 13 cell(s) moved over 12 rows, eco1__57626_ by 5.4 um
  ECO: 165 nets to route again
  [INFO DRT-0199]   Number of violations = 0.
  [INFO RSZ-0034] Found 4 slew violations.
  [INFO RSZ-0038] Inserted 6 buffers in 4 nets.
  [INFO RSZ-0032] Inserted 11 hold buffers.
  slow  setup WNS     12.0 TNS        0.0   hold WNS     29.7 TNS        0.0 ps
  fast  setup WNS    239.6 TNS        0.0   hold WNS     12.3 TNS        0.0 ps

The 58 removed cells are the old cones of the 32 registers: 32 OAI22, the
NAND2 of the old enable, and 20 inverters, one BUFx4 and four hold buffers
that release 1.0's setup and hold repairs had put on those cones. They are
listed with their registers in ``reports/functional_eco_removed.tsv`` and
named, with this reason, under ``[frozen] except`` in the ECO's sign-off
configuration. The 13 cells that detailed placement moved are new ones; no
cell of the start moved. The slew repair buffered four nets, two new nets of
the cones and two of their inputs (outputs of
``u_core.u_return.parity_address`` registers, which now also drive new
cells), and the hold repair added 11 buffers, recorded in
``reports/hold_cells_eco.tsv``.

Sign-off
--------

The ECO's configuration (``signoff/vlsu_eco1.toml``) includes the top's
locked limits and shared settings unchanged. Its ``[frozen]`` table starts
from the rebuilt release database and keeps ports, clock tree, placement,
pins, pin order and outline. Its own goals were committed before the first
ECO run and have not been changed:

=================  ======  ========  ============================================
figure             goal    measured  note
=================  ======  ========  ============================================
cells_added        <= 90   71        54 of the cones, 6 slew buffers, 11 hold
cells_removed      <= 60   58        the old cones, listed under ``except``
cells_resized      <= 20   4         resized by the repairs
cells_moved        0       0
nets_rerouted      <= 400  392       the cones' nets and their neighbours
=================  ======  ========  ============================================

The first sign-off of the ECO (eco1-signoff-1) ran in two parts on the
working build, before the release run: every check but the function group
(24 passed; goals reported only the bench figures that part did not
measure), then design, bench, coverage, gate simulation and mutants (5
passed, mutants 27 of 30 and 17 of 20, as at release 1.0). The whole run of
the release is recorded in *runs: Release 1.1*.

Before and after, both from whole sign-off runs (release 1.0: top-signoff-3;
the ECO: eco1-signoff-3 of release 1.1, whose figures equal those of
eco1-signoff-1), worst over modes:

===========================  ===========  ===========
figure                       release 1.0  ECO 1
===========================  ===========  ===========
setup slack, SS              +20.9 ps     +20.4 ps
hold slack, FF               +12.0 ps     +12.0 ps
static IR drop               0.83%        0.83%
power, workload run          88.24 mW     88.25 mW
standard cells, final        58,675       58,688
standard cell area           8,247.6 um2  8,249.3 um2
die area                     105,715 um2  105,715 um2
wire length                  864,136 um   866,532 um
===========================  ===========  ===========

The standard cells are those of the final netlist, without fill, taps and
decaps. The layout's flow figures moved from +12.9 to +12.0 ps setup at SS, and
stayed at +12.3 ps hold at FF. The project's checks on the ECO's layout
(flat timing, gate-level scan and MBIST, targets, reset structure) gave the
same figures as release 1.0, flat timing +6.6 ps at SS and +12.3 ps at FF.

Tests
-----

``eco/eco1/bench.patch`` changes the top bench's parity run to expect the
first error's address after every later error. It then sweeps a write to
``PARITY_COUNT`` against a bad load over 14 delays, from count 0 and from
count 1 or 2, sorts each try by the edges seen at the ports (the error is
logged at M + 1 and the write takes effect at A - 1), and checks each try
against the interface's table. Each half hit the same edge once, and the run
fails if either half misses any of before, same edge and after. The same
patch adds ``tb/vlsu_csr_tb.sv``, a bench of the register file alone, which
raises an error on every edge with a new address for 2^32 cycles, so that
the count saturates, and checks count and address through the register
port on the way, at saturation, and when a write meets an error there. It
takes about six minutes and runs in ``make checks`` and in CI.

``make eco1-bench-selftest`` applies the bench patch to the released RTL.
The parity run fails there (10 ``PARITY_ADDR`` errors before the bench
stops) and so does the unit bench (19 errors, every case that keeps the
address). On the patched RTL both pass, and the unit bench reports 3
same-edge tries, 6 before and 4 after.

What is not covered
-------------------

- Sign-off's bench, coverage and mutant checks run the top bench only. An
  RTL change that took the address at saturation passes the top bench and
  is caught only by the unit bench, which sign-off does not run.
- The removed cells are excepted by instance name. A rebuild of release 1.0
  that named its cells otherwise would fail the frozen check until the list
  is written again from ``reports/functional_eco_removed.tsv``.
- 392 nets rerouted is close to the goal of 400. The count includes nets
  whose wires the router moved to make room, which the script does not
  choose.
