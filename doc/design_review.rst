Rockslide-VLSU design review
============================

The plan was reviewed before design work, from the requirements and the plan
alone, and again after the first round of fixes. Each
finding below is a failing case worked through the plan. Rows R1 to R13 come
from the first review, rows S1 to S6 from the second. Every fix is part of the
*Rockslide-VLSU specification* and, where it shows at the ports, of
*Rockslide-VLSU interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Stores S1 (0x2000) and S2 (0x3000), then load L3 from 0x3000. The store
       port is still busy with S1, L3 is taken at once, sees only S1 in the
       hazard check and reads 0x3000 before S2 arrives. The mirror case lets a
       store commit before an older load still waiting at its port.
     - high
     - Tags are contiguous over both ports. A load is accepted only when every
       older instruction is fully accepted, the hazard compare includes the
       store beat of the same stage, and a store commits only when every older
       instruction is fully accepted and checked.
     - ``+test=order``; ``make model`` (message model)
   * - R2
     - A store leaves its slot for the write queue at the edge at which a load
       to the same word fills its slot. The fill-time match sees neither, and
       the load returns the old word. Waiting a cycle breaks the 7-cycle
       latency.
     - high
     - A load may be dispatched in the same cycle as the older overlapping
       store. Its match covers the write queue, the store entering it and
       older stores arriving with it. Age order per word inside a bank.
     - ``+test=order``, ``+test=latency``; ``make model`` (bank pipeline
       model)
   * - R3
     - Credits counted one slot per bank, so a gather with two lanes in one
       bank overflowed its slots (59% of random gather beats), and a held
       oldest beat let 28 younger beats arrive for an 8-entry return buffer.
     - high
     - Credits count lanes per bank. A load beat reserves its return-buffer
       entry at dispatch.
     - ``+test=gather``, ``+test=random`` (both seeds), with overflow
       assertions
   * - R4
     - A byte-masked store stream beside loads needs one macro access a cycle
       in every bank. A drain without overlap falls behind, the write queue
       fills after about 400 cycles and stores drop below one beat a cycle.
     - medium
     - The drain overlaps one entry's read with the previous entry's write on
       another macro.
     - ``+test=masked`` (``masked_stream_cycles`` at most 1,024)
   * - R5
     - A seg4 load at 0x7FB0 in a window ending at 0x7FFF first leaves the
       window at element 20, but the diagonal order finds element 21 first
       and elements 17 to 19 are never loaded.
     - high
     - The first faulting segment is found before any later beat is
       dispatched. Its group runs with the lanes at and above it masked, and
       the restart is at that group's first beat.
     - ``+test=fault``, ``+test=seg``
   * - R6
     - Store S1 (beat 3 leaves the window) and a misaligned load L2 start
       together. L2's fault is found first, S1's last beats are refused and
       the younger fault is reported.
     - high
     - A fault is held until every older instruction has passed its checks,
       only the oldest is reported, and older beats are still accepted.
     - ``+test=fault``
   * - R7
     - MBIST started in mid-traffic takes a macro under a waiting load and
       hangs the return buffer. After a clk reset alone, a start request
       still set in the TAP restarts March C- over the core's first beats.
     - high
     - A start drains every queue, slot and buffer and waits for every
       credit. The start is a request and acknowledge crossing, and a clk
       reset reports aborted and needs a new request.
     - ``+test=mbist``, ``+test=reset``
   * - R8
     - Synchronous resets keep ready high in the cycle in which ``rst_n``
       asserts, so a beat is taken by logic already in reset and lost.
     - medium
     - Every ready and ack is gated by the reset synchronizer's output, which
       clears asynchronously. The path is bounded like other asynchronous
       inputs.
     - ``+test=reset``
   * - R9
     - ``tdo`` misses its 10 ns budget by 185 ps at SS when the budget is
       taken against the rising edge of ``tck``.
     - high
     - ``tdo`` changes on the falling edge, and its budget is taken against
       that edge, with a written reason.
     - sign-off timing slack in every mode (``tap``)
   * - R10
     - With a five-cycle credit loop the gather with offsets {0, 4, 8, 12},
       which loads banks 0 to 3 every cycle, gets 0.8 beats a cycle.
     - medium
     - No new slots. The credit goes from a bank register straight into the
       dispatch decision, a four-cycle loop that four slots sustain.
     - ``+test=gather``, ``+test=workload``
   * - R11
     - The macro Liberty charges 2.69 pJ every cycle whether accessed or not,
       80 mW for 32 macros, so IR drop would be judged at several times the
       specified power.
     - medium
     - ``vlsu_sram`` gates the macro clock with its enable. Sign-off then
       counts 2.5 mW per macro accessed every cycle, above 0.9 mW, so the IR
       figure is conservative. No Liberty is edited.
     - sign-off power and ir at both levels
   * - R12
     - A 14 um west region holds about 2,460 flops and 800 um² of logic
       beside 640 pins, 70% before growth and up to 87% after.
     - medium
     - West region widened to about 24 um, block about 440 x 180 um. The store
       queue may sit at the west ends of the strips.
     - floorplan check script (region utilization)
   * - R13
     - With cells at twice each estimate and the size check allowing 1.5 times
       that, a bank of 57,000 instances would pass while breaking the outline.
     - low
     - None. The ceiling is twice the estimate by the sizing rule, because
       synthesis settings alone move the count by half. The outline is held
       by ``WQ_DEPTH`` at first synthesis, the utilization check and the die
       area goal.
     - first-synthesis cell count; floorplan check script
   * - S1
     - A gather fills bank 0's load slots and load 4's last beat waits for a
       bank-0 credit. Store 5 to the same word commits and is dispatched
       first, and load 4 returns store 5's data.
     - high
     - A store beat is dispatched only when every older load beat has been
       dispatched, or goes in the same cycle.
     - ``+test=order``
   * - S2
     - An MBIST start during traffic, with load 4 half accepted and an
       overlapping store 5 unable to commit, drops the readies. The store
       queue never empties and both ports block for ever.
     - high
     - Record the youngest tag accepted at the start, keep accepting up to
       the end of that instruction, then drop the readies and drain.
     - ``+test=mbist``
   * - S3
     - The whole-span check faults on masked-off elements. A unit-stride load
       32 bytes below the window end with only elements 0 to 7 active faults
       at element 8 on every restart.
     - high
     - Each unit-stride beat is checked with its own byte enables, each seg
       group at its first beat with its lane enables. Inactive elements never
       fault.
     - ``+test=fault``
   * - S4
     - An eight-beat store queue sustains only about 0.64 store beats a cycle
       beside seg4 loads.
     - medium
     - Store queue of 20 beats (16 plus the commit latency), placed in the
       west region and the west ends of the strips.
     - ``+test=order``, ``+test=workload``
   * - S5
     - Load ready depended on the offered tag, which leaves
       1,071.8 - 30 - 480 - 480 = 82 ps from input to output.
     - high
     - Readies come from registers, with a two-entry bypassable input buffer
       on each request port. Tag and fault rules apply as beats leave it.
     - sign-off timing slack in every mode (port budgets); ``+test=latency``
   * - S6
     - The first tag after a flush was undefined, either the faulting tag or
       the next unused one.
     - medium
     - After reset the first tag is 0. After ``req_flush`` the unit expects
       the faulting instruction's tag at its restart beat and clears the
       acceptance records from that tag on.
     - ``+test=fault``, ``+test=reset``

