.. ----------------------------------------------------------------------------
.. top_trial_placement.rst : first placements of the top level
.. ----------------------------------------------------------------------------

===================================
Top Trial Placement, Full-Size RTL
===================================

1. Runs
=======

The top was synthesized with the eight lanes as hard macros of the placed lane's abstract
and timing model, then floorplanned, given its M7 to M9 grid, placed and repaired. Timing is
at SS 0.63 V 100 C with 5% OCV, 25 ps setup uncertainty and ideal clocks.

2. Cause and Fix
================

The first placement missed setup by 335 to 339 ps. The worst path ran from the ``ifft_req``
pin on the east edge through four repeaters across the die into the readout counter of the
grid control in the middle of the spine:

.. code-block:: text

   Startpoint: ifft_req (input port clocked by clk)
   Endpoint: u_grid_ctl.readout_count_q[14]$_SDFFE_PN0P_
        370.0  370.0 ^ input external delay
         98.4  511.1 ^ place8333/Y (BUFx6f_ASAP7_75t_L)
        128.3  776.3 v _29177_/Y (INVx1_ASAP7_75t_R)
                    -335.2   slack (VIOLATED)

The request went straight into the buffer state, the counters and the readout start. The RTL
now registers the acceptance (``accept_q``) and lets only ``grid_avail`` see the pin, so the
interface behaviour and the 10-cycle readout latency stay as they were. Two more causes were
found in the following runs. Left free, the placer pulled the stream and grid port registers
into the spine and their port paths missed by up to 68 ps, so they are now held in groups in
the edge strips level with their pins. Cell padding made the legalizer fail once the groups
existed, so it was removed, and a second setup repair after legalization recovered about
35 ps.

3. Results
==========

The figures before and after are listed below.

====================================  ==========  ===========
Figure                                First       Fixed
====================================  ==========  ===========
Setup WNS (ps)                        -338.6      +9.6
Setup TNS (ps)                        -5,361      0
Hold WNS, no hold repair (ps)         not read    -7.3
SLVT share of the top's cells         not read    9.8%
====================================  ==========  ===========

Runs of the same inputs spread by about 40 ps in setup, because global placement of the
spine moves with small changes. Two causes remain for the RTL. Synthesis merges the eight
per-lane copies of the readout start register, so one flop drives all eight lanes (25 to
47 ps short to ``u_lane7`` in some runs), and the top's own synchronous reset leaves one
register through a buffer tree of about 450 ps. Not run: clock tree, hold repair, routing,
the shift mode's timing and IR drop.

The flow repeated from commit 4555f48 against the lane views of run L3 (run T3) gives 23,361
cells of the top's own logic at synthesis, setup WNS -1.6 ps on one endpoint (``sym_valid[2]``
into its stream channel's credit counter), hold -7.2 ps before hold repair, and 9.9% SLVT.
This lies inside the spread noted above and inside the trial target of -41 ps.
