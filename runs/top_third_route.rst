.. ----------------------------------------------------------------------------
.. top_third_route.rst : top grid, bumps and tree on the corrected lane views
.. ----------------------------------------------------------------------------

====================================================================
Top Grid, Bumps and Clock Tree on the Corrected Lane Views (T14-T16)
====================================================================

1. Power Grid and Bumps
=======================

Run S13 left the top's share of the static drop at 2.106% on both rails against its 2%. The
VSS peak lay on one row rail at y = 160.92 um above ``u_lane1``, the fourth row of the spine.
The spine's M5 straps start 1.5 um above the lane row, because they stop at the 1 um halo of
the lanes' grid, so the rails of the first four rows had vias only in the channels, 191 um
apart. The VDD peak lay at the centre of ``u_lane3``.

The solver's current files of S13 show how a lane is loaded: each of the lane's 30 M6
supply stripes takes its share of the lane's 82.73 mW at its middle, so the whole lane draws
along one line down its centre. The drop at the lanes then followed the distance of that line
from the nearest VDD bump column of the 40 um grid:

=======  ===========  ===========================
Lane     Drop (mV)    Centre to bump column (um)
=======  ===========  ===========================
0, 4     9.1          3.0
1, 5     11.0         5.5
2, 6     14.1         14.0
3, 7     14.7         17.6
=======  ===========  ===========================

Three changes followed (commit 4964eb6):

- the floorplan removes the spine rows within 1.25 um of a lane row, four at each side;
- M8 and M9 straps move from an 8 um to a 6 um pitch, 2 um wide at the deck's 1 um spacing;
- the bump columns repeat with the lanes, a fifth of the lane pitch (38.3 um) apart, with the
  VDD and VSS columns a quarter column either side of each lane's centre, rows 40 um apart
  and VSS 20 um north of VDD.

Run I1 checked the bumps alone on T12's database (``signoff run --only power,ir`` on a copy
of the configuration with the new feed points):

.. code-block:: text

   PASS  power        4 of 4 items passed, 606 s
   FAIL  ir           1 of 2 items passed, 1457 s
           fail drop/VSS: 2.098 % (at most 2), 14.7 mV at wire14089 (302.454, 160.92)
   drop/VDD: 1.8553 % (at most 2), 13 mV at u_lane3 (674.658, 79.809)

The VSS figure is that of the rail without a via, which the new floorplan removes.

2. Clock Tree Structure
=======================

The tree builder splits the clock at its root into a macro tree and a register tree. The
macro tree holds the eight lanes and the 98 clock gates, and the register tree the 4,156
ungated flops behind eleven delay buffers (about 210 ps at SS), which balance it to the
macro tree. A lane and a top register therefore share only the clock port and its first
buffer, and at SS the two clock paths of a crossing differ over about 1,050 ps, which costs
about 50 ps at 5% OCV. The gated flops of the crossbar queues stand behind the same split.

Trials on T12's placement, on the corrected lane views, before any repair:

=====  ================================================  ==========  ================  ==========
Trial  Tree                                              Flops mean  Setup / hold      Slow pins
                                                         (ps, SS)    (ps)              (> 50 ps)
=====  ================================================  ==========  ================  ==========
A      T12's settings (clusters of 24 within 40 um)      695.7       -144.5 / --       1,068
C      builder's own clustering                          693.7       -142.7 / -92.0    37
D      as C, lanes held off the tree                     --          --                --
E      C, then lanes and gates moved onto the register   --          -207.8 / -97.3    --
       tree at the node nearest their built arrival
F      C, macro clusters within 20 um                    640.8       -132.0 / -62.7    53
=====  ================================================  ==========  ================  ==========

D showed that the clock gates alone cause the split (98 macro sinks without the lanes). E
moved 106 pins onto the register tree. The nets it chose had no node early enough within
120 um of a lane, so the lanes arrived up to 205 ps late, and the added load made the gates
arrive 40 to 90 ps after their estimate. E was not used. F lowered the latency and the hold
misses across the lanes and was taken into the flow.

3. Runs T14 and T15
===================

T14 (commit 4964eb6) ran the whole top from the floorplan with the new grid and F's tree.
Its tree stage ended at -74.3 ps setup (``ifft_req`` into ``u_grid_ctl.accept_q``) and
-0.5 ps hold, and its global route at -9.4 ps and -16.2 ps with no overflow. Two findings
changed the flow:

- ``accept_q`` stood at x = 361 um, drawn to its fan-out in the middle of the spine, and the
  request from the east pin missed its 444 ps by 74 ps;
- the macro tree left two lanes on each of two leaves about 96 um from their pins, so five
  lane clock pins saw about 200 ps of slew at SS and one clock gate 235 ps.

T15 held ``accept_q`` in the east port region and gave every lane or clock gate whose clock
pin saw more than 60 ps at SS a buffer of its own beside the pin, on the same net. The lanes'
arrival moved by less than 4 ps and their slew fell from 202 to 25 ps. 29 slow clock pins
became 6.

T15's tree stage inserted 3,002 hold buffers, mostly on the west input ports, whose minimum
input delay of 0 ps counts from the mean clock arrival, and ended at -59.1 ps setup
(``accept_q`` into ``readout_count_q``, its fan-out now stretched across the spine) and
+13.9 ps hold. Its global route ended at -11.3 ps and -26.8 ps: the routed wires took about
40 ps of hold from the input ports against the tree stage's estimate.