Review of the first full pass
-----------------------------

The first full pass took both levels to GDS and through sign-off. Its review
found six more cases, F1 to F6, each entered below with its fix.

.. list-table:: F1, MBIST never shown to find a fault
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The bench's macro model could not fail, and MBIST_STATUS was only
       checked to read no failing bank. With a bank's fail flag gated off, or
       with a March element run in the wrong direction, every bench run and
       the gate-level MBIST run still passed.
     - serious
     - The bench plants faults in its macro model: stuck-at 0 and 1 on data
       and parity bits, a transition fault, coupling faults with the aggressor
       above and below the victim, and a read-destructive cell, at the first
       and last rows, in one bank and in seven at once. Each MBIST pass must
       end with done and fail, exactly the planted banks flagged, and loads
       and stores working afterwards. The gate-level run plants a stuck
       parity bit in bank 6 and must read 403.
     - ``+test=mbist``; ``make gatesim``; sign-off's mutant check of the
       bank (survivors 2, 26 and control 106 now caught)

.. list-table:: F2, the reset crossing's 'tool:' row
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Sign-off's crossing check failed ``rst_n`` in the mbist and tap modes
       only, and the failure was taken for a fault of the check. Traced by
       static timing, ``rst_n`` reached ``u_core.core_drained``,
       ``u_mbist.hold_q`` and every other reset register through pin C1 of
       the OA222 that synthesis made of the synchronizer's test-mode mux. That
       pin carries the mux's consensus term, which ``test_mode`` = 0 does not
       block.
     - serious
     - The synchronizer has no output mux. In test mode its flops follow
       ``rst_n`` through their own clear and set, the set gated by
       ``test_mode``. The 'tool:' row is removed.
     - sign-off's crossing check (17 of 17 on a copy of the old layout with
       the pin tied off, run top-crossings-4); ``make reset-tree``, which
       fails the old netlist

