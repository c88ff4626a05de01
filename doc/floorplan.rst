.. ----------------------------------------------------------------------------
.. floorplan.rst : lane and top floorplans and port budgets
.. ----------------------------------------------------------------------------

======================
Quiltra-DFTP Floorplan
======================

1. Lane Floorplan
=================

The lane ``dftp_lane`` is a rectangle placed eight times in the top. Its data path runs from
the symbol input on the west edge through the data banks and the processing element to the
crossbar on the north edge, and from the crossbar sink through the grid banks to the readout
on the east edge. The floorplan follows that flow. The two columns of data banks face the
processing element between them, the twiddle tables sit at the south end of the processing
element, and the grid banks fill the north-east corner between the crossbar sink pins and the
readout pins.

1.1 Outline
-----------

The outline is sized from the first complete synthesized netlist at 54% utilization of cells
and macros. Every flop counts at the area of its scan twin (``DFFHQNx1`` at 0.292 um2 becomes
``SDFHx1`` at 0.365 um2), because the swap comes after the floorplan. The figures of that
netlist are listed below.

=========================================  ==========
Item                                       Area (um2)
=========================================  ==========
Cells from synthesis (61,453 cells)        8,275
Scan twins of 9,310 flops, 0.073 each      679
Cells                                      8,954
Macros (8 + 2 + 4)                         5,698
Cells and macros                           14,652
Core at 54% utilization                    27,134
=========================================  ==========

The core is then shaped at an aspect ratio of 1.14, the ratio of one lane's slot in the top
(section 6.1 of the Quiltra-DFTP Block Specification), and rounded up to whole rows of 0.27 um
and sites of 0.054 um. A margin of 2.16 um on every side holds the pins. The resulting outline
is listed below.

======  ==========  ==========
Item    Width (um)  Height (um)
======  ==========  ==========
Core    175.716     154.440
Die     180.036     158.760
======  ==========  ==========

The netlist holds 2.3 times the cells of the plan's estimate, so the outline is larger than the
151.8 x 133.9 um of the first estimate. The outline is held in floorplan.tcl, so that the top
can build on it while the RTL settles. Every run prints the utilization that the held outline
gives and the outline that 54% would give for the netlist at hand, and the outline is derived
again at RTL freeze. The netlist of the placed lane (61,289 cells, 9,211 flops) fills the held outline
to 53.8%.

The placed lane of commit 1560b5c is shown below, drawn by the flow's picture stage
(``make lane``): data banks in green along the west edge and beside the processing element,
the twiddle tables at its south end and the grid banks in the north-east corner.

.. image:: images/dftp_lane_placed.png
   :width: 60%

1.2 Macros
----------

SRAM pins lie on M4 along the left edge of each macro, so a macro is placed in R0 (pins to the
west) or MY (pins to the east) only. The placement is listed below, with the lower-left corner
of each macro in die coordinates for the current outline.

=================================  =====================  ======  ========  ===================
Macros                             Master                 Orient  x (um)    y (um)
=================================  =====================  ======  ========  ===================
Buffer 0, banks 0 to 3             ``fakeram7_128x64``    MY      2.160     68.580 to 2.160
Buffer 1, banks 0 to 3             ``fakeram7_128x64``    R0      107.716   68.580 to 2.160
Twiddle table A                    ``fakeram_256x64``     MY      41.578    2.160
Twiddle table B                    ``fakeram_256x64``     R0      68.298    2.160
Grid bank 0                        ``fakeram7_256x32``    MY      124.436   114.624
Grid bank 1                        ``fakeram7_256x32``    R0      142.796   114.624
Grid bank 2                        ``fakeram7_256x32``    MY      151.156   114.624
Grid bank 3                        ``fakeram7_256x32``    R0      169.516   114.624
=================================  =====================  ======  ========  ===================

The data banks of a buffer run from bank 0 at the north to bank 3 at the south.

