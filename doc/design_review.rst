.. ----------------------------------------------------------------------------
.. design_review.rst : findings of the design reviews and their cover
.. ----------------------------------------------------------------------------

==========================
Quiltra-DFTP Design Review
==========================

1. Review of the Plan
=====================

The plan was reviewed against the requirements before design work, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Every finding was shown
with a failing case, and the plan was corrected for each. The findings are listed below with
their fixes and the test or run that covers them.

+-----+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| No. | Failing case                                 | Severity | Fix                                          | Covered by                     |
+=====+==============================================+==========+==============================================+================================+
| 1   | A lane with 960-point and 900-point users    | High     | Regions are folded at N_b/8, so a base takes | model/run_checks.py (every     |
|     | needs 240 + 225 = 465 words of               |          | floor(N_b/8) + 1 words and the two families  | folded twiddle address, 30     |
|     | quarter-period twiddle regions against the   |          | take 121 + 113 = 234. The rule that a lane's | sizes), bench run +test=sizes  |
|     | 256 words of a table.                        |          | regions fit 256 words is specified, and the  |                                |
|     |                                              |          | host assigns users to lanes by it.           |                                |
+-----+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 2   | The buffer holds the result in               | High     | The mapper reads in ascending output index.  | bench run +test=contention     |
|     | digit-reversed order, so a mapper reading in |          |                                              |                                |
|     | storage order sends 60 words in a row to one |          |                                              |                                |
|     | destination. Four aligned comb-1 960-point   |          |                                              |                                |
|     | users take 3,796 cycles to scatter instead   |          |                                              |                                |
|     | of 964.                                      |          |                                              |                                |
+-----+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 3   | After power-up or a core reset the first     | High     | After every core reset each lane writes zero | tests/reset_x (four-state      |
|     | symbol of each grid buffer returns stale     |          | to all rows of its grid banks, and sym_ready | reset simulation), bench run   |
|     | contents, or X in four-state simulation, on  |          | and grid_avail stay low until it has         | +test=core_reset               |
|     | every unused subcarrier.                     |          | finished.                                    |                                |
+-----+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 4   | A descriptor spans two register writes about | High     | One staging descriptor per lane and a commit | bench run +test=commit         |
|     | 100 cycles apart. A 12-point block whose     |          | write that copies it into descriptor d in    |                                |
|     | header falls between them takes the new      |          | one cycle.                                   |                                |
|     | start with the old size or comb and          |          |                                              |                                |
|     | overwrites another user.                     |          |                                              |                                |
+-----+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 5   | With symbol n complete and unread, an empty  | High     | The grid control keeps the state of each     | bench run +test=buffers        |
|     | symbol n+1 completes at once and the lanes   |          | buffer, grants only a free buffer and        |                                |
|     | map symbol n+2 over the unread entries. A    |          | ignores a request while grid_avail is low.   |                                |
|     | request with no complete symbol reads and    |          |                                              |                                |
|     | zeroes the buffer being filled.              |          |                                              |                                |
+-----+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 6   | Descriptors behind a clock gate never see    | High     | The clock-gate wrapper ORs the synchronized  | tests/reset_x (four-state      |
|     | the synchronous core reset, because the bus  |          | reset into its enable.                       | reset simulation), bench run   |
|     | is idle and the gate stays closed.           |          |                                              | +test=core_reset               |
+-----+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 7   | A read in the lane register bus when rst_n   | Medium   | The core reset clears the core half and the  | bench run +test=core_reset     |
|     | falls never returns, so reg_ack never rises. |          | bus. The register half holds reg_ack low     |                                |
|     | If the core half is cleared and reissues the |          | during the reset, then completes the access  |                                |
|     | request instead, an auto-increment twiddle   |          | without performing it, never reissues it and |                                |
|     | write is repeated.                           |          | sets PORT_STATUS.ABORTED.                    |                                |
+-----+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 8   | At 80 streams a grid is due every 548.6      | High     | The 80-stream figure is the readout rate,    | doc/tables/fill_limits.py      |
|     | cycles. One comb-1 960-point user per lane   |          | which the design meets whenever a symbol is  | --check-rule, bench run        |
|     | cannot be mapped in that time, and fully     |          | complete. The fill side is bounded by one    | +test=workload (figures        |
|     | occupied lanes supply fewer samples per      |          | crossbar word and one engine per lane, both  | grid_sc_per_kcycle and         |
|     | cycle than 80 full grids need.               |          | fixed by the requirements, and the           | full_load_sc_per_kcycle)       |
|     |                                              |          | specification states the mixes that fill a   |                                |
|     |                                              |          | grid in the 80-stream period.                |                                |
+-----+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 9   | The top's stream pipeline buffers samples of | High     | The stream runs on credits from the top's    | tests/latency with             |
|     | the next block while the engine is busy, so  |          | port register to the lane. The lane stops    | back-to-back 960-point blocks, |
|     | a 960-point block completes 1,583 to 1,743   |          | returning credits near the end of a block    | measured from the top's port   |
|     | cycles after its last sample at the top's    |          | while its engine is busy, so the block's     | 1,405 cycles, model checks     |
|     | port.                                        |          | last sample passes the top's port only when  |                                |
|     |                                              |          | the engine will be free for it.              |                                |
+-----+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| 10  | The radix-3 stage of a 960-point transform   | High     | Every exponent is reduced modulo N/4 with a  | model/run_checks.py, bench run |
|     | needs twiddle word 256 of a 240-word region, |          | quarter turn, then folded, so every address  | +test=sizes                    |
|     | and the 8-bit address wraps to word 0. 23 of |          | stays within the floor(N_b/8) + 1 words of   |                                |
|     | the 30 sizes read past N/4.                  |          | the region (the plan's fix of reading word   |                                |
|     |                                              |          | a/2 was replaced by this reduction).         |                                |
+-----+----------------------------------------------+----------+----------------------------------------------+--------------------------------+

2. Second Review of the Plan
============================

A second review of the corrected plan found the six cases below.

+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| No. | Failing case                             | Severity | Fix                                    | Covered by                 | Status         |
+=====+==========================================+==========+========================================+============================+================+
| 1   | The published fill limit of 575 samples  | High     | The Grid Fill section of the           | doc/tables/fill_limits.py  | Fixed in the   |
|     | per lane and grid cannot be sustained.   |          | Quiltra-DFTP Block Specification       | --check-rule, bench run    | specification, |
|     | One 960-point user maps 960 samples      |          | derives the block period from the      | +test=workload             | run passes on  |
|     | every 1,653.5 cycles, 318 per grid       |          | buffer rotation, the limit of every    |                            | RTL            |
|     | period, and the block periods of a mix   |          | size and a rule for mixes.             |                            |                |
|     | do not add (a 240-point and a 12-point   |          |                                        |                            |                |
|     | user need 828 cycles per symbol).        |          |                                        |                            |                |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| 2   | A host twiddle write arrives while the   | High     | The store waits while the engine reads | bench run +test=registers  | Fixed, run     |
|     | transform engine reads the same          |          | the tables (twiddle_busy), and reg_ack |                            | passes on RTL  |
|     | single-port table. The engine reads a    |          | rises only after the store.            |                            |                |
|     | wrong word or the write is lost.         |          |                                        |                            |                |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| 3   | The length of a block is given both by   | Medium   | sym_last alone ends a block. A count   | bench run +test=errors     | Fixed, run     |
|     | the descriptor's size and by sym_last.   |          | other than N discards the block, keeps |                            | passes on RTL  |
|     | When they disagree the lane either takes |          | its eos bit and sets BLOCK_ERROR.      |                            |                |
|     | the remaining samples as a header or     |          |                                        |                            |                |
|     | waits for samples of the next block, and |          |                                        |                            |                |
|     | the stream loses step.                   |          |                                        |                            |                |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| 4   | After a core reset in mid-traffic one    | High     | The source drops the unfinished symbol | bench run +test=core_reset | Fixed, run     |
|     | stream resumes with the rest of its old  |          | on all lanes and restarts each stream  |                            | passes on RTL  |
|     | symbol while another starts a new one.   |          | with the header of a new symbol. The   |                            |                |
|     | The lanes close their symbols one apart, |          | first beat that a lane takes after a   |                            |                |
|     | and every later grid mixes two symbols.  |          | core reset is a header.                |                            |                |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| 5   | A core reset shorter than the            | Medium   | A core-side flag, set by the core      | bench run +test=core_reset | Fixed, run     |
|     | synchronizer's resolution clears the     |          | reset, blocks requests until the       | (4-cycle resets)           | passes on RTL  |
|     | core half, which then sees the request   |          | register half has acknowledged the     |                            |                |
|     | still high and performs the access,      |          | aborted access and the request is seen |                            |                |
|     | while the register half reports it as    |          | low.                                   |                            |                |
|     | dropped.                                 |          |                                        |                            |                |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| 6   | After a register-port reset during an    | Medium   | The host drops reg_req while rst_reg_n | bench run                  | Fixed, run     |
|     | access the core half cannot tell a       |          | is low, and the port forwards a new    | +test=register_reset       | passes on RTL  |
|     | request held across the reset from a new |          | request only once the core half is     |                            |                |
|     | one, and may perform the access twice.   |          | idle.                                  |                            |                |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+

3. Review of the Changed Engine
===============================

The transform engine was changed from the plan in four ways: two consecutive samples share a
word, the last stage is always radix 4, sibling butterflies are processed in pairs with four
complex multipliers instead of three, and twiddles are addressed by a reduction modulo N/4
with quarter turns and folding. The interface gained a broadcast window and defined credit and
grant protocols. The changed design was reviewed like the plan, from its specifications alone,
and the seven findings below were shown with failing cases.

+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| No. | Failing case                             | Severity | Fix                                    | Covered by                 | Status         |
+=====+==========================================+==========+========================================+============================+================+
| 1   | Credits carry no position, so holding    | High     | The lane stops returning credits while | tests/latency (back-to-back| Fixed, 1,405   |
|     | back "the credit of the last sample"     |          | the block being written has at most 19 | 960-point blocks on one    | cycles         |
|     | leaves 15 credits in flight and the last |          | samples to come and a transform runs   | and on eight lanes)        | measured       |
|     | sample of the second of two back-to-back |          | or waits, and resumes when the engine  |                            |                |
|     | 960-point blocks completes 1,826 cycles  |          | is idle.                               |                            |                |
|     | after the top's port.                    |          |                                        |                            |                |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| 2   | With the changed engine the slow sizes   | Medium   | The Grid Fill section is derived from  | doc/tables/fill_limits.py  | Fixed in the   |
|     | set the fill limits: 648 points map      |          | the model's transform times and states | --check-rule, figure       | specification  |
|     | 0.439 samples a cycle per lane, and at   |          | the full-occupancy rate of every size. | full_load_sc_per_kcycle    |                |
|     | 80 streams a lane carries one block of   |          |                                        |                            |                |
|     | at most 300 points per grid.             |          |                                        |                            |                |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| 3   | A broadcast twiddle write aborted by a   | Medium   | The specification states that after    | bench run +test=registers  | Fixed, run     |
|     | core reset is stored in the idle lanes   |          | ABORTED the write may be stored in any | (core reset during a       | passes         |
|     | but not in a lane whose engine held the  |          | subset of lanes, and that a core reset | broadcast twiddle store)   |                |
|     | tables, and the state of TW_ADDR after   |          | clears TW_ADDR and TW_DATA_LO.         |                            |                |
|     | the reset was not stated.                |          |                                        |                            |                |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| 4   | Crossbar credits sent just after a core  | Low      | None needed: the top's own logic       | tests/unit/top (core reset | Held by the    |
|     | reset could reach a lane still in reset  |          | leaves reset eight cycles after the    | in mid-traffic)            | design         |
|     | and be lost.                             |          | lanes.                                 |                            |                |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| 5   | A core reset during a readout was not    | Low      | The specification states that the      | bench run +test=core_reset | Fixed, run     |
|     | specified, so the IFFT cannot tell a     |          | readout ends, grid_valid falls within  | (reset 6, in mid-readout)  | passes         |
|     | symbol cut short.                        |          | five cycles and the symbol is lost.    |                            |                |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| 6   | A stalled mapper could apply the final   | Low      | None needed: the lane copies the final | bench run +test=buffers    | Held by the    |
|     | shift of a later block.                  |          | shift into the buffer's context at the | (lane 3, symbols 2 and 4)  | design, run    |
|     |                                          |          | end of each transform.                 |                            | passes         |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| 7   | Two statements of the transform          | Low      | Both sentences corrected.              | model/run_checks.py        | Fixed          |
|     | specification were wrong (the pair of a  |          |                                        |                            |                |
|     | leg, the last buffer address).           |          |                                        |                            |                |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+

