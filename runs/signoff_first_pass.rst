.. ----------------------------------------------------------------------------
.. signoff_first_pass.rst : first complete sign-off runs of both levels
.. ----------------------------------------------------------------------------

=================================
Sign-off, First Pass (S1 and S2)
=================================

1. Runs
=======

``signoff run signoff/dftp_lane.toml -j 6`` (S1) judged the routed lane of run L5, and
``signoff run signoff/dftp_top.toml -j 6`` (S2) the top of run T6, which has no detailed
route. Both ran every check, without ``--record``, at commit 1e40483 for the top and with the
lane configuration of commit 3e8efd8. The pending list they read was the one from before the
pass, so many of its rows named checks that now pass, and each such row failed its check.

2. Lane (S1)
============

S1 ended ``SIGNOFF FAIL dftp_lane``. Apart from the stale pending rows, the checks found the
items below.

.. code-block:: text

   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: rdo_start, scan_out[4]
   OPEN  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M4: 6 in routing/violations.txt
   OPEN  rtl          4 of 6 items passed
         fail registers: 1225 of 9378 registers' next states differ from the RTL
         fail macros: 242 of 914 macro inputs differ from the RTL
   OPEN  record       0 of 1 items passed

The router's six markers are those of run L5. The comparison with the RTL lists 124
registers as different, 11 as undecided and 1,101 RTL registers without a partner, led by the
engine's sequencer, while ``equiv`` proves the final netlist equal to the synthesized one and
the gate-level bench passes all its runs. The cause is not found yet. Every other check passed,
with the figures below.

=================================  ==========================================
Figure                             S1
=================================  ==========================================
Setup slack, func, SS / TT / FF    +8.5 / +153.7 / +185.3 ps
Hold slack, func, SS / TT / FF     +14.5 / +9.0 / +2.4 ps
Setup slack, shift, SS             +3,760 ps
Clock latency, SS                  234.3 ps
Clock skew / port skew             31.1 ps / 7.4 ps
Clock slew at registers, TT        42.3 ps (limit 60)
Power, workload at TT              82.8 mW (60.2 mW in the SRAMs)
Static IR drop                     0.62%, 4.4 mV (lane limit 1.0%)
DRC violations                     0
Router markers                     6
Mutants caught                     100% over all modules, 100% in control
Coverage                           99.5% of lines, 99.0% of branches
Cells, routed                      65,631, utilization 56.8% with taps
=================================  ==========================================

3. Top (S2)
===========

S2 had not reached a verdict when the pass was landed: its DRC deck, which runs the merged
GDS in 578 windows, had finished 118 of them in about 25 minutes, and the run was stopped.
Every other check had ended, as listed below.

==================================  ========================================================
Checks                              Result in S2
==================================  ========================================================
lock, design, size, bench,          Pass (bench 15 of 15, readout latency 10 cycles, grid
coverage, mutants                   rate 7,846, coverage 99.5% and 99.1%)
placement, grid, antenna            Pass, apart from stale pending rows
parasitics and every timing check   Cannot run: extraction finds no routed net
routing, lvs                        Every signal net open; 8 shorts of the top's M6 supply
                                    to the routed lanes' obstructions near their south edge
equiv, rtl                          Fail only on the 64 lane scan inputs that the stitching
                                    rewires, which [[inserted]] did not list
crossings                           Two lockup latches from reg_clk into u_lane0's scan
                                    inputs unlisted, and a shift-mode entry that matched
                                    nothing
structure                           scan_out[0..7] driven by the chain and by a port buffer
                                    left behind the tie of the RTL
gatesim, power, ir                  The final netlist does not build (Verilator PORTSHORT at
                                    the tied scan_out); the synthesized netlist's runs stop
                                    on the engine's bank checks at time zero
macros                              The layout holds the lane abstract of global route
                                    beside the routed one
==================================  ========================================================

The stitching, the configuration and the two checks in the engine have been mended since
(commits 9d19983 and fb65ce9). With them, every run of the synthesized netlist passes
(``signoff --only lock,design,bench,gatesim``, 11 of 12 items, the twelfth being the final
netlist of T6). The top has not been rebuilt or run again.

4. Not Run
==========

Flat timing across both levels (``make flat``) needs the top's sign-off SPEF, which S2 could
not extract, so it was not run on real parasitics. The scan shift simulation passed on the
final netlists of both levels, with the lane's netlist inside the top.
