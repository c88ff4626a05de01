.. ----------------------------------------------------------------------------
.. fifth_pass.rst : lane L14 and sign-off S20, top T19
.. ----------------------------------------------------------------------------

=====================================================
Early Carry-Input Clocks, Lane Sign-off and Top T19
=====================================================

The build folder was lost again before this pass, so both levels were rebuilt from the
checkout. The lane was first built as before (L13c, commit f0d1505 with the views of commit
a728146, 8 threads). It repeats L13 and L13b figure for figure: -45.3 ps at global route and
-2.3 ps on ``u_engine.u_pe.s7_q[4][15]`` after the ECO.

1. Lane Setup: the Carry Inputs of the Rounding Adders
======================================================

The worst paths of L13c's tree stage all start at one flop. A listing of the 60 worst
endpoints on the tree stage's database gave 14 paths below zero from
``u_engine.u_pe.s6_half[0]`` into ``s7_q`` and ``s7_i`` and four from other flops:

.. code-block:: text

   -35.8  u_engine.u_pe.s6_half[0]$_DFF_P_/QN   u_engine.u_pe.s7_q[4][15]$_DFF_P_/D
   -30.0  u_engine.u_pe.s6_half[0]$_DFF_P_/QN   u_engine.u_pe.s7_q[3][15]$_DFF_P_/D
   -28.4  u_engine.u_pe.s6_half[0]$_DFF_P_/QN   u_engine.u_pe.s7_i[0][14]$_DFF_P_/D
   -16.2  u_engine.u_pe.s7_i[1][4]$_DFF_P_/QN   u_engine.u_pe.gen_multiply[1].u_real.three_q[19]$_DFF_P_/D

``s6_half`` holds the rounding half of stage 7 (``1 << shift``). Each bit enters the
carry-save level of all ten rounding adders, and bit 0 sits at the bottom of the 22-bit
carry chain, so its path crosses the whole adder and the output shift, 26 gates. Its flop
drives about 40 gates through three buffers and hangs on a 45 ps leaf. The tree stage's
repair stopped at -26.0 ps (680 cells resized, 146 buffers), because every gate of the path
was already at SLVT.

The flops of stage 6 that feed the adders' carry inputs now take their clock from the net
that drives their leaf buffer, one buffer earlier (commit fba7db6). Their own inputs are
decodes of registered stage flags. A first build moved the four ``s6_half`` flops alone
(L14a), and the next worst paths then started at the leg 2 subtract flags, which enter the
same carry chains. L14 moves all six.

=============================  ==============  ==============  ==============
Figure                         L13c            L14a            L14
=============================  ==============  ==============  ==============
Flops clocked early            0               4               6
Tree stage, setup (SS)         -26.0 ps        -8.8 ps         -4.0 ps
Global route, setup (SS)       -45.3 ps        -29.5 ps        -16.0 ps
After the ECO, setup (SS)      -2.3 ps         --              +0.4 ps
After the ECO, hold (FF)       +4.1 ps         --              +4.6 ps
Detailed route                 0 violations    stopped         33 min, 0 violations
=============================  ==============  ==============  ==============

L14's ECO swapped three flops to SLVT and needed no later capture clock. Its global route
ended with no overflow (M2 40.6%, M3 36.7% of resource).

2. Lane Model at an 80 ps Input Edge
====================================

Flat timing F4 and F5 failed on the west stream into ``u_lane3`` because the lane's model
took its setup figures at a sharp input edge. The lane's inputs pass through slow hold
buffers. On L13c's global route, ``sym_data[28]`` reached its flop 25.8 ps later at an
80 ps edge, 57.6 ps later at 160 ps and 92.8 ps later at 272 ps than at 0 ps, at SS. The
views stage now writes the model with ``set_input_transition -max 80`` on every data input
and ``-min 0`` (so hold keeps the sharp edge), and gives those 135 pins a
``max_transition`` of 80 ps in the Liberty, so that the top's repair buffers its wires into
the lanes (commit a728146). On ``sym_data[28]`` the setup figure went from -104.9 ps to
-75.6 ps, while the hold figure stayed at 131.0 ps.

3. Lane Sign-off S20
====================

S20 (``signoff run signoff/dftp_lane.toml -j 6 --record``, commit fba7db6, lane L14) is the
lane's first SIGNOFF PASS:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 251 s
   PASS  slack        36 of 36 items passed, 253 s
   PASS  rtl          6 of 6 items passed, 746 s
   PASS  drc          3 of 3 items passed, 1468 s
   PASS  mutants      2 of 2 items passed, 1540 s
   SIGNOFF PASS dftp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures against S16 on L13b are listed below.

=============================  ==============  ==============
Figure                         S16 (L13b)      S20 (L14)
=============================  ==============  ==============
Setup, SS / TT / FF            -2.3 / +147.3   +0.4 / +123.0
                               / +189.1 ps     / +166.5 ps
