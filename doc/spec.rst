Rockslide-VLSU specification
============================

Rockslide-VLSU is the vector load-store unit and 32 KB data TCM of our vector
microcontroller core, built on ASAP7 for 933 MHz. The chip has one vector core,
so this block is its whole data-side memory path. The core sends decoded
vector memory instructions as 128-bit beats at the west edge, one load beat and
one store beat a cycle. We turn each beat into four word requests, spread them
over eight word-interleaved banks, and return load data to the vector register
file at the east edge.

The top level (``vlsu``) holds the pipeline from the ports to the banks and
back. Each bank is a hardened partition (``vlsu_bank``, instances ``u_bank0``
to ``u_bank7``) with four ``fakeram7_256x34`` macros. The first estimate is
about 170,000 instances (19,000 a bank and 17,000 at the top) and 32 macros.
The top is estimated again under *Floorplan*.

What is seen at the ports and registers, and the outcome wherever requests
meet, is specified in *Rockslide-VLSU interface*. This page explains how the
design produces it, and derives the sizes and margins of the floorplan and
clocking. Figures marked as estimates rest on counts and cell areas worked out
here, not on synthesis. Where a section gives what synthesis or layout
measured, it says so. The results of release 1.0 are in the README.

Units
-----

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - place
     - function
   * - input buffers
     - west region
     - A two-entry buffer on each request port, bypassed when empty. The
       readies come from registers.
   * - address generation
     - west region
     - Four word addresses per beat for unit, seg2, seg4 and index modes,
       window and alignment checks, bank decode.
   * - hazard tracker
     - west region
     - Compares each load beat's bytes with every older store beat that is not
       yet dispatched.
   * - store queue
     - west region and west ends of the strips
     - 20 store beats waiting for commit (addresses and enables in the west
       region, data in the strips).
   * - commit and fault logic
     - west region
     - Tag bookkeeping, commit of stores, the oldest fault, the flush and
       restart.
   * - dispatch and credits
     - west region and west ends of the strips
     - Load and store slot counts for each bank, return-buffer reservation,
       one dispatch register for each strip.
   * - request broadcast
     - strips
     - One copy of the request bus along each bank row.
   * - return crossbar
     - strips and east region
     - Writes each bank's returned word into its return-buffer entry and lane.
   * - return buffer
     - east region
     - Eight load beats, released in program order to the output registers.
   * - completion
     - east region
     - One completion for each instruction, in program order over both ports.
   * - register port
     - west region
     - ``csr_`` request and acknowledge, the registers of *Rockslide-VLSU
       interface* (Registers).
   * - TAP
     - west region
     - IEEE 1149.1 controller with IDCODE, MBIST_CTRL, MBIST_STATUS and
       BYPASS, on ``tck``.
   * - MBIST controller
     - west region
     - Start request from the TAP, drain, run and status.
   * - reset synchronizer
     - west region
     - Releases ``rst_n`` into the clk domain, and clears the readies at once
       on assertion.

Bank
~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - unit
     - function
   * - load and store slots
     - Four of each. A lane whose lane valid names this bank is written from
       the partition pins straight into a free slot, and an age matrix over
       all eight slots keeps their order.
   * - arbiter
     - Picks the oldest ready load each cycle. Its write-queue match was made
       when the slot filled and is kept current, and cycle 4 only selects.
   * - write queue
     - ``WQ_DEPTH`` entries of word index, 32 data bits, four byte valids and
       a parity-inject flag. Stores merge into it and younger loads take their
       bytes from it.
   * - drain
     - Writes the queue to the macros in idle macro cycles. Partial words take
       a read-modify-write, and one entry's read overlaps the previous entry's
       write on another macro.
   * - parity
     - Even parity per halfword, generated on each write and checked on each
       read.
   * - ``vlsu_sram`` (four)
     - Wrapper of one macro with its clock gate and the MBIST select.
   * - March C- engine
     - Tests the four macros one after another on ``mbist_run``.
   * - output register
     - One returned word a cycle, with its return-buffer entry, lane and
       parity flag, and the two credit bits.

Addresses and interleave
------------------------

The TCM occupies the 32 KB window at ``TCM_BASE``. Bank ``b`` holds the words
whose word address is ``b`` modulo 8, and the bit split of a byte address
(bank, macro, row) is given in *Rockslide-VLSU interface* (Addresses and the
TCM window). Consecutive words go to consecutive banks, and any four
consecutive words use four different banks, and a bank sees its next word of
a unit-stride stream after 8 words, in the next macro. A macro therefore sees
one access in 32 words of a stream.

Each macro word holds 34 bits. Data bits 31 to 0 sit in macro bits 31 to 0,
the parity of halfword 0 (bits 15 to 0) in bit 32 and that of halfword 1 in
bit 33.

De-interleaving loads are read in diagonal groups so that each beat uses four
banks and four lanes. The following beat shows the steps (the formula is in
*Rockslide-VLSU interface*, De-interleaving loads). A seg2 load from
``0x2000_0040`` into ``v4``, memory beat 3, has ``q = 1`` and ``r = 1``.

.. list-table::
   :header-rows: 1

   * - lane
     - segment, field
     - word offset
     - byte address
     - bank
     - macro
     - index
     - register
   * - 0
     - 4, 1
     - 9
     - ``0x2000_0064``
     - 1
     - 3
     - ``0x003``
     - v5
   * - 1
     - 5, 0
     - 10
     - ``0x2000_0068``
     - 2
     - 3
     - ``0x003``
     - v4
   * - 2
     - 6, 1
     - 13
     - ``0x2000_0074``
     - 5
     - 3
     - ``0x003``
     - v5
   * - 3
     - 7, 0
     - 14
     - ``0x2000_0078``
     - 6
     - 3
     - ``0x003``
     - v4

The word offsets modulo 8 are 1, 2, 5 and 6, and the beat goes to four banks
without a conflict. For F fields the offsets modulo 8 are
``F*l + ((l + r) mod F)`` plus a constant from the base, which are four
different values for each ``r``. The response beat carries register beat 1
and the per-lane registers v5, v4, v5, v4.

Pipeline
--------

A conflict-free load takes seven cycles from the edge that takes it at the west
port (edge ``N``) to the edge at which the core samples its response (edge ``N
+ 7``). Cycle ``k`` below ends at edge ``N + k - 1``. Cycle 1 is therefore the
input path into the handshake edge and cycle 7 ends with the output registers
at edge ``N + 6``. The output path then has one more cycle, to ``N + 7``.

.. list-table::
   :header-rows: 1
   :widths: 7 15 50 28

   * - cycle
     - place
     - work
     - budget (SS)
   * - 1
     - west region
     - Port to input buffer or bypass register.
     - 560 ps after 480 ps input delay
   * - 2
     - west region
     - Address generation, window and alignment checks, bank decode, hazard
       check, credit check, dispatch register. The beat leaves the input
       buffer here (it is *accepted*).
     - 920 ps; the credit arrives late
   * - 3
     - strips
     - Request bus along the row, into the bank's slots.
     - 920 ps, about 410 um of wire
   * - 4
     - bank
     - Age arbitration of up to four loads, selection of the precomputed
       write-queue match, macro address to the macro pins.
     - 920 ps less 50 ps macro setup
   * - 5
     - bank
     - Macro read, forward merge, parity check, bank output register.
     - 218 ps macro clock to output, then about 700 ps
   * - 6
     - strips, east region
     - Response along the strip and return crossbar into the return buffer.
     - 920 ps, about 400 um of wire
   * - 7
     - east region
     - Return buffer to the output registers, in program order.
     - 920 ps, then 500 ps to the port before 535 ps output delay

