Rockslide-VLSU scan and TAP
===========================

Rockslide-VLSU has 16 full-scan chains for the tester and an IEEE 1149.1 TAP
that starts and reads MBIST. Every clk-domain flop, in the banks and at the
top, is an ASAP7 SDFH scan flop with a synchronous reset, except the TAP's
flops and the reset synchronizer's. The spare flops of the 1066 MHz grade
(DFFHQNx1, D tied low, output open) are not scanned either, so the chains
are the same length in both grades. Each chain holds one of the sixteen bank
segments and a sixteenth of the top's scan flops. Scan shift and capture run
at 100 MHz with ``test_mode`` at 1.

Ports
-----

=============  ===  =====  ================================================
port           dir  width  use in test
=============  ===  =====  ================================================
``clk``        in   1      shift and capture clock, 100 MHz
``rst_n``      in   1      reaches the flops directly while ``test_mode`` is 1
``test_mode``  in   1      1 through a whole test; passes ``rst_n``
                           through the reset synchronizer at once
``scan_en``    in   1      1 to shift, 0 to capture
``scan_in``    in   16     chain inputs, bit c starts chain c
``scan_out``   out  16     chain outputs, bit c ends chain c
``tck``        in   1      TAP clock, 50 MHz, asynchronous to ``clk``
``trst_n``     in   1      TAP reset, active low, asynchronous
``tms``        in   1      TAP mode select
``tdi``        in   1      TAP data in
``tdo``        out  1      TAP data out, changes on the falling edge of ``tck``
=============  ===  =====  ================================================

All scan and TAP ports are on the west edge. In shift and capture each
non-TAP port other than ``test_mode`` and ``scan_en`` has a budget of 5 ns
against the 100 MHz clock, and the TAP pins have half of the 20 ns ``tck``
period. The two test controls are timed as described under Scan enable.

Test settings
-------------

The tester drives ``clk`` itself at 100 MHz (10 ns) for both shift and
capture. ``test_mode`` stays at 1 from the first shift to the last capture.

=============  ==========  ==========  ============================================
pin            shift       capture     notes
=============  ==========  ==========  ============================================
``test_mode``  1           1           passes ``rst_n`` through the reset
                                       synchronizer's clear and set
``scan_en``    1           0           0 selects the functional data at every
                                       flop, and its switches are timed (see
                                       Scan enable)
``rst_n``      1           held        reaches every flop's synchronous reset
                                       directly, so it must be stable through the
                                       capture pulse (1 captures functional
                                       data, 0 the reset values)
``clk``        10 ns       10 ns       one pulse for each capture
``trst_n``     0           0           as in the shift simulation; keeps the TAP,
                                       which is not scanned, in Test-Logic-Reset
=============  ==========  ==========  ============================================

Chains
------

Chain c goes with segment k of bank b, where c = 2b + k. From ``scan_in[c]``
it runs through its share of the top's flops, then through the lockup latch
``scan_lockup_c`` into the bank's pin ``scan_in[k]``, through the bank's
segment and from the bank's ``scan_out[k]`` straight to ``scan_out[c]``. The
return from the bank to the port holds no flop and no latch, only the
repeaters of a long wire.

Synthesis wires each ``scan_in`` and ``scan_out`` port directly to its bank
pin. The stitcher, which runs after the first global placement, breaks the
connection between ``scan_in[c]`` and the bank and puts the top's flops and
the latch in between. The lengths below are those of the final layout (run
top-route-15), with 8,459 scan flops at the top.

=====  ============  =========  ================  ======
chain  bank segment  top flops  lockup latch      length
=====  ============  =========  ================  ======
0      u_bank0, 0    528        scan_lockup_0     1,945
1      u_bank0, 1    529        scan_lockup_1     1,946
2      u_bank1, 0    529        scan_lockup_2     1,946
3      u_bank1, 1    528        scan_lockup_3     1,945
4      u_bank2, 0    529        scan_lockup_4     1,946
5      u_bank2, 1    529        scan_lockup_5     1,946
6      u_bank3, 0    528        scan_lockup_6     1,945
7      u_bank3, 1    529        scan_lockup_7     1,946
8      u_bank4, 0    529        scan_lockup_8     1,946
9      u_bank4, 1    528        scan_lockup_9     1,945
10     u_bank5, 0    529        scan_lockup_10    1,946
11     u_bank5, 1    529        scan_lockup_11    1,946
12     u_bank6, 0    528        scan_lockup_12    1,945
13     u_bank6, 1    529        scan_lockup_13    1,946
14     u_bank7, 0    529        scan_lockup_14    1,946
15     u_bank7, 1    529        scan_lockup_15    1,946
=====  ============  =========  ================  ======

