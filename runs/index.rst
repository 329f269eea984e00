Runs
====

Each row is one run of the flow on the full design. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty; hold is
at the fast corner unless the row says otherwise. Placed figures use
estimated wires and ideal clocks. Records of the runs that decided something
follow the table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - router DRC
     - cells, area
     - record
   * - bank-synth-1
     - vlsu_bank
     - synthesis
     - -127 (estimate)
     -
     -
     -
     -
     - 12,349 cells, 3,175 um2 (WQ_DEPTH 32)
     - `bank-synth <bank-synth.rst>`__
   * - bank-synth-2
     - vlsu_bank
     - synthesis
     - +8 (estimate)
     -
     -
     -
     -
     - 17,735 cells, 3,870 um2 (WQ_DEPTH 48)
     - `bank-synth <bank-synth.rst>`__
   * - top-synth-1
     - vlsu
     - synthesis
     - -200 (estimate)
     -
     -
     -
     -
     - 38,955 cells, 5,346 um2
     - `bank-synth <bank-synth.rst>`__
   * - bank-place-1
     - vlsu_bank
     - placement
     - +42.0
     - 0
     -
     -
     -
     - 54% of 107.6 x 77.8 um
     - `bank-place <bank-place.rst>`__
   * - top-place-1
     - vlsu
     - placement
     - -523.2
     - -1,545
     -
     - 0 (estimate)
     -
     - 79% of 492.5 x 194.9 um
     - `top-place <top-place.rst>`__
   * - bank-route-1
     - vlsu_bank
     - GDS
     - +11.9
     - 0
     - +10.3
     - 0
     - 0
     - 19,109 cells, 4,317 um2
     - `bank-route <bank-route.rst>`__
   * - top-route-1
     - vlsu
     - global route (stopped)
     - -611 (after tree)
     - -1,419
     - +1.2
     - 47,084 tracks
     -
     -
     - `top-route <top-route.rst>`__
   * - bank-route-2
     - vlsu_bank
     - GDS
     - +19.9
     - 0
     - +11.2
     - 0
     - 0
     - 17,357 cells synthesized, 2,769 um2 of cells
     - `bank-signoff <bank-signoff.rst>`__
   * - top-place-2
     - vlsu
     - placement
     - -334.5
     - -112
     -
     -
     -
     - chains stitched, 16 x 1,964 flops
     - `top-place <top-place.rst>`__
   * - top-place-3
     - vlsu
     - placement
     - +16.4
     - 0
     -
     -
     -
     - 39,199 cells synthesized, 73% of the core
     - `top-place <top-place.rst>`__
   * - top-route-2
     - vlsu
     - GDS
     - -585.2
     - -318
     - -8.7
     - 0
     - 0
     - 753,916 components with fill
     - `top-route <top-route.rst>`__
   * - top-signoff-1
     - vlsu
     - sign-off (stopped after 22 checks)
     - -620 (func, SS)
     - -280
     - -7.7
     -
     - 0
     -
     - `top-signoff <top-signoff.rst>`__
   * - top-route-3
     - vlsu
     - GDS (scratch)
     - +15.4
     - 0
     - +13.4
     - 119 (first route)
     - 0
     - 5,252 buffers and 9,424 inverters of repair
     - `top-route <top-route.rst>`__
   * - bank-route-3
     - vlsu_bank
     - GDS
     - +27.4
     - 0
     - +11.6
     - 0
     - 0
     - 17,361 cells synthesized
     - `top-route <top-route.rst>`__
   * - top-route-4
     - vlsu
     - GDS
     - -8.7
     - -0.14
     - +10.1
     - 0
     - 0
     - 41,327 cells synthesized, 500.7 x 205.7 um
     - `top-route <top-route.rst>`__
   * - top-slack-2
     - vlsu
     - sign-off slack, electrical on top-route-4
     - slack passes in every mode
     -
     - passes
     -
     -
     - 1 port without a buffer
     - `top-route <top-route.rst>`__