Stores take the same path up to the bank's store slots and then enter the
write queue. A store waits in the store queue between cycles 2 and 3 until it
is committed.

Timing budgets
~~~~~~~~~~~~~~

The clock period is 1,071.8 ps and the setup uncertainty 30 ps, which leaves
1,041.8 ps. An RVT flop at SS (0.63 V, 100 C) takes about 90 ps from clock to
output at a light load and about 25 ps of setup. A register-to-register
cycle has about 920 ps of logic and wire before the 5% derate.

The port budgets leave the following times inside the block.

.. list-table::
   :header-rows: 1

   * - path
     - external delay
     - left inside the block
   * - request ports into the input buffers (cycle 1)
     - 480 ps
     - 1,071.8 - 480 - 30 = 561.8 ps
   * - readies out of their registers
     - 480 ps
     - 561.8 ps
   * - register port, both ways
     - 430 ps
     - 611.8 ps
   * - output registers to ``ld_rsp_`` and ``cpl_``
     - 535 ps
     - 506.8 ps
   * - scan and other ports in shift and capture (100 MHz)
     - 5 ns
     - 4,970 ps
   * - TAP pins (tck, 20 ns)
     - 10 ns
     - 9,970 ps, tdo against the falling edge

The readies must not depend on the beat offered in the same cycle. A ready
computed from the offered tag would have to pass the 480 ps input delay and
the 480 ps output delay in one cycle, which leaves 1,071.8 - 30 - 480 - 480 =
81.8 ps. The readies therefore come from registers, and the two-entry input
buffer holds the beat that arrives in the cycle in which the unit stops. The
ready register is set when at most one entry will be occupied after the edge,
so the beat taken in that cycle still finds room. The reset gate of
*Clocks and resets* sits between the ready register and the port.

Cycle 2 is the busiest cycle at the top. An indexed beat needs a 32-bit
addition before the bank decode and the window check, and the hazard tracker
then compares four load lanes with four lanes of each of the 20 store beats
in the queue. The
late input is the credit from the farthest bank, about 410 um away, which
takes about 250 ps of repeated wire (estimate from the kit's M6 resistance of
11.9 ohm/um and 0.18 fF/um). The dispatch decision therefore computes both
outcomes, with and without the returning credit, and the credit only selects
between them.

Cycles 3 and 6 are mostly wire. The longest request path runs from the dispatch
register at the west end of the strip to the far end of bank 3 or 7, about 410
um, and needs repeaters at about 100 um intervals. By the same estimate it
takes about 250 ps, and the response path of cycle 6 is about as long.

Cycle 4 is the critical cycle of the bank. Arbitration and the write-queue
match would not fit together. Each load slot is therefore matched against the
write queue when it fills, and the match vector is updated when a store enters
or an entry drains. Cycle 4 only selects the oldest ready slot and its match.

Cycle 5 starts at the macro's clock pin, behind the wrapper's clock gate. The
macro model gives 218 ps from clock to output (240 ps with the 10% derate for
the macros), followed by the 4:1 macro select, the byte merge and the parity
tree, which work in parallel.

Flow control and credits
------------------------

The top counts the free load slots and store slots of each bank. A beat is
dispatched only when each bank has at least as many free slots as the beat
has lanes for it. A gather with two lanes in one bank needs two credits
there. A load beat also reserves its return-buffer entry at dispatch. A bank
frees a load slot at the grant (the end of cycle 4) at the earliest and at the
edge that loads its output register (the end of cycle 5) at the latest. A
slot freed at the grant requires the forwarded bytes to be registered at that
edge, because a younger store may merge into the matched entry at the same
edge. A store slot is freed at the edge at which the store enters the write
queue. Each freed slot sets ``ld_credit`` or ``st_credit`` in a register at
that edge, and the top adds it to its count in the dispatch decision of the
next cycle, without a register of its own.

A credit thus comes back at most four cycles after it was spent. The gather
with offsets {0, 4, 8, 12} from a base in bank 0 sends one lane to each of
banks 0 to 3 each cycle. For bank 0, with the slot freed at the latest edge:

.. list-table::
   :header-rows: 1

   * - cycle
     - dispatch decision at the top
     - lane of beat 0 in bank 0
   * - t
     - 4 free, beat 0 spends one
     - into the dispatch register
   * - t + 1
     - 3 free, beat 1 spends one
     - request bus, into a load slot
   * - t + 2
     - 2 free, beat 2 spends one
     - arbitration and match
   * - t + 3
     - 1 free, beat 3 spends one
     - macro read and merge, slot freed and ``ld_credit`` set at the end
   * - t + 4
     - 0 free plus the returning credit, beat 4 spends it
     - response on its way to the east region

From cycle t + 4 on, one credit returns and one is spent each cycle, and four
slots sustain one request a cycle in each bank. A loop of five cycles would
give 4/5 = 0.8 requests a cycle. Conflict-free streams send at most one load
lane and one store lane to a bank each cycle, and a bank frees at most one of
each a cycle, which is why one credit bit of each kind is enough.

The return buffer works the same way. An entry is reserved in cycle 2 and
released when its beat moves to the output registers at the end of cycle 7, so
it can be reserved again in the following cycle 2 decision, six cycles later.
Eight entries sustain one beat a cycle with two to spare for a response held
behind an older one.

Ordering
--------

Tags, acceptance and the outcomes that a testbench checks are specified in
*Rockslide-VLSU interface* (Instructions, beats and tags, and Ordering). The
design meets them with the following rules.

#. Each port is in order, so a tag older than the load port's current
   instruction that the load port has not shown belongs to a store.
#. A load beat is accepted only when every older instruction has been fully
   accepted on its own port. Its latency counts from its handshake.
#. A store beat is accepted into the store queue. It is committed when every
   older instruction has been fully accepted and has passed its address
   checks. The top sees this as ``(pointer - tag) mod 16`` lying in 0 to 8,
   where the pointer is the oldest instruction not yet fully accepted. A
   store that still waits lies ahead of the pointer and gives 9 to 15, since
   at most eight instructions are in flight.
   A committed store beat is dispatched only when every older load beat has
   been dispatched, or is dispatched in the same cycle.
#. The hazard tracker compares each load beat's bytes with every older store
   beat that is not yet dispatched, including the store beat in cycle 2 with
   it. A load that overlaps one is dispatched no earlier than that store, and
   may go in the same cycle.
#. When a load beat and a store beat are dispatched in one cycle, the top
   sets ``st_older`` if the store is the older of the two.
#. Inside a bank, accesses to one word are served in age order. A load is
   served only when no older store to its word is in a store slot, and a
   store enters the write queue only when no older load to its word is in a
   load slot. A load's match covers the write queue, the store entering it in
   the same cycle and older stores arriving with it.