Every bank segment has 1,417 flops, and the top's 8,459 flops divide into
shares of 528 and 529, so the chains differ by one flop, against the 2%
spread allowed. The length counts
scan flops only. The latch adds no shift cycle, since it is open during the
low half of each cycle.

Why the top's flops come first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the top a latch can only take the top's clock. Placed where the top's
flops launch into a bank, the latch is clocked with the flops that launch
into it, so its own hold check stays within the top's tree, and the bank
captures the data half a cycle later. A chain run the other way would cross
from a bank's tree into the top's, and a latch there would be clocked by the
capturing side, where it does nothing for hold. With the top's flops first no
path crosses in that direction, and each chain has one crossing.

Order
~~~~~

The order follows the placement. The top's scan flops are sorted by height,
and the lower half goes to the chains of the south row of banks (chains 0 to
7), the upper half to those of the north row (8 to 15). Within a half they
are sorted west to east and cut into eight equal shares, which go to the
segments in the order of their bank pins, west to east. The south chains
therefore take the west region, the south strip and the east region, and the
north chains the north strip and the corners of the regions beside it.

Within a share the flops are threaded in bands 5 um wide, alternately up and
down. The first band is the one farthest from the bank's ``scan_in`` pin, and
the last ends nearest it, so the share finishes beside its lockup latch.

Inside a bank the 2,834 scan flops are cut into a west and an east half of
1,417, each threaded in 5 um bands from west to east. Segment k runs from pin
``scan_in[k]`` to ``scan_out[k]``, and a buffer drives ``scan_out[k]`` from
its last flop.

The stitcher writes each chain flop by flop, with the place of each flop, to
``reports/scan_chains.rpt`` in the level's build folder. Each placement makes
a new order, so pattern files must be made from the report of the layout that
is handed over. The top's report names the lockup latch and the bank segment
at the end of each chain, and the bank's report gives the order inside the
segments.

Inversions
~~~~~~~~~~

SDFH has only an inverted output, so every flop inverts the chain, while the
latch and the repeaters do not. Counting positions from 0 at ``scan_in``,
through the top's share and on into the bank segment, the flop at position p
holds the bit presented p shifts before the last one, inverted p times. A bit
appears at ``scan_out`` after as many shifts as the chain has flops, inverted
once per flop. A chain of 1,946 flops returns it as it went in, and one of
1,945 returns its complement. Each
chain's count stands as ``inversions`` in the report, and an odd count returns
the complement.

Lockup latches
--------------

There are 16 lockup latches, one in front of each bank segment, each a
DLLx1_ASAP7_75t_R placed outside the bank beside its ``scan_in`` pin.

==========  ======================================================
pin         connection
==========  ======================================================
``D``       inverted output of the chain's last top flop
``CLK``     ``clk`` from the top's tree, like that flop
``Q``       ``scan_in[k]`` of the chain's bank
==========  ======================================================

DLLx1 is open while its clock is low. It closes at the rising edge at which
the top's last flop launches, holds the old bit through the high phase and
passes the new one at the falling edge. The bank's first flop of the segment
takes it at the next rising edge. The bank pin therefore sees new data half a
period after the launch, 5 ns in shift, which covers any difference between
the top's tree and the bank's insertion delay at the fast corner. Setup has
the other half period. Sign-off's netlist check allows these latches by
name.

Scan enable
-----------

``scan_en`` reaches every SE pin through a buffer tree that the stitcher
builds at the top. It splits the pins in two along the longer side of their
spread until a group has at most 16, gives each group a BUFx4, and groups
those buffers the same way up to the port. Placement repair then sizes them
and adds repeaters on the long upper branches. On the first placement with the
chains stitched (run top-place-2) the tree had 586 buffers in three levels,
and after repair each SE pin was at most 20 buffers from the port and the
enable reached the farthest one about 1.6 ns after the port at the slow
corner. The eight bank ``scan_en`` pins are leaves of the same tree.
Inside a bank the enable drives the bank's own tree and the test enable of the
four SRAM clock gates, so the macro clocks run during shift.