.. list-table:: F3, the top closing by a few picoseconds
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The top passed sign-off at +3.8 ps setup at SS, flat timing read
       +1.7 ps and the flow -7.9 ps, and the gaps between them were not
       traced. A rebuild could flip the pass into a fail, and did: the
       release netlist's first routed top read -12.6 ps in sign-off where
       the flow read -1.0 ps.
     - medium
     - Traced on that layout. The routed tree kept the west region's input
       registers 25 to 30 ps behind the mean arrival, so their port paths
       needed hold cells, up to 160 ps of them at SS on one path. The flow's
       one session takes one reference register for both corners, which
       read the input paths 15 ps easier than sign-off's register of each
       corner, and sign-off's extraction puts the clock pins 9.3 ps later on
       average. The tree's cells are now at most 60 um apart, which took the
       routed top to +12.9 ps in the flow and +20.9 ps in sign-off (the
       release run, top-signoff-3), and the cells added by the top's hold
       repairs from 6,054 to 2,517, of which 2,393 stay in the release's
       final layout. A taller south strip had cleared the global-route
       overflow behind the first misses. Flat timing reads
       +6.6 ps, where a path inside each bank (``load_index`` to
       ``wq_count``) binds: the bank alone reads it at +17.6 ps.
     - runs top-route-8 to top-route-14 and top-slack-4; top-route-15,
       top-signoff-3 and checks-2 of release 1.0

.. list-table:: F4, hold buffers found by name
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - ``make targets`` counted as hold buffers the cells named ``hold<N>``.
       A hold buffer under another name, or a renamed one, would not count
       towards the 8% limit.
     - medium
     - Each hold repair records the instances it adds, by comparing the
       design before and after it, in ``reports/hold_cells_STAGE.tsv``. The
       target script counts those records in the final layout. A missing or
       malformed record fails the check.
     - ``make targets``; ``make targets-selftest`` (hold buffers under
       ordinary names, and six bad records)

.. list-table:: F5, a fixed box for the completion registers
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The region that holds the completion port registers at the east edge
       was a fixed box, which a change of outline or pin order would have
       left in the wrong place.
     - low
     - The region is derived by query: from the banks' east edge to the
       die's, over the height of the ``cpl_*`` pins and one row more at each
       end.
     - the placement stage's log (region 470.880 0.786 500.688 46.446 um,
       48 registers) on the release's taller outline (top-route-15)

