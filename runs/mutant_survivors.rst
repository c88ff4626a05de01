.. ----------------------------------------------------------------------------
.. mutant_survivors.rst : survivors of the top's mutation check answered
.. ----------------------------------------------------------------------------

====================================
Mutation Check, Survivors Answered
====================================

1. Runs
=======

The mutation check of the top was repeated on the RTL of commit afbfc6c (M6,
``signoff run signoff/dftp_top.toml --only mutants --out build/mut -j 3``). It caught 27 of
the 30 mutants drawn over all modules and 16 of the 20 in control logic, and left the seven
survivors of run S17 other than the arbiter mutant.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1746 s
   note: survivor 1 (all): rtl/lane/dftp_lane_pe_shift_select.sv:77: u_lane2.u_engine.u_shift_select.leading_q[2] stuck at 0 in 'leading_q == 5'd0'
   note: survivor 14 (all): rtl/lane/dftp_lane_output_address.sv:78: bit 2 of 'digit[t]' inverted in 'if (!carry[t]) begin'
   note: survivor 23 (all): rtl/lane/dftp_lane_engine_gather.sv:99: the value after 'group[g][n] <= lane_word[0];' stuck at 0
   note: survivor 94 (control): rtl/lane/dftp_lane_buffer_control.sv:231: u_lane2.u_input_writer.end_ok inverted in 'end_valid && end_ok'
   note: survivor 95 (control): rtl/top/dftp_stream_channel.sv:77: g_stream[2].u_channel.credit_any stuck at 0
   note: survivor 96 (control): rtl/lane/dftp_lane_mapper.sv:81: u_lane3.u_buffer_control.token_pop stuck at 0 in '!token_pop'
   note: survivor 102 (control): rtl/lane/dftp_lane_engine_scatter.sv:44: 'result_valid[k] <= 1'b0' inverted

M6's bench binary was built before the changes below. Its lanes run read the vector file
after two blocks had been appended to it, which that bench never selects.

2. Cause and Fix
================

Two survivors were reachable from the ports. A final shift of 3 needs a last-stage peak of
exactly 4,095, which random input never gives and an impulse of 4,095 always does, so the
lanes run now carries two such impulses. The stream mutant lowered ``sym_ready`` whenever the
source paused, which no rule forbade. Section 3.1 of the Interface Specification now bounds
the credit loop (``sym_ready`` high whenever the top holds a credit, from the third cycle
after the lane's credit pulse), and the bench checks on every stream that ``sym_ready``
falls only after a beat took the last credit.

Four survivors change nothing that a port can show. ``tests/mutants/run.sh`` (``make
survivors``) shows it for each: the output address and scatter mutants by side-by-side runs
over all 30 sizes, the gather and symbol-end mutants by k-induction proofs against the
original. Its self-test runs the same checks on observable mutants of the same lines, and all
four fail.

The engine idle mutant drops the cycle in which a good block end keeps ``engine_idle`` low,
and adds one at an empty or discarded block end. After a good block end in an idle lane it
starts withholding the credits of a 12-point block that follows at once one beat later, so
one credit returns about ten cycles early and ``sym_ready`` stays high one cycle longer.
Section 10 of the Interface Specification now fixes the cycle in which a hold ends, but it
starts the hold only a few cycles after the block ahead has ended, so this timing is still
free. At an empty block end the mutant withholds a credit with no transform running or
waiting, and when that end comes in the cycle after a done pulse it resumes in the fifth
cycle after the pulse instead of the fourth. Both break section 10, but only relative to the
lane's queue and the engine's done pulse, which the top's ports do not show to the cycle.
``tests/mutants/run.sh --end-ok`` now checks both rules on the original and the mutant side
by side. It passes only when the original keeps them and the mutant breaks one. The mutant
stays a survivor of the sign-off check.

3. Results
==========

M7 is the check with these changes (``signoff run signoff/dftp_top.toml --only
lock,design,bench,mutants --out build/mut_final -j 3``, commit 10301a2).

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 352 s
   PASS  mutants      2 of 2 items passed, 1494 s
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   survivors 14, 23 (all), 94, 96, 102 (control): output address, gather, engine idle, symbol end, scatter
   1 caught test=lanes: BENCH FAIL: [36288] symbol 4 subcarrier 4016: got 00000fff, expected 00007ff8 (lane 2 descriptor 5, 12 points)
   95 caught test=buffers: BENCH FAIL: [371] lane 2 sym_ready fell with no beat accepted in the cycle before (last core reset from cycle 0 to 88)

==============================  ==============  ==============
Figure                          M6              M7
==============================  ==============  ==============
Mutants caught, all modules     27 of 30        28 of 30
Mutants caught, control logic   16 of 20        17 of 20
Survivors                       7               5
Bench check, wall clock         167 s           352 s
Runs, processor time            34.4 s          34.1 s
Lanes run, processor time       3.6 s           3.7 s
==============================  ==============  ==============

``make survivors`` takes about 70 s and passes its four checks, and ``run.sh --self-test``
rejects all four observable mutants. The lock check failed in M7 because the locked limit
files hold a die area goal that this branch's copies do not. The branch did not change them.
The bench figures of the first column come from a bench check of sign-off on commit afbfc6c
(``--only design,bench``, 167 s) rather than from M6 itself. Both bench checks are wall-clock
times with three jobs on a machine shared with other builds (load average about 25), so
their difference says nothing about the bench. The processor times come from the two bench
binaries run in turn on one thread, twice each, and show no change. Every run of M7's bench
also passes with random initial values on seeds 1 and 2. Nine caught mutants hung the
buffers run in M7, where M6 had caught them in the errors run, because the check tried the
buffers run first. A coverage check of sign-off on the same commit (``--only
design,coverage``) passes with 1,899 of 1,908 lines and 792 of 799 branches. The gate-level
runs and the lane's own mutation check were not run.

The side-by-side run of the engine idle mutant against the corrected section 10 takes about
14 s. It streams 12-point blocks into an idle lane, two 48-point blocks, an empty block and a
12-point block into an idle lane, and the same pair 40 to 80 idle cycles after a 12-point
block, each from a core reset.

.. code-block:: text

   end_ok: sym_credit differs in 2 cycles, first 294; sym_ready differs in 2 cycles, first 297
   end_ok: original: withheld credits broken in 0 of 281 cycles, resume broken in 0 of 13
   end_ok: mutant: withheld credits broken in 23 of 303 cycles, resume broken in 1 of 13
   end_ok: mutant: first credit withheld [1814] empty block then a 12-point block, no transform running or waiting
   end_ok: mutant: first late resume [13206] empty block 59 cycles after a 12-point block, no sym_credit pulse 4 cycles after the done pulse of cycle 13202
   MUTANT_CAUGHT end_ok: the mutant breaks the credit rule and the original keeps it

With the original in both copies the run reports that the mutant keeps the rule, and with
the mutant in both that the original breaks it, and both fail. Both copies withhold the
credits of a 12-point block written behind a running or waiting transform, which section 10
describes as not held, so the check takes that sentence to mean that the block's last sample
is never held back. Neither the RTL nor the bench changed, so the sign-off mutation check was
not repeated.