Each data column is a stack of four banks, 88.02 um tall, flush with the south edge of the
core. The banks stand 0.54 um (two rows) apart, because the ``rd_out[0]`` pin lies 48 nm above
a bank's lower edge. With abutted banks the router left six spacing markers on M4, one at each
of those pins, between the wire into the pin and the obstruction of the bank below. The west column is flush with the west edge and the east column stands directly west
of the grid banks, so that the processing element has a channel of 88.8 um between the pins of
the two columns. Buffer 0 lies in the west column and buffer 1 in the east column, because the
input writer fills one buffer while the engine works on the other. The twiddle tables stand
side by side at the south end of the channel with their pins facing each other across a 10 um
gap, which holds the twiddle registers.

The grid banks stand flush with the north and east edges of the core in two pairs. The banks of
a pair face each other across a 10 um channel, which holds their address and data logic, and
the pairs stand back to back. With the four banks in a row, all facing west across 6 um gaps
that no cell could use, legalization moved the drivers of banks 1 to 3 far from their pins,
and eight of their nets broke the 160 ps slew limit (up to 168 ps). The readout pins on the
east edge are reached over the grid banks on M5 and M6.

The script finds every macro by its master and sorts the instances by name, so buffer, bank and
table numbers set their places. The lane routes on M2 to M6 and uses no layer above M6.

1.3 Pins
--------

Signal pins are on M4 on the west and east edges and on M5 on the north edge. The pin groups
are listed below, with their spans as fractions of the edge from its south or west end.

=============================================================================  ======  =========
Pins                                                                           Edge    Span
=============================================================================  ======  =========
``sym_valid``, ``sym_last``, ``sym_data``, ``sym_credit``                      West    0.68-0.97
``rdo_start``, ``rdo_buffer``, ``rdo_valid``, ``rdo_data``, ``rdo_done``       East    0.68-0.97
``cfg_*``                                                                      North   0.03-0.30
``ctl_*``, ``clk``, ``rst_n``, ``scan_*``                                      North   0.30-0.45
``xbar_tx_*``                                                                  North   0.45-0.66
``xbar_rx_*``                                                                  North   0.66-0.97
=============================================================================  ======  =========

The symbol and readout pins sit near the north corners, which face the spine in both rows of
the top. The supply pins are the M6 straps of the power grid.

1.4 Halos, keep-outs and taps
-----------------------------

Every macro carries a halo of 2 um. Its rows stop 2 um short of the macro, and a placement
keep-out covers the macro and a ring of 1.9 um around it, so that no cell lands in the ring
that holds the wires into the SRAM pins. The keep-out stops 0.1 um short of the rows to keep
clear of the end caps. Taps (``TAPCELL_ASAP7_75t_L``) stand every 25 um along each row and at
both ends of every row piece, and row pieces under 4 um are removed, since no strap would
reach them.

No partial keep-out is used along the SRAM pin edges. The global placer does not honor a
partial keep-out's density, so legalization moves cells out of it, and with one between the
twiddle tables the twiddle registers ended up outside that channel and their nets broke the
slew limit. Room for the hold buffers of the SRAM inputs is left to repair after the clock
tree.

1.5 Power grid
--------------

The grid is listed below. The SRAM supply pins are found by their LEF use, and the lane's M5
straps cross every SRAM and drop onto its M4 supply rails.

=====  =====================  ===========  ==========  =====================
Layer  Use                    Width (um)   Pitch (um)  Direction
=====  =====================  ===========  ==========  =====================
M1     Row rails              0.018        0.54        Horizontal
M2     Row rails              0.018        0.54        Horizontal
M5     Straps, also over the  0.120        5.4         Vertical
       SRAMs
M6     Straps and lane        0.288        5.4         Horizontal
       supply pins
=====  =====================  ===========  ==========  =====================

The top reaches the lane's M6 pins from its M7 straps.