.. list-table:: F6, the top's size against its estimate
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The top synthesized to 2.4 times its estimate of 17,000 cells, and
       the specification did not say where the size is.
     - low
     - The specification gives the synthesized cells by unit (Top size after
       synthesis). Nothing is cut or padded.
     - ``make unit-cells``, ``make unit-cells-selftest``

Review of release 1.0
---------------------

Release 1.0 was reviewed as integration would receive it. Two findings, G1
and G2, are entered below. Both are closed in release 1.1.

.. list-table:: G1, hand-off constraints that load only in a checkout
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Read the hand-off netlist, Liberty, SPEF and ``vlsu_func.sdc`` in a
       fresh timer session started inside ``build/handoff/vlsu`` on a machine
       without the sign-off command. The mode file sources
       ``constraints/vlsu_common.sdc`` by its path in the repository, and
       that file sources the sign-off command's SDC helper to find the port
       budgets' reference register, so the first ``source`` fails and no
       mode can be timed.
     - serious
     - ``make handoff`` writes one self-contained SDC for each mode and
       level. Each mode's constraints are read on the final database and
       written out with every object by name: the reference register, the
       case analysis, clocks, budgets, derates and exceptions, with no
       ``source`` and no call into the sign-off command. A check then loads
       each file alone in a fresh timer session with only the hand-off
       netlist, Liberty and SPEF, and fails on an unmatched object, an
       unconstrained endpoint, a file that runs anything but constraint
       commands, or a worst setup or hold slack more than 1 ps away from the
       repository's own constraints on the same layout. The repository's own
       constraints keep the helper.
     - ``make handoff`` (``handoff-sdc-check``, nine modes of both levels,
       run release-3); ``handoff-sdc-selftest``, in which a renamed port, a
       dropped derate and a mode file that sources the common file must each
       fail

.. list-table:: G2, documents that the release made untrue
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - The first paragraph of the integration notes said that the release
       was not signed off, while their Open items and the README said that
       it was. Other pages still spoke of the work before the release in the
       future tense or with its earlier figures.
     - medium
     - Every document was read again against the release record and
       corrected: the integration notes' first paragraph, the interface's
       ``test_mode`` row and TAP instruction table, the specification's
       opening, queue sizes and synthesized figures, the dates of the scan
       figures, the tense of the sign-off records, the hold-cell and
       cell-count figures (each now says what it counts), the run cited for
       the partition outline and the completion region of F5.
     - a second reading of README, every page of ``doc/`` and every record
       of ``runs/`` for release 1.1

Review of release 1.1
---------------------

Release 1.1's hand-off was read again as integration times it, one corner at
a time. Finding G3 is entered below and closed in release 1.2.

.. list-table:: G3, hand-off constraints with one reference register for both corners
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Time the top at FF alone with the hand-off ``vlsu_func.sdc`` of
       release 1.1. ``cpl_address[0]`` reads +66.9 ps of hold where the
       repository's constraints give +52.2 ps, and 270 endpoints differ by
       over 1 ps. The port budgets count from a reference register, and
       the hand-off writer picked one register with both corners loaded,
       while sign-off and the repository's constraints pick one for each
       corner. The check compared only the worst slacks, which agreed.
     - medium
     - ``make handoff`` writes one file for each mode and corner
       (``vlsu_func_SS.sdc``, ``_TT``, ``_FF``), each resolved in a session
       with only that corner's libraries and parasitics, so each names its
       own corner's reference register. The check times each file alone at
       its corner and compares every port's worst setup and hold slack and
       every endpoint with the repository's constraints, within 1 ps, and
       fails on a different reference register or port set.
     - ``make handoff`` (``handoff-sdc-check``, both levels of both grades,
       every mode at SS, TT and FF); ``handoff-sdc-selftest``, whose new
       cases (the top's SS file timed at FF, and one bank port's delay
       moved by 2 ps with the worst slacks unchanged) must fail