Hold, SS / FF                  +19.2 / +4.1    +19.0 / +4.6 ps
Power on the workload (TT)     83.8 mW         83.8 mW
IR drop, VDD                   0.60%           0.60%
Placed cells                   69,285          69,323
Mutants, all / control         100% / 100%     100% / 100%
Coverage, lines / branches     99.53 / 99.04%  99.53 / 99.04%
=============================  ==============  ==============

The lane's own scripts on L14: the scan shift simulation passes through all eight chains
(9,582 flops, 1,197 or 1,198 a chain), ``check_targets.tcl`` gives 57.9% utilization (52 to
60% allowed) and 6.5% SLVT, and ``clock_report.tcl`` on the lane's SPEF gives the flops'
clock at 201.0 to 278.5 ps at SS, mean 246.9 ps, and the SRAMs' at 250.2 to 294.2 ps.

4. Mutation Checks M4 and M5
============================

The arbiter mutant that survived S17 was examined on a repeat of the top's mutation check
(M4, ``signoff run signoff/dftp_top.toml --only mutants -j 3``, RTL of commit f0d1505), which
drew the same 50 mutants and left the same eight survivors (26 of 30, 16 of 20). The mutant
leaves ``masked[1]`` out of ``masked_below[3]`` in the arbiter of partition 6, so that after a
grant to lane 0, requests of lanes 1 and 3 without lane 2 are both granted and one word is
lost. No symbol of the contention run reached that case. A fifth symbol, in which only lanes
0, 1 and 3 map comb-4 users onto partitions 6 and 2, catches it (commit d087a11):

.. code-block:: text

   BENCH FAIL: [29089] symbol 4 subcarrier 966: got 00000000, expected 14e2f970 (lane 1 descriptor 5, 240 points)

M5, the repeat with that symbol, passed with 27 of 30 and 16 of 20 (1,494 s). Six of its
caught mutants hung a run instead of failing a check, beside the lane runs of this pass,
which the check counts as caught; all six failed a check in M4. The output-address and
gather survivors were worked through on copies of the RTL and change nothing that a port or
register shows (``doc/verification.rst``, section 6).

5. Top T19
==========

The top was first started on L13c's views (T19a) and stopped at its global route when L14
replaced the lane. Its tree stage had left 78 register clock pins above 60 ps at SS after
the leaf resize, on delay buffers, gated clocks and far leaves, so the tree stage now gives
such a register a clock buffer of its own (commit f1b435d). T19 was then built by ``make``
from the floorplan on L14's views (commits fba7db6 and f1b435d, 7 threads to the global
route, 12 threads from the detailed route on).

With the lanes' inputs limited to 80 ps, the placement repair found 1,191 slew violations and
inserted 2,667 buffers in 1,154 nets. The tree stage left 49 lane and clock-gate pins above
60 ps and mended all of them, with no register pin left. The global route ended with no
overflow, at -14.2 ps setup at SS on a crossbar queue path whose launching clock arrives
76 ps after its capturing clock, and +5.5 ps hold. The detailed route took 51 minutes on 12
threads and ended with no violation.

The ECO (255 setup swaps, 31 slew swaps, 9 lane clock buffers made later) left three hold
misses at FF, -2.2 ps worst, on register-port read paths from ``u_cfg_bus.rdata_q`` into
``u_reg_core.rdata_q``, whose gates and three hold buffers were all at RVT. The hold step had
chosen the nearest such gate, which cannot be slowed, and stopped. It now passes over RVT
gates and otherwise slows the launching flop under the same 20 ps setup margin (commit
fa1e85b). The ECO was run again on the routed database and swapped three launching flops and
one gate to slower flavours:

=============================  ==============  ==============
Figure                         ECO, first      ECO, again
=============================  ==============  ==============
Setup (SS, flow's extraction)  +19.7 ps        +19.7 ps
Hold (FF, flow's extraction)   -2.2 ps         +1.1 ps
Cells swapped for hold         2               5
=============================  ==============  ==============

6. Top Sign-off S21 and Flat Timing F6
======================================

A timing-only run on T19 first showed that the clock item passes (its pending row was
removed) and that the register-port wires are within their limit, while 18 lane input pins
exceed the lanes' new 80 ps limit. S21 (``signoff run signoff/dftp_top.toml -j 8 --record``,
T19, pending rows updated first, DRC 4,153 s) then gave:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 494 s
           fail slew/func/SS: 18 pins over; worst u_lane0/sym_data[20] 0.09882 ns (at most 0.08), u_lane4/sym_data[26] 0.09073 ns (at most 0.08)
   PASS  slack        30 of 30 items passed, 498 s
   PASS  drc          3 of 3 items passed, 4153 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN dftp_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against S17 on T17b:

=============================  ==============  ==============
Figure                         S17 (T17b)      S21 (T19)
=============================  ==============  ==============
Setup, SS / TT / FF            +24.9 / +89.2   +19.7 / +126.1
                               / +120.0 ps     / +164.6 ps
Hold, SS / FF                  +21.2 / +0.1    +21.7 / +1.1 ps
Slew, pins over their limit    3 (320 ps)      18 (80 ps, lane inputs)
Clock pins over 60 ps (TT)     3               0
Power on the workload (TT)     690.1 mW        690.0 mW
IR drop, VDD / VSS             1.41 / 1.34%    1.41 / 1.34%
Mutants, all / control         26/30, 16/20    27/30, 16/20
Verdict                        FAIL            OPEN
=============================  ==============  ==============

The 18 pins are west-stream inputs of ``u_lane0``, ``u_lane4`` and ``u_lane5`` and one
readout control, each driven by a ``BUFx3`` to ``BUFx6`` buffer at the spine's end over 60
to 80 um of wire. ``repair_design`` leaves a lane input alone below its 80 ps limit, and the
global route's estimate of these wires was up to 42% below the routed figure
(``u_lane4/sym_data[26]``: 63.9 ps estimated, 90.7 ps routed). Run T20 repeats T19 from its
tree stage with every buffer that drives a lane input above 80 / 1.42 = 56 ps at global route
made ``BUFx12f`` (111 buffers). Its global route ended with no overflow, -17.6 ps setup and
+7.7 ps hold, and 46 lane inputs still above 56 ps on the estimate (worst 73.0 ps, against
141 and 79.4 ps on T19). Its detailed route took 95 minutes on 7 threads and ended with
no violation, and its ECO left +21.2 ps setup and +3.2 ps hold on the flow's extraction. A
timing-only sign-off S22 (``signoff run --only timing -j 12`` on a copy of the configuration
that names T20's files) gave:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 108 s
           fail slew/func/SS: 20 pins over; worst _28725_/A2 0.3846 ns (at most 0.32), _28685_/A2 0.3843 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 108 s
   PASS  clocks       16 of 16 items passed, 331 s

Three lane inputs stay over 80 ps (worst ``u_lane4/sym_data[22]`` at 88.0 ps, against 18 and
98.8 ps in S21), but 17 inputs of one net, ``net11195``, a ``BUFx6f`` with 39 loads and
46 to 62 fF, reach 384.6 ps against the 320 ps limit. T19 has no such net, and the repair
after the new step left it unbuffered. The step was taken back (commit af83876), so that the
checkout builds T19. The next attempt repeats ``repair_design`` after the upsizing, so that
the nets that feed the new buffers are repaired as well.

The top's own scripts on T19: the scan shift simulation passes through the eight chains
(85,109 flops with the lanes' netlists), ``check_targets.tcl`` gives an aspect ratio of 2.11,
channels of 11.484 to 11.532 um and 13.0% SLVT, and ``clock_report.tcl`` on the flow's
extraction gives the lanes' clock pins at 305.6 to 389.9 ps at SS and the top's flops at a
mean of 628.1 ps (546.5 to 703.4 ps).

Flat timing F6 (``make flat``, S20's and S21's netlists and SPEF) gave:

.. code-block:: text

   ok   setup worst 0.4 ps, total 0.0 ps
        setup across lanes 27.4 ps, g_stream[7].u_channel.lane_data_q[28]$_DFF_P_/QN (top) to u_lane7/sym_data_q[28]$_DFF_P_/D (u_lane7)
   flat_timing SS: all passed
   FAIL hold worst -16.7 ps, total -1450.5 ps
        hold across lanes -8.0 ps, u_lane4/u_grid.readout_data[9]$_DFF_P_/QN (u_lane4) to u_readout.return_data_q[137]$_DFF_P_/D (top)

The west-stream setup miss of F4 and F5 is gone: the lane's model now carries the input edge.
The worst hold paths at FF run from the ``sym_data`` input ports through seven hold buffers
into ``g_stream[*].u_channel.port_data_q``. The flat run refers their input delay to a clock
arrival of 353.5 ps while the capturing flops see their clock at 456.5 ps; the top's own
sign-off passes the same paths. Whether the flat run's reference for the ports should follow
the top's was not settled in this pass. The worst hold across a lane edge, -8.0 ps, runs from
``u_lane4``'s readout flops into the top's return register (F5: -4.0 ps).

7. Not Done
===========

T20 has no full sign-off, and its failing net was not traced further than its load. The latency, four-state reset and reference
model checks were not run again, since the RTL is unchanged; CI runs them. The cause of the
-1,330 ps worst setup slack that the top's ECO reports at its start was not traced.