The review also worked the following cases through and found that they hold: the bank map and
schedule of all 30 sizes, the stage boundaries, the transform times, the reuse of the group
and output buffers, the twiddle addresses with folding, the block-floating-point bound, the
credit loops (13 of 16 and 7 of 10 cycles), the absence of a deadlock between the credit hold,
the grants and the crossbar, a broadcast against a single-lane access, and back-to-back
readouts every 523 cycles.

4. Review of the Spine Floorplan
================================

The top's floorplan was changed so that every standard cell stands in the spine, the stream
and grid pins face the spine and their port registers stand at its ends. The change was
reviewed from the specification, the plan and the changed floorplan document alone, and the
three findings below were shown with failing cases.

+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| No. | Failing case                             | Severity | Fix                                    | Covered by                 | Status         |
+=====+==========================================+==========+========================================+============================+================+
| 1   | The port budgets count from the mean     | High     | The integration notes state the        | signoff clocks (port skew) | Open           |
|     | clock arrival of the top's registers     |          | reference and its figure from the      | and slack at the top       |                |
|     | (630 ps at SS on the global route of     |          | sign-off run, and the top's tree must  |                            |                |
|     | T7), which no document gives to the      |          | hold the port registers within the     |                            |                |
|     | chip. The port registers stand at the    |          | port-skew bar of that mean.            |                            |                |
|     | spine's ends, the farthest sinks of a    |          |                                        |                            |                |
|     | tree whose flops span 527 to 784 ps.     |          |                                        |                            |                |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| 2   | M5 straps of the spine, one every 2.7    | Medium   | End the M5 and M6 straps 1 um short of | signoff routing and drc at | Open           |
|     | um, end at the lanes' north edge, where  |          | every lane if the routed top shows     | the top                    |                |
|     | the crossbar pins stand 1.04 um apart on |          | such markers.                          |                            |                |
|     | M5. A pin within 0.096 um of a strap's   |          |                                        |                            |                |
|     | centre line loses its M5 access: about   |          |                                        |                            |                |
|     | six pins a lane.                         |          |                                        |                            |                |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+
| 3   | 176 rows take 47.52 um of the 47.93 um   | Low      | The floorplan document gives the real  | Floorplan document, 3.2    | Fixed          |
|     | spine, which leaves 0.2 um at each lane  |          | clearance.                             |                            |                |
|     | row, against the 1 um that the floorplan |          |                                        |                            |                |
|     | document stated.                         |          |                                        |                            |                |
+-----+------------------------------------------+----------+----------------------------------------+----------------------------+----------------+

