.. ----------------------------------------------------------------------------
.. ninth_pass.rst : register port across a core reset, top T25, gain ECO sign-off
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

S36 (``signoff run signoff/dftp_lane.toml -j 10 --record``, commit a843e70) then ran every
group on L16 with the current bench and ended SIGNOFF PASS with 28 items passed in 28 minutes,
with S33's figures, 30 of 30 and 20 of 20 mutants, and ``runs/signoff.csv`` unchanged.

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
step when the flops behind those sinks lose their setup or hold margin (commits e418edf and
a843e70). Its ECO swapped 11 lane clock buffers, among them ``clkbuf_leaf_4_clk`` to RVT,
with the same 222 setup swaps and 3 slew swaps, and one register-bus flop for hold. On the
flow's extraction T25 then has +4.1 ps of hold at FF and +11.9 ps of setup at SS, where the
first ECO had -0.8 and +20.0 ps. The setup endpoint is
``g_stream[7].u_channel.credit_count_q[4]`` from ``sym_valid[7]``. The port budgets count
from the clock pin of a register near the mean arrival, which in the ECO's session is
``u_xbar.g_source[5].u_queue.g_entry[1].stored_q[14]``, behind a gate on
``clkbuf_leaf_4_clk``. Slowing that leaf therefore moved the reference, and every west input
path with it, 8 ps later. Commit e418edf also undid a step that took the design's worst setup
below 20 ps, but its slack query returned the worst path of the first path group only (the
scan path delays, +508.7 ps), so it never acted, and a843e70 removed it. Both commits give
the same database.

Only the top's ECO stage changed, and the lane's stages source the changed file without
calling the changed procedure, so the lane's and the top's earlier outputs were marked up to
date (``make -t``) rather than run again.

5. Top Sign-off S35
===================

S35 (``signoff run signoff/dftp_top.toml -j 10 --record``, commit e418edf, on T25 and L16)
ran every group on the one database, ended with DRC after 3,576 s, and failed only the
levels check, which reads the lane's report and found S33's FAIL:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 490 s
   PASS  mutants      2 of 2 items passed, 1558 s
   PASS  drc          3 of 3 items passed, 3576 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail dftp_lane: build/signoff/dftp_lane/report.json says FAIL
   SIGNOFF FAIL dftp_top (not signed off): 28 passed; failed: levels

The table below compares it with S27 on T24.

==============================  ===================  ===================
Figure                          S27 (T24)            S35 (T25)
==============================  ===================  ===================
Setup at SS, TT, FF (ps)        +23.6, +126.2,       +2.5, +123.1,
                                +161.1               +163.8
Hold at SS, TT, FF (ps)         +21.5, +13.0, +2.6   +27.1, +16.3, +5.9
Worst lane input slew at SS     79.0 of 80 ps        77.9 of 80 ps
IR drop VDD, VSS (of 2.0%)      1.41%, 1.34%         1.41%, 1.34%
DRC, LVS                        pass, pass           pass, pass
Power at TT (mW)                690.0                690.1
Mutants, all and control        27 of 30, 16 of 20   28 of 30, 17 of 20
Coverage, lines and branches    --                   99.53%, 99.13%
==============================  ===================  ===================

The worst setup path is the one of section 4, ``sym_valid[7]`` to
``g_stream[7].u_channel.credit_count_q[4]``. Sign-off takes its port reference from
``u_xbar.g_source[3].u_queue.second_word_q[40]``, later again than the flow's, which leaves
+2.5 ps of the flow's +11.9 ps. The path passes three hold buffers that the tree stage put on
the input for its zero minimum input delay.

6. Flat Timing F11, Targets and Simulations
===========================================

F11 (``make flat NUM_CORES=8`` on S33's and S35's netlists and SPEF) passes at both corners:

.. code-block:: text

   ok   setup worst 0.4 ps, total 0.0 ps
   ok   hold worst 20.6 ps, total 0.0 ps
        setup across lanes 39.2 ps, g_stream[7].u_channel.lane_data_q[25]$_DFF_P_/QN (top) to u_lane7/sym_data_q[25]$_DFF_P_/D (u_lane7)
   flat_timing SS: all passed
   ok   hold worst 4.1 ps, total 0.0 ps
        hold across lanes 8.5 ps, u_lane5/u_mapper.tx_dest[2]$_DFF_P_/QN (u_lane5) to u_xbar.g_source[5].u_queue.g_entry[5].stored_q[44]$_DFF_P_/D (top)
   flat_timing FF: all passed

