First whole sign-off of the bank
================================

Run bank-signoff-1 is the first whole ``signoff run signoff/vlsu_bank.toml``
on the bank taken to GDS by the flow (run bank-route-2: the same stages as
bank-route-1 with every port buffered and the supplies of added cells
connected after placement).

::

  FAIL  mutants      0 of 2 items passed, 1395 s
          fail all: 33.333 % (at least 85), 10 of 30 caught (2 others proved equivalent)
          fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for vlsu_bank
  figures: synth_cells=17357 die_area_um2=8273 cell_area_um2=2769 power_mw=7.8778
           setup_slack_ns=0.02108 hold_slack_ns=0.010833
  SIGNOFF FAIL vlsu_bank (not signed off): 26 passed; failed: mutants, record

Every other check passed: design, bench, coverage, gatesim on the synthesized
and final netlists, equiv, rtl, structure, crossings, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, slack in all four
modes at SS and FF, clocks, electrical, sdc, constrained and exceptions.
Antenna is not applicable, since the kit has no antenna rules.

The bank is tested where it stands by the top's testbench, and its mutants
show that the bench exercises the write queue's forwarding, merge and drain
choices too little: most survivors sit in the write-queue entry choice, the
forwarded byte enables and the drain's macro preference. The bench was then
extended for them (*Bench, coverage and mutants*), and the bank's rows of
``runs/signoff.csv`` were first written by bank-signoff-3.

Runs bank-signoff-2 and bank-ir-3: IR drop
------------------------------------------

The second whole run (bank-signoff-2, on bank-route-4 with the frozen RTL and
the top's testbench as it stood) passed 25 checks and failed two: ``ir`` and
``record``, with ``mutants`` listed. Power at the sustained run was the same
as in bank-signoff-1 (7.85 mW against 7.88 mW), but the drop was not:

::

  FAIL  ir           0 of 2 items passed, 1930 s
          fail drop/VDD: 0.64457 % (at most 0.5), 4.51 mV at clkbuf_leaf_15_clk (40.068, 42.39)
          fail drop/VSS: 0.57829 % (at most 0.5), 4.05 mV at clkbuf_leaf_5_clk (40.068, 63.18)

Both worst points sit at large clock leaf buffers, which the rebuilt tree
put between M5 straps 5.4 um apart, so their current ran up to 2.7 um along
the M1 and M2 rails to a via stack. Bank-signoff-1's worst point was 2.6 mV at
a filler. The M5 pairs now stand 2.7 um apart (run bank-route-5), and
``signoff run signoff/vlsu_bank.toml --only power,ir`` (run bank-ir-3) reads
0.195% (1.37 mV) at the same 7.85 mW. The bank still routes with no
violation, at +35.9 ps setup at SS and +11.3 ps hold at FF by the flow. The
placement change of the top (port buffers kept beside their pins) then gave
bank-route-6 at +6.6 ps setup and +14.1 ps hold.

Run bank-signoff-3
------------------

The whole run on bank-route-6 (``signoff run signoff/vlsu_bank.toml
--record``) ended OPEN: 26 checks pass and only the mutants stay open, as
listed. It wrote the bank's rows of ``runs/signoff.csv``.

::

  OPEN  mutants      1 of 2 items passed, 2398 s
  PASS  clocks       20 of 20 items passed, 2413 s
  SIGNOFF OPEN vlsu_bank (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ===============
figure                      bank-signoff-3
==========================  ===============
setup slack, all modes      +17.6 ps (SS)
hold slack, all modes       +10.4 ps (FF)
clock slew, skew            35.9 ps, 11.1 ps
port skew                   6.3 ps
power at the sustained run  7.89 mW
IR drop                     0.149%
utilization                 54.8%
lines, branches covered     99.4%, 99.2%
mutants                     22 of 30, 16 of 20
==========================  ===============