T16 repeated T15's global route with a hold repair after the setup repair (margin 10 ps, at
most 5% buffers). It found 396 endpoints and inserted 459 buffers in about 8 minutes, where
run T11 on the old lane views had made no step in 20 minutes.

=====================  ============  ============  ============  ============
Figure                 T12           T14           T15           T16
=====================  ============  ============  ============  ============
Tree stage, setup      --            -74.3 ps      -59.1 ps      (T15)
Tree stage, hold FF    --            -0.5 ps       +13.9 ps      (T15)
Global route, setup    -23.1 ps      -9.4 ps       -11.3 ps      -32.5 ps (1)
Global route, hold FF  -33.7 ps      -16.2 ps      -26.8 ps      +7.8 ps
Overflow               0             0             0             0
Slow clock pins (2)    --            29            6             6
=====================  ============  ============  ============  ============

(1) From ``scan_in[0]`` into the SI pin of the first flop of a chain, which the flow times with
scan enable free; in the functional mode of sign-off scan enable is held at 0. The worst
functional path was -18.0 ps (``sym_valid[5]`` into ``credit_count_q``).
(2) Clock pins above 60 ps at SS on placement wires, lanes and clock gates included.

The detailed route of T16 took 89 minutes on 12 threads and ended with no violation after
seven iterations (455,244 vias). The ECO on the extracted wires swapped 78 cells to SLVT for
setup and 15 drivers for slew, and found no gate to slow down for hold, since the worst hold
paths run from a lane output straight to a flop:

.. code-block:: text

   before:  worst slack max -29.1   worst slack min -9.9   tns max -165.8
   after:   worst slack max 1.8     worst slack min -9.9   tns max 0.0
   u_readout.return_data_q[186]$_DFF_P_/D   449.6  439.7   -9.9 (VIOLATED)

T14's detailed route was stopped at its third iteration when T16 was ready, and T14 was kept
to its global route.

4. Sign-off S14 and Flat Timing F4
==================================

S14 (``signoff run signoff/dftp_top.toml -j 12 --record``, commit 0694e10, DRC 4,742 s)
passed DRC, LVS, equivalence, the RTL comparison, crossings, routing, power, bench, gatesim,
coverage and mutants, and the IR drop on both rails:

.. code-block:: text

   drop/VDD: 1.3911 % (at most 2), 9.74 mV at u_lane4 (100.05, 287.943)
   drop/VSS: 1.3179 % (at most 2), 9.23 mV at u_lane4 (100.05, 288.327)
   FAIL  ir           2 of 3 items passed, 1594 s
           fail pending/*: nothing fails under the pending row dftp_top:ir: remove the row
   fail setup/func/SS: -0.013197 ns (at least 0), sym_valid[0] to g_stream[0].u_channel.credit_count_q[1]$_SDFFE_PN0P_/D; 10 of 18066 endpoints miss
   fail hold/func/FF: -0.009852 ns (at least 0), u_lane5/rdo_data[26] to u_readout.return_data_q[186]$_DFF_P_/D; 72 of 18012 endpoints miss
   fail slew/func/TT: 62.402 ps (at most 60), scan_lockup_0_reg/CLK; 2 of 8511 pins over
   fail slew/func/SS: 11 pins over; worst wire14478/A 0.4882 ns (at most 0.32)
   SIGNOFF FAIL dftp_top (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical, levels

The verdict is FAIL only because the pending row of the IR drop was still listed; the row is
removed. S15 (``signoff run signoff/dftp_top.toml --only power,ir``, commit 8f0e83d) then
passed both items with the row gone (power 680.9 mW). Against S11 on T12:

==============================  ==============  ==============
Figure                          S11 (T12)       S14 (T16)
==============================  ==============  ==============
Setup at SS                     -55.8 ps        -13.2 ps
Setup endpoints missed          20              10
Hold at FF                      -45.9 ps        -9.9 ps
Hold endpoints missed           144             72
Clock pins over 60 ps at TT     163             2
Pins over the slew limit at SS  11              11
IR drop VDD / VSS               2.106 / 2.106%  1.391 / 1.318%
==============================  ==============  ==============

Flat timing F4 (``make flat`` on S12's and S14's netlists and SPEF) failed setup by 44.1 ps
at SS from ``g_stream[3].u_channel.lane_data_q[28]`` into ``u_lane3/sym_data_q[28]``. The top
flop's QN drives the lane's west pin with 272 ps of slew, and inside the lane the input's
hold buffer then takes 329 ps, which the lane's model does not show at that slew. Hold
failed by 20.1 ps at FF from ``u_lane5``'s readout flops into
``u_readout.return_data_q[186]`` (total -2,111 ps). F3 on T12 had failed both by about 63 ps.
A slew limit on the top's nets into the lanes' pins, and hold buffers sized for the routed
wires on the lanes' readout outputs, would be the next changes.

5. Lane L12
===========

A lane built with the recipe of run R3 and the 20% slew margin of the global route was
started in a separate checkout beside the top. It reached 55.0% utilization at the held
outline at synthesis (L10: 53.5%) and was killed by the machine's memory in its detailed route
(23 GB) while the top's sign-off and flat timing ran. It has no result.

6. Not Done
===========

The scan shift simulation, the four-state reset simulation and the latency simulation were
not run again on T16. The lane's sign-off was not repeated, since its layout (L10) is
unchanged since S12.
