Ordering models
===============

The ordering and replay rules of the unit were model-checked in Murphi before
the bank and hazard RTL was written. There are two models. ``model/order.m``
follows messages through the whole unit and checks that instructions take
effect in tag order, with precise faults and the MBIST drain.
``model/bank.m`` steps one bank cycle by cycle, with its slots, age matrix,
write queue, forwarding and drain, and checks every byte a load returns. Both
are built from the rules in the interface (sections Normal operation,
Ordering, Faults, MBIST and the partition interface) and the plan's sections
Ordering and faults, Pipeline and Units, not from any RTL.

``make model`` builds and runs both with rumur and fails when a model finds an
error, runs out of time (five minutes a run) or cannot be built.
``make -C model plants`` runs the planted rule breaks listed below, each of
which must give an error.

Message model
-------------

The core runs a program of three instructions of two beats each, every mix of
loads and stores. Each beat addresses one or two of two words, chosen when the
core sends it. Tags start at 14, so every run crosses the wrap from 15 to 0.
Store ``i`` writes the value ``i + 1`` and the TCM starts at 0, so a returned
value names the store it came from.

The unit holds the two-entry input buffer of each port, the acceptance rule
for loads, a store queue with the commit rule, store dispatch after every
older load beat, the hazard tracker, lane credits for each bank, the in-order
return buffer with its reservation at dispatch, per-word age order in the bank
(by tag), a write queue that merges and drains at any time, precise faults with
hold until every older instruction has completed, squash and ``req_flush``
with restart at the faulting beat, and the MBIST start, limit and drain. A
message that its receiver does not expect is an error: a lane for a bank with
no free slot, a credit beyond the slot count, a response for a lane that the
return buffer does not wait for, or a squashed beat that has already taken
effect.

==============  ==================================================================
check           how
==============  ==================================================================
data            At each load completion every returned word equals the reference
                image, which takes each store at its completion in tag order. A
                word is unknown after MBIST.
order           Completions come in tag order and responses in program order. A
                bank never gives a load the data of a younger store.
ownership       Credits, occupied slots and the slot count add up in every bank.
                The store queue and the return buffer stay within their size.
precise faults  At ``req_flush`` no beat of the faulting instruction after its
                faulting beat, and no younger beat, has been dispatched or
                answered.
deadlock        A finished program idles in a rule of its own, and any other
                state with no rule enabled is an error.
==============  ==================================================================

Every rule except the idle one moves the program forward, and ``req_flush``
can happen only as often as the fault budget allows, so the state graph has no
other cycle. A state from which the program cannot finish therefore leads to a
state with no rule enabled, and the deadlock check is as strong as a liveness
check here. With every feature at once the model passed 100 million states in
ten minutes without finishing, so it runs in four configurations. Times are
for the verifier alone, on four threads.

=========  ==============================================  ===========  ======
run        size                                            states       time
=========  ==============================================  ===========  ======
order      1 bank, 2 load and 2 store slots, beats of one   4,029,040    56 s
           or two lanes, no fault, no MBIST
banks      2 banks of 1 load and 1 store slot, otherwise    3,960,580    57 s
           as order
faults     1 bank, one lane a beat, up to two faulting      4,629,118    59 s
           beats, no MBIST
mbist      1 bank, one lane a beat, one faulting beat,      7,670,927    85 s
           one MBIST start
=========  ==============================================  ===========  ======

Every run uses a store queue of two beats, a return buffer of two beats and a
write queue of one entry in each bank.

Bank model
----------

The bank model has two load slots, two store slots, a write queue of two
entries and two macros of one word each, with two bytes to a word. A program
of four operations (every load or store to either word with either or both
byte enables) is sent by the top, which may dispatch the next load lane and
the next store lane in any cycle that the credits, the hazard rule and the
store dispatch rule allow. Store ``k`` writes ``k + 1`` into each byte it
enables.

In every cycle the bank does what the plan states and no more:

- slot fill from the bank inputs, with the age matrix ordered by arrival and
  ``st_older`` for the load and store of one cycle;
- age arbitration of the load slots (oldest load with no older store to its
  word in a store slot) together with the choice of its match vector;
- one store a cycle from its slot into the write queue (oldest store with no
  older load or store to its word), merging into the word's youngest entry or
  taking a new one;
- macro read in the next cycle, with the forward merge taking each byte from
  the youngest matched entry that holds it;
- drain in queue order, a read and, one cycle later, a write for a partial
  word, a write alone for a whole word, with a read overlapping the previous
  entry's write on another macro;
- the drain ahead of loads when the queue is nearly full (both entries here),
  otherwise only in cycles that the model lets it start;
- credits returned from a register when a slot empties and used by the top in
  the next cycle.

Every load byte is compared with the youngest older store to that byte, and a
finished program must leave the reference image in the macros. The credits,
the occupied slots and the slot count must add up in every state, two macro
accesses may never fall on one macro in one cycle, and a match bit must
never point at an entry of another word. Deadlock is checked as liveness:
from every reachable state the program can finish.

=========  ==============================================  ===========  ======
run        size                                            states       time
=========  ==============================================  ===========  ======
bank       four operations, 2 + 2 slots, 2 entries,         1,457,628    95 s
           2 macros, 2 bytes
=========  ==============================================  ===========  ======

Findings
--------

Each finding below is a case that fails under the rules as written. It is
fixed by the rule given with it, which the models hold, and it must become the
bench case named.

MBIST drain waits for the input buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface says that after an MBIST start the unit waits until every
queue, slot and buffer is empty. With the two-entry input buffers this hangs:

#. The core offers load beat 0 of instruction 0, and the load port takes it
   into its input buffer.
#. An MBIST start arrives before the beat is accepted. No tag has been
   accepted, so the readies drop at once.
