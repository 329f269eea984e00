Rockslide-VLSU integration notes
================================

The block is delivered as the hardened top ``vlsu`` with its eight bank
partitions already merged into its GDS. The core connects to it through the
ports of *Rockslide-VLSU interface*. This page lists what chip integration
needs beyond that page.

Views
-----

``make handoff`` collects the views of both levels in ``build/handoff/``.

==================================  ===============================================
file                                contents
==================================  ===============================================
``vlsu/vlsu.gds``                   the layout, banks included
``vlsu/vlsu.lef``                   abstract: outline, pins, blockages
``vlsu/vlsu_{slow,typical,fast}``   timing views (Liberty), one corner each
``vlsu/vlsu.v``                     the final netlist, without fill and taps
``vlsu/vlsu.spef``                  parasitics extracted from the final layout
``vlsu/vlsu_*.sdc``                 constraints of every mode, in ps and fF
``vlsu/scan.rst``                   scan chains and TAP, for test
``vlsu_bank/*``                     the same views of the bank partition
==================================  ===============================================

The timing views are written from constraints without port drivers, one
corner a session, so that the fast view keeps its own clock-to-output.

Parameters
----------

``TCM_BASE`` (default ``32'h2000_0000``) places the 32 KB window and must be
aligned to 32 KB. The delivered layout is built with the default. Another base
needs a new synthesis of the top, but no change to the banks.

Clocks and resets
-----------------

======  ========  ====================================================
clock   period    notes
======  ========  ====================================================
clk     1071.8    933 MHz in function and MBIST, 10 ns in scan
tck     20 ns     asynchronous to clk; tdo changes on its falling edge
======  ========  ====================================================

``rst_n`` asserts asynchronously and is released through the block's own
synchronizer, so it can come straight from the SoC reset. ``trst_n`` resets
the TAP alone. In test mode ``rst_n`` reaches the flops directly and must be
held by the tester through each capture.

Placement and power
-------------------

The block is about 501 x 206 um. The request, register, scan and TAP pins are
on the west edge with ``clk`` in the middle; load data and completions are on
the east edge. Signals use M1 to M7; M8 and M9 carry only the power mesh,
whose supply pins are the M9 straps. The grid is designed for bumps on a
50 um pitch, VDD and VSS alternating, at the positions in the sign-off
configuration's ``[power]`` table. The static IR drop budget is 1.9% for the
top and 0.5% inside a bank, 2.4% together at the sustained load and store run.

Test
----

The tester drives ``test_mode`` and ``scan_en`` and the 16 chains at 100 MHz.
MBIST is started and read through the TAP (``MBIST_CTRL`` and
``MBIST_STATUS``), and takes about 10,300 clk cycles. TCM contents are
undefined after MBIST.

Known limits of this release
----------------------------

The delivered top is not signed off. The current state, with the open items
and their figures, is in the README and in ``signoff/pending``.