#. A load takes each byte from the youngest older write-queue entry that holds
   it, and from the macro otherwise.
#. A store merges into the entry of its word unless that entry's drain has
   started, in which case it takes a new entry. The drain starts the younger
   entry of a word only after the older one is written, so at most two
   entries hold one word.
#. Only committed stores reach the banks. The write queue can therefore merge
   and drain in any order that keeps rules 6 to 8.

Rule 3 closes the case in which a gather fills bank 0's load slots and load 4's
last beat waits for a bank-0 credit. Without it, an overlapping store 5 could
commit, be dispatched first, and load 4 would return store 5's data.

These rules are model-checked with two Murphi models (``make model``), one of
the messages between the ports, tracker and banks, and one of the bank
pipeline cycle by cycle. Their sizes, what they leave out and what they found
are given in *Rockslide-VLSU models*.

Faults and flush
----------------

The address checks, the fault completion and the flush are specified in
*Rockslide-VLSU interface* (Faults). The design keeps these rules.

#. A unit-stride or indexed beat is checked in cycle 2 with its own byte
   enables. A seg load is checked per diagonal group at the group's first
   beat, with that beat's lane enables, and all ``F`` words of each active
   segment are checked. Inactive elements are never checked.
#. The first faulting element of an instruction is known before any later
   beat of it is dispatched. Every earlier element is executed. A faulting
   seg group is executed with the lanes at and above the faulting segment's
   lane masked.
#. A fault is held until every older instruction has completed, and only the
   oldest fault is reported. Older beats are still accepted on both ports.
#. Beats of the faulting instruction after its faulting beat or group, and all
   beats of younger instructions, are dropped, including those waiting in the
   input buffers or the store queue.
#. After ``req_flush`` the unit expects the faulting instruction's tag at its
   restart beat and clears every acceptance record from that tag on. Beats
   taken at or before the edge of ``req_flush`` are dropped.
#. After a reset the first tag is 0.

Checking each beat with its own enables matters at the window end. A
unit-stride load 32 bytes below the end of the window with only elements 0 to
7 active would fault at element 8 for ever if the whole span were checked.

Queue sizes
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - queue
     - depth
     - reason
   * - input buffer, each port
     - 2 beats
     - Ready is a register, and one beat can arrive after the unit stops.
   * - store queue
     - 20 beats
     - 16 beats of a seg4 load plus the commit latency, see below.
   * - return buffer
     - 8 beats
     - Six-cycle reservation loop plus two, see *Flow control and credits*.
   * - load and store slots, each bank
     - 4 each
     - Four-cycle credit loop.
   * - write queue, each bank
     - ``WQ_DEPTH``
     - 48 (32 planned, 24 to 48 accepted), set at first synthesis (run
       bank-synth-2).

Store queue
~~~~~~~~~~~

A seg4 load occupies the load port for 16 cycles. Younger stores keep arriving
one beat a cycle, but none can be dispatched before the load's last beat. The
store queue must hold those 16 beats and the ones that arrive before the first
entry frees. The load's last beat is dispatched in the cycle after its
handshake, the commit decision is registered a cycle later, the first store is
dispatched in the next cycle, and its entry can take a new beat one cycle
after that. That gives 16 + 4 = 20 beats. An eight-beat queue sustains only
about 0.64 store beats a cycle beside back-to-back seg4 loads.

A store queue beat holds 203 bits: 128 data bits, 16 byte enables, four 13-bit
word addresses, the tag, ``last`` and a valid bit.

Write queue
~~~~~~~~~~~

The write queue depth moves area most. An entry holds 48 flops (word index
10, data 32, byte valids 4, parity inject 1, valid 1). Each eight entries add
about 384 flops and 1,500 cells of compare, forwarding and enable logic,
about 1,900 instances and 255 um² (estimate). That is 3.8 points of bank
utilization. 24 entries give about 48% and 48 entries about 60%, against 52%
at 32.

The drain works ahead of loads once the queue is three quarters full (24
entries at 32). Shallower queues stall stores sooner under bank conflicts,
because a full queue holds stores in their slots and stops their credits.

Partial-word stores need a read and a write per word. A store stream of one
beat a cycle brings each bank half a word a cycle, which is one macro access a
cycle for partial words, and the loads beside it take each macro one cycle in
eight. A drain that finished one entry before starting the next would manage
only half a word a cycle less those cycles, and the queue would fill. With one
entry's read overlapping the previous entry's write on another macro, the
drain completes up to one word a cycle.

Parity
------

Each write to a macro, from a store or a drain, writes even parity for each
halfword. Each read checks both halfwords. A load whose word fails the check
returns the data as read with ``rsp_error`` set, and the top sets
``cpl_error`` on the load's completion and logs the error in ``PARITY_COUNT``
and ``PARITY_ADDR`` (the address of the first error since the count was
cleared). A read-modify-write that finds a bad halfword writes the
merged word with that halfword's parity inverted. While ``CONTROL[0]`` is set,
both parity bits of each word written from a store are inverted, which is how
the testbench injects errors. The outcomes are those of *Rockslide-VLSU
interface* (Parity errors).

MBIST
-----

The TAP's MBIST_CTRL register requests a start, which crosses to the clk domain
as a request and acknowledge. The MBIST controller then records the youngest
tag accepted on either port, keeps accepting beats up to the end of that
instruction and every older one, and lowers both readies. A faulting
instruction counts as ended at its faulting beat or group, and a fault in any
of the recorded instructions ends acceptance there. Beats of younger
instructions that are waiting in an input buffer stay there until MBIST is
done, unless ``req_flush`` drops them. When all queues, slots and the return
buffer are empty, all credits have returned, all completions have been given
and a fault completion has been answered by ``req_flush``, the controller sets
``mbist_run`` in all banks and the wrappers switch the macros to the engines.
Both readies are low by then and stay low until done, so the run never starts
while a port can still take a beat. The restart of a faulting instruction and
every younger instruction are accepted after done.

Each bank's engine runs March C- (10 operations a word) on its four macros one
after another, all eight banks in parallel. It issues one operation a cycle
and compares read data a cycle later, and it reads and writes all 34 bits, so
the parity columns are tested like the data. The run takes
10 x 256 x 4 = 10,240 cycles. The start crossing, the handover and the finish
add about ten cycles. A start in an idle unit takes about 10,250 cycles, and a
start in mid-traffic adds the drain. By estimate the drain takes at most
about 300 cycles when the core sends the remaining beats and any ``req_flush``
without pause (eight instructions of at most 16 beats, 20 store beats that may
all go to one bank, and 32 write-queue entries of two macro accesses each),
which keeps it under the 11,000-cycle limit. When all banks report done, the
controller lowers ``mbist_run``, loads the status for ``STATUS`` and the TAP,
and raises the readies again.

With one macro per bank at a time, MBIST makes eight macro accesses a cycle,
the same number as the sustained workload, with no logic traffic beside it.
MBIST power therefore stays below the workload's.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - sinks
   * - ``clk``
     - 1,071.8 ps (933 MHz), 10 ns in shift and capture
     - port in the middle of the west edge
     - all top flops and the eight partition clock pins
   * - ``tck``
     - 20 ns (50 MHz)
     - port on the west edge
     - TAP and the tck side of the MBIST crossings

