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

4. Top T25
==========

The repair changes the top's RTL, so the top was laid out again from synthesis on L16's
views (``make NUM_CORES=12 top``, commit 4036304, which differs from fc3592f in a comment
only). Synthesis gives 23,625 cells against T23's 23,533. Global route ends with 0 overflow,
-3.7 ps of setup (TNS -9.4 ps) and +1.6 ps of hold on estimated wires, against -15.4 ps and
-4.6 ps for T22. The detailed route took 60 minutes on 12 threads (peak 20.5 GB) and ended
with 0 violations.

Its first ECO left one hold miss at FF on the flow's extraction:

.. code-block:: text

   eco: u_lane5 hold out -0.8 ps
   u_xbar.g_source[5].u_queue.g_entry[5].stored_q[44]$_DFF_P_/D  430.2  429.4  -0.8 (VIOLATED)

The lane's output ``xbar_tx_dest[2]`` is wired straight to the queue register, so no gate
can be slowed, and the lane's own clock buffer ``clkbuf_sink_37`` was at RVT already. The
walk up the lane's clock path stopped at ``clkbuf_leaf_4_clk``, because that leaf also clocks
the gates of eight entries of the same queue and the register bus's return gate. A probe
session on the ECO's database gave the hold slack at that endpoint for each choice:

===============================================  ==========  ===============================
Change                                           Hold (ps)   Setup out of ``u_lane5`` (ps)
===============================================  ==========  ===============================
None                                             -0.8        141.5
``clkbuf_leaf_4_clk`` to LVT                     +0.8        135.8
``clkbuf_leaf_4_clk`` to RVT                     +4.1        125.4
Capturing flop to SLVT                           -4.5        141.5
Capturing flop to RVT                            +2.1        141.5
===============================================  ==========  ===============================

The walk now also takes the first buffer above a lane that clocks other sinks, and undoes a
step when the flops behind those sinks lose their setup or hold margin (commit e418edf). Its
ECO swapped 11 lane clock buffers, among them ``clkbuf_leaf_4_clk`` to RVT, with the same
222 setup swaps and 3 slew swaps, and one register-bus flop for hold. On the flow's
extraction T25 then has +4.1 ps of hold at FF and +11.9 ps of setup at SS, where the first
ECO had -0.8 and +20.0 ps. The setup endpoint is ``g_stream[7].u_channel.credit_count_q[4]``
from ``sym_valid[7]``. The report after the ECO reads the constraints again and picks a new
reference register for the port budgets near the later mean arrival, so the input paths lose
the 8 ps that the slowed leaves add to it. The same step also undoes a swap that takes the
design's worst setup below 20 ps within the session, but within the session the reference
stays the one of the routed database and the check did not act.

Only the top's ECO stage changed, and the lane's stages source the changed file without
calling the changed procedure, so the lane's and the top's earlier outputs were marked up to
date (``make -t``) rather than run again.
