.. ----------------------------------------------------------------------------
.. seventh_pass.rst : lane S25, top T22 and T23
.. ----------------------------------------------------------------------------

===================================================
Slew Repair After the Last Route, Edge-Strip Layers
===================================================

The build folder of the last pass was gone, so both levels were rebuilt from the checkout.
The lane (``make lane LANE_THREADS=8``) repeats L14 exactly: setup +0.4 ps at SS and hold
+4.6 ps at FF after its ECO, 0 router violations. Its detailed route took 74 minutes on 8
threads, against 33 minutes for L14 on the same count. The top was built on it from
synthesis (``make NUM_CORES=8`` to the global route).

1. Lane Sign-off S25
====================

S25 (``signoff run signoff/dftp_lane.toml -j 5 --record``, commit af3bb72, beside the top's
placement) repeats S20:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 758 s
   PASS  slack        36 of 36 items passed, 761 s
   PASS  drc          3 of 3 items passed, 3045 s
   PASS  mutants      2 of 2 items passed, 3163 s
   figures: ... power_mw=83.814 period_ns=0.8138 setup_slack_ns=0.000391 hold_slack_ns=0.004605 timed_endpoints=40244
   SIGNOFF PASS dftp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal S20's in every digit, so ``runs/signoff.csv`` did not change.

2. Slew Repair After the Last Global Route (T22)
================================================

In T21 the global-route stage repaired slew, then setup and hold, legalized, and routed the
whole design again with no repair after it. ``net11195`` came out of that route at 321.9 ps on
the estimate and 352.7 ps on the routed wires, against 320 ps. The stage now repairs slew
once more on the last route, with the same 20% margin, and routes only the nets that this
repair and the legalizer touched (commit 2b2fe01):

.. code-block:: text

   [INFO RSZ-0034] Found 115 slew violations.
   [INFO RSZ-0038] Inserted 126 buffers in 114 nets.
   [INFO GRT-0009] rerouting 2695 nets.
   Total          7881113       1417220           17.98%             0 /  0 /  0

After it no pin other than a lane input is over its limit on the estimate. The lane inputs
are not mended by it: 23 of them stay above the 56 ps that the repair aims at, the worst
``u_lane4/sym_valid`` at 68.0 ps. Every one of them belongs to a lane beside an edge strip
(``u_lane0``, ``u_lane4``, ``u_lane3``, ``u_lane7``), none to a lane beside a channel. Their
last buffer stands in the spine, since the strips have no rows, and its wire runs up to 50 um
along the lane's edge to the pin. The guide of ``u_lane4/sym_data[19]`` shows 20 um on M2 in
the spine and 50 um on M5 in the strip:

.. code-block:: text

   5700 206910 25650 207480 M2
   5700 208050 6270 258210 M5
   5700 257640 10260 258210 M4

The channels are closed to M3 over the lanes' height (section 3.3 of the floorplan
document), and their lanes' inputs all pass, so the wires in the strips were looked at next.

3. Edge Strips Closed to M3 (T23)
=================================

Two global routes were made on T22's database in sessions of their own, one with the stage's
regions and one with M3 closed in the strips beside the four outer lanes as well. A third,
on T23's database below, closed M3 and M5 there, which sends the strip's vertical wires to
M7. The lane inputs above 56 ps on the estimate, with no repair after the route, are listed
below.

===========================  ==============  ==============  ==============
Figure                       Stage regions   M3 closed       M3 and M5
                                                             closed
===========================  ==============  ==============  ==============
Lane inputs above 56 ps      31              8               36
Worst                        64.6 ps         85.8 ps         86.4 ps
Overflow                     0               0               0
===========================  ==============  ==============  ==============

With M3 closed most wires take M5 and pass. M7 needs a via stack at both ends of the strip
and a detour, so closing M5 as well made things worse. The stage now closes M3 in the strips
(commit 2b2fe01). T23 is T22 with that change, from the same tree stage:

=============================  ==============  ==============  ==============
Figure                         T21             T22             T23
=============================  ==============  ==============  ==============
Slew repair, first             589 buffers in  589 buffers in  599 buffers in
                               514 nets        514 nets        522 nets
Hold buffers                   206             206             237
Slew repair after the last     --              126 buffers in  133 buffers in
route                                          114 nets        116 nets
Setup (SS)                     -8.5 ps         -15.4 ps        -6.1 ps
Hold (FF) (1)                  -4.7 ps         -4.6 ps         +3.0 ps
Lane inputs above 56 ps on     28 (63.5 ps)    23 (68.0 ps)    8 (64.2 ps)
the estimate
Other pins over their limit    1 net (321.9    0               0
on the estimate                ps)
Overflow                       0               0               0
=============================  ==============  ==============  ==============

