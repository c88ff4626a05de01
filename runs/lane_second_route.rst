.. ----------------------------------------------------------------------------
.. lane_second_route.rst : lane with port buffers and banks apart, to GDS
.. ----------------------------------------------------------------------------

=========================
Lane Second Route (L7-L8)
=========================

1. Runs
=======

Both runs use the floorplan of commit c4977c6, with the data banks 0.54 um apart, and add a
``BUFx4`` on every port at placement repair. Run L7 started from the scan chains of run L6,
whose netlist was synthesized before commit fb65ce9, and reached global route on 8 threads.
The RTL of fb65ce9 adds only a flag that holds two engine assertions until a reset is seen,
but synthesis of it gives another netlist: two syntheses of fb65ce9 gave identical files,
which differ from L6's by 100 cells (61,154 against 61,054, 13,732.7 against 13,717.6 um2,
the same 9,246 flops). Run L8 therefore starts from a synthesis of fb65ce9 and goes to GDS on
8 threads, so that ``make`` rebuilds what is signed off.

2. Cause and Fix
================

**Port buffers (S1).** Sign-off found ``rdo_start`` and ``scan_out[4]`` meeting logic with no
buffer. The lane flow inserted none, and the other ports had a buffer only where repair had
placed one. ``repair.tcl`` now runs ``buffer_ports`` while the case analysis of ``scan_en``
and ``scan_mode`` is lifted, which inserts 135 input and 124 output buffers; ``clk``,
``scan_en`` and ``scan_mode`` keep the buffer trees of clock tree synthesis and repair.

**Router markers (S1).** The six M4 spacing markers at ``rd_out[0]`` of the abutted data
banks are answered by the floorplan of commit c4977c6, first routed here.

**Router iterations.** The router of run L5 stayed at six markers from its fourth iteration to
its sixty-fourth, so ``detail_route.tcl`` now stops at twenty.

3. Results
==========

The figures at global route are listed below, at SS for setup and FF for hold, with 5% OCV
and uncertainty on global-route parasitics.

=====================  ==========  ==========
Figure                 L7          L8
=====================  ==========  ==========
Overflow               0           0
Setup WNS (ps)         -3.2        +3.9
Hold WNS, FF (ps)      +10.0       +10.0
Hold WNS, SS (ps)      +22.0       +23.4
Standard cells         65,308      64,970
Design area (um2)      15,369      15,348
=====================  ==========  ==========

The router of L8 ended its fifth iteration without a violation and needed 1 h 8 min on 8
threads (the six markers of L5 are gone):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15556.
   [INFO DRT-0199]   Number of violations = 1382.
   [INFO DRT-0199]   Number of violations = 674.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:28:06, elapsed time = 01:07:58, memory = 21656.23 (MB), peak = 24193.24 (MB)

4. Sign-off (S3)
================

The full sign-off run S3 on L8 (``signoff run signoff/dftp_lane.toml -D
lane_build=build/dftp_lane_c -j 8 --record``, 41 minutes) ends as follows:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 687 s
   PASS  slack        36 of 36 items passed, 701 s
   PASS  routing      6 of 6 items passed, 1442 s
   PASS  drc          3 of 3 items passed, 2244 s
   OPEN  rtl          4 of 6 items passed, 2343 s
   SIGNOFF OPEN dftp_lane (not signed off): 26 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures against those of S1 on L5 are listed below.

==============================  ===================  ===================
Figure                          S1 (L5)              S3 (L8)
==============================  ===================  ===================
Setup WNS, SS / TT / FF (ps)    +8.5 / +153.7 /      +16.3 / +102.1 /
                                +185.3               +140.7
Hold WNS, SS / FF (ps)          +14.5 / +2.4         +15.6 / +4.2
Clock latency, skew, SS (ps)    234.3, 31            237.4, 35.5
Clock slew, TT (ps)             42                   39.3
Port skew, SS (ps)              7                    7.1
Ports without a buffer          2                    0
Router markers                  6                    0
Power, workload at TT (mW)      82.8                 82.8
IR drop, VDD (% of 0.7 V)       0.62                 0.49
Mutants caught, all / control   100% / 100%          96.7% / 100%
Standard cells                  65,631               64,970
Verdict                         FAIL                 OPEN (rtl)
==============================  ===================  ===================

The rtl check still reports 1,225 registers whose next states differ and 242 SRAM inputs,
with equivalence against the synthesized netlist and every gate-level run passing. It is the
one open item of the lane. ``check_targets.tcl`` gives 56.1% utilization and 8.3% SLVT, and
the scan shift simulation passes through all eight chains of L8's netlist (9,211 flops).

5. Not Run
==========

The top is still built on the lane of L5. Its build on L8's views, whose pins equal L5's and
whose obstruction starts 30 nm higher, is left for the next pass.
