.. ----------------------------------------------------------------------------
.. lane_trial_placement.rst : first placements of the lane partition
.. ----------------------------------------------------------------------------

=====================================
Lane Trial Placement, Full-Size RTL
=====================================

1. Runs
=======

The lane was taken from synthesis to detailed placement on the complete RTL, first with the
grid banks in one row facing west and 50% density strips along the SRAM pin edges, then with
the fixes below. Timing is at SS 0.63 V 100 C with 5% OCV, 25 ps setup and 8 ps hold
uncertainty and ideal clocks, because no clock tree is built yet.

2. Cause and Fix
================

The first placement met setup (+2.0 ps) but the electrical report held 9,354 slew
violations. Nearly all were on the scan enable, one net of 9,345 pins:

.. code-block:: text

   u_engine.u_pe.gen_multiply[3].u_real.four_q[43]$_DFF_P_/SE  160.00 63299.18 -63139.18 (VIOLATED)

``repair_design`` skips a net that case analysis holds constant, and the functional SDC sets
``scan_en`` to zero. The repair stage now removes the case analysis while it buffers and
restores it afterwards, which added 1,029 buffers. Synthesis had also joined every constant
zero into one tie net to all ``scan_out`` pins and some processing-element flops (195 ps of
slew), so the repair stage runs ``repair_tie_fanout``. With the four grid banks in one row
across 6 um gaps, the drivers of eight bank nets were legalized far from their pins and broke
the slew limit, so the banks now stand as two facing pairs across 10 um channels. The density
strips pushed the twiddle registers out of their channel, so the keep-outs are now hard
1.9 um halos around every macro.

3. Results
==========

The figures before and after the fixes are listed below.

=======================================  ============  ============
Figure                                   First         Fixed
=======================================  ============  ============
Setup WNS, placement parasitics (ps)     +2.0          +13.6
Setup WNS, global-route parasitics (ps)  not run       -12.0
Hold WNS (ps)                            +23.1         +23.1
Slew violations                          9,354         0
Utilization                              56.9%         57.0%
=======================================  ============  ============

The fixed run placed 76,024 standard cells (61,289 at synthesis, then taps, scan-input ties and
repair buffers). Global routing without the clock net, which has no tree yet, has no overflow
and 20.3% usage. The clock net alone, with about 9,300 sinks, kept the router in overflow
iterations for over ten minutes, so global routing waits for the clock tree. Not run:
clock tree, hold repair, routing and the shift mode's timing.

The flow repeated from commit 1560b5c (run L3), whose RTL stores the scatter's output halves
through constant selects, gives 61,054 cells at synthesis, setup WNS +0.9 ps, TNS 0, hold
+23.2 ps, no electrical violation and 56.9% utilization. Its worst paths now lie in the
processing element (a multiplier's partial-product stage, 13 cells and 5 buffers). The SLVT
share of the placed cells is 4.9%.
