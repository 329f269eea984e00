First synthesis and the write-queue depth
=========================================

We synthesized both levels at full size at the slow corner with every Vt
flavour, registers kept by name and polarity, and the clocks ideal. The top
was synthesized with the eight banks as black boxes.

==============  =========  ==========  =========  ======  ==================
run             WQ_DEPTH   cells       registers  SLVT    worst path
==============  =========  ==========  =========  ======  ==================
bank-synth-1    32         12,349      2,018      7.3%    -127 ps
bank-synth-2    48         17,735      2,834      8.1%    +8 ps
top-synth-1     (top)      38,955      7,964      4.5%    -200 ps
==============  =========  ==========  =========  ======  ==================

A trial of the bank RTL alone gave 10,061 cells at 24 entries, 12,850 at 32
and 18,153 at 48. We set ``WQ_DEPTH`` to 48, which comes nearest the 19,000
instances planned for a bank. A deeper queue also holds stores longer before
they stall under bank conflicts. The bank grew from about 97 x 70 um to
107.6 x 77.8 um at the same 53% utilization, and the top outline follows from
the bank's abstract.

The top came out at 38,955 cells against an estimate of 17,000, still inside
the locked ceiling of 34,000 times 1.5 that synthesis may hold. The 20-beat
store queue (4,265 flops) and the return buffer with its crossbar make up
most of it. The estimate in the specification did not count the store queue
at 20 beats.

The worst bank path at bank-synth-1 came from a 750 ps input budget that left
the lane-to-slot choice no time. The budgets were split again (550 ps for the
top's wire along the row, 700 ps on outputs) and the path met. The top's
worst path at top-synth-1 was ``test_mode`` into the readies, a constraint
that timed a static pin at the functional period; it is now timed from the
clock edge.