Review of the 1066 MHz grade
----------------------------

The plan's section on the 1066 MHz grade and its locked limits were reviewed
before work on the grade. Findings H1 to H5 are entered below, each with the
run that answers it. Runs named here are recorded in ``runs/grade-1066.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - The bank's floorplan works its outline out from cell area in 0.432 um
       steps, so about 1% more cell area at 938.1 ps widens each bank one
       step and the top to 502.4 x 211.1 um, which fails the area goal; a
       top reshaped to 520 x 203.8 um passes it with pins and bumps that no
       longer match release 1.1's.
     - medium
     - Both levels' outlines are locked as width and height goals. The
       grade's bank floorplan sets 107.136 x 77.220 um and reports the
       utilization it gets (52.6% at first synthesis); it does not derive
       the outline. The grade's top floorplan is release 1.1's, built from
       the bank's size, and stops if the outline leaves the slot. A check
       holds the grade's top LEF to release 1.1's pins in name, direction,
       layer and shape.
     - sign-off goals ``die_width_um`` and ``die_height_um`` at both levels;
       ``make top-pins`` (853 pins equal) and ``top-pins-selftest``, whose
       case moves ``ld_req_valid`` one M4 track and must fail
   * - H2
     - The shared top configuration gave the scan pins outside the scan
       modes 535.9 ps, half of 1071.8 ps. At 938.1 ps the constraints set
       469 ps, and the first matching entry binds, so the sdc check of
       ``vlsu_1066`` would fail on 32 ports in func, mbist and tap.
     - medium
     - The entry gives ``input_pct`` and ``output_pct`` of 50, half of each
       grade's own period. At 933 MHz it asks for the same 535.9 ps as
       before, and the constraints still set half the period from each
       grade's file.
     - sign-off's sdc check of ``vlsu_1066`` in func, mbist and tap, and of
       ``vlsu_eco1`` with the changed entry
   * - H3
     - Measuring SLVT over the whole block alone relaxes the target: an
       all-SLVT top gives 27.9% over the block.
     - medium
     - No change to the rule: the target script measures SLVT in a bank, at
       the top and over the block, each at most 32%, on the grade's layouts
       as on release 1.1's.
     - ``make targets`` in the 1066 MHz grade (checks1066-1: bank 11.8%,
       top 24.1%, block 15.2%)
   * - H4
     - Keeping the partition budgets (550 ps in, 700 ps out) at 938.1 ps
       gives about -92 ps on bank inputs and -50 ps on bank outputs, and
       scaling them by share still leaves -23 ps, since the top's wire and
       clock-to-output part does not shrink.
     - medium
     - Split again from release 1.1's flat paths. The top's part of cycle 3
       took 460 ps from the bank's clock to the nearest bank and 650 ps to
       the farthest, and the bank's slowest request pin needs about 290 ps,
       so requests get 600 ps and the bank keeps 308 ps. Responses leave the
       bank from registers through an inverter and the output buffer (about
       210 ps), so the top keeps 700 ps. The farthest banks close through
       the grade's shallower top tree.
     - flat timing of the grade's first routed top with its own tree
       (top1066-2): into banks +83.2 ps, out of banks +52.2 ps at SS, hold
       +64.5 and +47.5 ps at FF; of the released layout (checks1066-1):
       +38.9 and +44.3 ps at SS, +50.3 and +45.2 ps at FF
   * - H5
     - The binding bank path (a load slot's index to the write-queue count,
       about 1,000 ps through some 30 cells, +17.6 ps at 1071.8 ps) gets
       almost nothing from the clock tree, since launch and capture share
       all but the bank's own leaves.
     - medium
     - The bank was laid out first. Synthesis and repair at 938.1 ps took
       SLVT from 0.9% to 11.8% of the bank's cells and sized the path up,
       with no change to placement or logic. The first placed run closed
       its register paths (+4.3 ps with ideal clocks) and missed only on
       ``st_valid`` into the store slots' enables against the first input
       budget, which the split of H4 settled before the top was laid out.
     - runs bank1066-1 (placed) and bank1066-2 (routed: the slot index to
       ``wq_count`` at +18.9 ps, 135 ps taken from the bank itself; sign-off
       slack +2.5 ps setup, +9.7 ps hold)