1.6 Scan
--------

After the floorplan every ``DFFHQN`` flop is replaced by the ``SDFH`` flop of the same drive
and threshold, with its SE pin on ``scan_en``. Until the chains are stitched, each SI pin has a
tie cell of its own, so no net spans the lane for a placeholder. The clock gates are
``ICGx1_ASAP7_75t_R`` instances of the RTL, with SE on ``scan_en``.

The eight chains are stitched by location after global placement. The lane is cut into eight
vertical stripes of equal flop count, and chain k takes the k-th stripe from the west, to
follow the order of the scan pins on the north edge. Each chain runs down the west half of its
stripe and back up the east half, snaking across bands of 2.7 um, so that both of its ends lie
near the north edge. The stage writes the order of every chain to ``scan_chains.txt`` beside
the database. The chains of run L13 are listed below.

=========  ======  ====================================
Chain      Flops   Ports
=========  ======  ====================================
0, 4       1,197   ``scan_in[k]`` to ``scan_out[k]``
1-3, 5-7   1,198   ``scan_in[k]`` to ``scan_out[k]``
=========  ======  ====================================

The SDFH flops have a QN output only, so every link of a chain inverts. The lane has no
synchronizer, since its reset arrives synchronous to ``clk`` from the top, and no chain
changes clock inside the lane. Lockup latches are placed by the top where its chains leave a
lane.

In the flow, after the clock tree, ``scan_en`` and ``scan_mode`` are freed from their case
analysis and cut by a false path, so that the paths into the SI pins are timed at the
functional period and get hold repair. Each sign-off mode sets both pins by case analysis.

1.7 Utilization at placement
----------------------------

The check of the placed lane measures cells, taps and macros over the core. It allows the
figure to lie between 52% and 60%. The outline is derived at 54%, and placement adds the
repair buffers (the scan enable tree among them), the per-flop SI ties, which the stitching
removes, and the taps. On the current netlist these take the figure from 53.8% to 57.0%. A
figure below 52% means that the outline is larger than the netlist needs.

1.8 Clock tree
--------------

The tree is built by ``clock_tree_synthesis`` on SLVT buffers (``BUFx4`` to ``BUFx12``), with
clusters of at most 24 sinks and 40 um, for wires on M5 (``set_wire_rc -clock -layer M5``),
because the tree is routed on M4 to M6 and the platform's default clock wire is the M1 figure.
The 14 SRAM clock pins are taken off the clock net before the tree is built, since the tree
builder would give them a macro tree of their own with a different arrival. Each SRAM then
gets a ``BUFx4`` of its own beside its clock pin, driven by the net that feeds the leaf buffer
nearest the pin. A first build that hung the SRAMs directly on the nearest leaf put three grid
banks on one leaf, whose flops then saw 181 ps of clock slew at SS.

Six flops of the processing element's stage 6 (``s6_half`` and the two leg 2 subtract flags)
feed the carry inputs of all ten rounding adders, and their paths run through a whole 22-bit
carry chain to stage 7. They take their clock from the net that drives their leaf buffer,
one buffer earlier than the flops around them, about 40 ps at SS. Their own inputs are decodes
of registered stage flags with wide margin. Without this step the worst of these paths
missed by 45.3 ps at global route and by 2.3 ps after the routed ECO (lane L13), and with it
the lane closes at +0.4 ps (lane L14).

After the tree the SDC is read again, so that the port budgets count from the mean clock
arrival, and setup and hold are repaired with SS and FF loaded together, with a hold margin of
12 ps. The hold buffers ``HB1xp67`` to ``HB4xp67`` are freed from the platform's bar on ``xp``
cells for this. The arrivals measured by ``scripts/clock_report.tcl`` are in the run records.

1.9 Routing
-----------