The two clocks are asynchronous. Uncertainty is 30 ps for setup and 8 ps for
hold in all modes, OCV is 5% and the macros, which have a typical view only,
get 10%. Setup and hold are closed at SS (0.63 V, 100 C) and FF in all modes.

.. list-table::
   :header-rows: 1

   * - mode
     - clk
     - tck
     - case analysis
   * - ``func``
     - 1,071.8 ps
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, MBIST select off
   * - ``mbist``
     - 1,071.8 ps
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, MBIST selected at the macro wrappers
   * - ``tap``
     - 1,071.8 ps
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - 10 ns
     - 20 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - 10 ns
     - 20 ns
     - ``test_mode`` 1, ``scan_en`` timed (*Rockslide-VLSU scan and TAP*,
       Scan enable)

Resets
~~~~~~

``rst_n`` asserts asynchronously and is released through a two-flop
synchronizer. Because ASAP7 has no scan flop with an asynchronous reset, the
clk-domain flops reset synchronously from the synchronizer's output, which
clears asynchronously. That output also gates each ready and ``csr_ack`` after
its register, so that no transfer is accepted in the cycle in which ``rst_n``
asserts. Every bank takes the synchronizer's output as its ``rst_n``, so the
banks enter and leave reset at the same edges as the top. The first edge after
the release is the first working edge of both, and the first edge at which a
beat can be taken. That beat reaches the bank's slots two edges later. The
macro wrapper has no reset term, so a drain write that the bank has set up
before ``rst_n`` asserts still reaches the macro at the first edge of the
reset, as *Rockslide-VLSU interface* (Resets) allows.

A reset of the clk domain alone clears the pipeline, the queues, the bank state
and the registers, aborts MBIST and expects tag 0 next. ``rst_n`` is not
synchronized into the tck domain. The clk side records at the reset whether it
ended a test, and the TAP learns of the reset and of that record from the
status messages (see Crossings). A start request that reaches the clk side
during the reset is acknowledged without being acted on and counts as a test
that the reset ended, so a new request is needed. A reset of the tck
domain alone (``trst_n`` or five ``tms`` highs) returns the TAP to
Test-Logic-Reset and leaves the clk domain running, and a running MBIST
completes. The TAP's flops reset asynchronously on ``trst_n``, since they are
not scanned. The port-level outcome of each reset is specified in
*Rockslide-VLSU interface* (Resets).

No port accepts a transfer while the logic behind it is in reset. The readies
and ``csr_ack`` are low from the assertion until the cycle after the
synchronizer releases. The top sends nothing to a bank until the bank is out
of reset, and the TAP ignores ``tms`` while ``trst_n`` is low.

In test mode ``rst_n`` reaches the flops directly, under the tester's
control. The synchronizer's two flops then follow ``rst_n`` through their own
asynchronous clear and set (the set is ``rst_n`` gated by ``test_mode``), so
the synchronizer has no output mux. Synthesis had folded such a mux into a
gate with a consensus term, through which ``rst_n`` reached every reset
register whatever ``test_mode`` held.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - signal
     - direction
     - method
   * - MBIST start request
     - tck to clk
     - Request level through a two-flop synchronizer. Its acknowledge comes
       back in the status messages, and the tck side holds the request until
       a message carries it.
   * - MBIST status message
     - clk to tck
     - Holding register with done, running, the bank flags, the start
       acknowledge, a reset marker and an ended-test bit, sent by a two-phase
       handshake: a request toggle through a two-flop synchronizer and an
       acknowledge toggle back through another.
   * - MBIST aborted flag
     - tck to clk
     - Level through a two-flop synchronizer, read as ``STATUS[4]``.
   * - ``rst_n``
     - to clk
     - Asynchronous assertion, release through the two-flop synchronizer.
   * - ``trst_n``
     - to tck
     - Asynchronous reset of the TAP flops.

All synchronizers sit behind wrapper modules. The crossing paths and the
asynchronous inputs are bounded to one clk period.

The status handshake carries one message at a time. The clk side loads the
holding register and toggles the request in the same cycle, and only when its
synchronized acknowledge equals the request, which means that the TAP has
taken the message it holds. The TAP takes the register at the tck edge where
its synchronized request differs from its acknowledge, and copies the request
to the acknowledge. The register is then stable for at least two tck periods
before each capture. A new message follows every three tck edges, as long as
three clk periods are shorter than one tck period.

The request, the acknowledge synchronizer and the holding register have no
reset, so a clk reset can neither drop a message that the TAP is about to take
nor make an old acknowledge look like a new one. Messages go on during the
reset with the reset's status. The reset sets the marker, and every message
carries it until the TAP has taken one that was loaded after the reset ended.

A message can be in flight for several tck periods, longer still with tck
stopped, so the TAP must know whether a message was loaded before or after the
clk side acted on its latest start request. The clk side copies its start
acknowledge into every message. The TAP raises a request only after a message
has shown that acknowledge low, so no message loaded for an earlier request
can carry it. The request then stays high until the TAP takes a message with
the acknowledge.
That message, and every later one, was loaded after the clk side judged the
request, while the messages taken in between are older than the start and are
skipped. An update that comes before the request can rise, or while it is
high, stays pending and raises a request of its own once the earlier one is
done, because the clk side may have judged the request in flight as a test
that a reset ended. A start requested during a long clk reset and another
just after it therefore run the second test. The update itself clears done,
fail, aborted and the bank flags, so nothing from an earlier test is read
after it. In an idle unit the request
rises at the update as before, and the cycle counts are unchanged.

Whether a reset ended a test is decided in the clk domain, where the order of
the start and the reset is known. Neither the start synchronizer nor its
acknowledge has a reset, so each rise of the synchronized request is judged
exactly once, at the edge after it reaches the synchronizer's output. Out of
reset the rise starts a test, or is dropped while one runs. At a reset edge it
is a requested test that the reset ended. At every reset edge the clk side
ORs into its ended-test bit whether a test was running (``mbist_hold``) or a
request rose, and the messages carry the bit with the marker until the marker
is taken, when both clear. A new start clears the bit too, because the
messages after the start must not report the test that the reset ended. For
example, a start requested 20 ns after a short reset that ended a test is
taken after the reset, so the messages loaded after the start carry the bit at
0 and the new test runs without aborted, while the older marker messages are
skipped.

One tck edge after the TAP takes a message that is not skipped, the marker
with the ended-test bit sets aborted, and the update clears it (*Rockslide-VLSU
interface*, Registers, gives the rule and its limit after ``trst_n``).
After power-up the bit holds whatever the first reset edges found until the
marker is first taken, so the TAP heeds it only once, since ``trst_n``, a
start was requested or a message without the marker or with running was
taken. For three tck edges after ``trst_n`` the TAP copies the request to the
acknowledge without taking, so it never captures a register that was not
loaded since power-up.

Floorplan
---------

The banks stand in two rows of four with their pins on the outer long edge,
so that the request and response buses run in strips along the south and
north edges. The west region holds the input side, the east region the output
side. The figures below are the starting point and are refined from the first
synthesis.