The review also worked the following cases through and found that they hold: the edge pins
(280 west and 259 east pins against about 870 M4 and M6 places across the spine), the 152
vertical wires of the west channel against about 700 tracks, the facing M4 pins of two lanes
in one channel, the scatter and readout latencies with a register every 300 um, the credit
loops, the lane port budgets with the clock arrivals of T7, and the reset of ``sym_ready``.
It noted two figures to be brought up to date: the longest crossbar wire is now about 716 um,
and the first top cell stands about 55 um from a lane output, against the 20 um of wire that
the lane's output budget assumes.

5. Review of the Per-User Gain ECO
==================================

The plan and specification of the per-user gain (Quiltra-DFTP Gain ECO Specification) were
reviewed before the physical ECO, against the requirements and the frozen specification, by
working concrete cases through them: a commit that changes the gain during a block, gain 0,
unity and the largest code on full-scale samples, the latency bounds, the 3% move limit
against the cells the change touches, clock gating and scan of the new flops, and the
register read path. The findings are listed below.

+-----+--------------------------------------------+----------+----------------------------------------+----------------------------+--------------+
| No. | Failing case                               | Severity | Fix                                    | Covered by                 | State        |
+=====+============================================+==========+========================================+============================+==============+
| 1   | The new flops stay plain DFFHQN, since the | Medium   | The ECO swaps each new flop to the     | check_floorplan.tcl and    | Fixed (L15)  |
|     | scan swap ran before placement, and the    |          | SDFH of its drive and Vt with SE on    | the scan shift simulation  |              |
|     | chains lose balance: the gain flops sit    |          | scan_en, and cuts the chains again by  | on the ECO lane; top scan  |              |
|     | beside the descriptors (chains 0 and 1     |          | location to 1,216 flops each, rewiring | shift with the ECO lane    |              |
|     | gain 88) and the product registers in      |          | scan links only.                       |                            |              |
|     | chains 3 and 4 (net +58), against a spread |          |                                        |                            |              |
|     | of at most one flop.                       |          |                                        |                            |              |
+-----+--------------------------------------------+----------+----------------------------------------+----------------------------+--------------+
| 2   | Every leaf buffer of the ungated tree      | Medium   | New leaf buffers under the mapper's    | Clock report and SS and FF | Made (L20),  |
|     | within 20 um of the mapper's output holds  |          | branch, placed among the product       | timing of the ECO lane,    | setup into   |
|     | its 24 sinks. The 90 new ungated flops     |          | registers. The tree is not built       | port budgets of the        | tx_word      |
|     | less the 32 removed leave 58 sinks with no |          | again, so no frozen clock buffer       | crossbar outputs           | -14.8 ps     |
|     | leaf nearby.                               |          | moves.                                 |                            | (S39)        |
+-----+--------------------------------------------+----------+----------------------------------------+----------------------------+--------------+
| 3   | Eight gain flops join each descriptor's    | Medium   | Hold repair at FF on the new scan      | ECO lane sign-off at FF,   | Open         |
|     | gated sub-tree, so its capture clock comes |          | links with new buffers only, and the   | flat timing at FF          |              |
|     | later. The lane's worst FF hold (+4.6 ps)  |          | descriptor scan links held at the      |                            |              |
|     | is a scan link into                        |          | frozen +4.6 ps or better.              |                            |              |
|     | g_descriptor[2].size[4], and the new gain  |          |                                        |                            |              |
|     | flops get links of the same kind.          |          |                                        |                            |              |
+-----+--------------------------------------------+----------+----------------------------------------+----------------------------+--------------+
| 4   | The final shift puts a block's peak        | Medium   | The ECO specification states that      | Bench gain run with the    | Fixed        |
|     | between 16,384 and 32,767, so any code     |          | codes 0x01 to 0x7F saturate normalized | largest code on a full-    |              |
|     | above unity saturates nearly every block:  |          | blocks, so a power offset between      | scale block (saturated     |              |
|     | at 0x7F every sample from 16,448 up clips, |          | users is set by attenuating the        | samples checked bit-       |              |
|     | at 0x40 (+3.5 dB) two thirds of the peak   |          | others.                                | exactly)                   |              |
|     | range.                                     |          |                                        |                            |              |
+-----+--------------------------------------------+----------+----------------------------------------+----------------------------+--------------+
| 5   | The back-to-back case (a block starting    | Medium   | The case is stated as the next block   | Bench gain run with the    | Open         |
|     | while the last output of the previous      |          | beginning two cycles after the         | cover point                |              |
|     | block with another gain is in the          |          | previous last read, with a cover point |                            |              |
|     | pipeline) can occur only two cycles after  |          | on that gap in the bench.              |                            |              |
|     | the last read issue, and the lane unit     |          |                                        |                            |              |
|     | test never reaches it.                     |          |                                        |                            |              |
+-----+--------------------------------------------+----------+----------------------------------------+----------------------------+--------------+
| 6   | The frozen bench writes 0xFFFF_FFFF to     | Low      | The bench patch changes those two      | Bench register run on the  | Open         |
|     | STAGE2 and expects 0x0000_7FFF back. Under |          | checks, and the compatibility rule     | patched copy               |              |
|     | the ECO it reads 0xFF00_7FFF and its       |          | names what a non-zero write of the     |                            |              |
|     | outputs shrink by 1/128 (code 0xFF).       |          | frozen field now does.                 |                            |              |
+-----+--------------------------------------------+----------+----------------------------------------+----------------------------+--------------+
| 7   | The ECO specification names tx_word as the | Low      | The specification is corrected, the    | ECO lane timing report,    | Open         |
|     | only frozen register whose input changes,  |          | nets are listed for timing, and the    | lane unit test             |              |
|     | while cfg_rdata[31:24] changes too, and it |          | read is added to the tests.            |                            |              |
|     | lists neither the frozen nets whose load   |          |                                        |                            |              |
|     | grows nor a read of DESC word 2 as the     |          |                                        |                            |              |
|     | first access after a core reset.           |          |                                        |                            |              |
+-----+--------------------------------------------+----------+----------------------------------------+----------------------------+--------------+

The review found that the following hold: the carry-save multiply and saturation against
saturate((x G + 64) >> 7) over all 256 codes and all 65,536 sample values, and every worked
example of the specification; unity gain for a host that writes zero; a commit during traffic,
which changes only the committed descriptor, so that a block being mapped and a block waiting
keep their gain; the latency (the crossbar word leaves in the same cycle as before); at most
228 frozen cells removed and none displaced with the unchanged cells locked, against 2,079;
utilization about 58.8% after the change; the clock-gate enables; a read of DESC word 2 after a
core reset; and the register read path (+498.8 ps at synthesis). None of the flops of the
lane's five worst setup paths is on the mapper's clock branch.

6. Notes
========

Bench runs are those of the Quiltra-DFTP Verification Plan (section 4), and their results on
the RTL are given in its section 6. The model checks run with ``model/run_checks.py`` and the
fill-limit rule with ``doc/tables/fill_limits.py --check-rule``. The four-state reset simulation
(``tests/reset_x``) and the latency simulation with internal probes (``tests/latency``) pass on
the RTL of the first trial netlist.