Sign-off times ``scan_en`` in the capture mode at the slow and fast corners,
in the bank and at the top, in both grades. That mode sets no case analysis on
``scan_en``. Its input delay is at most 5 ns (half of the 100 MHz test period)
and at least 0 ns, counted from the mean clock arrival at the registers like
the other ports' budgets. Setup and hold are checked on its paths through the
buffer tree to every scan flop's SE pin, the banks' ``scan_en`` pins and the
test enables of the macro clock gates. The shift mode holds ``scan_en`` at 1,
and the functional, MBIST and TAP modes hold it at 0. ``test_mode`` is held
at 1 in both scan modes and at 0 in the others. The capture-mode SDC files of
the hand-off, at both levels, carry the same constraints.

Not scanned
-----------

==========================  =====  ============================================
logic                       flops  reason
==========================  =====  ============================================
``u_tap``                   68     reset asynchronously on ``trst_n`` and
                                   tested through the TAP's instructions
``u_reset_sync``            2      clear asynchronously, and with
                                   ``test_mode`` 1 they follow ``rst_n``
                                   through their clear and set, so
                                   ``rst_n`` reaches the flops directly in
                                   test
SRAM macros                 none   tested by MBIST (March C-)
==========================  =====  ============================================

These 70 flops keep their plain, asynchronously reset cells. No other flop is
left out, so a netlist change that adds a flop without a scan twin stops the
floorplan stage.

TAP
---

The TAP follows IEEE 1149.1 on ``tck`` with a four-bit instruction register.
Capture-IR loads ``4'b0101``, and a TAP reset, by ``trst_n`` or five ``tms``
highs, selects IDCODE. The TAP has no boundary scan and does not reach the
scan chains, which are driven only from their own ports.

============  ====  ======  ===================================================
instruction   code  length  data register
============  ====  ======  ===================================================
IDCODE        0001  32      ``32'h0A57_C0DB``
MBIST_CTRL    1000  1       Update-DR with 1 requests an MBIST start.
                            Capture-DR loads 1 while the request waits for
                            the clk side's acknowledge.
MBIST_STATUS  1001  12      bit 0 done, 1 fail, 2 aborted, 3 running, 11 to 4
                            fail flags of banks 0 to 7, read only
BYPASS        1111  1       any other code selects it too
============  ====  ======  ===================================================

Shift-DR shifts from ``tdi`` toward ``tdo``, least significant bit first, and
``tdo`` changes on the falling edge of ``tck``. An update takes effect at the
rising edge that leaves Update-IR or Update-DR. The MBIST start request and
the status cross between ``tck`` and ``clk`` through synchronizers, as
*Rockslide-VLSU interface* (Test access port and MBIST) describes.

The IDCODE value splits into the IEEE 1149.1 fields as version 0, part number
``16'hA57C``, manufacturer code ``11'h06D`` and bit 0 at 1.

Running MBIST
-------------

MBIST runs in the functional mode (``test_mode`` and ``scan_en`` at 0) with
``clk`` at the grade's functional clock (933 or 1066 MHz) and ``tck`` at
50 MHz. The clk domain must be out of reset
before the start. A start in an idle unit goes as follows, every scan
starting and ending in Run-Test/Idle:

#. Reset the TAP with ``trst_n`` or five ``tms`` highs. IDCODE is selected,
   and a 32-bit DR scan reads ``32'h0A57_C0DB``.
#. Shift ``4'b1000`` (MBIST_CTRL) into the instruction register. Capture-IR
   shifts out ``4'b0101``.
#. Shift a single 1 into the data register. The start request rises at the
   rising edge of ``tck`` that leaves Update-DR, and the clk domain takes it
   a few clk cycles later.
#. Wait. March C- takes 10 x 256 x 4 = 10,240 clk cycles, and the whole run
   from the update to done took 10,274 clk cycles on the routed netlists
   (checks-8) and 10,273 in the RTL bench at the 933 MHz grade's period. The limit is 11,000 clk cycles,
   which is 11.8 us or 590 ``tck`` cycles.
