.. ----------------------------------------------------------------------------
.. integration.rst : notes for integrating Quiltra-DFTP on a chip
.. ----------------------------------------------------------------------------

===============================
Quiltra-DFTP Integration Notes
===============================

1. Block
========

Quiltra-DFTP (``dftp_top``) is a hardened block with eight instances of the lane partition
``dftp_lane``. It takes eight symbol streams on its west edge, delivers the grid to the IFFT
on its east edge and is configured through a register port on its south edge. Its ports and
registers are defined in the Quiltra-DFTP Interface Specification and its design in the
Quiltra-DFTP Block Specification.

2. Clocks and Resets
====================

The block's clocks and resets are listed below.

=============  ===========  ============================================================
Pin            Frequency    Requirement
=============  ===========  ============================================================
``clk``        1,228.8 MHz  Core clock, 100 MHz in scan shift
``reg_clk``    100 MHz      Register port clock, asynchronous to ``clk``. It may stop
                            while ``reg_req`` and ``reg_ack`` are low.
``rst_n``      --           Core reset, asynchronous, low for at least 4 ``clk`` cycles
``rst_reg_n``  --           Register port reset, asynchronous, low for at least 4
                            ``reg_clk`` cycles
=============  ===========  ============================================================

Both resets are synchronized inside the block, so they need no timing relation to the
clocks. Both clocks must run while their reset is low. At power-up the two resets are
released in either order. ``sym_ready`` and ``grid_avail`` fall within five cycles of the
falling edge of ``rst_n``. After ``rst_n`` rises, each lane clears its grid, and
``sym_ready`` rises at most 270 cycles after ``rst_n`` rises. GRID_STATUS bit 4 shows that
all lanes are ready. Register accesses may start as soon as ``rst_reg_n`` is high. An access
that starts while the core is still in reset waits and is performed after it.

Either reset may be applied alone in operation. A core reset clears the descriptors, the
grid and every transfer in progress, but keeps the twiddle tables, and the streams and the
IFFT must then follow sections 4 and 5. An access that the core has taken but not yet
acknowledged when a core reset comes is completed as aborted and sets PORT_STATUS.ABORTED.
The host repeats an aborted write after the reset. A core reset clears TW_ADDR, and an
aborted twiddle write, unicast or broadcast, may have been stored in the lanes that it
addressed, so after an aborted twiddle write the host writes TW_ADDR and the whole region
again. A register-port reset clears only the port. The host drops ``reg_req`` while
``rst_reg_n`` is low and treats the interrupted access as unknown. It has been performed
once or not at all.

3. Configuration
================

The host configures the block in the order below, before it starts the streams.

1. Write the twiddle regions. Regions that all lanes share are written once through the
   broadcast window, at 0x100 plus the lane offset. The host writes TW_ADDR (0x138) with the
   region's first word and the table bit, then TW_DATA_LO (0x139) and TW_DATA_HI (0x13A) for
   each word, which steps TW_ADDR. Table A and table B are written in two passes. A region of
   base size N_b takes floor(N_b / 8) + 1 words, and the regions of one lane must fit in 256
   words.
2. Write each descriptor into STAGE0 to STAGE2 and commit it with a write of d to COMMIT. A
   lane's own descriptors use its window at 0x800 + 0x100 x l. Settings shared by all lanes
   may be staged and committed through the broadcast window.
3. Check that the lanes are ready (GRID_STATUS bit 4), then start the streams.

A twiddle write waits while that lane's engine reads its tables, so writes during traffic take
longer to be acknowledged. A descriptor may be committed during traffic, and every block uses
either the whole old or the whole new descriptor. Users are assigned to lanes so that each
lane's twiddle regions fit its tables and each lane's blocks per symbol satisfy the rule of
the Quiltra-DFTP Block Specification, section Grid Fill.

4. Stream Sources
=================

Each stream carries, per symbol, the lane's blocks and a header with ``eos`` set on its last
block. A lane with no user in a symbol sends one empty header with ``eos`` set. A beat is
held stable while ``sym_valid`` is high and ``sym_ready`` is low, and ``sym_last`` marks the
last beat of every block.

After a core reset the sources are not reset with the block. Each source drops the symbol
that it had not finished, on all eight streams, and restarts every stream with the header of
a new symbol. The first beat that a stream delivers after the reset is a header, and it is
accepted only when ``sym_ready`` rises after the grid has been cleared.

5. IFFT Requests
================

The IFFT raises ``ifft_req`` for the next grid symbol while ``grid_avail`` is high. A
request while ``grid_avail`` is low, during a readout or after a core reset, has no effect
and must be repeated later. A core reset ends a readout in progress, ``grid_valid`` falls
within five cycles of the falling edge of ``rst_n``, and the symbol being read is lost. An
accepted request is answered by 512 words in 512 consecutive cycles with ``grid_valid``
high, the first at most 11 cycles after the request. The IFFT takes the words by
``grid_valid`` and does not rely on a fixed latency. ``grid_avail`` can rise again in the
cycle after the last word.

6. Port Timing
==============