::

    y=180 +------+-------------------------------------------------------+---+
          |      |                      north strip                      |   |
    y=162 |      +-----------+ +-----------+ +-----------+ +-----------+   |
          |      |  bank 4   | |  bank 5   | |  bank 6   | |  bank 7   |   |
          | west |    MX     | |    MX     | |    MX     | |    MX     | e |
     y=92 |      +-----------+ +-----------+ +-----------+ +-----------+ a |
     y=88 |      +-----------+ +-----------+ +-----------+ +-----------+ s |
          |      |  bank 0   | |  bank 1   | |  bank 2   | |  bank 3   | t |
          |      |    R0     | |    R0     | |    R0     | |    R0     |   |
     y=18 |      +-----------+ +-----------+ +-----------+ +-----------+   |
          |      |                      south strip                      |   |
      y=0 +------+-------------------------------------------------------+---+
          x=0    x=24                                                 x=430 440

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - size and place
   * - block
     - about 440 x 180 um (2.4:1)
   * - partition
     - about 97 x 70 um (1.4:1), 53% utilization counting cells and macros
   * - south row
     - banks 0 to 3 from west to east, placed R0, pins facing the south strip
   * - north row
     - banks 4 to 7 from west to east, placed MX, pins facing the north strip
   * - channels
     - 6 um between banks in a row, 4 um between the rows
   * - strips
     - about 18 um each, north and south
   * - west region
     - about 24 um, the full height of the block
   * - east region
     - about 10 um, the full height of the block
   * - pins
     - request, register, test and clock ports on the west edge, load
       response and completion on the east edge
   * - layers
     - partitions M1 to M6, top M1 to M7 (M7 over the partitions), M8 and M9
       power only

The outline adds up as 24 + 4 x 97 + 3 x 6 + 10 = 440 um across and
18 + 70 + 4 + 70 + 18 = 180 um high. Each partition pin is on its outer edge
and no signal runs between banks. The channels only need room for the
partitions' boundary keep-outs and the power stitching. All channels are
within the 10 um limit.

Partition
~~~~~~~~~

Partition pins sit on M5 along the pin edge, about 290 of them (244 inputs
and 46 outputs) on 97 um, where M5 has about 2,000 tracks. The four macros
stand upright along the back edge, near the block's centre line, west to east
in the order of their index bits [1:0]. A macro's pins are on one of its 42 um
edges, on M4. The west two macros turn their pins east (MY in bank
coordinates) and the east two west (R0), so that each pin edge looks into a
column of logic, one in front of each outer macro and a wider shared one in
the middle. With 97 - 4 x 8.93 = 61 um left across, the columns are about 15,
31 and 15 um wide. The north row's MX placement mirrors the whole bank. Data
flows from the pin edge through the slots and the write queue to the macros
and back to the output register at the pin edge.

The utilization comes from the estimate of 19,000 instances a bank (estimate).

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um²)
   * - scan flops (SDFHx1, 0.3645 um²)
     - about 2,150
     - 780
   * - other cells (about 0.075 um² each)
     - about 16,850
     - 1,265
   * - macros (4 x 8.93 x 42 um)
     - 4
     - 1,500
   * - total
     -
     - 3,545
   * - partition (97 x 70 um)
     -
     - 6,790

That gives 3,545 / 6,790 = 52%, which is the 53% target within the accuracy
of the estimate. The flop count is 1,536 in the write queue (32 x 48), about
410 in the slots, match vectors and age matrix, about 180 pipeline, drain and
output registers and about 30 in the March C- engine. The average of 0.075
um² for other cells lies between a NAND2xp5 (0.058 um²) and a NAND2x1 (0.087
um²).

Strips
~~~~~~

The widest cross-section of a strip lies just west of bank 3 or 7. It carries
the request bus on to the last bank, the responses of the three banks before
it on their way east, and the last bank's credits and status on their way
west.

.. list-table::
   :header-rows: 1

   * - wires
     - count
   * - load request (``ld_index``, ``ld_tag``)
     - 43
   * - store request (``st_index``, ``st_data``, ``st_be``, ``st_older``,
       ``parity_inject``)
     - 186
   * - lane valids of the last bank
     - 8
   * - reset, MBIST run and spare control
     - about 5
   * - responses of the three banks before it (3 x 39)
     - 117
   * - credits and status of the last bank
     - 5
   * - total
     - 364

We round this up to 400 to allow for scan, repeater detours and late
additions. The strips run west to east, and their signal tracks are on the
horizontal layers. In ASAP7 M4 has a 48 nm pitch and M6 a 64 nm pitch, which
gives 18 / 0.048 = 375 and 18 / 0.064 = 281 tracks across 18 um, 656 in all.
M2 is left to the cell rows. The 400 wires take 61% of them, which leaves room
for the power vias and the drops on M5 to the partition pins.

The plan counted only the bank buses. In the layout the south strip also
carries the load path from the input buffers in the west region to dispatch
and the order unit, which settle near the middle of the strip beside the
completion logic. At 18 um both strips overflowed. At 24 um the north strip
routed, but the south strip's global routes needed up to 40% more horizontal
tracks than it had between x = 50 and 300 um (run top-route-8). The built
outline therefore gives the south strip 29.16 um and the north strip
23.76 um, which uses the area that the outline limit of 106,000 um² leaves.
The die is 500.688 x 211.140 um (105,715 um²), with banks of 107.136 x
77.220 um, a 24.19 um west region and a 29.81 um east region.

West region
~~~~~~~~~~~

The west region takes about 630 pins (196 load request, 319 store request, 75
register port, 34 scan, 5 TAP, the flush, clock and reset) on 180 um, which
is one pin in six M4 tracks. Its contents grew with the 20-beat store queue
and the two-entry input buffers.

.. list-table::
   :header-rows: 1

   * - content (estimate)
     - flops
     - other cells
     - area (um²)
   * - input buffers (2 entries x 2 ports)
     - 1,020
     - 1,100
     - 450
   * - address generation and checks (eight 32-bit adders)
     - 100
     - 2,000
     - 190
   * - store queue addresses, enables and tags (20 x 75 bits)
     - 1,500
     - 2,200
     - 710
   * - store queue data (20 x 128 bits)
     - 2,560
     - 3,800
     - 1,220
   * - hazard tracker (20 x 16 word compares)
     -
     - 6,700
     - 700
   * - commit, fault, credits, return-buffer count
     - 300
     - 1,500
     - 220
   * - register port, TAP, MBIST controller, reset
     - 410
     - 1,100
     - 230
   * - total
     - 5,890
     - 18,400
     - 3,720

The hazard compares are mostly XNOR gates (0.131 um² for an XNOR2xp5), which
is why they are larger than the average cell. In 24 x 180 = 4,320 um² the
whole table would be 86%. We place the store queue's data array at the west
ends of the two strips instead, lanes 0 and 1 in the south strip and lanes 2
and 3 in the north strip, beside the dispatch registers of each strip, and
each lane pair is read into both strips' dispatch registers. That leaves about
2,500 um² in the west region (58%). Each strip end takes about 610 um² of
store data and 90 um² of dispatch registers (229 bits), about 70 um of strip
at 55%. The hazard tracker needs only the addresses and enables, which stay in
the west region.