(1) With the 0.88 derate on the lanes' models.

The eight lane inputs left above 56 ps are all on ``u_lane0`` and ``u_lane4`` at the west
edge.

4. T23 Routed and Timing-Only Sign-off S26
==========================================

T23's detailed route (``make NUM_CORES=12 top``) took 146 minutes on 12 threads and ended
with 0 violations (T21: 64 minutes). On the flow's extraction, before the ECO, no lane input
was over 80 ps and five other pins were over 320 ps (worst ``_20222_/B1`` at 343.9 ps). The
ECO swapped 253 cells for setup, 2 drivers for slew, 9 lane clock buffers and 9 cells for
hold, and its own report after the swaps lists no slew violation.

S26 (``signoff run signoff/dftp_top.toml --only timing -j 14``, commit b313127, T23):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 207 s
           fail pending/*: nothing fails under the pending row dftp_top:electrical: remove the row
   PASS  slack        30 of 30 items passed, 208 s
   PASS  clocks       16 of 16 items passed, 610 s
   figures: period_ns=0.8138 setup_slack_ns=0.026772 hold_slack_ns=9.4e-05 timed_endpoints=36814

Electrical fails only on its pending row, which has nothing left under it, so the row is
removed. The figures are listed below.

=============================  ==============  ==============
Figure (functional mode)       S23 (T21)       S26 (T23)
=============================  ==============  ==============
Setup, SS / TT / FF            +20.2 / +127.5  +26.8 / +126.2
                               / +163.4 ps     / +161.1 ps
Hold, SS / TT / FF             +18.8 / +11.1   +21.5 / +13.0
                               / +4.7 ps       / +0.1 ps
Pins over their slew limit     17              0
Worst lane input (SS)          80.9 ps         79.0 ps
=============================  ==============  ==============

The FF hold figure is 0.1 ps, on ``u_cfg_bus.rdata_q[7]`` into ``u_reg_core.rdata_q[7]``, and
the worst lane input ``u_lane4/sym_data[19]`` is 1 ps inside its limit. Both pass with no
margin to spare.

``check_targets.tcl`` on T23 passes: aspect ratio 2.11, channels 11.484 to 11.532 um, SLVT
12.4% of 37,350 cells.

5. Flat Timing F9
=================

F9 (``make flat`` with ``FLAT_TOP_OUT`` set to S26's outputs, on S25's lane) at SS:

.. code-block:: text

   ok   setup worst 0.4 ps, total 0.0 ps
   ok   hold worst 20.1 ps, total 0.0 ps
        setup across lanes 29.6 ps, g_stream[7].u_channel.lane_data_q[0]$_DFF_P_/QN (top) to u_lane7/sym_data_q[0]$_DFF_P_/D (u_lane7)
        hold across lanes 30.0 ps, u_lane7/u_registers.cfg_rdata[23]$_DFF_P_/QN (u_lane7) to u_cfg_bus.g_lane[7].lane_rdata_q[23]$_DFF_P_/D (top)
   flat_timing SS: all passed

At FF it fails by 1.5 ps:

.. code-block:: text

   FAIL hold worst -1.5 ps, total -2.6 ps
        hold across lanes 5.9 ps, u_lane1/u_mapper.tx_word[10]$_DFF_P_/QN (u_lane1) to u_xbar.g_source[1].u_queue.second_word_q[10]$_DFFE_PP_/D (top)
   flat_timing FF: 1 failed

The miss lies inside the top, not across a lane edge. The script names only the worst path
across the edges, so its endpoint was not read in this pass. S26 gives the top +0.1 ps of hold
at FF on its lane models. Whether the two are the same path was not checked. The miss stands in
``signoff/pending`` under ``flat_timing``.

6. Not Done
===========

T23 has no full sign-off: on this machine its detailed route took 146 minutes, and a full
top run (75 minutes at 8 jobs on earlier machines, DRC alone 69) did not fit the pass. DRC,
LVS, IR drop, power and mutants therefore stand on S21 (T19). The scan shift simulation was
not run on T23's netlist. The top's FF hold (+0.1 ps)
and its worst lane input (1 ps inside its limit) pass without margin, so a full run may find
either one over.
