.. ----------------------------------------------------------------------------
.. top_first_route.rst : first pass of the top through global route
.. ----------------------------------------------------------------------------

=======================
Top First Route (T4-T6)
=======================

1. Runs
=======

The top of commit c0ced1d (RTL), with the flow of commit 1e40483, was synthesized again and
taken through scan stitching, the clock tree and global route on 6 threads, on the lane views
of run L5 at global route (written by ``views.tcl`` with ``LANE_VIEW_DB`` set to its
global-route database: clock tree built, placement parasitics), because the routed lane was not
ready yet. Before global routing the lane instances take the routed lane's abstract, and the
later stages read the routed lane's timing views. ``make`` builds the top on the routed lane's
views from the start. Run T4 stopped in its clock tree repair, T5 in
global routing, and T6 reached a GDS without detailed routing.

2. Cause and Fix
================

**Scan paths into the lanes (T4).** With the lane views of a built tree, repair met
``u_lane4/scan_in[1]`` at -334 ps, and the clock tree stage at -647 ps. The path runs from a
lockup latch, which launches on the falling edge, into a lane's scan input, which the lane's
timing model times against ``clk`` although ``scan_en`` holds every SE pin at 0 in the
functional mode. The functional SDC now cuts the lanes' scan inputs (``set_false_path -to``),
and ``check_floorplan.tcl`` proves on the lane that each ``scan_in`` reaches exactly one SI
pin and every SE pin hangs on ``scan_en`` through buffers alone. A first ``-through`` form
matched no path, because each lane pin is an endpoint of the model.

**Scan output budget.** ``scan_out[4]`` then missed its functional output budget of 330 ps by
118 ps. In the functional mode ``scan_out`` carries the last flop of lane 7's chain, which no
receiver samples, so its budget is now 100 ps, which only bounds the wire to the south edge.
The clock tree stage of T6 still ran with 330 ps.

**Scan enable tree.** The placement repair of the top left ``scan_en`` unbuffered while case
analysis held it. It is now buffered there, as in the lane, instead of on global-route
parasitics, where the repair moved cells up to 91 um.

**Global route (T5, T6).** The first global route had not cleared its overflow after 13 extra
iterations of a minute each. The lanes block M1 to M6, so horizontal wires between them must
use the 47.9 um spine and the 11.5 um channels, while M7 above the lanes runs vertical only.
T6 keeps the congested route after ten iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1510506        401906           26.61%             1 /  0 / 10112
   M4             1482187        343708           23.19%             1 /  0 / 3160
   M6              932584        145573           15.61%             2 /  0 /  7
   M7              911180           574            0.06%             0 /  0 /  0
   Total          8202525       1281938           15.63%             4 /  0 / 13279

The detailed router then reached 10% of its first iteration in 8 minutes, about 80 minutes
for the iteration, so T6 skips detailed routing (``TOP_SKIP_DETAIL_ROUTE=1``). Its GDS holds
the cells, the lanes and the power grid but no signal wire.

3. Results
==========

The figures of T6 are listed below, at SS for setup and FF for hold, with 5% OCV and
uncertainty, from placement or global-route parasitics and the lane's timing model.

=================================  =================  ====================
Figure                             Clock tree         Global route
=================================  =================  ====================
Setup WNS (ps)                     -23.7              -395.6
Setup TNS (ps)                     -37.6              -9,771.7
Hold WNS at SS / FF (ps)           -135.1 / -122.2    -504.3 (FF)
Hold buffers inserted              308                --
Overflow                           --                 13,279 (max 2)
Standard cells                     --                 36,084
SLVT share                         --                 10.2%
Scan flops and lockup latches      8,448 and 58       --
=================================  =================  ====================

The worst setup paths at global route run from the stream 7 port registers at the west edge
to their transport registers (-395.6 ps) and from the readout's east registers to the grid
output registers (-286.5 ps), both on wires that detour around the congestion. The worst hold
paths run from lane 7's readout data into ``u_readout.return_data_q`` (-504 ps at FF). The
clock tree reaches the lanes' clock pins from 344 ps and some readout registers only at 950
ps at SS, so the top's registers are far from the lane pin arrival plus the lane's insertion
delay that the tree should match.

Not reached in this pass: detailed routing, the flow's timing on extracted parasitics, the
clock balance that the port registers need, and hold repair at global route. The sign-off run
of T6 is recorded in ``runs/signoff_first_pass.rst``.
