.. ----------------------------------------------------------------------------
.. lane_first_route.rst : first routed lane, scan to GDS
.. ----------------------------------------------------------------------------

=========================
Lane First Route (L4, L5)
=========================

1. Runs
=======

The lane of commit 1560b5c (RTL) was taken from global placement to GDS with the stages of
commit 3e8efd8: scan chains, repair and detailed placement, clock tree with setup and hold
repair at SS and FF, global route with repair, filler and detailed route, final database and
GDS. Every stage ran on 8 threads. Run L4 stopped after the clock tree, run L5 repeated the
clock tree and went on to the GDS.

2. Cause and Fix
================

In L4 each SRAM clock pin was joined to the leaf net nearest to it. Three grid banks landed on
one leaf, whose long wires to the macro edges gave its 23 flops up to 181 ps of clock slew at SS
against the 160 ps limit:

.. code-block:: text

   xbar_rx_word_q[40]$_DFF_P_/CLK        160.00  181.47  -21.47 (VIOLATED)

In L5 each SRAM has a ``BUFx4`` of its own beside its clock pin, driven by the net that feeds
the nearest leaf buffer. No slew or capacitance violation is left at global route.

The router of L5 came down to 6 markers by its fourth iteration and kept them through its
sixty-fourth. Every marker is an M4 spacing between the wire into ``rd_out[0]`` of a data bank
and the obstruction of the bank below it in the abutted stack:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_buffers.g_buffer\[0\].g_bank\[3\].u_ram.u_macro
           net:u_buffers.g_buffer\[0\].g_bank\[2\].u_ram.rdata\[0\]
     bbox = (18.8560, 23.7600) - (18.8800, 23.8080) on Layer M4

The pin lies 48 nm above the bank's lower edge, so no wire into it can keep its spacing while
the banks abut. The floorplan now stands the banks two rows (0.54 um) apart. That floorplan
(run L6, commit c4977c6, 4 threads) has been taken through global route only, with no overflow, setup WNS
-2.5 ps and hold +21.8 ps at SS and +10.0 ps at FF, so the six markers stand in the GDS of L5.
The last 60 iterations took 100 of the router's 173 minutes, so the top's router now stops at
iteration 20.

3. Results
==========

The figures of L5 by stage are listed below. Slack is at SS 0.63 V 100 C (setup) and FF (hold)
with 5% OCV and uncertainty, from placement or global-route parasitics.

==============================  =============  =============  ============
Figure                          Clock tree     Global route   Routed
==============================  =============  =============  ============
Setup WNS (ps)                  +6.5           -4.5           see sign-off
Setup TNS (ps)                  0              -3.8           see sign-off
Hold WNS at SS / FF (ps)        +21.6 / +11.6  +24.4 / +10.0  see sign-off
Hold buffers inserted           2,293          17             --
Global-route overflow           --             0              --
Router markers                  --             --             6
Standard cells                  --             65,631         65,631
Utilization (cells and macros)  57%            56.4%          56.4%
SLVT share                      --             6.6%           6.6%
==============================  =============  =============  ============

Global routing uses 37.9% of M2, 36.2% of M3, 17.0% of M4, 5.8% of M5 and 10.5% of M6.
The routed wire length is 400 mm (M2 113, M3 170, M4 70, M5 20, M6 27) with 653,774 vias.
Detailed routing took 2 h 53 min on 8 threads and 25 GB.

The clock tree has 338 leaf buffers. ``scripts/clock_report.tcl`` gives the arrivals below,
on the final database with the SPEF that the views stage extracts. The spread runs from the
earliest early arrival to the latest late arrival, so it includes the 5% derate.

======  ===============  ==============  ===============  ======
Corner  Flops mean (ps)  Flops (ps)      SRAM pins (ps)   Flops
======  ===============  ==============  ===============  ======
SS      234.3            203.5 to 266.4  235.2 to 284.7   9,211
TT      177.7            151.6 to 205.8  177.2 to 217.1   9,211
======  ===============  ==============  ===============  ======

With placement parasitics instead, the same tree read 285.0 ps at SS, so the estimate is about
50 ps pessimistic for M5 wires.

Not run in this record: the flow's own timing on extracted parasitics, which the sign-off run
of the lane gives.
