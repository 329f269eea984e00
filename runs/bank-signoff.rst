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
forwarded byte enables and the drain's macro preference. The bench is being
extended for them. The record row is written once the figures settle.