#. The drain waits for the input buffer, which empties only by acceptance,
   and acceptance is stopped until MBIST is done.

The same happens with a beat of any instruction younger than the recorded one.

The models hold this rule instead. Beats waiting in an input buffer are not
in flight. The drain does
not wait for them, they stay in the buffer through MBIST, and they are
accepted afterwards with their tags as usual. Bench: ``+test=mbist``, a start
while a beat sits in each input buffer, which must be accepted and answered
after done.

A store merging into the entry being written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan lets the write queue merge stores into a queued word and drain
freely. A merge in the cycle in which that entry's macro write takes place is
lost:

#. Load L0 (word 0) and store S1 (word 1, whole word) are dispatched in one
   cycle. S1 enters the write queue one cycle later.
#. Store S2 (word 1, whole word) is dispatched, and the drain starts S1's
   entry with a write in the next cycle.
#. In that cycle S2 moves from its slot into the queue and merges into S1's
   entry, which the write frees at the same edge. Word 1 ends as 2, not 3.

The models hold this rule instead. A store never merges into the entry whose
macro write is in the same cycle. It takes a new entry, so a word may have two entries for a cycle,
and the forward takes each byte from the younger. Bench: ``+test=masked``
with stores to one word in consecutive cycles while the queue drains, and
``+test=random``.

A load filling its slot as its matching entry leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan matches a load against the write queue when its slot is filled and
keeps the vector up to date. A match taken from the queue as it stood before
the fill edge keeps a bit for an entry that the drain frees at that edge:

#. Stores S0 and S1 (word 0, whole word) enter the bank. S0 takes entry 0,
   and its write is in the cycle in which S1 leaves its slot, so S1 takes
   entry 1 (rule above).
#. Load L2 (word 0) and store S3 (word 1, byte 1) fill their slots at that
   edge. L2's vector holds entry 1 and the stale entry 0.
#. S3 takes the freed entry 0 for word 1, and L2 forwards S3's byte into
   word 0.

The models hold this rule instead. The fill-time match is taken from the
queue as it stands after the fill edge. It covers the store entering the queue in that cycle (the fix for
design review finding R2) and leaves out the entry whose write ends in that
cycle. A load moving to the read stage at the edge at which its entry leaves
loses that bit too. Bench: ``+test=order``, a drain of a whole word, then a
load to it in the cycle of the write, with a store to another word right
behind.

Planted rule breaks
-------------------

Each model was run with one rule broken to show that it can fail. These runs
are made by ``make -C model plants``, which is not part of ``make model``.

===========================  =====  ==============================================  ==================
plant                        model  error found                                     bench
===========================  =====  ==============================================  ==================
store ahead of an older      order  L0 and S1 to one word: S1 is dispatched first   ``+test=order``
load beat (fix 1 dropped)           and enters the write queue, and the bank
                                    serves L0 from the younger store
no hazard check              order  S0 then L1 to one word: L1 is dispatched and    ``+test=order``
                                    answered before S0, and returns 0 instead of 1
drain waits for the input    order  deadlock, as in the first finding               ``+test=mbist``
buffers
no same-cycle match          bank   S1 (word 0) enters the queue at the edge at      ``+test=latency``
(R2)                                which L2 (word 0) fills its slot, and L2
                                    returns byte 1 as 0 instead of 2
``st_older`` held low        bank   S0 and L1 to word 0 in one cycle: L1 is served  ``+test=order``
                                    from the macro before S0
merge into the entry being   bank   the second finding                              ``+test=masked``
written
stale match for the freed    bank   the third finding                               ``+test=order``
entry
===========================  =====  ==============================================  ==================

Decisions
---------

These points are not fixed by the interface or the plan, and the models take
them as follows. The RTL must do the same.

- The bank orders requests to one word by arrival, and by ``st_older`` within
  one cycle. It never sees ``seq``. This is safe because the hazard rule and
  store dispatch after older loads keep arrival order equal to tag order for
  every pair that overlaps, and a load that overtakes an older store to other
  bytes of the word is harmless.
- Load beats are dispatched in program order, and store beats leave the store
  queue in order. A faulting beat takes no store-queue entry.
- A load slot frees, and returns its credit, when its load wins arbitration.
  A store slot frees when its store enters the write queue.
- The drain writes an entry in the cycle after its read, ahead of any load,
  and forms the merged word in the write cycle from the read data and the
  entry's bytes at that time, so bytes merged after the read are kept.
- The drain ahead of loads starts at three quarters of the queue, rounded up.
- No load beat younger than a held fault is ever accepted, so every accepted
  load beat is answered. Squashed beats exist only in the input buffers and as
  uncommitted store-queue beats, and ``req_flush`` discards both.
- An MBIST drain that meets a reported fault waits for ``req_flush``. The
  restart beat is then accepted after MBIST is done.
- An MBIST start with no tag accepted, or with every accepted instruction
  complete, drops the readies at once.

What the models leave out
-------------------------

The message model leaves out de-interleaving loads and their diagonal groups,
faults that fall on a lane above lane 0 (a faulting beat here has no effect at
all), byte enables, parity errors, the register port, clk and TAP resets, more
than three instructions in flight, and the full sizes (20-beat store queue,
8-beat return buffer, four slots). Its core sends nothing between a fault
completion and ``req_flush``, and it sends no ``req_flush`` without a fault.
Faults and MBIST are checked with one lane
a beat, and two-lane beats without them. The bank model leaves out more than
one load lane and one store lane a cycle (so two lanes of one beat in one
word, index mode only, are not checked), different words on one macro, the
request transport between top and bank, parity, and the March C- engine. These
must be covered by the bench runs ``+test=seg``, ``+test=fault``,
``+test=parity``, ``+test=reset``, ``+test=gather`` and ``+test=random``.
