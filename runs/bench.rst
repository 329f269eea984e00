Bench, coverage and mutants
===========================

Order run throughput
--------------------

The order run opens with 20 repetitions of a seg4 load (16 beats) followed by
four unit-stride stores (4 beats each), all conflict-free, and allows 328
cycles for the 320 beats of each port. At commit b15fce8 it took 358 cycles.
A handshake trace of the steady state showed 18 cycles a repetition instead
of 16, lost in two places.

The last beat of one load and the last beat of its fourth store leave their
input buffers in the same cycle, so five tags end together. The accept
pointer passed at most two tags a cycle and took three cycles to reach the
next load, whose first beat waited two cycles behind it. The bench also keeps
eight instructions in flight, counted by completions, and a completion
reached the port two cycles after the last response beat (a done register, a
record register, the port register). The chain from one load's last
handshake to the acceptance of the load two repetitions later needed 18
cycles and had 17.

The pointer now passes every ended instruction in one cycle, up to eight,
from a one-hot copy of itself, and a completion goes straight into the port
registers one cycle after the last response beat. A faulting completion takes
one cycle more, so that its details reach the port under a registered select.

==========================  ==========  ==========
figure                      b15fce8     f1e64aa
==========================  ==========  ==========
seg_store_mix_cycles        358         320
stream_cycles               1,024       1,024
masked_stream_cycles        1,024       1,024
seg4_cycles                 16          16
load_latency_cycles         7           7
mbist_cycles                10,270      10,270
==========================  ==========  ==========

Synthesis of the top at the slow corner, with the same bank view, moved the
worst estimated slack from -223.7 to -149.4 ps and the total from -24.8 to
-14.0 ns; the load-dispatch loop stays the worst path. The completion port
registers keep about 420 ps without wires, down from 774 ps, because the
completion decision now shares their cycle. The chain above fits with no
cycle to spare, so one more cycle of latency anywhere in it costs a cycle a
repetition again.

Coverage and mutants (top-mutants-1, bank-mutants-1)
----------------------------------------------------

With every run passing, sign-off drew mutants for the first time since the
order run failed. Coverage (top level, all twelve runs) reached 1,095 of
1,101 lines (99.5%) and 496 of 514 branches (96.5%); the misses are TAP
states that no run visits (``PAUSE_DR``, ``EXIT2_DR`` and their IR twins),
the reset synchronizer's test-mode bypass and one MBIST mismatch branch.

==========  ==================  =====================  ======
level       all drawn           control                bar
==========  ==================  =====================  ======
top         24 of 30            15 of 20               26, 14
bank        22 of 30            16 of 20               26, 14
==========  ==================  =====================  ======

Most survivors sit in the bank's write-queue pick (``macro_wanted``,
``preferred``, ``pick_full``), in the load-store age flags
(``store_before_load``) and in the MBIST status path (``status_launch``,
``marker_q``). Many of them change only which of two legal orders a bank
takes, or cost a cycle, so a test must measure timing or see a word that one
order leaves different. One further survivor was found by reasoning: if the
accept pointer passed a held fault at the last beat of a seg load's faulting
group, a younger store would commit early, and no run would notice, because
the store is executed again with the same data after the restart.

Second round (top-mutants-2, bank-mutants-2)
--------------------------------------------

Each survivor of the first round was applied by hand to a copy of the RTL and
run against the affected runs, and the bench gained the tests that the
catchable ones called for: seg loads faulting at a later group with a
younger store to a word that the restart reads again (the survivor found by
reasoning), load and store beats meeting on one word at every slot position,
a bank's write queue held full with partial words, stores held behind older
loads while a younger load takes a slot, 256-cycle bounds on the gather and
scatter streams beside stores, a reset in test mode, TAP scans through the
pause states, and an MBIST abort right after the start. Each new check was
seen to fail on a hand-mutated copy.

==========  ==================  =====================  ======================
level       all drawn           control                coverage (top)
==========  ==================  =====================  ======================
top         27 of 30            18 of 20               99.8% lines, branches
bank        25 of 30            18 of 20
==========  ==================  =====================  ======================

The top meets both bars; the bank is one short of 26. The bank run used the
bench as it stood before its last gather pass, which was checked by hand not
to change the two bank survivors that a test might reach. The survivors left
change only which write-queue entry drains first (bank 4, top 26, 29 and 30),
make the head store wait behind any older load in load slot 3 (bank 9, a
conflict case for which the specification gives no throughput bound), copy
the status marker in cycles where the TAP has already taken the message (top
control 106), or need a failing macro to show (bank 2, 3, 26 and control
106: a write during a March read, the macro clock gate held open, a March
element run upward). A {0, 4, 8, 12} gather beside a scatter into the same
four banks takes 283 cycles for 256 beats (293 with masked stores); the
specification promises one beat a cycle only for conflict-free streams, so
the bench prints no bound for it.

Faults planted in the macro model (bank-mutants-3)
--------------------------------------------------