Review of release 1.2
---------------------

Release 1.2 was rebuilt from a clean checkout and read again as integration
would receive it. Findings G4 to G8 are entered below and answered in
release 1.3. Runs named here are recorded in ``runs/release-1.3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G4
     - Sign-off's mutant 6 at the 1066 MHz top inverts ``marker_q`` in
       ``running_q || marker_q``, the clear of the TAP's ``expect_q``. It
       survived, and why the bench's status scans miss it was not analysed.
     - medium
     - Analysed. The mutant clears ``expect_q`` on any status message
       without the reset marker, so an idle message that the clk side sent
       before it took the start can clear it. If a clk reset then lands
       before a running message reaches the TAP, ``aborted`` stays 0 and
       MBIST_STATUS reads ``12'h000`` instead of ``12'h004``. The locked
       bench resets clk within a few cycles of Update-DR, and in every one
       of its cases the first message that the TAP takes after the start
       already carries the marker. A bench of its own,
       ``tb/tap_status_tb.sv``, starts MBIST at six offsets over one status
       handshake, waits for the running bit, resets clk, and checks
       MBIST_STATUS and STATUS against the interface description. It passes
       on the RTL and fails on the mutant at offsets 1 to 4. Since release 1.5 the
       clk side records whether a reset ended a test, and ``expect_q`` is
       gone, so this mutant no longer exists.
     - ``[[extra_bench]]`` of ``vlsu_1066`` (sign-off's bench and mutants
       checks); the mutant run by hand with the simulator and with
       Verilator
   * - G5
     - Release 1.2's figures came from two make runs in one checkout: the
       1066 MHz layouts were built by a second make while the 933 MHz grade
       was signed off.
     - medium
     - Release 1.3's figures come from one ``make -k -j2 signoff
       SIGNOFF_FLAGS=--record`` from a clean checkout of the release commit
       with an empty build folder and nothing built beside it, and one
       ``make handoff`` after it.
     - run release-7
   * - G6
     - Global routing of the 1066 MHz top left 697 tracks of overflow
       (top1066-7), which only detailed routing cleared.
     - low
     - Mapped (``doc/images/congestion_1066.svg``). 93% of it was
       horizontal, in the south strip in front of banks 0 and 1, on M4, M6
       and M2. The banks block M1 to M6 and M7 runs north-south, so every
       east-west wire stays in its strip, and in that stretch the routes
       filled 94 to 97% of the strip's horizontal tracks after the 25%
       reserve. Every overflowing edge still had free tracks. The return
       crossbar's registers had all gone south, which pushed the store
       queue west and raised the wires crossing x = 175 um by 21% over
       release 1.1. The reserve on M4 to M7, where no cell pin is reached,
       is now 15%. With the spares in, the first global route leaves 80
       tracks, 69 of them in two gcell columns of the south strip where the
       power straps' vias take horizontal tracks. The router reports no
       edge short of real tracks and detailed routing ends with no
       violation, so the rest is left as it is. The placement cause (the
       return crossbar all in the south strip) is not taken on.
     - runs g6-map and top1066-9; ``make congestion-map``
   * - G7
     - The grade's bank kept the layout tool's extraction while its top
       took OpenROAD's extractor, as sign-off does.
     - low
     - Both levels of the grade take OpenROAD's extractor for their routed
       stages, final layout and views (``open_extraction``). The flow's
       slack is recorded against sign-off's at both levels.
     - runs bank1066-5 (flow +13.4 and +9.7 ps, sign-off +12.5 and
       +9.7 ps) and top1066-9 (flow +12.0 and +16.6 ps, sign-off +10.5 and
       +14.8 ps)
   * - G8
     - The mutants check of ``vlsu_eco1`` failed once in a clean run:
       the synthesis tool that it starts overflowed its 8 MB stack in
       ``opt_clean`` while reading the RTL. In release-4 its equivalence
       prover ran out of memory beside other runs. Alone, on the same build,
       the check passed.
     - medium
     - make starts every sign-off run, CI's too, with ``ulimit -s
       unlimited``, and whole runs stay one at a time. The event is in the
       release record.
     - run release-7 (every level's mutants check)

Review of the spare-cell plan
-----------------------------

The plan's section on spare cells in the 1066 MHz grade and the metal-only
ECO 2 was reviewed before work. Its findings are numbered S1 to S5 within
this section. S1 and S4 are answered in release 1.3. S2, S3 and S5 concern
ECO 2 and are closed in release 1.4, with the plan given here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * -
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - Spare flip-flops with their clock tied low are unclocked register
       pins. The project's flat timing runs ``check_setup`` and fails on
       every warning but unconstrained endpoints, which would be about 310
       unclocked pins in each of its 10 mode and corner runs.
     - high
     - Spare flip-flops are clocked from ``clk`` and balanced by the tree
       builder like any sink (D tied low, output open, no dont_touch, fixed
       in place). They stay outside the scan chains. The project's scripts
       take them as ordinary sinks.
     - flat timing of release 1.3's layouts; the target script's spare
       rule (clock on clk)
   * - S2
     - ECO 2's first plan read a new bit ``csr_wdata[1]``, which the released
       top never reads: no port buffer, input register or wire stands behind
       it, so the fix would need a spare buffer as port buffer and two spare
       flops beside the west pins, and the top's [[allow]] of the unread
       inputs would then match nothing.
     - high
     - Planned for release 1.4: the switch is bit 0 of a new register
       ``PARITY_CONTROL`` at 0x20, which reuses the register file's bit-0
       write path. No new port path.
     - ECO 2's structure check and bench (release 1.4)
   * - S3
     - A spare flop whose clock is tied low must be hooked onto a finished
       tree leaf in the ECO: unbalanced, with 4 to 6 fF more on a leaf that
       slows its other sinks by 3 to 8 ps against +4.3 ps of top margin, and
       no hold cell may be added.
     - high
     - As S1: the spare flops are on the tree from release 1.3, so their
       arrivals are set and measured before the ECO. With S2 no new port
       register exists.
     - sign-off's clocks and slack checks of release 1.3; ECO 2's sign-off
       (release 1.4)
   * - S4
     - ECO 2's gating sits on full-cycle crossings of the top if the control
       bit is carried east: the completion logic stays in the west and only
       the ``cpl_*`` port registers are east, about 286 ps for 480 um at
       938.1 ps. Nine strip buffers east take about 520 ps, and a gate at
       the east port register adds 60 to 80 ps with no repair allowed.
     - high
     - The gating goes where the parity error enters the completion logic
       and the parity log, in the west region beside the register file, so
       no new wire crosses the top. Release 1.3 records sign-off's setup
       slack at those registers and names the spare clusters nearest to
       them.
     - ``make GRADE=1066 eco2-endpoints`` (run record of release 1.3);
       ECO 2's sign-off (release 1.4)
   * - S5
     - The planned [frozen] table (keep base_layers, except the used spares)
       fails: base_layers compares cell types and places only, so a spare
       used where it stands is no change, and the exceptions then match
       nothing, which the check fails.
     - medium
     - Planned for release 1.4: [frozen] keeps base_layers, ports, pins,
       pin_order and outline with no exception, with goals of 0 cells added,
       removed, resized and moved. Used spares keep their names and are
       listed in eco/ and the run record.
     - ECO 2's sign-off configuration and frozen check (release 1.4)
