Rockslide-VLSU
==============

Rockslide-VLSU is the vector load-store unit and 32 KB data TCM of our vector
microcontroller core, on ASAP7 in two speed grades, 933 MHz and 1066 MHz.

- `Rockslide-VLSU specification <spec.html>`_: the design, its pipeline,
  floorplan, clocking, sizes and verification plan.
- `Rockslide-VLSU interface <interface.html>`_: ports, registers and
  behaviour, the contract that the testbench checks.
- `Rockslide-VLSU models <models.html>`_: the models of the ordering rules
  and what they found.
- `Rockslide-VLSU design review <design_review.html>`_: failing cases found in
  review, their fixes and the tests that cover them.
- `Rockslide-VLSU scan and TAP <scan.html>`_: the chains, their order and
  lengths, the lockup latches and the TAP, as handed over for test.
- `Rockslide-VLSU integration notes <integration.html>`_: views, parameters,
  clocks, placement and power, and test, for chip integration.