The bank survivors 2, 26 and control 106 need a failing macro to show, and
the bench's macro model could not fail. The model now holds a table of
faults that the bench plants: stuck-at, transition, coupling with the
aggressor above or below the victim, and read-destructive cells. The mbist run
adds a pass with one stuck data bit and a pass with faults in seven banks at
once (bank 3 clean), each of which must end with done, fail and exactly the
planted banks flagged, followed by loads and stores to every bank. On scratch
copies of the RTL the run fails with the bank's fail gated off (STATUS 05,
MBIST_STATUS 001 against 0C and 083), with either March element's direction
lost (bank 6 or 7 missing from f73) and with the macro write held on during
MBIST reads (bank 5 missing). The mbist run now takes 67,001 cycles of
simulation, and the twelve runs stay under 32 s.

Sign-off's mutant check of the bank on the unchanged bank layout (run
bank-mutants-3) then passed:

::

  FAIL  mutants      2 of 3 items passed, 461 s
          fail pending/*: nothing fails under the pending row vlsu_bank:mutants: remove the row
          note: survivor 3 (all): rtl/vlsu_clock_gate.sv:9: g_macro[0].u_sram.u_clock_gate.test_enable stuck at 1 at pin SE of g_macro[2].u_sram.u_clock_gate.u_icg
          note: survivor 4 (all): rtl/vlsu_bank.sv:350: '~macro_wanted[wq_index[e][1:0]]' stuck at 0, in the logic of preferred
          note: survivor 9 (all): rtl/vlsu_bank.sv:129: load_store_same[12] stuck at 1 in 'load_valid[i] & load_store_same[i][0]', in the logic of head_blocked
          note: survivor 94 (control): rtl/vlsu_bank.sv:164: drain_yield stuck at 0 as the condition of 'drain_yield <= ~grant_any;', in the logic of drain_yield

The only failing item was the pending row, which was removed. In the release
run the bank's mutants read 90% of all drawn (27 of 30) and 95% of the
control set (19 of 20). Survivor 3 keeps the macro's clock gate open, which
changes power and no value, so no functional test can catch it. Survivors 4
and 9 and control 94 change only the drain order of the write queue or a wait
in a conflict case that the specification does not bound.

The 1066 MHz grade runs the same locked bench on release 1.1's RTL. Its bank
left the same four survivors. Its top (run top1066-signoff-1) left 26 of 30
and 17 of 20 killed:

::

  note: survivor 6 (all): rtl/vlsu_tap.sv:265: u_tap.marker_q inverted in 'running_q || marker_q', in the logic of u_tap.expect_q
  note: survivor 26 (all): rtl/vlsu_bank.sv:157: bit 3 of 'load_valid & ~store_wait & ~macro_busy & macro_reserved' stuck at 0 ..., in the logic of u_bank2.load_deferred
  note: survivor 29 (all): rtl/vlsu_bank.sv:369: bit 2 of 'wq_be[e]' stuck at 0 in '&wq_be[e]', in the logic of u_bank1.pick_full
  note: survivor 30 (all): rtl/vlsu_bank.sv:350: bit 1 of 'wq_index[e]' inverted as the condition of 'macro_wanted[wq_index[e][1:0]]', in the logic of u_bank1.preferred
  note: survivor 92 (control): rtl/vlsu_bank.sv:345: 'load_index[i][1:0] == 2'(m)' stuck at 1, in the logic of u_bank1.macro_wanted
  note: survivor 105 (control): rtl/vlsu_mbist_ctrl.sv:155: u_mbist.status_launch stuck at 1 as the condition of 'if (status_launch) begin', in the logic of u_mbist.message_marker_q
  note: survivor 109 (control): rtl/vlsu_bank.sv:158: u_bank7.drain_yield stuck at 1 in '~drain_yield', in the logic of u_bank7.drain_reserve

Survivor 6 is new against release 1.1's draw. It inverts the marker term of
the TAP's status expectation, and none of the bench's status scans told the
two apart. The others are release 1.1's kinds: the write-queue pick and
drain order in the banks and the status message's launch in the MBIST
controller.

Release 1.3 analysed survivor 6 (finding G4). ``expect_q`` remembers that a
start was requested, and the RTL clears it on the first status message that
shows the test running or carries the clk reset's marker. When the marker
arrives, ``expect_q`` or ``running_q`` decides whether ``aborted`` is set
(MBIST_STATUS[2] on tdo, STATUS[4] on the register port). The mutant clears
``expect_q`` on any message without the marker, so an idle message that the
clk side sent before it took the start can clear it. If a clk reset then
lands before a running message reaches the TAP, MBIST_STATUS reads
``12'h000`` where the interface description asks for ``12'h004``. The locked
bench's early resets (``abort_early`` at 0, 4 and 8 cycles, and the request
made in reset) all fall within a few clk cycles of Update-DR, and in every
one of them the first message that the TAP takes after the start already
carries the marker, so the wrong clear never acts in time.

``tb/tap_status_tb.sv`` is a bench of its own beside the locked ones, run by
sign-off as an extra bench of ``vlsu_1066``. It starts MBIST at six offsets
over one status handshake (about six tck cycles), waits for STATUS to show
the test running, resets clk for three cycles and checks MBIST_STATUS and
STATUS. It passes on the RTL and fails on the mutant at offsets 1 to 4, with
the simulator, with Verilator and in sign-off's own mutant build. With it the
top's mutant check (top1066-signoff-2) left 27 of 30 and 17 of 20 killed, and
survivor 6 is gone. Sign-off counts an extra bench for coverage and mutants
but not at a release (``--release``), where survivor 6 would count again.

Writing that bench showed a weakness of the TAP's status crossing that the
bench does not test. After a short clk reset the clk side can send a new
status message while the TAP is still taking one whose request it sampled
before the reset, so the holding register changes before its acknowledge,
which the crossing's rule forbids. In the traced case the bus changed 6 ns
before the TAP's capture edge. Closer to the edge, a marker captured as 0
would lose the abort. The RTL and bench are locked for this release, so the
case is listed here and in the README as open.

Release 1.4 (release-8)
-----------------------

The weakness above is repaired in release 1.4, with ``tb/status_reset_tb.sv``
as its test (``runs/repairs-1.4.rst``). Sign-off's mutant checks now run the
main bench with four extra benches at both tops: the TAP status bench and
the three repair benches. Survivors of run release-8:

::

  vlsu_bank, vlsu_bank_1066 (the same draw):
    3 (all): rtl/vlsu_clock_gate.sv:9: g_macro[0].u_sram.u_clock_gate.test_enable stuck at 1 at pin SE of g_macro[2].u_sram.u_clock_gate.u_icg
    4 (all): rtl/vlsu_bank.sv:350: '~macro_wanted[wq_index[e][1:0]]' stuck at 0, in the logic of preferred
    9 (all): rtl/vlsu_bank.sv:129: load_store_same[12] stuck at 1 in 'load_valid[i] & load_store_same[i][0]', in the logic of head_blocked
    94 (control): rtl/vlsu_bank.sv:164: drain_yield stuck at 0 as the condition of 'drain_yield <= ~grant_any;', in the logic of drain_yield
  vlsu:
    17 (all): rtl/vlsu_sync.sv:27: u_bank0.u_mbist.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_mbist.u_aborted_sync.sync_q
    26 (all): rtl/vlsu_bank.sv:157: bit 3 of 'load_valid & ~store_wait & ~macro_busy & macro_reserved' stuck at 0 ..., in the logic of u_bank2.load_deferred
    29 (all): rtl/vlsu_bank.sv:369: bit 2 of 'wq_be[e]' stuck at 0 in '&wq_be[e]', in the logic of u_bank1.pick_full
    92 (control): rtl/vlsu_bank.sv:345: 'load_index[i][1:0] == 2'(m)' stuck at 1, in the logic of u_bank1.macro_wanted
    109 (control): rtl/vlsu_bank.sv:158: u_bank7.drain_yield stuck at 1 in '~drain_yield', in the logic of u_bank7.drain_reserve
  vlsu_1066:
    26 (all): rtl/vlsu_bank.sv:157: bit 3 of 'load_valid & ~store_wait & ~macro_busy & macro_reserved' stuck at 0 ..., in the logic of u_bank2.load_deferred
    29 (all): rtl/vlsu_bank.sv:369: bit 2 of 'wq_be[e]' stuck at 0 in '&wq_be[e]', in the logic of u_bank1.pick_full
    30 (all): rtl/vlsu_bank.sv:350: bit 1 of 'wq_index[e]' inverted as the condition of 'macro_wanted[wq_index[e][1:0]]', in the logic of u_bank1.preferred
    92 (control): rtl/vlsu_bank.sv:345: 'load_index[i][1:0] == 2'(m)' stuck at 1, in the logic of u_bank1.macro_wanted
    109 (control): rtl/vlsu_bank.sv:158: u_bank7.drain_yield stuck at 1 in '~drain_yield', in the logic of u_bank7.drain_reserve

The banks' survivors are the drain-order and clock-gate kinds recorded
above, and so are the 933 MHz top's but one. Survivor 17 is new. It takes
the reset off the synchronizer that brings the TAP's aborted flag into clk,
so that the synchronizer follows the flag through a clk reset instead of
reading 0 during it and for two cycles after it. The register port cannot
be read during the reset, and the interface lets ``STATUS[4]`` follow
``MBIST_STATUS[2]`` a few clk cycles late, so a test that keeps to the
interface cannot tell the two apart; it would have to read ``STATUS`` within
two cycles of the release and expect a 0 that the interface does not
promise. This is reasoning, not a proof: sign-off's equivalence analysis
did not finish at the top. It stays a survivor, and no test was written for
it.