East region
~~~~~~~~~~~

The east region holds the return buffer (8 x about 175 bits, about 1,400
flops), the return crossbar (about 4,000 cells), the output registers (220
flops) and the completion logic (about 150 flops and 800 cells). That is about
1,000 um² in 10 x 180 = 1,800 um² (56%, estimate). Its edge carries 171
response and 48 completion pins.

Top size
~~~~~~~~

By these figures the top holds about 34,000 instances, twice the first
estimate of 17,000. The west region accounts for about 24,300, the strips
(dispatch registers, reset pipeline and repeaters) for about 3,500 and the
east region for about 6,600. The estimate is rough, but it makes the top's
count, more than the banks', the figure to watch at first synthesis.

Top size after synthesis
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the RTL with the reset synchronizer of the release, from which
top-route-8 and the later top layouts start (run top-synth-3), gives 42,350
cells at the top, 8 of them the bank instances. That is 2.5 times the first
estimate of 17,000 and 1.2 times the estimate above. The
table below splits the top's own cells by unit. It is made by
``python3 scripts/unit_cells.py build/vlsu/synth/vlsu.v``.

Registers keep their hierarchical names in the netlist, but the other cells
do not, so the script places each of them by its connections. A cell goes to
the unit whose registers it feeds, and one that feeds several units goes to
the unit whose registers feed it. The hazard compare has no registers of its
own, so it is taken as the logic fed by nothing but the load buffer head, the
store queue entries and the accept pointer. Cells that none of these rules
places (mostly the dispatch decisions, which read several units and steer
several) stand in the shared row. Note that the load beat's address check
reads only the load buffer head, so it is counted with the input buffers.

.. Generated by scripts/unit_cells.py from build/vlsu/synth/vlsu.v

==========================  ======  =========  =====
unit                         cells  registers  share
==========================  ======  =========  =====
input buffers                5,455      1,071  12.9%
store queue                  9,948      4,418  23.5%
hazard compare              11,036          0  26.1%
order and commit             1,391        253   3.3%
load dispatch                  606        214   1.4%
return crossbar and buffer  11,647      2,143  27.5%
completion                     458        119   1.1%
core status and events          35          6   0.1%
register port                  943        204   2.2%
TAP                            256         66   0.6%
MBIST controller               101         31   0.2%
reset synchronizer               6          2   0.0%
shared                         460          0   1.1%
top's logic                 42,342      8,527   100%
bank partitions                  8
netlist                     42,350
==========================  ======  =========  =====

Three units hold three quarters of the top's logic. The hazard compare
matches every load lane against every store lane of all 20 store queue
entries, which is 320 compares of a 13-bit word index with a byte-enable
overlap, all in the dispatch cycle. The store queue holds 20 beats of data,
addresses and enables (4,418 registers), and the return path holds the eight
return buffer entries, the output registers and the crossbar that steers
eight bank words into them (2,143 registers). The floorplan was sized for
this count at first synthesis.

Clock tree and scan
-------------------

The clk port sits in the middle of the west edge. The top's tree drives the
west and east regions, the strips and the eight partition clock pins, which
sit in the middle of each pin edge. The top's sinks are balanced against the
partitions' insertion delay from their timing views. A top flop then sees the
clock at about the same time as a flop inside a bank. The macro clocks come
from the wrappers' clock gates (ICGx1 with its test enable), whose delay the
bank's tree absorbs. tck has its own small tree in the west region.

There are 16 scan chains, from ``scan_in`` to ``scan_out`` on the west edge,
ordered by placement. Each bank has two internal segments of equal length, so
each chain holds one bank segment and a sixteenth of the top's scanned flops.
A chain runs through its share of the top's flops first, then through a
lockup latch into its bank segment, and the bank's ``scan_out`` goes straight
to the port. It therefore crosses from the top's tree into a bank's tree once,
and that crossing gets a lockup latch (DLLx1, open while the top's clock is
low), 16 in all. The latch holds the data for half a period, which covers the
difference in insertion delay between the trees at FF in shift. The chains as
built are described in *Rockslide-VLSU scan and TAP*.

The chain length is the total scanned flop count over 16. At the first
estimate (about 23,000 flops) that is about 1,450 flops a chain. By the
estimates above the banks hold about 8 x 2,150 = 17,200 scanned flops and the
top about 8,100, which gives about 1,600 flops a chain, a bank segment of
about 1,075 and a top share of about 500. The bank segments are equal by
construction, and the top's flops are dealt out so that the chains stay
within 2% of one another (about 30 flops).

The TAP's own flops are not scanned. They reset on ``trst_n`` and are tested
through the TAP's instructions. All other flops are scan flops with a
synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
``scan_en`` is distributed by a buffer tree of its own.

Power
-----

The top's grid is an M8 and M9 mesh fed from bumps on a 50 um pitch, VDD and
VSS alternating. Over 440 x 180 um that is about 36 bump sites (9 columns
and 4 rows), 18 for each rail. The mesh is stitched to M7 straps, which feed
the top's cell rows through M5 straps and connect to the partitions' M6 power
pins. The top places no M6 straps in the strips, to keep their M6 tracks free
for signals. Inside a partition the rails on M1 and M2 are strapped on M5
and M6.

Static IR drop must stay within 3% per rail at 1.25 times the power of the
sustained load and store run. Drop scales with current, which makes it 2.4% at
the sustained-run power. The drops of the two levels add, and the 2.4% is
shared as 1.9% for the top (bumps to the partition pins) and 0.5% inside a
bank.

The macro power has two bases. The specification counts 0.9 mW for a macro
accessed every cycle. The kit's Liberty charges 1.345 pJ on each clock edge,
2.69 pJ a cycle or 2.5 mW at 933 MHz, whether the macro is accessed or not.
``vlsu_sram`` gates the macro clock with the macro's enable, so sign-off
counts 2.5 mW per macro accessed every cycle. In the sustained run each bank
takes half a load word and half a store word a cycle, eight macro accesses a
cycle in all. They count as 7.2 mW on the specification's basis and 20 mW on
the Liberty's. The sign-off figure is therefore conservative.

Cell mix and hold
-----------------

RVT is the base. LVT and then SLVT are used only where a path misses,
which we expect first in cycle 2 at the top and cycle 4 in the banks. SLVT
cells must stay at or below 32% of instances at each level. Hold buffers must
stay under 8% of cell area. Most hold work is at FF in shift, where the lockup
latches take the crossings between trees and a chain's flops inside one tree
see little skew.

Verification
------------