Signals are routed on M2 to M6 and the clock on M4 to M6, with the stock global-route
adjustment of 0.25. Timing is repaired once more on the global-route parasitics. Decaps and
filler of every threshold flavour are placed before detailed routing, because decaps added to
a routed block can break spacing to its wires. The ASAP7 technology LEF has no antenna rules,
so no diodes are inserted and the antenna report stays empty.

2. Lane Port Budgets
====================

Every lane port is registered inside the lane, and every top endpoint of a lane port is a top
register, so each path across the lane edge is one register-to-register path. Its 813.8 ps,
less the 25 ps setup uncertainty, are split between the top's part (its register, its wire
through the spine and the channel) and the lane's part (the lane's port register and its wire
to the pin). Port budgets count from the mean clock arrival at the lane's registers, and the top
balances its port registers to that arrival.

The top's part is the longer, because its register may sit up to 300 um from the lane pin (a
register every 250 to 300 um in the spine) and its clock may be up to 30 ps from the lane's
mean. The lane keeps its port registers within about 40 um of their pins. The estimates at SS
0.63 V 100 C with 5% derate and the budgets are listed below.

==============================================  ==========  ==========
Part                                            Lane (ps)   Top (ps)
==============================================  ==========  ==========
Register clock to output (LVT flop, 5 fF)       74          74
Wire and repeaters, 40 um and 300 um            40          135
Port buffer                                     25          25
Setup of the capturing register                 30          30
Clock offset from the lane's mean arrival       --          30
Estimate                                        169         294
Budget                                          300         489
==============================================  ==========  ==========

The budgets add up to 789 ps, so each side keeps more than 100 ps over its estimate. The lane's
margin also covers the hold buffers that the SRAM inputs behind the port registers need. The
SDC therefore sets an input delay of 489 ps on every lane input and an output delay of 489 ps on
every lane output, against the mean arrival, in both directions alike.

For hold, a lane input can change no earlier than the top register's clock to output at FF,
about 33 ps, so the minimum input delay is 30 ps. The minimum output delay is 0, because the
top's wire covers the hold time of its register. The lane's reset ``rst_n`` comes from a top
register and takes the same budgets as any other input.

At placement the lane uses at most 160 ps of its 300 ps on an output (``rdo_data``) and 78 ps
on an input (``rdo_start``).

The shift mode runs at 10 ns and gives the top the same share, 6.0 ns, on every port.

Every input is driven by a ``BUFx4_ASAP7_75t_R``, the top's repeater, and every output drives
5 fF, a repeater input and about 20 um of wire. The abstract views are written without the
driving cell, because the timing model would add its delay to every arc.

The model's setup figures are taken at an 80 ps edge on every data input and its hold figures
at a sharp edge, and its Liberty gives each data input a ``max_transition`` of 80 ps, so the
top's repair buffers every wire into a lane to that edge. The inputs pass through slow hold
buffers inside the lane, whose delay follows the input edge closely. On lane L13 the west
inputs took 26 ps longer at an 80 ps edge than at a sharp one, and 93 ps longer at the 272 ps
edge that a top wire gave them in flat timing run F4, which a model taken at a sharp edge does
not show.

3. Top Floorplan
================

The top ``dftp_top`` holds the eight lanes in two rows of four. Lanes 0 to 3 form the lower
row in R0 and lanes 4 to 7 the upper row in MX, west to east, so that both rows face the
horizontal spine with their north edges. The spine holds the crossbar, the top's registers
at the lane ports, the stream pipeline, the readout return path, the grid control and the
register bus, and every standard cell of the top stands in it. The symbol streams enter on
the west edge and the grid leaves on the east edge, both level with the spine, where their
port registers are held at the spine's ends. The register port, the clocks, the resets and
the scan ports enter on the south edge through the channels between the lower lanes.

The placed top of run T25 is shown below, drawn by its picture stage (``make top``). The lanes
appear as outlines, the crossbar fills the middle of the spine, and the port registers stand
at its two ends.