The port budgets of the block are listed below. Input delays are the share of the period
that the chip's launching register and wire take before the pin, and output delays the share
after the pin. Minimum delays are zero. Every delay counts from the mean clock arrival at the
block's registers of that clock, not from the clock pin, so the chip's clock must reach the
block's ``clk`` pin early by that insertion delay. On the global route of run T7 the mean
arrival of ``clk`` is 630 ps at SS; the signed-off figure of each corner will come from the
top's sign-off run.

====================================================  =========  ===========  ======
Ports                                                 Direction  Clock        Delay
====================================================  =========  ===========  ======
``sym_valid``, ``sym_last``, ``sym_data``             input      ``clk``      330 ps
``sym_ready``                                         output     ``clk``      330 ps
``ifft_req``                                          input      ``clk``      370 ps
``grid_avail``, ``grid_valid``, ``grid_data``         output     ``clk``      370 ps
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  input      ``reg_clk``  5.0 ns
``reg_ack``, ``reg_rdata``                            output     ``reg_clk``  5.0 ns
====================================================  =========  ===========  ======

The budgets assume a ``BUFx4_ASAP7_75t_R`` driver on every input and a 5 fF load on every
output, with 25 ps setup and 8 ps hold uncertainty. The ``clk`` ports are registered in the
spine's ends next to their pins, which face the spine on the west and east edges. The resets feed synchronizers and are not timed, and
the scan ports are timed in the ``shift`` mode only.

7. Hand-off Views
=================

``make handoff`` gathers the views of both levels of the frozen design in
``build/handoff/frozen/``, one folder a level, from the routed databases. The table below
lists them and the stage that writes each.

==========================================  ==============================================
File                                        Written by
==========================================  ==============================================
``dftp_lane.gds``                           Lane GDS stage, from ``6_final`` and the cells' GDS
``dftp_lane.lef``                           Lane views stage, abstract of ``6_final``
``dftp_lane_ss.lib``, ``_tt``, ``_ff``      Lane views stage, one session a corner
``dftp_lane.v``                             Lane views stage, scan inserted
``dftp_lane_ss.spef``, ``_tt``, ``_ff``     Lane views stage, one extraction
``dftp_lane_func.sdc``, ``_shift``          ``flow/sdc_view.tcl``, with the partition budgets
``dftp_top.gds``                            Top GDS stage, assembled with the lanes' GDS
``dftp_top.lef``                            ``flow/dftp_top/views.tcl``, SS session
``dftp_top_ss.lib``, ``_tt``, ``_ff``       ``flow/dftp_top/views.tcl``, one session a corner
``dftp_top.v``                              ``flow/dftp_top/views.tcl``, scan inserted
``dftp_top_ss.spef``, ``_tt``, ``_ff``      ``flow/dftp_top/views.tcl``, one extraction each
``dftp_top_func.sdc``, ``_shift``           ``flow/sdc_view.tcl``
==========================================  ==============================================

Each timing model is written in a session with its corner alone, from the SDC without a
driving cell, on the extraction read back from SPEF. The lane's model takes setup at an 80 ps
input edge and carries a ``max_transition`` of 80 ps on every data input, so the top must
buffer its wires into the lane. The kit has one set of extraction rules, so the three SPEF
files of a level hold the same wires. The SDC files are written out by the timer from the
project's constraints with the built clock tree, so their port references are resolved
figures and they read without the project's scripts. The lane's port budgets, derived in the
Quiltra-DFTP Floorplan (section 2), are in its SDC.

The SRAMs of the kit have one Liberty view, which every corner reads. Their timing at SS and
FF, and every figure of both levels that rests on it (setup and hold at SRAM pins, the lane's
model arcs through an SRAM), is therefore an estimate. The SRAMs have no layout in the kit, so
the GDS holds them as empty cells of the right size.

The lane's model gives its clock-to-output arcs at FF about 7 ps later than the lane's own
netlist does in flat timing (run F6), and its clock pin is a lumped capacitance. A leaf
buffer of the top that drives a lane's clock pin therefore reads a slower edge on the model
than on the lane's extracted clock net, and the registers on that leaf are clocked up to
2.93 ps later (run F9). A top built on the model should leave about 10 ps of hold margin on
the paths from the lane outputs and 4 ps on paths launched from leaves that also clock a lane,
as the top's own flow does, and confirm them in flat timing across both levels.

8. Scan
=======

The scan ports are listed below.

==============  =========  ====  ===============================================
Port            Direction  Bits  Function
==============  =========  ====  ===============================================
``scan_en``     input      1     Shift enable, opens every clock gate
``scan_mode``   input      1     Test mode, holds both resets inactive
``scan_in``     input      8     Chain inputs
``scan_out``    output     8     Chain outputs
==============  =========  ====  ===============================================

The block has eight scan chains, each running through the top and all eight lanes, with a
lockup latch after every lane but the last. A chain holds about 1,057 top flops and 1,197 or
1,198 flops of each lane. Every link inverts, because the scan flops have a QN output only.
Both clocks shift at 100 MHz. The SRAM macros are not on the chains. ``scan_en`` and
``scan_mode`` must be low in functional operation.