The specification and a Python reference model come before the RTL. The
reference model takes the testbench's instruction stream and gives the
expected response beats, completions and register contents at instruction
level, following *Rockslide-VLSU interface*. The self-checking top-level
testbench is written from that page by someone other than the RTL's author
and tests each bank where it stands. It runs twelve runs at most, under 40
seconds together.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - run
     - content
     - figure and target
   * - ``+test=workload``
     - 1,024 load and 1,024 store beats, conflict-free and full-word, into
       disjoint regions. Its activity is the basis of the power figures.
     - ``stream_cycles`` at most 1,024
   * - ``+test=masked``
     - The same with byte-masked stores beside loads (read-modify-write).
     - ``masked_stream_cycles`` at most 1,024
   * - ``+test=seg``
     - seg2 and seg4 loads at each base alignment.
     - ``seg4_cycles`` at most 16
   * - ``+test=latency``
     - Conflict-free loads with all relative timings of the ports.
     - ``load_latency_cycles`` at most 7
   * - ``+test=order``
     - Store-store-load and long-load-then-stores to one address, stores and
       loads to one word at all relative timings, a younger store beside a
       stalled older load, store queue full.
     -
   * - ``+test=gather``
     - Random gathers and scatters with bank conflicts, slots and buffers
       full, the {0, 4, 8, 12} gather beside a store stream.
     -
   * - ``+test=fault``
     - Faults of each cause at each element position on both ports,
       simultaneous faults in both age orders, masked elements at the window
       end, flush and restart.
     -
   * - ``+test=parity``
     - Parity injection, error flags, counters and the read-modify-write
       case.
     -
   * - ``+test=reset``
     - Each reset alone in mid-traffic, ``rst_n`` asserted with all valids
       high, an access in the first cycle after each reset, tag 0 after reset.
     -
   * - ``+test=mbist``
     - Start in idle and in mid-traffic, clk reset during MBIST, traffic
       right after done. Faults planted in the macro model: a stuck data bit
       in one bank, then faults in seven banks at once (stuck data and parity
       bits at the first and last rows, a transition fault, coupling faults
       that only a descending or an ascending element finds, a
       read-destructive cell). Each such pass must end with done, fail and
       exactly the planted banks flagged, and traffic must work after it.
     - ``mbist_cycles`` under 11,000
   * - ``+test=random +seed=1``
     - Random mix of all modes on both ports against the reference model.
     -
   * - ``+test=random +seed=2``
     - The same with another seed.
     -

Three benches of their own follow the same rules and run beside it in
sign-off at each grade's top:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bench and runs
     - what it checks
   * - ``mbist_flush_tb``, ``+test=store`` and ``+test=load``
     - An MBIST start while a fault completion awaits ``req_flush``. Both
       readies stay low from the hold until done, the restart is taken after
       done, and a younger load reads the restarted store's bytes (or the
       restarted load returns what a later load of the same bytes returns).
   * - ``status_reset_tb``, ``+test=sweep`` at 938.1 and 1071.8 ps
     - 86 clk resets of 1 to 20 cycles, released over the whole tck period
       and every 0.5 ns in the 6 ns before a rising tck edge, from six points
       of the status handshake. Each must leave ``MBIST_STATUS`` at
       ``12'h004`` and ``STATUS`` at ``0x11``.
   * - ``seg_fault_tb``, ``+test=seg_store``
     - Seg2 and seg4 stores of each element width that fault at beats 2 to
       15 report element ``4*j + l`` at ``base + 16*j + 4*l``.

Each counterexample of the Murphi models becomes a case in one of these runs.
Sign-off runs the testbench on the RTL and on the synthesized and routed
netlists, measures coverage and runs mutants. A mutant that survives gets a
better test. Sign-off also proves each netlist equivalent to the RTL.

