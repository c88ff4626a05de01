.. ----------------------------------------------------------------------------
.. ninth_pass.rst : register port across a core reset, top T25
.. ----------------------------------------------------------------------------

==============================================
Register Port Across a Core Reset, Top T25
==============================================

The build folder of the eighth pass was lost, so both levels were built again from the
checkout on a new machine (15 cores, 47 GB). The lane's rebuild L16 (``make lane
LANE_THREADS=8 NUM_CORES=8``, commit 55a4695's lane inputs) ends exactly as L14 did: 0 router
violations, and after its ECO +0.4 ps of setup and +4.6 ps of hold on the flow's extraction,
with the same three Vt swaps. Its detailed route took 47 minutes on 8 threads.

1. Completion Rewritten After a Core Reset
==========================================

A read of ID whose core reset falls about 2 ns before the ``reg_clk`` edge at which the
register half first catches the core acknowledge came back as zero with ABORTED set when
``rst_n`` was low for 4 or 5 cycles, and as ID with ABORTED clear when it was low for 60.
The core half cleared ``seen_low_q`` in the reset, because the host still held its request,
and on leaving the reset its stale-request branch set ``abort_q`` and cleared ``rdata_q``.
The register half loads both two ``reg_clk`` edges after its synchronizer first catches the
acknowledge, so a short reset rewrote the completion before that load, and a reset ending
near the load edge could give a mixture of the two values.

The repair (commit fc3592f) adds ``complete_q`` to the core half, a flag without reset that
is set once ``ack_q`` is high and cleared when the synchronized request is low. The
stale-request branch rewrites the completion data only while it is clear, and still raises
the acknowledge, so the register half completes the access normally whether it caught the
first acknowledge or waits for the second. The other values that cross between the halves
were read for the same hazard. The host's command registers change only when the host starts
an access, which waits for the synchronized acknowledge and busy levels to be low, and the
core half samples them only on a synchronized request seen after a low, so a core reset
cannot make them change while they are sampled. The crossing's reason in
``signoff/dftp_top_common.toml`` now states the hold from the acknowledge to the request low.

2. Bench
========

The core reset run now ends with two acknowledge sweeps. A read of ID and a write of lane 2
STAGE1 each start on a ``reg_clk`` edge, and ``rst_n`` falls at every ``clk`` cycle from the
first after ``reg_req`` to two after the undisturbed acknowledge, once for 4 and once for 60
cycles from the same edge and phase. The outcomes must match. On the core half of commit
55a4695 the sweep stops at the first offset where they differ:

.. code-block:: text

   BENCH FAIL: [10063] read of ID, rst_n falling 15 clk cycles after reg_req: zero with ABORTED set after a 4-cycle reset, ID with ABORTED clear after a 60-cycle one

With the repair the read is aborted only at offsets 5 and 6, the write at 4 to 13, and at 29
offsets of each the acknowledge rises during the 60-cycle reset. The register port monitor
now allows a ``reg_ack`` during a core reset only for a normal completion, judged at the next
read of PORT_STATUS. The register reset run, which looked for an aborted read every third
cycle, missed the narrower window after the repair and now tries every offset. The sweeps
joined the core reset run rather than a run of their own, because the gain ECO's bench adds a
twelfth run and sign-off allows twelve.

Bench check S31 (``--only lock,design,bench -j 2``, commit 686b0aa) passes 15 of 15
items, with the bench also holding GRID_STATUS at rest to 0x15 and the grid clear to 270
cycles after ``rst_n`` rises, as the corrected Interface Specification states. S32, the same
check on a copy with both gain ECO patches, passes 16 of 16 bench items and the design check
with its twelve runs.

3. Lane Sign-off S33 and S34
============================

S33 (``signoff run signoff/dftp_lane.toml -j 3 --record`` on L16) started from commit
fc3592f, which had the repaired core half but not yet the bench's register reset run that
tries every offset. Its physical and timing groups pass with S25's figures (setup +0.4 ps,
hold +4.6 ps, 83.8 mW, DRC and LVS), ``runs/signoff.csv`` is unchanged, and its bench,
coverage and mutants groups fail on that run:

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 1560 s
         fail run/test=register_reset: BENCH FAIL: [6903] no read was aborted by a core reset, whatever its timing
   SIGNOFF FAIL dftp_lane (not signed off): 25 passed; failed: bench, coverage, mutants

S34 runs those groups again on the merged bench.
S34 (``signoff run signoff/dftp_lane.toml --only lock,design,bench,coverage,mutants -j 2``,
commit 686b0aa) passes all five: 14 of 14 bench items, 99.53% of lines and 99.04% of
branches covered, and 30 of 30 and 20 of 20 mutants caught. Every group of the lane has
therefore passed on L16, the function groups in S34 and the others in S33.