.. image:: images/dftp_top_placed.png
   :width: 100%

3.1 Outline
-----------

The outline is derived from the lane outline at every run, so it follows the lane until the
lane outline is fixed. The parts of the die are listed below for the current lane outline of
180.036 x 158.760 um.

==========  ============================================  ==========
Direction   Parts (um)                                    Size (um)
==========  ============================================  ==========
Width       10.0 + 4 x 180.036 + 3 x 11.5 + 10.0          774.684
Height      1.08 + 2 x 158.760 + 48.0 + 1.08              367.740
==========  ============================================  ==========

The width is rounded up to whole sites of 0.054 um and the height between the core margins to
whole rows of 0.27 um. The die is 2.11 times as wide as it is tall. The core stands 1.08 um
(four rows) inside the die on every side, because cell rails on the die edge lose their vias
to the straps.

3.2 Lane placement
------------------

Each lane is placed by its instance name at the position that the outline gives, and the
placer then snaps it so that its pins lie on the routing tracks of the top. The snap moves a
lane by up to one track pitch, so the channels are drawn 11.5 um wide and the lanes are set
0.064 um inside the core. The floorplan stage stops if a lane leaves the core or a channel
exceeds 12 um. The figures of the current run are listed below.

========================  ==========================================
Item                      Size (um)
========================  ==========================================
Channels, west to east    11.484, 11.484, 11.532
West strip                10.032, wires only beside the lanes
East strip                10.008, wires only beside the lanes
Spine                     47.928, 168 rows
========================  ==========================================

Rows exist in the spine only. They start 1.25 um from the lane rows above and below, and stop
1 um short of the lanes at the spine's ends. The four rows closer to a lane row were removed
as well, because the spine's straps stop at the lanes' 1 um grid halo and those rows' rails
had no via to a strap (one VSS rail above ``u_lane1`` dropped 14.7 mV, run S13). The lanes
block M1 to M6 and M7 runs vertical, so a wire between two cells beside one lane row, in two channels or in a
channel and a strip, can only run through the spine and back. The first floorplan let the
placer put stream and readout pipeline registers in the channels level with their lanes'
pins, and the global router left 42 such nets across the lanes (13,279 overflows). The
floorplan stage therefore removes every row beside the lane rows, and the channels and edge
strips there carry wires only: the lanes' west and east pins, which sit 48 um below the
spine corners, and the south ports on their way to the spine. The power grid is built over the whole die,
and the core is then set to the spine, the extent of the rows that are left, because the
legalizer numbers rows from the core's south edge and stops on a range check while the core
still reaches down to the lower lanes. Global placement, which wants a core that holds the
lanes, is given one for its run.

The spine is sized by its wires rather than its cells. Its middle carries the crossbar ports
of four lanes, four stream inputs and four readout returns, and the horizontal layers M4 and
M6 offer about 1,000 and 750 tracks across it.

3.3 Pins
--------

The ports are placed by interface, on M4 and M6 on the west and east edges and on M7 on the
south edge, at least two tracks apart. A south port's wire crosses the lower lane row in a
channel where no cell can stand, so it runs 161 um to its first buffer in the spine. On M3
such a wire reached 488 ps of slew at SS against the 320 ps limit (run S14), and M7 has a
third of M3's resistance. The global route keeps M2, M3 and M5 out of the lower channels, since
on M5 such a wire still reached 362 ps (run T17). The groups are listed below.

============================================  ======  ============================================
Ports                                         Edge    Place
============================================  ======  ============================================
``sym_*`` bits of stream l                    West    Slot l of eight equal slots across the
                                                      spine, stream 0 at the south end
``grid_data`` bits of lane l                  East    Slot l, lanes 0 to 3 in the south half of
                                                      the spine and 4 to 7 in the north half