The project's own scripts cover what sign-off does not measure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - check
   * - flat timing
     - Setup and hold across the hierarchy with the partitions' parasitics,
       all modes at SS and FF.
   * - scan shift simulation
     - Shifts a pattern through each of the 16 chains of the routed netlist
       and checks its length and content.
   * - four-state reset simulation
     - No control output is unknown after reset.
   * - MBIST on the routed netlist
     - March C- passes on all 32 macros in under 11,000 cycles.
   * - target checks
     - Utilization of each partition and region, channel widths, pin sides,
       macro orientation, routing layers, chain lengths, lockup latches, SLVT
       share and hold-buffer area.
   * - reset structure
     - ``rst_n`` clears the two synchronizer flops, sets them through one
       gate with ``test_mode``, and meets nothing else in the top's final
       netlist.
   * - ``scan_en`` timing
     - In the capture mode every sink of the scan-enable tree (the SE pins
       of the scan flops and clock gates, and the banks' ``scan_en`` pins)
       is timed for setup and hold, at both levels.

``make flat-timing``, ``make gatesim``, ``make targets``, ``make
reset-tree`` and ``make scan-en`` run these scripts on the final layouts, and
the four-state reset simulation runs in CI. Each has a companion target
(``flat-timing-selftest``, ``gatesim-faults``, ``targets-selftest``,
``reset-tree-selftest``, ``scan-en-selftest``) that feeds it bad inputs and
must see it fail. ``make repair-benches-selftest`` runs the three benches
above on the RTL as it was before their repairs, where every run must fail.

RTL freeze
----------

The RTL is frozen at commit f1e64aa, which made the last change that the
bench and the first full layouts called for (the accept pointer and the
completion path). From then on an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason. The bench, the
constraints and the layout scripts are not frozen.

One change has been made since the freeze, at commit 4a287a0: the reset
synchronizer lost its test-mode output mux (see Resets), because sign-off's
crossing check traced ``rst_n`` through the mux's consensus term to every
reset register of the clk domain.

Functional ECO 1 made ``PARITY_ADDR`` keep the first parity error since
``PARITY_COUNT`` was cleared (*Rockslide-VLSU interface*, Parity log). It is a
patch in ``eco/eco1`` that make applies, with the bench's own patch, to a copy
of ``rtl/`` and ``tb/``, and both grades build from such a copy.

Three repairs followed at commit 642989c, in ``rtl/`` itself. An MBIST drain
waits for ``req_flush`` when a fault is held and starts only once neither port
can take a beat. The status crossing keeps its handshake through a clk reset
(see Crossings). Index beats and seg stores report element ``4*j + l`` with
all four beat bits. Every cycle count of the bench and the 7-cycle load latency
are unchanged. An MBIST start in an idle unit begins its run three cycles
later than before.

A fourth, at commit 69d1261, moved the decision whether a clk reset ended a
test from the TAP to the clk side (see Crossings). A fifth carries the start
acknowledge in the status messages, so that the TAP skips the messages loaded
before the clk side took its request (see Crossings). Cycle counts are
unchanged.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - change
     - reason
     - where
   * - reset synchronizer without its test-mode output mux
     - sign-off's crossing check traced ``rst_n`` through the mux
     - ``rtl/``, commit 4a287a0
   * - ``PARITY_ADDR`` keeps the first parity error
     - functional ECO 1, release 1.1
     - ``eco/eco1/rtl.patch``
   * - MBIST drain waits for a held fault's ``req_flush`` and for both ports
       to close
     - a restart was taken, and a restarted store lost, as March C- started
     - ``rtl/``, commit 642989c
   * - status crossing kept through a clk reset
     - a short clk reset could leave ``MBIST_STATUS`` without aborted
     - ``rtl/``, commit 642989c
   * - element of index beats and seg stores with four beat bits
     - a seg store that faulted at beat 4 or later reported its element cut
     - ``rtl/``, commit 642989c
   * - aborted decided by the clk side at the reset
     - a start just after a short clk reset read aborted, and so did a run
       that ended with tck stopped, at done or at a later clk reset
     - ``rtl/``, commit 69d1261
   * - start acknowledge in the status messages, aborted cleared by a start
     - a new start after a test that a clk reset ended kept or regained
       aborted from messages loaded before the start
     - ``rtl/``

Speed grades
------------

Release 1.2 adds a 1066 MHz grade beside the 933 MHz grade of release 1.1.
Parts that run their LPDDR4X interface at 4,266 MT/s clock the block at a
quarter of that rate. The grade has the same function, ports, partitions,
outlines, pin positions and floorplan scheme, so integration can swap one
grade's views for the other's. Every target of the 933 MHz grade holds for it.

.. list-table::
   :header-rows: 1

   * - item
     - 933 MHz grade
     - 1066 MHz grade
   * - sign-off levels
     - ``vlsu_bank``, ``vlsu``
     - ``vlsu_bank_1066``, ``vlsu_1066``
   * - clk in func, mbist and tap
     - 1,071.8 ps
     - 938.1 ps
   * - ``ld_req_``, ``st_req_``, ``req_flush``
     - 480 ps
     - 420 ps
   * - ``csr_``
     - 430 ps
     - 376 ps
   * - ``ld_rsp_``, ``cpl_``
     - 535 ps
     - 468 ps
   * - scan pins outside the scan modes
     - 535.9 ps
     - 469 ps
   * - bank request and response pins
     - 550 ps and 700 ps
     - 580 ps and 700 ps
   * - top tree
     - cells at most 60 um apart
     - no bound on the distance

The core runs on the same clock, so each port budget keeps its share of the
period. The scan pins outside the scan modes get half of each grade's period.
Shift and capture stay at 100 MHz and tck at 50 MHz, with the same
uncertainty, derates and corners.

The bank's pins are budgeted again for 938.1 ps. The top's part of cycle 3
(clock-to-output and up to 360 um of repeated wire) does not shrink with the
period. In release 1.1's flat timing it took 460 ps to the nearest bank and
650 ps to the farthest, measured from the bank's clock, and the bank's own
part of ``st_valid`` into the store slot allocation needs about 290 ps. The
request pins got 600 ps in release 1.2, which left the top 38.9 ps of them in
flat timing. With the spares in, the bank's ``st_valid`` path missed by a few
picoseconds, since its capture registers clock about 30 ps ahead of the
register that the budget counts from, so release 1.3 gives the request pins
580 ps (run bank1066-5). The response and credit pins leave from
registers through an inverter and the output buffer, about 210 ps, and keep
700 ps. The farthest banks then close through the grade's shallower top tree
(347 to 504 ps of insertion after the tree stage, against 452 to 602 ps in
release 1.1), which lowers what the 5% derate takes on the unshared part of
launch and capture.

The request ports are the top's binding paths in this grade. Their
registers in the input buffer clock up to 46 ps ahead of the register that
the budgets count from, and the 5% derate takes about 50 ps more between the
two, while the index adder and window checks before them take about 375 ps.
The grade's top is therefore synthesized with the request and register
ports 50 ps later than their budgets, its timing ECO may size the ports'
input buffers, and its routed stages and views are extracted by OpenROAD's
extractor, as sign-off extracts them. The layout tool's own extraction read
the top's clock trunks up to 32 ps early against sign-off.

The bank's outline is set to release 1.1's (107.136 x 77.220 um) rather
than derived from its cell area, and the top's floorplan stops if its outline
leaves 500.688 x 211.140 um. The bank's slot logic and write-queue count
close at 938.1 ps through the Vt mix and sizing alone (SLVT 11.8% of the
bank's cells against 0.9% in release 1.1).

Spare cells
~~~~~~~~~~~

Release 1.3 adds spare cells to both levels of the 1066 MHz grade before its
base layers are frozen, so that a later fix can be made in the metal and via
layers alone. The 933 MHz grade has none. The spares stand in clusters of 14
cells, all RVT and all on the flow's allowed list:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - for
   * - DFFHQNx1
     - 2
     - a new state bit or a retimed signal
   * - NAND2x1, NOR2x1
     - 2 each
     - decode and gating
   * - AOI22x1, OAI22x1
     - 1 each
     - a two-way select or merged gating
   * - XOR2x1
     - 1
     - a compare or a controlled inversion
   * - INVx2
     - 2
     - polarity
   * - BUFx4
     - 1
     - a long new wire
   * - TIELOx1, TIEHIx1
     - 1 each
     - the cluster's constants

Every gate input sits on one of its cluster's two tie nets (NAND, AOI and
inverter inputs high, the rest low) and every output is open. A flop's clock
is on clk, so the tree builder balances it like any other sink and a fix
never adds a load to a finished tree. Its D is tied low, its output is open,
and it is not scanned, so the chains keep their lengths. Instances are named
``spare_cNN_role`` (``spare_c07_nand1``), and the tie nets
``spare_cNN_tie_low`` and ``spare_cNN_tie_high``. A fix cuts an input from its
tie net and wires it into the new logic.

The clusters are placed after the scan stitching, on the legalized cells,
and fixed there. The count starts from 1% of the level's cells and the
centres settle on the logic, so that each region gets clusters in proportion
to the logic it holds. Where a cell is still beyond the level's reach, a
cluster is added beside it. Each cluster stands in one row (6.3 um) at the
free span nearest its centre, which keeps clusters out of the top's channels
and off the banks, since no row runs there. Repairs, the tree, the timing ECO
and filler insertion leave spares alone: the gates and tie nets are
dont_touch, and the flops have no timing path of their own.

The reach is set from the layouts. In a bank the logic fills the 31 um band
between the pin edge and the macros and the three gaps between the macro
columns, about 6,300 um². A reach of 20 um covers a square of 28 um side
around each cluster, so coverage alone needs about 8 clusters, while 1% of
19,300 cells is 14 clusters. At the top the strips are 29.16 and 23.76 um
high. A cluster in the middle of the south strip reaches 2 x (30² - 14.6²)^½
= 52 um of its length at a reach of 30 um, so the two strips of 453 um need
about 9 clusters each and the two side regions about 4 each. 1% of the top's
55,700 cells is 40 clusters, so at the top too the share sets the count and
the reach holds with room.

.. list-table::
   :header-rows: 1

   * - level
     - reach
     - clusters
     - spares
     - share of cells
     - farthest cell from a spare
   * - ``vlsu_bank_1066``
     - 20 um
     - 16
     - 224
     - 1.14%
     - 18.6 um
   * - ``vlsu_1066``
     - 30 um
     - 43
     - 602
     - 0.99%
     - 26.0 um

The figures are those of the final layouts (target script, run
checks1066-2). A cluster covers 1.7 um², so the spares add 0.35 points of
utilization in a bank. They add 32 clock sinks in each bank and 86 at the
top, 342 over the block.

Figures set by synthesis
------------------------

``WQ_DEPTH`` was set to 48 at first synthesis (run bank-synth-2), within the
24 to 48 entries allowed, because that depth came nearest the 19,000
instances planned for a bank. The top's instance count came out at 2.5 times
the first estimate (Top size after synthesis), and the south strip needed more
height than planned (Strips). On the layouts of release 1.0 the target script
met every rule (run checks-2).