The path that missed hold in T25's first ECO reads +8.5 ps in flat timing against +4.1 ps
on the lane's model. ``make targets`` passes on L16 and T25 (lane 57.9% and 6.5% SLVT; top
aspect ratio 2.11, channels 11.484 to 11.532 um, 12.9% SLVT of 37,307 cells). On T25's
netlists ``make scan`` passes through every chain (9,582 lane flops, 85,110 with the top),
and ``make latency`` (scatter 5 cycles, 960-point transform 1,405 cycles) and ``make resetx``
pass on the RTL of commit e418edf.

7. Documents
============

The Interface and Block Specifications were corrected where they left the design's behaviour
open or stated it wrongly: the grid buffer states at rest, the comb condition of the fill
rule, the EXPONENT reset, ``reg_rdata`` during a write's acknowledge, stopping ``reg_clk``, an
aborted unicast twiddle write, ENGINE_BUSY and BLOCK_COUNT, the cycle at which held credits
resume, the length of the grid clear and the duration of a register access. The restart gap
of a held block follows from the credit rule as 21 cycles (``doc/tables/fill_limits.py``,
whose tables in the Block Specification were generated again). The bench now holds
GRID_STATUS at rest and the grid clear to the corrected text (S31). The engine idle mutant,
which survives the top's mutation check, now fails the stated credit hold rule in its
side-by-side check (``tests/mutants/run.sh --end-ok``).

S37 (``signoff run signoff/dftp_top.toml --only levels``) passes the levels check on S36's
report. S38 (``signoff run signoff/dftp_top.toml -j 12 --record``, commit 2c9234d, the same
inputs as S35 with S36's lane report) then ran every group on T25 again and ended SIGNOFF
PASS with 29 items passed, with S35's figures, after 3,785 s:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3785 s
   SIGNOFF PASS dftp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

8. Not Run
==========

The hand-off views (``make handoff``) were not written from T25.

9. Gain ECO Configuration (L20, T26, S39 to S42, F12)
======================================================

The top shares T25 between the frozen design and the gain ECO, so the ECO configuration was
signed off on T25's routed wires with the gain ECO's lane. The lane's ECO was routed as L20
(``runs/lane_gain_eco.rst``, sections 10 and 11) on commit a085fc8. Its sign-off S39
(``signoff run signoff/dftp_lane_eco.toml -j 6 --record``) fails setup only:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 419 s
         fail setup/func/SS: -0.014832 ns (at least 0), u_mapper.g_gain[1].product_carry[0]$_DFF_P_/QN to u_mapper.tx_word[20]$_DFF_P_/D; 15 of 20288 endpoints miss, by 0.155 ns in all
   SIGNOFF FAIL dftp_lane_eco (not signed off): 28 passed; failed: slack

Its mutation check left the stuck-at-0 mutant of descriptor 6's gain bit 0 alive, because the
lane's bench in the ECO configuration had no gain run. The bench patch now gives it one
(commit 13aa28c), and S41 (``--only bench,mutants``) catches 30 of 30 and 20 of 20.

The top's ECO T26 (``make top-eco NUM_CORES=6``) ran the top's Vt stage again on T25's routed
database with the ECO lane's views. It swapped 234 cells for setup, 3 drivers for slew and 6
lane clock buffers, and reached +20.0 ps of setup and +4.9 ps of hold on the flow's
extraction, where the frozen top has +11.9 and +4.1 ps. Its first sign-off was stopped,
because the bench's gain run could not open ``tests/cases/dftp_gain.vec``: bench runs start
in the project's root, and only the patched copy holds that file. Every run of the ECO
configurations now names the copy's vector folder (commit 13aa28c). S40 (``signoff run
signoff/dftp_top_eco.toml -j 12 --record``) then ran every group:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 140 s
         fail clock_tree: 4 changes: clkbuf_leaf_12_clk (was BUFx8_ASAP7_75t_L ..., is BUFx8_ASAP7_75t_SL ...), ...
   PASS  drc          3 of 3 items passed, 2754 s
   OPEN  levels       ... build/signoff/dftp_lane_eco/report.json says FAIL [open: run S39 ...]
   SIGNOFF FAIL dftp_top_eco (not signed off): 28 passed; failed: frozen; open: levels

