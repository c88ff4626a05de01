.. ----------------------------------------------------------------------------
.. top_spine_route.rst : top with every cell in the spine, to GDS
.. ----------------------------------------------------------------------------

===========================
Top Spine Route (T7 and T8)
===========================

1. Runs
=======

Run T7 takes the top of commit fb65ce9 (RTL, synthesized again) from its floorplan to GDS on 6
threads, on the views of the routed lane of run L5 from the start, so that the lane instances
keep one abstract throughout. It answers the congested global route of run T6. Run T8 is the
same flow on the views of the lane of run L8, built beside T7 in a folder of its own.

2. Cause and Fix
================

**Lane crossings (T6).** The congestion report of T6 lists its overflows on 42 nets only, each
with a capacity of zero along about 250 global-route cells, which is a lane's width:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:net16287
           comment: capacity:0 usage:1 overflow:1
           bbox = (307.2300, 85.5000) - (307.8000, 86.0700) on Layer -

Traced through their repeaters, the nets join stream 7's transport and lane registers,
placed in channels 1, 2 and 3 level with lane 7's west pins, and the readout's return and
east registers, placed in the channels level with the lower lanes' east pins (for example
``u_readout.return_data_q[0]`` at x = 196 um and ``u_readout.east_data_q[18]`` at x = 388 um,
both near y = 90 um). The placer had put the stream and readout pipelines on straight lines
between the edge pins and the lane pins, across the lane rows, where the lanes block M1 to
M6 and M7 runs vertical. The router's search box around such a net does not reach the spine,
so it routed straight through the lanes. The spine itself was far from full (M2 26.6%, M4
23.2%).

**Floorplan.** The floorplan stage now removes every row beside the lane rows, so that all
standard cells stand in the spine, and the channels and edge strips there carry wires only.
The stream pins on the west edge and the grid pins on the east edge were moved to the spine's
height, and the port-register groups to the spine's ends. With rows in the spine alone the
legalizer stopped in ``optimize_mirroring`` and ``check_placement`` on a range check (row 671
of 177), as did the sign-off placement check on a trial database, because it numbers rows
from the core's south edge. The power grid stage therefore sets the core to the extent of the
rows once the grid is built, and global placement, which refuses a lane taller than the core
(GPL-0119), gets the full core for its run. A trial of global placement with
``-routability_driven`` ran six inflation rounds without change (4,300 to 3,900 overflow on
53% of its tiles, all of them over the lanes) and was dropped.

**Supply straps.** The power grid stage first stopped on any M5 or M6 strap that reaches into
a lane, as the M6 pair of run S2 did; on the grid of T6 that check reports ``VDD strap on M6
at 1833 reaches into a lane``. T7, on the routed lane's views, passed it. A build on the
placed lane's views, as CI makes it, stopped there again, which showed the cause: pdngen cuts
the core straps at a lane's obstruction, and the abstract of an unrouted lane leaves its south
2.1 um free. The stage now removes every M5 or M6 strap that reaches into a lane, with its
vias (295 shapes on the placed lane's views, none on T7), and then checks the grid.

**Port buffers.** Every port now gets a ``BUFx4`` of its own at placement repair (279 inputs,
307 outputs).

3. Results
==========

The figures of T6 and T7 are listed below, at SS for setup and FF for hold, with 5% OCV and
uncertainty, on global-route parasitics and the lane's timing model. The clock arrivals are
measured by ``scripts/clock_report.tcl`` at SS on the same wires.

=================================  =================  =================
Figure                             T6                 T7
=================================  =================  =================
Overflow at global route           13,279 (42 nets)   0
M2 / M4 / M6 usage                 26.6 / 23.2 /      28.0 / 28.4 /
                                   15.6%              20.7%
Setup WNS at the tree (ps)         -23.7              -43.8
Setup WNS at global route (ps)     -395.6             -43.0
Setup TNS at global route (ps)     -9,771.7           -93.5
Hold WNS at global route (ps)      -504.3 (FF)        +9.5
Hold buffers, tree and route       308 and none       3,009 and 726
Lane clock pins (ps)               367 to 486         372 to 470
Top flops (ps)                     629 to 1,192       527 to 784, mean 630
Standard cells                     36,084             35,994
=================================  =================  =================

The worst setup path at global route runs from ``u_xbar.g_source[7].u_queue.popped_q`` to the
destination 7 arbiter's ``select_word_q[15]`` (-43.0 ps); the next are a scan input into an SI
pin, which the functional mode does not time, and the regional reset register
``top_rst_q[5]`` into two clock gates of the register bus (-12.3 ps). Hold repair found 1,393
endpoints after the tree and 1,567 at global route, led by ``u_readout.return_data_q[50]``,
and inserted 3,009 and 726 buffers. Their cause was not traced in this pass.

``clock_report.tcl`` also lists the port registers, the flops that a data port reaches
through buffers and inverters alone. On the global route of T7 the 410 port registers on
``clk`` are clocked at 583 to 735 ps (mean 661.6 ps) against the mean of 630.0 ps of every
flop, up to 105 ps away from the reference of the port budgets, where the lane's 173 lie
within 22 ps of theirs (237.4 ps, SPEF of S3). The review's first finding is thus measured,
not only reasoned.

``check_targets.tcl`` on the global route of T7 gives channels of 11.484 to 11.532 um, an
aspect ratio of 2.11 and 10.3% SLVT of 37,152 cells.

4. Detailed Route
=================

The router of T7 ran on 6 threads. Its violations after each iteration are listed below.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17887.
   [INFO DRT-0199]   Number of violations = 3179.
   [INFO DRT-0199]   Number of violations = 1923.

The three iterations took 67, 86 and 38 minutes, against 31, 24 and 10 for the lane's router
on 8 threads, and the pass was landed during the fourth. The router writes its marker report
every fifth iteration, so the kinds and places of the remaining violations were not read.
Whether the M5 straps that end at the lanes' crossbar pins (design review, section 4) cause
some of them is open.

5. Run T8
=========

T8 reached its clock tree with setup +0.2 ps and hold -2.5 ps, better than T7's -43.8 and
+5.1 at the same stage. Its global route, however, was still removing overflow after 19 extra
iterations, about 35 minutes, and was stopped there. The congestion report is written only
at the end, so its cause was not read.

6. Not Run
==========

No sign-off run was made on a routed top, so the timing, extraction, routing, power, IR and
deck checks of the top and the flat timing across both levels are still to come.
