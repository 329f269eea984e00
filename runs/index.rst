Runs
====

Each row is one run of the flow on the full design. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty; hold is
at the fast corner unless the row says otherwise. Placed figures use
estimated wires and ideal clocks. Records of the runs that decided something
follow the table. ``signoff.csv`` holds the figures of the last whole
sign-off run of each level, written by ``signoff run --record``.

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
   * - bank-route-4
     - vlsu_bank
     - GDS
     - +26.9 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0
     - 19,134 placed cells, port nets held
     - `bank-signoff <bank-signoff.rst>`__
   * - bank-signoff-2
     - vlsu_bank
     - whole sign-off on bank-route-4
     - passes
     -
     - passes
     -
     - 0
     - 25 checks pass; ir 0.64% fails, record
     - `bank-signoff <bank-signoff.rst>`__
   * - bank-route-5
     - vlsu_bank
     - GDS
     - +35.9
     - 0
     - +11.3
     - 0
     - 0
     - M5 straps at 2.7 um
     - `bank-signoff <bank-signoff.rst>`__
   * - bank-ir-3
     - vlsu_bank
     - sign-off power and ir on bank-route-5
     -
     -
     -
     -
     -
     - IR drop 0.195%
     - `bank-signoff <bank-signoff.rst>`__
   * - bank-route-6
     - vlsu_bank
     - GDS
     - +6.6
     - 0
     - +14.1
     - 0
     - 0
     - port buffers kept at their pins
     - `bank-signoff <bank-signoff.rst>`__
   * - bank-signoff-3
     - vlsu_bank
     - whole sign-off on bank-route-6 (OPEN)
     - +17.6 (sign-off)
     - 0
     - +10.4 (sign-off)
     -
     - 0
     - 26 checks pass; mutants open; IR 0.149%
     - `bank-signoff <bank-signoff.rst>`__
   * - top-mutants-1
     - vlsu
     - sign-off coverage and mutants
     -
     -
     -
     -
     -
     - 24 of 30, 15 of 20; coverage 99.5% lines
     - `bench <bench.rst>`__
   * - bank-mutants-1
     - vlsu_bank
     - sign-off mutants
     -
     -
     -
     -
     -
     - 22 of 30, 16 of 20
     - `bench <bench.rst>`__
   * - top-route-5
     - vlsu
     - GDS
     - -50.0
     - -0.55
     - +8.6
     - 0
     - 0
     - 41,397 cells synthesized (frozen RTL)
     - `top-route <top-route.rst>`__
   * - top-route-6
     - vlsu
     - GDS
     - -9.1
     - -0.014
     - +4.0
     - 0
     - 0
     - port buffers kept at their pins
     - `top-route <top-route.rst>`__
   * - top-eco-1
     - vlsu
     - ECO and GDS
     - -3.6
     - -0.007
     - +12.2
     - 0
     - 0
     - 12 cells resized, 273 hold buffers
     - `top-route <top-route.rst>`__
   * - top-slack-3
     - vlsu
     - sign-off slack, electrical on top-eco-1
     - +7.8 (sign-off)
     -
     - +6.3 (sign-off)
     -
     -
     - slack passes; 3 pins over the slew limit
     - `top-route <top-route.rst>`__
   * - top-eco-2
     - vlsu
     - ECO and GDS
     - -7.9
     - -0.013
     - +12.2
     - 0
     - 0
     - slews repaired first on extracted wires
     - `top-route <top-route.rst>`__
   * - checks-1
     - both
     - project checks on bank-route-6 and top-eco-2
     - +1.7 (flat, SS)
     -
     - +8.1 (flat, FF)
     -
     -
     - 16 chains, MBIST 10,274 cycles, all targets met
     - `checks <checks.rst>`__
   * - top-mutants-2
     - vlsu
     - sign-off bench, coverage, mutants
     -
     -
     -
     -
     -
     - 27 of 30, 18 of 20; 99.8% lines and branches
     - `bench <bench.rst>`__
   * - bank-mutants-2
     - vlsu_bank
     - sign-off mutants
     -
     -
     -
     -
     -
     - 25 of 30, 18 of 20
     - `bench <bench.rst>`__
   * - top-signoff-2
     - vlsu
     - whole sign-off on top-eco-2 (FAIL)
     - +3.8 (sign-off)
     - 0
     - +6.2 (sign-off)
     -
     - 0
     - 24 checks pass; equiv, rtl, crossings fail; mutants, levels open; IR 0.84%
     - `top-signoff <top-signoff.rst>`__
   * - top-equiv-3
     - vlsu
     - sign-off equiv, rtl on top-eco-2
     -
     -
     -
     -
     -
     - both pass with the banks' scan inputs held
     - `top-signoff <top-signoff.rst>`__
   * - top-crossings-4
     - vlsu
     - sign-off crossings on a copy of top-eco-2, one pin tied
     -
     -
     -
     -
     -
     - 17 of 17 pass with the bypass gate's consensus pin tied off
     - `top-signoff <top-signoff.rst>`__
   * - bank-mutants-3
     - vlsu_bank
     - sign-off bench, coverage, mutants
     -
     -
     -
     -
     -
     - mutants pass (survivors 3, 4, 9 and control 94) with the fault-planting bench
     - `bench <bench.rst>`__
   * - top-synth-3
     - vlsu
     - synthesis
     - +12 (estimate)
     -
     -
     -
     -
     - 42,350 cells; reset synchronizer without output mux
     - `top-route <top-route.rst>`__
   * - top-route-8
     - vlsu
     - global route (stopped)
     - -175.1 (GR)
     - -21.6
     - +10.2 (GR)
     - 28,477
     -
     - strips 23.76 um
     - `top-route <top-route.rst>`__
   * - top-route-9
     - vlsu
     - global route (scratch)
     - -199.7 (GR)
     - -34.6
     - +5.9 (GR)
     - 7.7% of die
     -
     - global-route adjustment 0.1
     - `top-route <top-route.rst>`__
   * - top-place-4
     - vlsu
     - placement (scratch)
     - -47.2
     - -1.3
     -
     -
     -
     - order registers held in the west region
     - `top-route <top-route.rst>`__
   * - top-route-10
     - vlsu
     - detailed route (scratch)
     - +1.6
     - 0
     - +1.9
     - 296
     - 0
     - south strip 29.16 um
     - `top-route <top-route.rst>`__
   * - top-route-11
     - vlsu
     - global route (scratch)
     - -66.7 (GR)
     - -4.1
     - +10.4 (GR)
     - 4,895
     -
     - both strips 26.46 um
     - `top-route <top-route.rst>`__
   * - top-route-12
     - vlsu
     - ECO and GDS
     - -1.0
     - -0.001
     - +10.6
     - 296
     - 0
     - hold repairs added 6,054 cells
     - `top-route <top-route.rst>`__
   * - top-slack-4
     - vlsu
     - sign-off slack, equiv, crossings on top-route-12 (stopped)
     - -12.6 (sign-off)
     -
     -
     -
     -
     - equiv and crossings pass
     - `top-route <top-route.rst>`__
   * - top-route-13
     - vlsu
     - ECO (scratch)
     - +12.9
     - 0
     - +12.3
     - 365
     - 0
     - tree cells at most 60 um apart; hold repairs added 2,517 cells
     - `top-route <top-route.rst>`__
   * - top-route-14
     - vlsu
     - ECO (scratch)
     - +0.4
     - 0
     - +10.4
     - 367
     - 0
     - non-default rule on every tree level
     - `top-route <top-route.rst>`__
   * - top-route-15
     - vlsu
     - GDS (release 1.0)
     - +12.9
     - 0
     - +12.3
     - 365
     - 0
     - top-route-13 through make; hold repairs added 2,517 cells, 2,393 of them in the final layout
     - `release <release.rst>`__
   * - bank-signoff-4
     - vlsu_bank
     - whole sign-off, release 1.0 (PASS)
     - +17.6 (sign-off)
     - 0
     - +10.4 (sign-off)
     -
     - 0
     - 28 checks pass; mutants 27 of 30, 19 of 20; IR 0.149%
     - `release <release.rst>`__
   * - top-signoff-3
     - vlsu
     - whole sign-off, release 1.0 (PASS)
     - +20.9 (sign-off)
     - 0
     - +12.0 (sign-off)
     -
     - 0
     - 29 checks pass; mutants 27 of 30, 17 of 20; IR 0.83%
     - `release <release.rst>`__
   * - checks-2
     - both
     - project checks, release 1.0
     - +6.6 (flat, SS)
     -
     - +12.3 (flat, FF)
     -
     -
     - 16 chains; MBIST 10,274 cycles and a planted fault read 403; targets met
     - `release <release.rst>`__
   * - eco1-route-1
     - vlsu
     - GDS (functional ECO 1)
     - +12.0
     - 0
     - +12.3
     -
     - 0
     - 54 cells in, 58 out, 165 nets routed again; 6 slew and 11 hold buffers
     - `eco1 <eco1.rst>`__
   * - eco1-signoff-1
     - vlsu
     - sign-off of ECO 1 in two parts (goals lacked the bench figures)
     - +20.4 (sign-off)
     - 0
     - +12.0 (sign-off)
     -
     - 0
     - frozen 71 added, 58 removed, 4 resized, 0 moved, 392 nets; mutants 27 of 30, 17 of 20
     - `eco1 <eco1.rst>`__
   * - release-2
     - both
     - whole sign-off at 97d72ab (PASS, PASS)
     - +20.4 (sign-off)
     - 0
     - +12.0 (sign-off)
     -
     - 0
     - bank-signoff-5, eco1-signoff-2 and checks-3, the figures of release-3; CI's ECO step then failed
     - `release 1.1 <release-1.1.rst>`__
   * - bank-signoff-6
     - vlsu_bank
     - whole sign-off, release 1.1 (PASS)
     - +17.6 (sign-off)
     - 0
     - +10.4 (sign-off)
     -
     - 0
     - 28 checks pass; mutants 27 of 30, 19 of 20; IR 0.149%
     - `release 1.1 <release-1.1.rst>`__
   * - eco1-signoff-3
     - vlsu
     - whole sign-off of ECO 1, release 1.1 (PASS)
     - +20.4 (sign-off)
     - 0
     - +12.0 (sign-off)
     -
     - 0
     - 30 checks pass; frozen 71, 58, 4, 0, 392; mutants 27 of 30, 17 of 20; IR 0.83%
     - `release 1.1 <release-1.1.rst>`__
   * - checks-4
     - both
     - project checks, release 1.1
     - +6.6 (flat, SS)
     -
     - +12.3 (flat, FF)
     -
     -
     - 16 chains; MBIST 10,274 cycles and 403 with a planted fault; targets met; unit bench
     - `release 1.1 <release-1.1.rst>`__
   * - bank1066-1
     - vlsu_bank_1066
     - whole flow, request pins at 620 ps
     - -18.7 (extracted)
     - -1.98
     - +9.7
     -
     - 0
     - 17,766 cells synthesized; placed: registers +4.3, inputs -7.5; SLVT 12.9% (synthesis)
     - `1066 MHz grade <grade-1066.rst>`__
   * - bank1066-2
     - vlsu_bank_1066
     - whole flow, request pins at 600 ps; whole sign-off (record missing)
     - +2.1 (extracted); +2.5 (sign-off)
     - 0
     - +9.9; +9.7 (sign-off)
     - 2 tracks
     - 0
     - slot index to wq_count +18.9; SLVT 11.8%; 239 hold cells; 28 checks pass
     - `1066 MHz grade <grade-1066.rst>`__
   * - top1066-1
     - vlsu_1066
     - routed, release 1.1's settings
     - -86.7 (extracted)
     - -9.98
     - +8.0
     - 350 tracks
     - 0
     - 42,589 cells synthesized; tree 23 to 28 levels, 543 to 724 ps
     - `1066 MHz grade <grade-1066.rst>`__
   * - top1066-2
     - vlsu_1066
     - timing ECO, tree without bound
     - +0.1 (ECO); -13.3 (sign-off)
     - 0
     - +12.0; -0.2 (sign-off)
     - 350 tracks
     - 0
     - tree 7 to 10 levels, 347 to 504 ps; flat +0.3 / +5.3; targets met; clocks pass
     - `1066 MHz grade <grade-1066.rst>`__
   * - top1066-3
     - vlsu_1066
     - timing ECO to 20 ps
     - +1.5 (ECO); -6.7 (sign-off)
     - 0
     - +20.2; pass (sign-off)
     - 350 tracks
     - 0
     - 2,693 ECO hold cells
     - `1066 MHz grade <grade-1066.rst>`__
   * - top1066-4
     - vlsu_1066
     - timing ECO on OpenROAD's extraction
     - -9.2 (ECO)
     - -0.08
     - +12.5
     -
     - 0
     - request ports into the input buffer entries
     - `1066 MHz grade <grade-1066.rst>`__
   * - top1066-5
     - vlsu_1066
     - input buffers sized in the ECO
     - -5.4 (ECO)
     - -0.02
     - +18.1
     -
     - 0
     - 816 port buffers open to sizing
     - `1066 MHz grade <grade-1066.rst>`__
   * - top1066-6
     - vlsu_1066
     - request ports 50 ps later in synthesis
     - +9.9 (ECO); -0.4 (sign-off)
     - 0
     - +15.5
     -
     - 0
     - 42,736 cells synthesized; flat -1.5 / +9.7
     - `1066 MHz grade <grade-1066.rst>`__
   * - top1066-7
     - vlsu_1066
     - timing ECO to 20 ps of setup
     - +14.7 (ECO); sign-off slack pass
     - 0
     - +15.4
     - 697 tracks
     - 0
     - flat +3.4 / +9.7; SLVT 24.1% top, 15.2% block; hold cells 2.50% top
     - `1066 MHz grade <grade-1066.rst>`__
   * - bank1066-3
     - vlsu_bank_1066
     - whole sign-off, first spares (FAIL)
     - +2.2; sign-off -1.3
     - 0
     - +7.7
     - 4 tracks
     - 0
     - 15 spare clusters; spare flop clocks unconnected
     - `spares <spares-1066.rst>`__
   * - bank1066-4
     - vlsu_bank_1066
     - timing ECO on the routed bank
     - -4.6 (ECO)
     - -0.05
     - +17.8
     -
     - 0
     - ECO gained nothing, 392 hold cells; dropped
     - `spares <spares-1066.rst>`__
   * - bank1066-5
     - vlsu_bank_1066
     - whole sign-off, request budget 580 ps (PASS)
     - +13.4; sign-off +12.5
     - 0
     - +9.7; sign-off +9.7
     - 7 tracks
     - 0
     - 16 clusters, 224 spares, 1.14%, 18.6 um; SLVT 13.7%
     - `spares <spares-1066.rst>`__
   * - top1066-8
     - vlsu_1066
     - timing ECO to 20 ps of setup
     - -6.1 (ECO)
     - -0.01
     - +17.7
     - 103 tracks
     - 0
     - 43 clusters, 602 spares; lockup latch clock slew 95.7 ps
     - `spares <spares-1066.rst>`__
   * - g6-map
     - vlsu_1066
     - global route alone of release 1.2's top, four settings
     - -17.0 (global route)
     -
     -
     - 697, 33, 697, 584 tracks
     -
     - overflow mapped by region and layer
     - `spares <spares-1066.rst>`__
   * - top1066-9
     - vlsu_1066
     - whole sign-off (FAIL: coverage, mutants)
     - +12.0 (ECO); sign-off +10.5
     - 0
     - +16.6; sign-off +14.8
     - 80 tracks
     - 0
     - flat +12.3 / +9.7; SLVT 24.2% top, 16.7% block; hold cells 3.35% top
     - `spares <spares-1066.rst>`__
   * - top1066-signoff-2
     - vlsu_1066
     - coverage and mutants again on top1066-9, fixed TAP bench
     -
     -
     -
     -
     -
     - coverage 100%; mutants 27 of 30, 17 of 20
     - `spares <spares-1066.rst>`__
   * - bank-signoff-7
     - vlsu_bank
     - whole sign-off, release 1.2 (PASS)
     - +17.6 (sign-off)
     - 0
     - +10.4 (sign-off)
     -
     - 0
     - 28 checks pass; figures of release 1.1
     - `release 1.2 <release-1.2.rst>`__
   * - eco1-signoff-4
     - vlsu
     - whole sign-off of ECO 1, release 1.2 (PASS)
     - +20.4 (sign-off)
     - 0
     - +12.0 (sign-off)
     -
     - 0
     - 30 checks pass; IR 0.83%; mutants 27 of 30, 17 of 20
     - `release 1.2 <release-1.2.rst>`__
   * - checks-5
     - both
     - project checks, 933 MHz grade, release 1.2
     - +6.6 (flat, SS)
     -
     - +12.3 (flat, FF)
     -
     -
     - 16 chains; MBIST 403 with a planted fault; targets met; unit bench
     - `release 1.2 <release-1.2.rst>`__
   * - bank1066-signoff-1
     - vlsu_bank_1066
     - whole sign-off, release 1.2 (PASS)
     - +2.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     -
     - 0
     - 28 checks pass; IR 0.327%; mutants 27 of 30, 19 of 20
     - `release 1.2 <release-1.2.rst>`__
   * - top1066-signoff-1
     - vlsu_1066
     - whole sign-off, release 1.2 (PASS)
     - +4.3 (sign-off)
     - 0
     - +17.0 (sign-off)
     -
     - 0
     - 29 checks pass; IR 0.945%; mutants 26 of 30, 17 of 20
     - `release 1.2 <release-1.2.rst>`__
   * - checks1066-1
     - both
     - project checks, 1066 MHz grade, release 1.2
     - +4.4 (flat, SS)
     -
     - +9.9 (flat, FF)
     -
     -
     - 16 chains; MBIST 403 with a planted fault; targets met; top pins equal release 1.1's
     - `release 1.2 <release-1.2.rst>`__
   * - bank-signoff-9
     - vlsu_bank
     - whole sign-off, release 1.3 (PASS)
     - +17.6 (sign-off)
     - 0
     - +10.4 (sign-off)
     -
     - 0
     - 28 checks pass; figures of release 1.1
     - `release 1.3 <release-1.3.rst>`__
   * - eco1-signoff-6
     - vlsu
     - whole sign-off of ECO 1, release 1.3 (PASS)
     - +20.4 (sign-off)
     - 0
     - +12.0 (sign-off)
     -
     - 0
     - 30 checks pass; IR 0.83%; mutants 27 of 30, 17 of 20
     - `release 1.3 <release-1.3.rst>`__
   * - checks-7
     - both
     - project checks, 933 MHz grade, release 1.3
     - +6.6 (flat, SS)
     -
     - +12.3 (flat, FF)
     -
     -
     - 16 chains; MBIST 403 with a planted fault; targets met, no spares; unit bench
     - `release 1.3 <release-1.3.rst>`__
   * - bank1066-signoff-4
     - vlsu_bank_1066
     - whole sign-off, release 1.3 (PASS)
     - +12.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     -
     - 0
     - 28 checks pass; IR 0.279%; mutants 27 of 30, 19 of 20
     - `release 1.3 <release-1.3.rst>`__
   * - top1066-signoff-4
     - vlsu_1066
     - whole sign-off, release 1.3 (PASS)
     - +10.5 (sign-off)
     - 0
     - +14.8 (sign-off)
     -
     - 0
     - 29 checks pass; IR 0.951%; mutants 27 of 30, 17 of 20
     - `release 1.3 <release-1.3.rst>`__
   * - checks1066-3
     - both
     - project checks, 1066 MHz grade, release 1.3
     - +12.3 (flat, SS)
     -
     - +9.7 (flat, FF)
     -
     -
     - 16 chains; MBIST 403; targets and spare rules met; top pins equal release 1.1's
     - `release 1.3 <release-1.3.rst>`__
   * - top1066-10
     - vlsu_1066
     - timing ECO, repaired RTL
     - -27.0 (flow)
     - -0.33
     - +12.1
     -
     - 0
     - accept pointer's path at -31.8 after placement, -26.8 after the tree
     - `repairs 1.4 <repairs-1.4.rst>`__
   * - top1066-11
     - vlsu_1066
     - timing ECO, repairs at 20% area a period's percent
     - -3.2 (flow), -2.6 (sign-off)
     - -0.013
     - +17.7
     -
     - 0
     - sign-off slack and electrical only: four accept pointer registers short
     - `repairs 1.4 <repairs-1.4.rst>`__
   * - top1066-12
     - vlsu_1066
     - timing ECO, with 30 ps setup margin at placement
     - -34.6 (flow)
     - -0.25
     - +11.7
     -
     - 0
     - dropped
     - `repairs 1.4 <repairs-1.4.rst>`__
   * - top1066-13
     - vlsu_1066
     - final, with the ECO's clock delay
     - -3.2 (flow); sign-off slack 120 of 120
     - -0.003
     - +17.7
     -
     - 0
     - four clock delay buffers on the accept pointer
     - `repairs 1.4 <repairs-1.4.rst>`__
   * - bank-signoff-10
     - vlsu_bank
     - whole sign-off, release 1.4 (PASS)
     - +17.6 (sign-off)
     - 0
     - +10.4 (sign-off)
     -
     - 0
     - 28 checks pass; IR 0.149%; mutants 27 of 30, 19 of 20
     - `release 1.4 <release-1.4.rst>`__
   * - top-signoff-4
     - vlsu
     - whole sign-off, release 1.4 (PASS)
     - +14.6 (sign-off)
     - 0
     - +12.2 (sign-off)
     -
     - 0
     - 29 checks pass; IR 0.826%; mutants 27 of 30, 18 of 20
     - `release 1.4 <release-1.4.rst>`__
   * - checks-8
     - both
     - project checks, 933 MHz grade, release 1.4
     - +4.7 (flat, SS)
     -
     - +12.5 (flat, FF)
     -
     -
     - 16 chains; MBIST 403; targets met; scan_en timed at every sink
     - `release 1.4 <release-1.4.rst>`__
   * - bank1066-signoff-5
     - vlsu_bank_1066
     - whole sign-off, release 1.4 (PASS)
     - +12.5 (sign-off)
     - 0
     - +9.7 (sign-off)
     -
     - 0
     - 28 checks pass; IR 0.279%; mutants 27 of 30, 19 of 20
     - `release 1.4 <release-1.4.rst>`__
   * - top1066-signoff-5
     - vlsu_1066
     - whole sign-off, release 1.4 (PASS)
     - +4.3 (sign-off)
     - 0
     - +17.7 (sign-off)
     -
     - 0
     - 29 checks pass; IR 0.955%; mutants 27 of 30, 18 of 20
     - `release 1.4 <release-1.4.rst>`__
   * - checks1066-4
     - both
     - project checks, 1066 MHz grade, release 1.4
     - +2.9 (flat, SS)
     -
     - +9.7 (flat, FF)
     -
     -
     - 16 chains; MBIST 403; top pins equal; spare distance 33.5 um against 30 (miss)
     - `release 1.4 <release-1.4.rst>`__
   * - top-route-16
     - vlsu
     - final, repaired RTL, ECO to 12 ps of setup
     - +11.4 (flow); sign-off +15.8
     - 0
     - +13.5 (flow); sign-off +12.5
     - 391 tracks
     - 0
     - flat timing -2.3 ps at SS on the request inputs into the load input buffer
     - `release 1.5 <release-1.5.rst>`__
   * - top1066-14
     - vlsu_1066
     - final, repaired RTL
     - +2.7 (flow); sign-off +3.0
     - 0
     - +13.8 (flow); sign-off -2.5 (capture, FF)
     - 50 tracks
     - 0
     - two inputs into the load input buffer short of hold in capture mode
     - `release 1.5 <release-1.5.rst>`__
   * - top-route-17
     - vlsu
     - final, ECO with the inputs 15 ps tighter
     - +22.6 (flow)
     - 0
     - +13.0 (flow)
     - 391 tracks
     - 0
     - flat timing +6.6 ps at SS, in the banks' load_index path
     - `release 1.5 <release-1.5.rst>`__
   * - top1066-15
     - vlsu_1066
     - final, ECO with the inputs' hold 10 ps tighter
     - +2.0 (flow); sign-off slack +3.2
     - 0
     - +17.4 (flow); sign-off slack +10.0
     - 50 tracks
     - 0
     - spares within 27.0 um of every cell; flat +3.0 SS, +2.4 FF hold
     - `release 1.5 <release-1.5.rst>`__
   * - release-10
     - all four
     - whole sign-off of both grades from a clean checkout, release 1.5
     - +17.6, +28.0, +12.5, +3.2 (sign-off)
     - 0
     - +10.4, +9.8, +9.7, +10.0 (sign-off)
     -
     - 0
     - PASS at three levels; vlsu_1066 FAIL, its mutants check stopped with no verdict
     - `release 1.5 <release-1.5.rst>`__
   * - top-route-18
     - vlsu
     - final, repaired RTL
     - +1.7 (flow)
     - 0
     - +1.8 (flow)
     - not read
     - 0
     - flat timing -16.5 ps at SS on st_req_base into the store input buffer, two hold buffers on the path
     - `release 1.6 <release-1.6.rst>`__
   * - top-route-19
     - vlsu
     - final, ECO with 20% of area for 1% of the period
     - +1.8 (flow)
     - 0
     - +1.7 (flow)
     - not read
     - 0
     - no gain; not kept
     - `release 1.6 <release-1.6.rst>`__
   * - top-route-20
     - vlsu
     - final, ECO takes hold buffers off setup paths
     - +26.9 (flow)
     - 0
     - +13.0 (flow)
     - 287 tracks
     - 0
     - flat timing +6.6 ps SS, +13.0 ps FF
     - `release 1.6 <release-1.6.rst>`__
   * - top-route-21
     - vlsu
     - final, also after the ECO's hold repair, LVT and SLVT twins
     - +26.9 (flow)
     - 0
     - +13.0 (flow)
     - 287 tracks
     - 0
     - flat timing +6.6 ps SS in the banks' load_index path, +13.0 ps FF
     - `release 1.6 <release-1.6.rst>`__
   * - top1066-16
     - vlsu_1066
     - final, repaired RTL
     - +0.2 (flow)
     - 0
     - -5.8 (flow)
     - not read
     - 0
     - an input into the store input buffer short of hold, buffered at the shared end of its path
     - `release 1.6 <release-1.6.rst>`__
   * - top1066-17
     - vlsu_1066
     - final, ECO takes hold buffers off setup paths
     - -2.5 (flow)
     - -0.019
     - +17.5 (flow)
     - 76 tracks
     - 0
     - inputs into the input buffers short of setup, five hold buffers on the worst path
     - `release 1.6 <release-1.6.rst>`__
   * - top1066-18
     - vlsu_1066
     - final, also after the ECO's hold repair
     - -1.6 (flow); sign-off -9.7
     - -0.002
     - +17.4 (flow)
     - 76 tracks
     - 0
     - sign-off's SS reference 12 ps after the flow's; st_req_ready short in the flow
     - `release 1.6 <release-1.6.rst>`__
   * - top1066-19
     - vlsu_1066
     - final, twins, side-branch hold, upsizing, inputs 12 ps tighter
     - +0.9 (flow); sign-off +0.5
     - 0
     - +17.7 (flow); sign-off +17.7
     - 76 tracks
     - 0
     - flat +0.9 ps SS, +9.7 ps FF; spares within 27.3 um
     - `release 1.6 <release-1.6.rst>`__
   * - top1066-20
     - vlsu_1066
     - final, inputs 20 ps tighter, 100 paths upsized
     - -6.4 (flow)
     - -0.006
     - +17.7 (flow)
     - 76 tracks
     - 0
     - the accept pointer fell to -6.4 ps; not kept
     - `release 1.6 <release-1.6.rst>`__
   * - release-11
     - all four
     - whole sign-off of both grades from a clean checkout, release 1.6
     - +17.6, +23.8, +12.5, +0.5 (sign-off)
     - 0
     - +10.4, +12.5, +9.7, +17.7 (sign-off)
     -
     - 0
     - PASS at three levels; vlsu_1066 FAIL on parasitics, power, IR (a clock buffer's name) and mutants (no verdict)
     - `release 1.6 <release-1.6.rst>`__
   * - mutants1066-solo-2
     - vlsu_1066
     - sign-off's mutants check alone on run release-11's build
     -
     -
     -
     -
     -
     - PASS, 26 of 30 and 18 of 20 caught
     - `release 1.6 <release-1.6.rst>`__
   * - fix1066-1
     - vlsu_1066
     - parasitics, power and IR checks alone, development build at 89c3588
     -
     -
     -
     -
     -
     - nothing fails but the three pending rows; IR drop 0.872%
     - `release 1.6 <release-1.6.rst>`__