The four leaf buffers above lanes that T25's lane clock walk had slowed stay at SLVT in T26,
because the ECO lane's hold at its inputs needed no step there. The configuration's frozen
table now lists ``clkbuf_leaf_*_clk`` among the exceptions with that reason, and S42
(``--only frozen``) passes 8 of 8. The figures of both ECO sign-offs are listed below with
the frozen design's.

==============================  ===================  ===================  ===================  ===================
Figure                          Lane S36 (frozen)    Lane S39 (ECO)       Top S38 (frozen)     Top S40 (ECO)
==============================  ===================  ===================  ===================  ===================
Setup at SS, TT, FF (ps)        +0.4, +148.4,        -14.8, +145.9,       +2.5, +123.1,        +2.0, +123.8,
                                +189.9               +188.6               +163.8               +164.2
Hold at SS, TT, FF (ps)         +19.0, +12.4, +4.6   +19.2, +11.6, +3.5   +27.1, +16.3, +5.9   +27.1, +16.3, +5.9
IR drop VDD, VSS                0.60%, 0.54%         0.60%, 0.49%         1.41%, 1.34%         1.42%, 1.34%
DRC, LVS                        pass, pass           pass, pass           pass, pass           pass, pass
Power at TT (mW)                83.8                 84.2                 690.1                693.2
Mutants, all and control        30/30, 20/20         29/30, 20/20 (S41:   28/30, 17/20         28/30, 17/20
                                                     30/30, 20/20)
Coverage, lines and branches    99.53%, 99.04%       99.54%, 98.89%       99.53%, 99.13%       99.53%, 99.13%
Cells moved, of 2,079           --                   2                    --                   --
==============================  ===================  ===================  ===================  ===================

Flat timing F12 on S39's and S40's netlists and SPEF (``scripts/flat_timing.tcl`` with
``FLAT_TOP_OUT`` and ``FLAT_LANE_OUT`` set to the ECO runs) fails setup at SS on the lane's
own path and passes hold at both corners:

.. code-block:: text

   FAIL setup worst -14.8 ps, total -1240.4 ps
        setup worst path u_lane0/u_mapper.g_gain[1].product_carry[0]$_DFF_P_/QN to u_lane0/u_mapper.tx_word[20]$_DFF_P_/D
   ok   hold worst 20.5 ps, total 0.0 ps
        setup across lanes 39.7 ps, u_lane4/u_mapper.tx_valid$_DFF_P_/QN (u_lane4) to u_xbar.g_source[4].u_queue.second_request_q[3]$_SDFFE_PN0P_/D (top)
   flat_timing SS: 1 failed
   ok   hold worst 1.6 ps, total 0.0 ps
        hold across lanes 1.6 ps, u_cfg_bus.g_lane[4].addr_q[2]$_DFF_P_/QN (top) to u_lane4/cfg_addr_q[2]$_DFF_P_/D (u_lane4)
   flat_timing FF: all passed

The FF hold across the lane edge reads +1.6 ps flat against +5.9 ps on the lane's model, a
gap of the size that the frozen design showed (section 6). On the ECO's netlists ``make scan
SCAN_LANE=build/dftp_lane_eco/6_final.v SCAN_TOP=build/dftp_top_eco/6_final.v`` passes
through every chain (9,728 lane flops, 86,278 with the top). The latency and four-state
reset simulations of the patched copy (``tests/latency/run.sh`` and ``tests/reset_x/run.sh``
run in ``build/eco/src``) pass with the frozen design's figures (scatter 5 cycles, 960-point
transform 1,405 cycles). ``scripts/check_targets.tcl`` with ``CHECK_ODB`` set to the ECO
databases passes: the lane at 59.0% utilization and 7.3% SLVT of 71,745 cells, the top as
T25.

The ECO configuration is therefore not signed off. Its one open item is the lane's setup on
the final add of the gain into ``tx_word``, listed in ``signoff/pending`` together with the
top's levels check that follows from it.