``ifft_req``, ``grid_avail``, ``grid_valid``  East    The middle 4 um of the spine
Register port but ``reg_rdata``               South   West channel
``reg_clk``, ``rst_reg_n``                    South   West channel
``clk``, ``rst_n``, ``reg_rdata``             South   Middle channel
``scan_*``                                    South   East channel
============================================  ======  ============================================

3.4 Port registers
------------------

The port registers are held by placement groups at the spine's ends, level with their pins,
because the placer otherwise draws them along the spine after their fan-in and leaves the
port wire to take the whole budget. Each group is as tall as its pin slot and reaches from the
core edge to 12 um past the lane edge, into the spine. The groups are listed below, with their
cell counts in run T7.

=================================  ======  ===================================================
Group                              Strip   Members
=================================  ======  ===================================================
``west_ports_0`` to ``_7``         West    ``port_*``, ``ready_q`` and ``credit_count_q`` of
                                           the stream, their D-pin gates and the driver of
                                           ``sym_ready``, 48 cells each
``east_ports_0`` to ``_7``         East    ``grid_data_q`` bits of the lane, their D-pin
                                           gates and output inverters, 96 cells each
``east_ports_control``             East    ``grid_valid_q``, ``grid_avail_q`` and the
                                           output drivers of ``grid_avail`` and
                                           ``grid_valid``, 6 cells
=================================  ======  ===================================================

A cell that drives an output port through a single inverter or buffer brings that cell into
its group, so that the port wire stays inside the group when the flop has other loads. The
credit return registers and the request register ``accept_q`` are left free. Each lies on a
path between the edge and the lanes, and a fixed place at the edge would stretch its other
side (with ``accept_q`` held at the edge, its path to the readout counter missed by 47 ps).

3.5 Power grid
--------------

The top's cells take power from rails and straps that stop at the lanes, whose M1 to M6
belong to the partition. M7 to M9 run over the whole die, and the M7 straps cross the lanes'
M6 supply pins and connect to them. The grid is listed below.

=====  ===============================  ==========  ==========  ==========
Layer  Use                              Width (um)  Pitch (um)  Direction
=====  ===============================  ==========  ==========  ==========
M1-M2  Row rails                        0.018       0.54        Horizontal
M5     Straps outside the lanes         0.120       5.4         Vertical
M6     Straps outside the lanes         0.288       5.4         Horizontal
M7     Straps in the spine              0.544       10.8        Vertical
M7     Straps over the lane pins        0.544       2.7         Vertical
M8     Straps                           2.000       6.0         Horizontal
M9     Straps and supply pins           2.000       6.0         Vertical
=====  ===============================  ==========  ==========  ==========

The pitch is that of one net, and VDD and VSS alternate at half of it. The vias between M6 and
M7 are drawn with a cut pitch of 0.078 um and those between M8 and M9 with 0.114 um, because
the default via arrays break the spacing rules of the DRC deck.

In the static IR analysis each lane draws its current from the middle of each of its 30 M6
supply stripes, so a lane of about 118 mA loads one line down its centre. M7 straps are at
most 0.544 um wide, so the lanes' own grid carries M7 straps at a quarter of the spine's pitch
(40% of the M7 tracks over the lanes, where the top routes few wires). M8 and M9 carry no
signals and take 2 um straps, their widest, at the deck's 1 um spacing. On the top's grid
alone, with the lanes' power and no top cells, the lane grid took the drop from 3.3% to 0.8%
(runs P1 to P9, ``runs/top_grid_ir.rst``). The spine keeps M7 at 10.8 um, which leaves 90%
of its M7 tracks to the top's vertical wires.

The drop at a lane grows with the distance of its centre line from the nearest bump column:
on a 40 um bump grid from the die corner it ran from 9.1 mV at 3 um to 14.7 mV at 17.6 um
(run S13). The bump columns therefore repeat with the lanes, a fifth of the lane pitch apart
(38.3 um), with the VDD and VSS columns a quarter column either side of each lane's centre.
Rows are 40 um apart, and the VSS bumps sit 20 um north of the VDD bumps. On T12's grid this
alone took the VDD drop from 2.106% to 1.855% (run I1).