#. Shift ``4'b1001`` (MBIST_STATUS) into the instruction register, then scan
   12 bits of data and read them. While the run goes on, bit 3 (running) is
   1. The status crosses to ``tck`` a few ``tck`` cycles after done rises, so
   a read should follow done by some ``tck`` cycles (the gate-level bench
   waits eight) or be repeated until bit 0 is 1.

=====  =========  ===================================================
bits   name       value
=====  =========  ===================================================
0      done       1 when the run has finished
1      fail       OR of the bank flags
2      aborted    1 when a clk reset ended a requested or running test
3      running    1 from the start until done, the drain included
11:4   banks      bit 4 + b is 1 when a macro of bank b failed
=====  =========  ===================================================

A new start clears done, fail, aborted and the bank flags. The status gives
the bank, not the macro. Expected reads:

============================================  ==============  ==================
case                                          MBIST_STATUS    source
============================================  ==============  ==================
before any start, after both resets           ``12'h000``     gate-level bench
all 32 macros pass                            ``12'h001``     gate-level bench
write data bit 9 of macro 2 in bank 5 stuck   ``12'h203``     gate-level bench,
at 0                                                          planted fault
parity bit 33 of row 255 of macro 1 in bank   ``12'h403``     gate-level bench,
6 stuck at 1                                                  second pass
============================================  ==============  ==================

In the failing case bank 5 sets bit 9 (4 + 5), fail is 1 and done is 1,
which gives ``12'h203``. The register port shows the same result in
``STATUS`` (*Rockslide-VLSU interface*, Registers), which the gate-level bench
polls about every six clk cycles to find done. TCM contents are undefined
after MBIST.

Checks
------

The floorplan check reads the placed top and follows each chain from
``scan_in`` through buffers, latches and bank segments to ``scan_out``. It
passes all 16 chains, of 1,945 and 1,946 flops, and a latch at each of the 16
crossings. On the first placement with the chains stitched (run
top-place-2), with ideal clocks and the layout's constraints at the
1,071.8 ps functional period, the bank ``scan_in`` pins held by at least
601 ps at the fast corner, the latches' own inputs by at least 31 ps, and
setup into the bank pins had 181 ps to spare at the slow corner. These were
estimates before the clock tree.

The shift simulation (``make gatesim-scan``) runs the final netlists of both
levels with the kit's cell models at zero delay. It holds ``test_mode`` and
``scan_en`` at 1, ``rst_n`` at 1 and ``trst_n`` at 0, and shifts at 100 MHz.
A different pseudo-random sequence goes into each ``scan_in`` for twice the
longest chain plus 512 shifts. For every chain it measures the delay and
inversion from ``scan_in[c]`` to the bank's ``scan_in[k]`` pin, through the
segment and over the whole chain, and these must match both levels' chain
reports, with no unknown value at ``scan_out`` after the flush. All 16
chains pass on the final layout. ``make gatesim-faults`` shows that a swapped
pair of scan connections and a wrong expected length both fail. Flat timing
across the hierarchy (``make flat-timing``) passes shift and capture, with
``scan_en`` timed in capture, at SS and FF on the release's layouts (runs
checks-8 and checks1066-4): +775.5 ps of setup at SS and +12.5 ps of hold at
FF in the 933 MHz grade. The zero-delay simulation itself checks no timing.

The MBIST simulation (``make gatesim-mbist``) runs the same netlists at zero
delay and follows the sequence above through the TAP. Its first pass must
read ``12'h001``, which it did in 10,274 cycles. Its second pass plants a
stuck parity bit in bank 6 in the bench's macro model and must read
``12'h403``: done, fail and bank 6's flag alone. ``make gatesim-faults``
shows that the stuck write data bit of bank 5, planted from the first pass
on, reads ``12'h203`` and fails the run. The RTL bench plants more faults
(*Rockslide-VLSU specification*, Verification).

Not checked
~~~~~~~~~~~

- Capture is timed by sign-off in the capture mode at SS and FF, but no
  capture is simulated and no test patterns are made here.
- Every gate-level simulation runs at zero delay, so shift and MBIST timing
  rests on sign-off and flat timing alone.
- Neither simulation runs the TAP reset by five ``tms`` highs or a clk reset
  during MBIST on the netlists. Both are covered by the RTL bench only.
