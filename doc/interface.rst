Rockslide-VLSU interface
========================

This page specifies what is seen at the ports and registers of ``vlsu``, the
vector load-store unit with its 32 KB data TCM. A testbench can be written from
it alone. The internal partition port (``vlsu_bank``) is specified at the end,
since the partition is hardened and its pins are a contract of their own.

All ports are synchronous to ``clk`` except the TAP pins, which belong to
``tck``, and the two resets. Every output comes from a register. A transfer
takes place on a rising edge of ``clk`` at which both valid and ready (or
request and acknowledge) are high. ``ld_req_ready``, ``st_req_ready`` and
``csr_ack`` also pass through a gate that clears them as soon as ``rst_n``
asserts (see Resets). While an output valid (or ``csr_ack``) is
low, every field that goes with it is 0.

Addresses and the TCM window
----------------------------

The TCM occupies the 32 KB window that starts at the top-level parameter
``TCM_BASE`` (default ``32'h2000_0000``, aligned to 32 KB). Words are
interleaved over eight banks. A byte address inside the window splits as
follows.

============  ==========================================
bits          meaning
============  ==========================================
[1:0]         byte within the word
[4:2]         bank (0 to 7)
[6:5]         macro within the bank
[14:7]        row within the macro
[31:15]       must equal ``TCM_BASE[31:15]``
============  ==========================================

The bank-local word index used inside a partition is ``{row, macro}``, that is
address bits [14:5], so index bits [1:0] select the macro and bits [9:2] the
row.

Instructions, beats and tags
----------------------------

The core sends every vector memory instruction as a sequence of 128-bit beats
on the load port (``ld_req_``) or the store port (``st_req_``). Each beat
carries its instruction's tag ``seq``. Tags number the memory instructions of
both ports together, contiguously in program order, modulo 16. At most eight
instructions are in flight at once, so tag ``a`` is older than tag ``b`` when
``(b - a) mod 16`` lies in 1 to 7. A faulting instruction stays in flight from
its fault completion until its restart completes. After a reset the first
instruction carries tag 0.

Within one instruction the beats arrive in order, numbered from 0 in ``beat``,
and the last one has ``last`` set. Each port is in order: a port starts the
next instruction only after the previous one's last beat.

==========  ======  ===========================  ==================================
``mode``    name    beats                        lane ``l`` of beat ``j`` addresses
==========  ======  ===========================  ==================================
0           unit    4                            ``base + 16*j + 4*l``
1           seg2    8 (loads only)               see de-interleaving loads below
2           seg4    16 (loads only)              see de-interleaving loads below
3           index   4                            ``base + offset[32*l+31:32*l]``
==========  ======  ===========================  ==================================

``eew`` gives the element width: 0 for 8 bits, 1 for 16 bits, 2 for 32 bits.
Modes seg2, seg4 and index take 32-bit elements only. A beat holds four 32-bit
lanes. Lane ``l`` is bytes ``4*l`` to ``4*l+3`` of ``data`` and bits
``4*l+3:4*l`` of ``be``. The byte enables ``be`` mark the active bytes. A lane
whose four enables are all 0 makes no memory access.

The element index of byte ``k`` of beat ``j`` in a unit-stride instruction is
``(16*j + k) >> eew``. In an indexed instruction lane ``l`` of beat ``j`` is
element ``4*j + l``.

De-interleaving loads
~~~~~~~~~~~~~~~~~~~~~

A seg2 or seg4 load with ``F`` fields (2 or 4) reads 16 segments of ``F``
consecutive words from ``base`` and writes field ``f`` of segment ``s`` to
element ``s`` of register ``vd + f``. The unit reads them diagonally so that
every beat touches four different banks. In memory beat ``j``, with
``q = j / F`` and ``r = j mod F``, lane ``l`` reads word
``base/4 + F*(4*q + l) + ((l + r) mod F)`` and returns it in lane ``l`` of
register beat ``q`` of register ``vd + ((l + r) mod F)``. The beats ``F*q`` to
``F*q + F - 1`` form diagonal group ``q`` and cover segments ``4*q`` to
``4*q + 3``. The core must send the same lane enables on every beat of a group.
Register numbers wrap: field ``f`` goes to register ``(vd + f) mod 32``.

Example: a seg4 load from ``0x2000_0100`` into ``v8``. Beat 1 (``q = 0``,
``r = 1``) reads words at ``0x2000_0104`` (segment 0, field 1, register v9),
``0x2000_0118`` (segment 1, field 2, v10), ``0x2000_012C`` (segment 2, field
3, v11) and ``0x2000_0130`` (segment 3, field 0, v8). These sit in banks 1, 6,
3 and 4.

Ports
-----

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives
10 fF.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ============================================
port               dir  width  function
=================  ===  =====  ============================================
``clk``            in   1      core clock, 933 or 1066 MHz by grade
                               (100 MHz in scan)
``rst_n``          in   1      clk-domain reset, active low, asynchronous
``test_mode``      in   1      1 in scan test; passes ``rst_n`` through the
                               reset synchronizer at once
``scan_en``        in   1      1 during scan shift
``scan_in``        in   16     scan chain inputs
``scan_out``       out  16     scan chain outputs
``tck``            in   1      TAP clock, 50 MHz, asynchronous to clk
``trst_n``         in   1      TAP reset, active low, asynchronous
``tms``            in   1      TAP mode select
``tdi``            in   1      TAP data in
``tdo``            out  1      TAP data out, changes on the falling edge of tck
=================  ===  =====  ============================================

Load request port
~~~~~~~~~~~~~~~~~

==================  ===  =====  ============================================
port                dir  width  function
==================  ===  =====  ============================================
``ld_req_valid``    in   1      a load beat is offered
``ld_req_ready``    out  1      the unit takes the beat at this edge
``ld_req_seq``      in   4      instruction tag
``ld_req_beat``     in   4      beat number within the instruction
``ld_req_last``     in   1      last beat of the instruction
``ld_req_mode``     in   2      unit, seg2, seg4, index
``ld_req_eew``      in   2      element width code
``ld_req_vd``       in   5      first destination register
``ld_req_base``     in   32     byte address of the instruction, same on every beat
``ld_req_offset``   in   128    four 32-bit byte offsets (index mode)
``ld_req_be``       in   16     byte enables
==================  ===  =====  ============================================

Store request port
~~~~~~~~~~~~~~~~~~

The store port has the same fields with the prefix ``st_req_``, without
``vd``, and with ``st_req_data`` (128 bits) in addition. Stores use modes unit
and index only.

``req_flush`` (input, 1 bit) is a one-cycle pulse from the core after it has
seen a fault completion (see Faults).

Load response port
~~~~~~~~~~~~~~~~~~

The response port has no back-pressure. Responses leave in program order: all
beats of one load instruction, in beat order, before any beat of a younger
load. Every accepted load beat gives exactly one response beat, also when none
of its lanes is active (``ld_rsp_be`` is then 0).

==================  ===  =====  ============================================
port                dir  width  function
==================  ===  =====  ============================================
``ld_rsp_valid``    out  1      a response beat is presented
``ld_rsp_seq``      out  4      tag of its instruction
``ld_rsp_beat``     out  2      register beat (``j`` for unit and index, ``q`` for seg)
``ld_rsp_vd``       out  20     destination register of lane ``l`` in bits ``5*l+4:5*l``
``ld_rsp_be``       out  16     byte enables written; 0 for inactive and faulted elements
``ld_rsp_data``     out  128    data; bytes whose enable is 0 are 0
==================  ===  =====  ============================================

Completion port
~~~~~~~~~~~~~~~

Each instruction gets exactly one completion, in program order over both
ports. An instruction restarted after a fault (see Faults) completes again
with the same tag. A load completes in the cycle of its last response beat or later. A
store completes once all its beats have been dispatched to the banks, after
which any later load observes its data.

===================  ===  =====  ============================================
port                 dir  width  function
===================  ===  =====  ============================================
``cpl_valid``        out  1      a completion is presented
``cpl_seq``          out  4      tag of the instruction
``cpl_store``        out  1      1 for a store
``cpl_fault``        out  1      the instruction took a precise fault
``cpl_cause``        out  2      1 outside the window, 2 misaligned, 3 unsupported
``cpl_element``      out  6      index of the faulting element (segment for seg loads)
``cpl_address``      out  32     byte address of the faulting element
``cpl_error``        out  1      a parity error was seen on one of the load's words
===================  ===  =====  ============================================

``cpl_cause``, ``cpl_element`` and ``cpl_address`` are 0 when ``cpl_fault`` is
0.

Register port
~~~~~~~~~~~~~

================  ===  =====  ============================================
port              dir  width  function
================  ===  =====  ============================================
``csr_req``       in   1      a request, held until acknowledged
``csr_we``        in   1      1 to write
``csr_addr``      in   8      byte address of the register (bits [1:0] ignored)
``csr_wdata``     in   32     write data
``csr_ack``       out  1      one-cycle acknowledge
``csr_rdata``     out  32     read data with the acknowledge of a read; 0
                               otherwise
================  ===  =====  ============================================

With ``csr_req`` first sampled high at edge ``N``, ``csr_ack`` is sampled high
at edge ``N + 2`` or ``N + 3``.
The core drops ``csr_req`` in the cycle after the acknowledge and may raise it
again one cycle later.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Request ports and ``req_flush`` have 480 ps of input and output delay, the
register port 430 ps, the east-edge outputs 535 ps, in the 933 MHz grade. The
1066 MHz grade keeps each budget's share of the period: 420, 376 and 468 ps.
The TAP pins have half of the tck period. In the shift and capture modes every
other port is timed at half of the 100 MHz period, except the test controls
``test_mode`` and ``scan_en``, whose timing is given in *Rockslide-VLSU scan
and TAP* (Scan enable).

Normal operation
----------------

Acceptance and latency
~~~~~~~~~~~~~~~~~~~~~~

``ld_req_ready`` and ``st_req_ready`` come from registers and do not depend on
the beat offered in the same cycle. Each port has a two-entry input buffer, so
a beat taken while the unit cannot yet use it waits there. The ordering rules
below apply as beats leave the buffer, which is what *accepted* means in the
rest of this page. A beat that meets no hazard, conflict or fault leaves the
buffer in the cycle after the handshake.

A load beat is accepted only when every older instruction has been fully
accepted on its own port. A store beat is accepted into a store queue of 20
beats and dispatched to the banks only when it is committed: when every older
instruction has been fully accepted and has passed its address checks, and
every beat of every older load has been dispatched (in the same cycle at the
latest).

Without bank conflicts, hazards or waiting in the input buffer, the response
beat of a load is sampled valid at most seven rising edges of ``clk`` after the
edge at which the beat was taken from ``ld_req_``. With ``N`` the edge of the
handshake, ``ld_rsp_valid`` for that beat is high at edge ``N + 7`` at the
latest.

Throughput
~~~~~~~~~~

Streams free of bank conflicts sustain one load beat and one store beat a cycle,
with full-word or byte-masked stores. A seg4 load gives its 16 response beats
in 16 consecutive cycles.

Ordering
~~~~~~~~

The unit behaves as if every instruction took effect atomically in tag order,
with the precise-fault exception below. In particular:

=====================================  ============================================
requests that meet                     outcome
=====================================  ============================================
load after an older store, same byte   the load returns the store's byte
store after an older load, same byte   the load returns the value before the store
two stores to the same byte            the younger store's byte remains
two beats of one index store, same     the later beat's byte remains
byte
a partial-word store beside a load     the bytes it does not enable keep their
                                       value, however the drain interleaves
two lanes of one beat in one word      index mode only; a load returns the word
                                       twice, and of two store lanes the higher
                                       lane's bytes remain
load and store beats in one cycle,     the bank serves them in tag order
different instructions, same word
=====================================  ============================================

A bank conflict (more lanes for one bank than it can take, or slots full)
stalls the beat at dispatch. It changes timing only, never the outcome.

Faults
------

Address checks
~~~~~~~~~~~~~~

Every active element is checked. An element faults when any of its active bytes
lies outside the TCM window (cause 1), when its address is not aligned to the
word for ``mode`` index or to ``4`` bytes for unit and seg base addresses
(cause 2), or when ``mode`` and ``eew`` are not a supported pair: seg2, seg4 or
index with ``eew`` other than 2, ``eew`` 3, or seg2 or seg4 on the store port
(cause 3). For cause 3 the faulting element is the first active element of the
beat, numbered and addressed as for any other cause in its mode. With ``eew`` 3
a unit-stride element is 64 bits wide: byte ``k`` of beat ``j`` belongs to
element ``(16*j + k) >> 3``, at ``base`` + 8 times the element. For cause 2 on
a unit-stride beat the faulting element is the first active element of the
first beat with any active byte. An element that is both misaligned and
outside the window reports cause 2.

Example: an ``eew`` 3 unit-stride load from ``0x2000_0040`` whose beat 0 has
``be`` ``0xFFF0`` reports cause 3, element 0 and address ``0x2000_0040``. An
index load with ``eew`` 0 and offsets ``0x100`` to ``0x10C`` from base
``0x2000_0000`` reports element 0 at ``0x2000_0100``.

Unit-stride and indexed beats are checked one by one with their own byte
enables. A seg load is checked per diagonal group at the group's first beat,
with that beat's lane enables: segment ``4*q + l`` is active when lane ``l``
has any enable, and it faults when any of its ``F`` words does. A seg2 or seg4
store is checked beat by beat. Lane ``l`` of its beat ``j`` is element
``4*j + l`` at ``base + 16*j + 4*l``, and its restart beat is the faulting
beat.

Inactive elements are never checked and never fault.

Fault completion
~~~~~~~~~~~~~~~~

When the first faulting element of an instruction is found, every element
before it still takes effect, and the faulting element and all later ones take
no effect. For a seg load the elements are segments: the diagonal group holding
the fault is executed with lanes at and above the faulting segment's lane
masked, and no later group is executed.

The fault is held until every older instruction has completed; only the oldest
fault is reported. Beats of instructions older than the faulting one are still
accepted. The fault then completes with ``cpl_fault`` high and gives the cause,
the element index and the byte address of the faulting element (of the
segment's first word for seg loads). Beats of the faulting instruction after
its faulting beat or group, and all beats of younger instructions, take no
effect, whether or not the port took them; the ports may lower ready. No
younger instruction completes.

The core answers with a one-cycle ``req_flush``. A ``req_flush`` sampled at the
edge at which the fault completion is sampled, or later, answers it. From the
cycle after it the unit expects the faulting instruction again, with the same
tag, starting at the restart beat: the faulting beat for unit and index
instructions, and the first beat of the faulting group (``F*q``) for seg
loads. The tags after it follow as usual. A beat taken at the same edge as
``req_flush`` is dropped. A ``req_flush`` at any other time is ignored and drops
nothing.

Parity errors
~~~~~~~~~~~~~

Each stored halfword has an even parity bit. A load that reads a word with a
bad parity bit returns the data as read and sets ``cpl_error`` on its
completion; it is not a fault. The error is counted and its byte address kept
in the register file. A read-modify-write writes the merged word back with
fresh parity on a halfword that the store rewrites whole. A bad halfword that
it covers in part or not at all keeps its parity inverted, so the next load
sees the error again.

Registers
---------

Unmapped addresses, and bits that the table does not list, read 0 and ignore
writes. With ``csr_ack`` sampled high at edge ``A``, a write takes effect at
edge ``A - 1`` and a read returns the values held before edge ``A - 1``.

=======  ==================  ====  =============================================
address  name                type  contents
=======  ==================  ====  =============================================
0x00     ``ID``              RO    ``32'h5653_0001``
0x04     ``STATUS``          RO    [0] idle, [1] MBIST running, [2] MBIST done,
                                   [3] MBIST fail, [4] MBIST aborted,
                                   [5] fault completion given, awaiting flush
0x08     ``CONTROL``         RW    [0] parity inject, see below
0x0C     ``PARITY_COUNT``    RW    load words with a parity error; any write
                                   clears it; saturates at all ones
0x10     ``PARITY_ADDR``     RO    byte address of the first such word since
                                   ``PARITY_COUNT`` was last cleared
0x14     ``LOAD_BEATS``      RW    load beats accepted; any write clears it
0x18     ``STORE_BEATS``     RW    store beats accepted; any write clears it
0x1C     ``STALL_CYCLES``    RW    stall cycles, see below; any write clears it
=======  ==================  ====  =============================================

A store takes ``CONTROL[0]`` as it reaches its bank, so stores in flight when it
changes may take either value. A word into which a store taken with
``CONTROL[0]`` set writes or merges is written with both parity bits inverted.

Every beat counts in ``LOAD_BEATS`` or ``STORE_BEATS`` as it is accepted, also
one that a fault later drops, so a restarted beat counts again.
``STALL_CYCLES`` counts the cycles in which the load beat due for acceptance
waits for bank slots, return-buffer room or an older overlapping store, or a
committed store beat waits for bank slots.

Parity log
~~~~~~~~~~

``PARITY_COUNT`` and ``PARITY_ADDR`` are updated together when a load word with
a parity error is logged. If the beat's ``ld_rsp_valid`` is first sampled high
at edge ``M``, its last such word is logged at edge ``M + 1``, and each earlier
one of the same beat, in lane order, one edge before the next.

``PARITY_ADDR`` takes a word's address only while the count is 0, so it holds
the first error after a reset or a write to ``PARITY_COUNT``. Later errors are
counted and leave it unchanged. A write does not clear ``PARITY_ADDR``, which
keeps the old address until the next error, so software reads it only while
the count is not 0.

===============================================  =========  =======
case                                             count      address
===============================================  =========  =======
error while the count is 0                       1          taken
error while the count is 1 to ``32'hFFFF_FFFE``  count + 1  kept
error while the count is ``32'hFFFF_FFFF``       kept       kept
error and write at the same edge                 0          kept
===============================================  =========  =======

An error logged at the same edge as a write to ``PARITY_COUNT`` is treated as
if it came before the write. It is neither counted nor sets the address, so
the count and the address always describe the same errors. The count
saturates at all ones.

``idle`` is 1 when no instruction is in flight anywhere in the unit and every
bank's write queue is empty.

The aborted flag is kept in the tck domain and copied back, so ``STATUS[4]``
follows ``MBIST_STATUS[2]`` a few clk cycles later. It is set when a clk reset
ends a requested or running test, and cleared only by the next start request
(Update-DR of MBIST_CTRL with 1) and by ``trst_n``. A clk reset that ends no
test, a test that finishes, and tck stopped during a test leave it as it is.
After a short clk reset that ends a test, both read aborted within seven tck
periods of its release, and during a long one the TAP may read aborted before
the release. One limit remains after ``trst_n``: a clk reset that ends a test
started before ``trst_n`` leaves aborted at 0 if its status messages are the
first that the TAP takes after ``trst_n``. The TAP takes none before the
fourth rising edge of tck after ``trst_n`` rises.

Test access port
----------------

The TAP follows IEEE 1149.1 with a four-bit instruction register. Capture-IR
loads ``4'b0101``. After a TAP reset the instruction is IDCODE.

============  ========  ======  ==============================================
instruction   code      length  data register
============  ========  ======  ==============================================
IDCODE        0001      32      ``32'h0A57_C0DB``
MBIST_CTRL    1000      1       Update-DR with 1 requests an MBIST start;
                                Capture-DR loads 1 while the start waits for
                                the clk side's acknowledge
MBIST_STATUS  1001      12      [0] done, [1] fail, [2] aborted, [3] running,
                                [11:4] fail flag of banks 0 to 7; read only
BYPASS        1111      1       others select BYPASS too
============  ========  ======  ==============================================

Shift-DR shifts from ``tdi`` toward ``tdo``, least significant bit first. An
update takes effect at the rising edge of ``tck`` that leaves Update-IR or
Update-DR. A new start clears done, fail, aborted and the bank flags.

MBIST
-----

An MBIST start request crosses from tck to clk. The unit then records the
youngest tag accepted so far on either port, keeps accepting beats up to the
end of that instruction and of every older one (or up to a fault in one of
them), and then lowers both readies. Beats of younger instructions that the
input buffers already hold stay there and are accepted after MBIST, unless a
``req_flush`` drops them. The unit waits until every queue, slot and buffer is
empty and every completion has been given. When a fault completion is given or
awaits ``req_flush``, the drain waits for ``req_flush``, and the restart and
every younger instruction are accepted after done. The unit then runs March C-
(10 operations a word) on every macro: all eight banks in parallel, the four
macros of a bank one after another. From the start request to done takes fewer
than 11,000 clk cycles when the core sends the remaining beats and any
``req_flush`` without pause. Done, fail and the failing banks are then readable
in ``STATUS`` and ``MBIST_STATUS``; the readies rise again and the next tag
follows as usual. TCM contents are undefined after MBIST.

A request while MBIST runs is ignored.

Resets
------

A clk-domain reset (``rst_n`` low) alone:

- lowers ``ld_req_ready``, ``st_req_ready`` and ``csr_ack`` in the cycle in
  which it asserts (asynchronously), and keeps them and every valid output low
  until the reset synchronizer releases, two rising edges after ``rst_n``
  rises;
- discards every beat in flight, the store queue and every bank's write queue
  (a TCM word keeps its old value unless its macro write takes place at the
  first edge of the reset), and resets the registers;
- aborts a running MBIST. The TAP's ``MBIST_STATUS`` then reads aborted, and a
  new request is needed; a request still pending from before the reset is not
  acted upon. Done, fail and the bank flags of ``MBIST_STATUS`` are cleared;
- expects tag 0 next.

A TAP reset (``trst_n`` low, or five ``tms`` highs) alone returns the TAP to
Test-Logic-Reset with IDCODE selected and leaves the clk domain running. A
running MBIST completes, and its status can be read afterwards. ``trst_n``
also withdraws a start request that the clk domain has not yet taken and clears
aborted (``MBIST_STATUS[2]`` and ``STATUS[4]``). Five ``tms`` highs leave both
as they are.

In test mode (``test_mode`` 1) ``rst_n`` reaches the clk-domain flops directly.

Partition interface (vlsu_bank)
-------------------------------

Each bank takes up to four load lanes and four store lanes in a cycle,
captures them in its input registers, and returns one load word a cycle. The
index buses are shared by all banks; each bank sees only its own lane valids.
All outputs are registered. Every input reaches a register within the cycle in
which it arrives, the lane valids through the choice of free slots, so the top
gets the larger part of that cycle for the wire along the row.

==================  ===  =====  =================================================
port                dir  width  function
==================  ===  =====  =================================================
``clk``             in   1      clock
``rst_n``           in   1      synchronous reset, active low (already synchronized)
``test_mode``       in   1      scan test
``scan_en``         in   1      scan shift
``scan_in``         in   2      two scan segments
``scan_out``        out  2
``ld_valid``        in   4      load lane ``l`` targets this bank
``ld_index``        in   40     word index of lane ``l`` in bits ``10*l+9:10*l``
``ld_tag``          in   3      return-buffer entry of the load beat
``st_valid``        in   4      store lane ``l`` targets this bank
``st_index``        in   40     word index of store lane ``l``
``st_data``         in   128    store data, lane ``l`` in bits ``32*l+31:32*l``
``st_be``           in   16     store byte enables
``st_older``        in   1      the store beat is older than the load beat of the same cycle
``parity_inject``   in   1      invert both parity bits of words written from stores
``rsp_valid``       out  1      a load word is returned
``rsp_tag``         out  3      its return-buffer entry
``rsp_lane``        out  2      its lane
``rsp_data``        out  32     the word, with forwarded bytes merged
``rsp_error``       out  1      a parity error in a halfword read from the macro
``ld_credit``       out  1      one load slot was freed
``st_credit``       out  1      one store slot was freed
``wq_empty``        out  1      the write queue and every slot are empty
``mbist_run``       in   1      level: run March C- on the four macros
``mbist_done``      out  1      level: finished, until ``mbist_run`` falls
``mbist_fail``      out  1      a miscompare was seen, valid with done
==================  ===  =====  =================================================

A lane presented at the bank's inputs before edge ``T`` is returned on
``rsp_`` after edge ``T + 2`` at the earliest (two edges inside the bank). A
freed slot is reported on ``ld_credit`` or ``st_credit`` from a register; the
top adds it to its counts without a further register. Each bank has four load
slots and four store slots, and starts with all free after reset. Within the
bank, accesses to one word keep their age order as stated under Ordering.
``st_older`` is 1 when both a load beat and a store beat are presented in one
cycle and the store's tag is the older.