No strap on M5 or M6 may reach into a lane, where it would short to the lane's own M6.
pdngen cuts the core straps at a lane's obstruction rather than at its outline, and the
abstract of an unrouted lane leaves its south 2.1 um free, so one M6 pair along the south
edge of the lower row ran through the lanes (eight shorts in run S2). The power grid stage
removes every M5 or M6 strap that reaches into a lane, with the vias on it: 295 shapes on the
placed lane's views, none on the routed lane's.

3.6 Scan
--------

After the power grid every ``DFFHQN`` flop of the top is replaced by the ``SDFH`` flop of the
same drive and threshold, with its SE pin on ``scan_en``. The chains through the top and the
lanes are stitched after global placement, and until then each SI pin takes its own flop's
output.

Top chain k runs from ``scan_in[k]`` through its share of the top's flops, taken by location,
then through chain k of every lane from ``u_lane0`` to ``u_lane7``, and ends on
``scan_out[k]``. A ``DLLx1`` lockup latch, transparent while the clock is low, follows every
lane but the last, because a lane's flops are clocked later than the top's. The reg_clk flops
of a chain come last in its top part, and a latch on reg_clk follows them, placed beside the
last of them. Lane 7 drives ``scan_out`` directly,
because a latch there would launch on the falling edge and leave little of the functional
output budget. Each synchronizer's second stage follows its first stage in the chain, and the
flops behind one clock gate stay together. In run T17 the eight chains hold 1,056 to 1,059 top
flops each, the lanes' 76,656 flops, and 61 latches, five of them on reg_clk. In the functional mode the lanes' scan inputs are
cut in the SDC, because each reaches only an SI pin that ``scan_en`` holds off, which
``check_floorplan.tcl`` proves on the lane.

3.7 Clock tree and routing
--------------------------

The top's tree is built like the lane's, with the lanes' clock pins as sinks that carry the
lane's insertion delay in its timing model, and setup and hold are repaired at SS and FF after
the SDC is read again. With every cell in the spine, the tree of run T7 reaches the lanes'
clock pins at 372 to 470 ps at SS on global-route wires and the top's flops at 527 to 784 ps
(mean 630 ps), measured by ``scripts/clock_report.tcl``. A lane's own tree adds a mean of
234 ps at SS, so the top's registers at the lane ports are clocked close to the lane's flops.

Signals are routed on M2 to M7 and the clock on M4 to M7. The lanes block M1 to M6, and M7
runs vertical, so every horizontal wire between the lanes runs in the 47.9 um spine, which
the global route of T7 fills to 28% on M2 and M4 and 21% on M6, without overflow.

The wires into the lanes' west inputs run 60 to 80 um from the spine's west end, and their
resistance sets the edge at the lane pin more than their driver does. Routed, they came out
with up to 1.42 times the edge of the global route's estimate (run T19), so the repair at
global route holds the lane inputs to 56 ps against the model's 80 ps. The edge strips have no
rows, so no buffer can stand beside those pins, and the strips beside the outer lanes are
closed to M3 at global route. The wires then take M5, and the lane inputs above 56 ps on the
estimate fell from 23 to 8 (runs T22 and T23). Closing M5 as well sent them to M7 through via
stacks and detours, and 36 missed. Slew is repaired once more after the stage's last full
route, and only the nets that this repair changed are routed again (run T22).

The lane's timing model counts its clock-to-output arcs later than the flat netlist does: on
run T19 the top read +2.4 ps of hold into ``u_readout.return_data_q[137]`` where flat timing
read -8.0 ps. The top's repairs at global route and in the ECO therefore take an early derate
of 0.88 on the lanes' models in place of 0.95, about 15 ps on a 214 ps arc. The sign-off keeps
0.95.
