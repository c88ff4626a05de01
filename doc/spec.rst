.. ----------------------------------------------------------------------------
.. spec.rst : block specification of Quiltra-DFTP
.. ----------------------------------------------------------------------------

=================================
Quiltra-DFTP Block Specification
=================================

1. Design Overview
==================

Quiltra-DFTP is the DFT transform precoder and subcarrier mapper of a base-station
test-signal generator. It takes up to eight user blocks at a time, one on each of eight
symbol streams, transforms each block with a mixed-radix DFT, normalizes the result to block
floating point and writes each output sample to its subcarrier in a 4,096-subcarrier grid.
The IFFT to the east requests each finished grid and reads it at eight subcarriers per
cycle.

The block has two levels. The top ``dftp_top`` holds eight instances ``u_lane0`` to
``u_lane7`` of the hardened partition ``dftp_lane``, the scatter crossbar, the grid control,
the readout gather and the register port. Instance names are written out in the RTL so that
they are the same in the netlist, DEF and SDC. Ports, protocols and registers are defined in
the Quiltra-DFTP Interface Specification, and the transform arithmetic and schedule in the
Quiltra-DFTP Transform Engine Specification.

The main figures are listed below.

=============================  ===========================================================
Item                           Value
=============================  ===========================================================
Kit                            ASAP7, SS 0.63 V 100 C setup and hold, FF hold, TT power
Core clock ``clk``             1,228.8 MHz, period 0.8138 ns
Register clock ``reg_clk``     100 MHz, asynchronous to ``clk``
Modes                          ``func`` and ``shift`` (both clocks at 100 MHz)
DFT sizes                      N = 12 x 2^a x 3^b x 5^c up to 960, 30 sizes
Cells (planned)                27,000 per lane, 16,000 of the top, 232,000 in all
SRAM macros                    14 per lane, 112 in all
Grid                           4,096 subcarriers, two symbol buffers
Grid readout                   8 subcarriers per cycle, 512 cycles per symbol
=============================  ===========================================================

2. Lane
=======

2.1 Data path
-------------

A block arrives on the lane's stream as one header beat and N sample beats. The input writer
packs the consecutive samples x[2m] and x[2m+1] into word m of the free transform buffer and
records the largest magnitude of any I or Q component. When the block's last sample has been
written, the transform engine runs the block's stages in place in that buffer. The mapper
then reads the result in ascending output index, one sample per cycle, applies the final
normalization shift and sends each sample with its grid address to the crossbar.

The lane's two transform buffers are used in turn. One buffer is filled while the other is
transformed or mapped, and a buffer is free again when its last sample has been mapped. The
lane is a memory-based DFT processor of the kind described in "High Flexible Low Latency
Memory-Based FFT Architecture" (section 3.1), with one processing element shared by all
stages of a transform held in banked memory, and with block floating-point scaling.

2.2 Stream and credit protocol
------------------------------

The stream handshake, the header format and the block rules are defined in the Quiltra-DFTP
Interface Specification, sections 3 and 10. Between the top's port register and the lane the
stream runs on credits. The top holds one credit for each entry of the lane's input queue
and raises ``sym_ready`` only while it holds one. The lane's input queue holds 16 beats,
which covers the credit round trip, so that a stream sustains one beat per cycle. The lane
returns a credit when it takes a beat from its queue. It stops returning credits while the
block that it is writing has at most 19 samples still to come and a transform is running or
waiting, and it resumes after the done pulse of the transform ahead, in the cycle given in
the Quiltra-DFTP Interface Specification, section 10. The last sample of such a block passes
the top's port only when the engine will be free for it. Both credit counts are zero after a
core reset, and the lane returns its 16 credits once its grid has been cleared.

A block ends at the beat with ``sym_last`` high and at no other point. A block whose sample
count differs from the descriptor's size is discarded, its ``eos`` bit still closes the
symbol, and the lane sets ``BLOCK_ERROR``. The first beat that a lane takes after a core
reset is a header.

2.3 Transform engine
--------------------

The engine computes the DFT by decimation in frequency. The radix-5 stages come first, then
the radix-3 stages, then one radix-2 stage when a is odd, then the radix-4 stages. The last
stage is always radix 4, because every supported size has 4 as a factor. It needs no
twiddles, and the two samples of one word belong to one of its butterflies. In each earlier
stage the two samples of a word belong to two sibling butterflies, which the engine processes
one after the other.

The processing element accepts one butterfly of radix 2, 3, 4 or 5 per cycle and has four
complex multipliers, one for each non-trivial output leg k = 1 to 4. A radix-5 stage with
twiddles therefore runs at the rate at which its words are read. The read rates of the stage
types are listed below.

=============  ==================  ===================  ===========================
Stage          Words read a cycle  Samples a cycle      Read cycles R of a stage
=============  ==================  ===================  ===========================
Radix 2        1                   2                    N/2
Radix 3        1 or 2              3                    N/3
Radix 4        2                   4                    N/4
Radix 5        2                   4                    N/4
Last radix 4   2                   4                    N/4
=============  ==================  ===================  ===========================

These are the N/P cycles per stage of a memory-based processor that moves P samples per
cycle, as compared in "High Flexible Low Latency Memory-Based FFT Architecture" (section 3.4,
table 1).

Every result is written back to the word it came from an odd number of cycles after the
read, so the pair of banks written in a cycle is never the pair read in it. A stage starts
only when the stage before has written its last word, because its shift depends on that
stage's largest output. A transform therefore takes the read cycles of its stages, a gap of
about 20 cycles after each stage and a fixed start of 8 cycles, T(N) cycles from its start
pulse to its done pulse in all. The bank map and its proof for all 30 sizes, the stage
schedule, the pipeline and T(N) of each size are given in the Quiltra-DFTP Transform Engine
Specification, and T(N) also in section 8.4. The bank map is conflict-free on single-port
banks, the property that "Efficient Memory Management Schemes for Memory-Based FFT Processor
Design" (chapter 3) develops for memory-based FFT processors.

A butterfly of stage s needs W^(k a) for k = 1 to 4. The exponent is reduced to
r = a mod (N/4) and the quarter turn q = a div (N/4), and W^(k a) = (-j)^(k q) W^(k r).
For a region of base size N_b and stride t = N_b / N the index is i = t r. Indices above
N_b / 8 are folded to N_b / 4 - i, with W^(k i) = (-j)^k conj(W^(k (N_b/4 - i))). A quarter
turn costs a swap of I and Q and a negation and no multiplier, as "ESL Verification and
Synthesis Environment for Communication DSP" (section 3, part A) shows for the factor -j.
One word address therefore gives all four twiddles of a butterfly, and a base size takes
floor(N_b / 8) + 1 words of each table.

A host write reaches the twiddle tables only while the engine does not read them. The engine
raises ``twiddle_busy`` from the cycle after its start pulse until its last stage begins. A
host write that arrives while ``twiddle_busy`` is high waits, and the register port raises
``reg_ack`` only after the word has been stored.

2.4 Block floating point
------------------------

Every stage shifts its butterfly outputs right by a stage shift chosen from the largest
component written by the stage before, so that no output can leave the 16-bit range. The
first stage takes its shift from the input peak measured by the input writer. The engine
reports a final left shift and the block exponent when it finishes. The mapper applies the
final shift as it reads the buffer, so no extra pass over the data is needed. The block
exponent of the last block of each descriptor is readable in the lane's EXPONENT registers.
Rounding and the shift rules are defined in the Quiltra-DFTP Transform Engine Specification,
section 6.

2.5 Mapper
----------

The mapper reads the finished buffer in ascending output index k, one sample per cycle, and
computes the subcarrier

    s = (start + hop x slot_odd + comb x k) mod 4096

from the descriptor taken with the block's header. It sends the 42-bit word {buffer,
s[11:4], s[3], sample} to destination lane s[2:0]. Consecutive outputs of a comb-1 user go
to consecutive destinations. Reading in storage order would send runs of up to 60 words to
one destination, because the buffer holds the result in digit-reversed order.

The mapper starts a symbol only after the top has granted it a free grid symbol buffer. A
lane that has a transformed block but no grant waits, and its stream stops through the
credits. The mapper's output pipeline keeps room for a two-stage 16 x 8 multiply, so that a
per-user gain can be added without adding latency.

2.6 Memories
------------

Each lane holds fourteen SRAM macros of the ASAP7 platform. Each macro is instantiated
through its own wrapper, which holds only the macro instance ``u_macro``. The macros are
listed below.

==================  ===================  =====  ===================  ======================================
Use                 Macro                Count  Wrapper              Organization
==================  ===================  =====  ===================  ======================================
Transform buffers   ``fakeram7_128x64``  8      ``dftp_ram_128x64``  Buffer b in banks 4b to 4b+3, two
                                                                     samples a word, 1,024 samples
Twiddle tables      ``fakeram_256x64``   2      ``dftp_ram_256x64``  Table A word m W^m (bits 31:0) and
                                                                     W^2m (63:32), table B W^3m and W^4m
Grid banks          ``fakeram7_256x32``  4      ``dftp_ram_256x32``  Bank p holds symbol buffer p div 2,
                                                                     subcarriers with s[3] = p mod 2,
                                                                     row s[11:4]
==================  ===================  =====  ===================  ======================================

All three macros are single-port with a registered read. Data appear one cycle after the
address, and a write replaces the whole word. The macro clock-to-output is 218 ps before
derating, so each SRAM output is registered before any logic.

A readout reads grid word w of buffer b from bank 2b + w[0] at row w[8:1], so each bank is
read in alternate cycles. The free cycle writes zero to the entry just read, and a buffer is
clear when it is next filled. After every core reset each lane writes zero to all 256 rows of
its four grid banks in parallel. Crossbar writes go only to a free buffer, so they cannot meet
a readout or a clear on one bank.

The twiddle tables keep their contents through a core reset. The regions of one lane must
fit in 256 words and must not overlap a region in use. Any two size families fit (960 and 900
take 121 and 113 words), as does any set of sizes that divide one base. The host assigns users
to lanes by this rule.

2.7 Descriptors
---------------

Each lane holds eight user descriptors in flip-flops: enable, size, twiddle base and stride,
start, comb spacing and hop offset. Their fields and register addresses are given in the
Quiltra-DFTP Interface Specification, section 6. The host writes one staging descriptor per
lane, and a write to COMMIT copies it into descriptor d in one cycle. A descriptor is sampled
when its block's header is taken, so every block uses either the whole old or the whole new
descriptor. Bits 31 to 24 of the third descriptor word read as zero and ignore writes, and
are reserved for a per-user gain.

3. Top
======

3.1 Scatter crossbar
--------------------

The crossbar has one input queue of 10 words for each source lane and one round-robin arbiter
for each destination lane. A source lane sends a word only with a credit for its queue, so the
queues never overflow. After a core reset the top returns the 10 credits to each lane. A destination accepts one write in each cycle, so a word that has won
arbitration does not wait. Comb-2 and comb-4 users send their words to four or two
destinations, and the arbiters then share those destinations among the source lanes in turn.
Two users that map to one subcarrier of a symbol are a configuration error, and the value
left there is that of one of them.

3.2 Grid control
----------------

The grid control keeps the state of the two grid symbol buffers. As soon as all lanes are
ready, it opens every free buffer to the lanes for their next symbol. A lane gets a grant for
the oldest open buffer that it has not yet closed, and it returns ``ctl_eos`` after the last
crossbar word of that symbol has left it. A lane holds one grant at a time, so it gets its
grant for the second open buffer only after that ``ctl_eos`` has arrived at the top. The top
counts the words of each buffer that are in its queues and transport registers. The buffer
states are listed below, with the GRID_STATUS code of each.

========  ====  ===============================================================================
State     Code  Left when
========  ====  ===============================================================================
Free      0     Left as soon as all lanes are ready, oldest free buffer first. The buffer is then
                open to the lanes' grants, so at rest both buffers read as filling (GRID_STATUS
                0x15).
Filling   1     Every lane has sent ``ctl_eos`` and no word of the buffer is left in the top
Complete  2     A request is accepted, oldest complete buffer first
Reading   3     Every lane has reported ``rdo_done``, readout and zeroing ended
========  ====  ===============================================================================

``grid_avail`` is high while a buffer is complete and no buffer is reading. An ``ifft_req``
while ``grid_avail`` is low has no effect. A lane that runs a full symbol ahead of the
readout finds no free buffer and stops mapping, and its stream stops through the credits.

3.3 Readout
-----------

An accepted request is broadcast to the lanes as ``rdo_start`` with the buffer number. Every
lane reads its 512 entries of that buffer in word order and returns one sample per cycle on
``rdo_data``. The gather places lane l in bits 32l+31 to 32l of ``grid_data``, so word w
holds subcarriers 8w to 8w+7, and ``grid_valid`` is high when every lane's ``rdo_valid`` is
high. The 512 words leave in consecutive cycles, and the first one
leaves within 11 cycles of the request (section 7.2).

3.4 Register port
-----------------

The register port is a four-phase request and acknowledge on ``reg_clk``. Its register half
holds the host's request level, address and data, which the protocol keeps stable while
``reg_req`` is high. The request crosses to ``clk`` through a ``dftp_sync`` synchronizer, and
the address and data are sampled by the core half only after the synchronized request is
seen, so they need no synchronizer of their own. The core half performs the access on a
pipelined register bus (``cfg_*``) to the lanes and returns an acknowledge level, which
crosses back through a second ``dftp_sync``. The bounds on the round trip are given in the
Quiltra-DFTP Interface Specification, section 5.1.

A write in the broadcast window (0x100 to 0x1FF) goes to the same offset in all eight lanes
and is acknowledged when all eight have performed it. The host uses it to write the twiddle
regions and the staging descriptors that all lanes share.

A core reset clears the core half and the register bus. An access that the core half has
taken and not yet acknowledged when the reset reaches it is completed by the register half
as aborted. A read returns zero, and PORT_STATUS.ABORTED is set. The lanes enter the reset a
few cycles after the core half, so a lane can still store the word of an aborted twiddle
write, the only effect of an aborted write that outlasts the reset. The core half raises
this completion only after the reset, and the register half has no view of the core reset of
its own. A core reset can be shorter than a ``reg_clk`` period, which the register half may
not see. The core reset therefore also sets a flag in the core half, which lets the core
half take no request until the register half has completed the aborted access and the
request has been seen low, so an aborted access is never performed after the reset. A
request that has not reached the core half waits and is performed after the reset.

The read data and abort flag that cross to the register half have no reset. They are written
no later than the edge that raises the core acknowledge, and a flag without reset keeps them
from then until the request is seen low. An access acknowledged before a core reset therefore
completes normally whatever the length of the reset, and its ``reg_ack`` can rise while the
core is in reset. The outcomes are specified in the Quiltra-DFTP Interface Specification,
section 7.

A register-port reset clears only the register half. The host drops ``reg_req`` while
``rst_reg_n`` is low. After the reset the register half forwards a new request only when the
synchronized acknowledge from the core half is low, so a request held across the reset
cannot be taken for a new one.

4. Clocks, Resets and Test
==========================

4.1 Clocks
----------

The clocks of the block are listed below.

============  ===========  =============  ====================================================
Clock         Mode         Frequency      Reaches
============  ===========  =============  ====================================================
``clk``       ``func``     1,228.8 MHz    Lanes, crossbar, grid control, core half of the port
``reg_clk``   ``func``     100 MHz        Register half of the port
both          ``shift``    100 MHz        Every scan flop
============  ===========  =============  ====================================================

``clk`` and ``reg_clk`` are asynchronous. The top's clock tree reaches each lane's ``clk``
pin on its north edge, and the top balances its registers at lane ports to the pin arrival
plus the lane's own insertion delay.

Wide registers that load rarely are clock-gated through ``dftp_clock_gate``: descriptors,
staging registers, the twiddle data register, the wide data registers of the input writer
and the crossbar queue storage. Single control flops are not gated. The wrapper instantiates
the kit's ``ICGx1_ASAP7_75t_R`` with its enable ORed with the inverted synchronized reset of
its domain, so that a gated register sees its synchronous reset, and with its test enable on
``scan_en``.

4.2 Resets and synchronizers
----------------------------

``rst_n`` and ``rst_reg_n`` are asynchronous at the pins and are each held low for at least
four cycles of their own clock. Each is synchronized in its own domain by
``dftp_reset_sync`` (two stages and a register). The top distributes the synchronized core
reset to the lanes through registers, and each lane registers it again. Flip-flops use
synchronous reset only, because the ASAP7 scan flop has no asynchronous reset.

A core reset alone clears the lanes, the crossbar, the grid control, the core half of the
register port and the register bus, and each lane then clears its grid banks (section 2.6).
``sym_ready``, ``grid_avail`` and ``grid_valid`` fall within five cycles of the falling edge
of ``rst_n``, because the reset passes a synchronizer. ``sym_ready`` then stays low until
the clearing ends, and ``grid_avail`` until a new symbol is complete. A readout in progress
ends, and the symbol being read is lost. The symbol sources are not reset. A source drops
the symbol that it had not finished, on all lanes, and restarts every stream with the header
of a new symbol. A register-port reset alone clears only the register half (section 3.4). No
port accepts a transfer while the logic behind it is in reset.

Every signal that crosses between ``clk`` and ``reg_clk`` passes a ``dftp_sync`` of two
flip-flops named ``stage1_q`` and ``stage2_q``, or is a held bus sampled after such a
synchronizer.

4.3 Scan
--------

The design is full scan. Muxed-D scan flops are swapped in after floorplan. Each lane has
eight chains, and the top links the lane chains and its own flops into eight top chains from
``scan_in[7:0]`` to ``scan_out[7:0]``. Lockup latches are inserted where a chain crosses from
one clock tree branch to another. In ``scan_mode`` the reset synchronizers hold their resets
inactive, and ``scan_en`` opens all clock gates during shift. The SRAM macros are not in the
chains. The RTL ties ``scan_out`` to zero, and the chains are stitched in the layout.

5. Floorplan and Physical Plan
==============================

5.1 Top
-------

The top is a rectangle about twice as wide as tall, with the lanes in two rows of four. The
lower row is placed in R0 and the upper row in MX, so that both rows face a horizontal spine
with their north edges. Each lane's slot is 1.14 times as wide as tall, so that with the
spine, the channels and the edge strips the die comes out about 2.1 times as wide as tall. The spine holds the crossbar, the top's registers at the lane ports,
the west stream pipeline, the readout return path and the grid control, and every standard
cell of the top stands in it. Plain channels of at most 12 um separate the columns, and
narrow strips run along the west and east edges. Beside the lane rows the channels and the
strips carry wires only, because the lanes block M1 to M6 and a cell there could reach the
next channel only through the spine. The symbol stream and grid pins face the spine, and
their port registers stand at its ends. The register port, the clocks, the resets and the
scan ports enter on the south edge.

Top-level wires run up to about 600 um, so the spine carries a register every 250 to 300 um.
Horizontal top-level wiring runs in the spine, because M7 is vertical and is the only signal
layer that the top has over the lanes.

5.2 Lane
--------

The lane is a rectangle with its symbol input on the west edge, its readout on the east edge
and its crossbar, register bus, control, clock, reset and scan pins on the north edge. The
data banks stand in two columns of four with their pins facing the processing element
between them. The twiddle tables sit beside the processing element. The grid banks stand in
the north-east corner, near both the crossbar pins and the readout pins. The symbol input
pins sit on the west edge near the spine corner, and the readout pins on the east edge near
the spine corner. SRAM pins are on M4 along one side of each macro, so macros are placed in R0
or MY only.

5.3 Layers
----------

The use of the metal layers is listed below.

======  ==============================================  ==============================================
Layer   Lane                                            Top
======  ==============================================  ==============================================
M1      Cell pins, row rails                            Cell pins, row rails
M2      Signals, row rails                              Signals, row rails
M3      Signals                                         Signals
M4      Signals, SRAM pins, west and east pins          Signals, west and east ports
M5      Signals, power straps, north pins               Signals, straps outside the lanes, south ports
M6      Signals, power straps, supply pins              Signals, straps outside the lanes, west and
                                                        east ports
M7      Not used                                        Signals (vertical), straps, south ports
M8      Not used                                        Power straps
M9      Not used                                        Power straps, supply pins
======  ==============================================  ==============================================

The grids and pin placements are detailed in the Quiltra-DFTP Floorplan.

5.4 Power and IR drop
---------------------

The static IR-drop limit of 3% per rail is shared out between the levels, because their drops
add. The top grid, from the feed points to the lane power pins, may drop 2.0%, and the lane
grid, from its pins to its cells, 1.0%. At the 0.7 V nominal supply these are 14 mV and
7 mV. The top is fed at points laid out like flip-chip bumps on M9, not along every strap.
The SRAM power used for the analysis is 1.2 mW for each 256x64 macro and 0.8 mW for each
128x64 or 256x32 macro, 12.0 mW for the macros of one lane.

6. Sizes and Margins
====================

6.1 Lane area
-------------

The macro areas follow from the LEF outlines of the platform. The cell area is an estimate
until synthesis, at 0.16 um2 per cell with 7% added for the scan flops that replace the plain
flops after floorplan. The lane's area is derived below.

==================================  ==========  ======  ==========
Item                                Unit (um2)  Count   Area (um2)
==================================  ==========  ======  ==========
``fakeram7_128x64``, 16.72 x 21.6   361.15      8       2,889.2
``fakeram_256x64``, 16.72 x 42.0    702.24      2       1,404.5
``fakeram7_256x32``, 8.36 x 42.0    351.12      4       1,404.5
Macros                                                  5,698.2
Cells, estimate                     0.16        27,000  4,320.0
Scan flops, estimate                                    302.4
Cells and macros                                        10,320.6
Core at 54% utilization                                 19,112
==================================  ==========  ======  ==========

At an aspect ratio of 1.14 the core is 147.5 x 129.6 um, rounded to whole rows of 0.27 um
and sites of 0.054 um, and with a margin of 2.16 um on each side the lane outline is
151.8 x 133.9 um. The two data bank columns are 86.4 um tall, and the four grid banks side by
side take 33.4 x 42.0 um, so the macros fit with room for the processing element between the
columns. The flow sizes the outline in the same way from the synthesized cell area, counting
each flop at the size of its scan twin, and the outline joins the limits at RTL freeze.

The first synthesized netlist of the lane is larger than the estimate. Its outline is derived
in the Quiltra-DFTP Floorplan, section 1.1, and the two are compared below.

===============================  ===============  ===============
Item                             Estimate         First netlist
===============================  ===============  ===============
Cells                            27,000           61,453
Cell area with scan (um2)        4,622            8,954
Cells and macros (um2)           10,321           14,652
Core at 54% (um2)                19,112           27,134
Lane outline (um)                151.8 x 133.9    180.0 x 158.8
Top die (um)                     661.7 x 318.0    774.7 x 367.7
===============================  ===============  ===============

The first netlist holds about 61,000 cells, 2.3 times the planned 27,000. The processing
element alone takes about 32,000, because its four complex multipliers are built from eight
product-sum trees. The lane stays inside its size limit of 81,000 cells (1.5 times the locked
figure of 54,000), and the planned size is corrected to 61,000 cells per lane.

The processing element reads four samples per cycle. At two samples per cycle, the lower
read width that the requirements accept, every stage of a 960-point transform would take
twice its read cycles, about 2,560 cycles of reads and 2,650 in all, against the bound of
1,500 cycles. Four samples per cycle is therefore kept. The schedule and bank map are built
on two word reads per cycle, so the engine has no two-sample build, and the size of one was
not measured.

6.2 Top area
------------

The die follows from four lane columns, three channels, the edge strips and the spine, as
listed below for the estimated lane outline.

==========  ==================================  ==========
Direction   Parts (um)                          Size (um)
==========  ==================================  ==========
Width       10 + 4 x 151.8 + 3 x 11.5 + 10      661.7
Height      1.08 + 133.9 + 48 + 133.9 + 1.08    318.0
==========  ==================================  ==========

The channels are drawn 11.5 um wide, because placement can move a lane by up to one track
pitch and a channel must not exceed 12 um. The core stands four rows (1.08 um) inside the die
at the north and south edges. The top's 16,000 cells take about 2,700 um2 with
scan, about 9% of the 641.7 x 48 um spine, so the spine is sized by its wires. At its middle
it carries the crossbar ports of four lanes (4 x 90 signals), four stream inputs (4 x 35) and
four readout returns (4 x 36), about 640 signals, against 1,000 M4 and 750 M6 tracks across
48 um.

7. Cycle Budgets
================

7.1 Scatter
-----------

A crossbar word takes at most 8 cycles from the lane's output register to the grid write
without contention. The planned stages are listed below, counted from register to register.

=====  ================================================
Cycle  Register
=====  ================================================
0      Source lane ``xbar_tx`` output register
1      Top input queue register
2      Arbitration and select register
3      Transport register, first
4      Transport register, second
5      Destination lane ``xbar_rx`` input register
6      Grid SRAM write
=====  ================================================

The path takes 6 of its 8 cycles, which leaves 2 cycles for the floorplan.

7.2 Readout
-----------

The first grid word leaves at most 11 cycles after the cycle in which the request is high.
The planned stages are listed below.

=====  ================================================
Cycle  Register
=====  ================================================
1      Top ``ifft_req`` input register
2      Broadcast register, first
3      Broadcast register, second, to lane ``rdo_start``
4      Lane input register
5      SRAM address register
6      SRAM read
7      Lane ``rdo_data`` output register
8      Return register, first
9      Return register, second
10     Top ``grid_data`` output register
=====  ================================================

The path takes 10 of its 11 cycles. If the floorplan cannot hold it, the top prefetches the
first words of a complete symbol near the east edge. The counts of sections 7.1 and 7.2 are
planned register stages and have not yet been measured in simulation.

7.3 960-point transform
-----------------------

A 960-point transform completes within 1,500 cycles of its last sample accepted at the top's
port. The lane holds back the last samples of a block while its engine is busy (section 2.2),
so that sample passes the port only when the engine will be free, and the latency is the
input path from the port to the engine's start pulse and T(960). The budget is
listed below.

==============================================  ======
Part                                            Cycles
==============================================  ======
Top port register to engine start, assumed      12
Transform T(960), radices 5, 3, 4, 4, 4         1,387
Total                                           1,399
Margin to 1,500                                 101
==============================================  ======

The input path covers the stream pipeline of the top, the lane's input register and queue,
and the input writer's last write. It is an assumption of the reference model until the RTL
gives its figure. Sizes with a radix-2 stage take longer (864 points take 1,854 cycles), and
the 1,500-cycle bound applies to 960 points.

8. Grid Fill
============

8.1 Grid period
---------------

At 80 antenna-carrier streams of 28,000 symbols per second, a grid is read every

    G = 1,228.8 MHz / (80 x 28,000) = 548.6 cycles.

The readout of a symbol holds its grid buffer for about 522 cycles (request latency, 512
words and the last zero write). A buffer is therefore free for 2G - 522 = 575 cycles between
two readouts, and the last crossbar word of its next symbol must leave its lane at least 8
cycles before the next request. The lanes have a window of 567 cycles to map a symbol.

8.2 Lane schedule
-----------------

A block passes three resources of the lane in order. The stream delivers its header and N
samples, one beat per cycle, into the free transform buffer. The engine transforms it in
T(N) cycles. The mapper sends it to the crossbar in M cycles, where M = N while the mapper
sends one word per cycle (section 8.5 gives M where lanes share destinations). The block
holds its buffer from its first sample to its last mapped sample, so with two buffers block
j + 2 can start to fill only when block j has been mapped.

A block of more than 19 samples is held when its last 19 samples would come while the engine
is busy (section 2.2). It then starts B cycles after the done pulse of the block ahead. The
lane's first credit pulse after the hold comes in the fourth cycle after the done pulse, and
the top accepts a beat on that credit from the third cycle after the pulse (Quiltra-DFTP
Interface Specification, sections 3.1 and 10). The 3 beats held beyond the 16-beat queue
therefore pass the port in the seventh to ninth cycles after the done pulse, and the last of
them takes the model's 12-cycle input path to the engine start, so B = 9 + 12 = 21 cycles.
The input path is an assumption of the model (section 7.3). Blocks of 12 samples are not
held.

With the blocks numbered in stream order, E_j = t_(j-1) + T_(j-1) the cycle of the engine's
done pulse before block j and g the grant of the block's symbol, the earliest schedule
is

    h_j = max(l_(j-1) + 1, e_(j-2) - 1)                    header beat
    l_j = max(h_j + N_j, E_j + B - 1)  if block j is held
    l_j = h_j + N_j                    otherwise           last sample
    t_j = max(l_j + 1, E_j)                                engine start
    m_j = max(t_j + T_j, e_(j-1), g)                       mapper start
    e_j = m_j + M_j                                        buffer released

where block j is held when N_j > 19 and h_j + N_j - 19 < E_j. A lane keeps up with the
80-stream period when this schedule, repeated every symbol, has a period of at most G.

8.3 Block period of one size
----------------------------

A lane that repeats one size, and maps it at one word per cycle, has the block period

    P(N) = max(T'(N), N + 1, (2N + T(N)) / 2),

where T'(N) = T(N) + B for sizes above 19 points and T'(12) = T(12). The engine needs T(N)
per block and restarts B cycles after its done pulse if the next block is held. The stream
needs N + 1 beats, because the header takes a beat. Each buffer is held for 2N + T(N) cycles
per block, and the two buffers take turns, which gives the third term. The formula first
proposed, max(T(N), N, (2N + T(N)) / 2), misses the header beat and the restart gap. The
header beat changes no period, because T(N) exceeds N + 1 for every size. The restart gap
adds B cycles to every size whose engine term exceeds its buffer term. Resuming the credits B
cycles before the engine finishes, instead of after its done pulse, would remove the gap and
leave the bound of section 7.3 unchanged.

The formula holds for one size repeated and not for a mix. Block periods of different sizes
do not add, because a block holds its buffer for 2N + T(N) whatever the other buffer does.
With one 240-point and one 12-point user per symbol the two periods add to less than G, but
the two blocks alternate between the buffers, the 240-point block takes the same buffer in
every symbol and holds it for 2 x 240 + T(240) cycles, and the lane's period is that hold
time. The additive rule, in which a user of size N takes the share N / L(N) of a lane whose
limit for that size is L(N) = G N / P(N) samples per grid, is the same as
P(N_1) + ... + P(N_k) <= G, and it accepts such mixes. Section 8.5 gives a rule that holds.

8.4 Fill limits per size
------------------------

The table below gives, for each size, the stage radices, T(N) from the reference model, the
buffer hold 2N + T(N), the block period P(N), the lane's sustained rate N / P(N) in samples
per cycle, and the samples per grid period G N / P(N). The last two columns give the largest
number of blocks of the size that one lane can carry in every symbol within the 80-stream
period, and the samples that they map. The table was generated by ``doc/tables/fill_limits.py``
from ``model/dftp_model.py``.

===  ===========  ====  =======  ======  ===============  ==============  ===============  ================
N    Radices      T(N)  2N+T(N)  P(N)    Samples a cycle  Samples a grid  Blocks a symbol  Samples a symbol
===  ===========  ====  =======  ======  ===============  ==============  ===============  ================
12   3 4          57    81       57.0    0.211            115             9                108
24   3 2 4        95    143      116.0   0.207            113             4                96
36   3 3 4        102   174      123.0   0.293            160             4                144
48   3 4 4        109   205      130.0   0.369            202             4                192
60   5 3 4        119   239      140.0   0.429            235             3                180
72   3 3 2 4      190   334      211.0   0.341            187             2                144
96   3 2 4 4      216   408      237.0   0.405            222             2                192
108  3 3 3 4      223   439      244.0   0.443            242             2                216
120  5 3 2 4      248   488      269.0   0.446            244             2                240
144  3 3 4 4      256   544      277.0   0.520            285             1                144
180  5 3 3 4      298   658      329.0   0.547            300             1                180
192  3 4 4 4      296   680      340.0   0.565            309             1                192
216  3 3 3 2 4    485   917      506.0   0.427            234             1                216
240  5 3 4 4      348   828      414.0   0.580            318             1                240
288  3 3 2 4 4    587   1163     608.0   0.474            259             0                0
300  5 5 3 4      413   1013     506.5   0.592            324             1                300
324  3 3 3 3 4    620   1268     641.0   0.505            277             0                0
360  5 3 3 2 4    707   1427     728.0   0.495            271             0                0
384  3 2 4 4 4    715   1483     741.5   0.518            284             0                0
432  3 3 3 4 4    755   1619     809.5   0.534            292             0                0
480  5 3 2 4 4    867   1827     913.5   0.525            288             0                0
540  5 3 3 3 4    917   1997     998.5   0.541            296             0                0
576  3 3 4 4 4    923   2075     1037.5  0.555            304             0                0
600  5 5 3 2 4    1057  2257     1128.5  0.532            291             0                0
648  3 3 3 3 2 4  1476  2772     1497.0  0.433            237             0                0
720  5 3 3 4 4    1127  2567     1283.5  0.561            307             0                0
768  3 4 4 4 4    1131  2667     1333.5  0.576            315             0                0
864  3 3 3 2 4 4  1854  3582     1875.0  0.461            252             0                0
900  5 5 3 3 4    1382  3182     1591.0  0.566            310             0                0
960  5 3 4 4 4    1387  3307     1653.5  0.581            318             0                0
===  ===========  ====  =======  ======  ===============  ==============  ===============  ================

A single 960-point user in a lane maps 960 samples every 1,653.5 cycles, 0.581 samples per
cycle or 318 samples per grid period. The first estimate of 575 samples per lane and grid
counted only the mapper's word per cycle over the buffer's free time, and left out the
engine and the buffer rotation. A symbol that carries a 960-point user can be completed only
once every 1,653.5 cycles, which serves 80 x 548.6 / 1,653.5 = 26.5 streams. Every size up
to 240 points can be carried in every symbol of the 80-stream period, and of the larger
sizes only 300 points.

8.5 User mixes
--------------

Let a lane carry k blocks per symbol of sizes N_1 to N_k, with T_j = T(N_j), T'_j = T'(N_j),
mapping times M_j and T_min the smallest T_j, and let f be the largest ratio M_j / N_j of the
k blocks. The excess of block j is x_j = (1 + f) N_j - T_min, and only positive excesses
count. The lane keeps up with the 80-stream period when

    max(T'_1, M_1) + ... + max(T'_k, M_k) + (sum of the floor(k/2) largest excesses)
                      + (half the next largest excess, when k is odd)  <=  548.6.

A destination lane accepts one crossbar word per cycle. While no destination is offered more
than that, a lane maps one word per cycle and M_j = N_j. This holds for comb-1 users, which
spread their words over all eight destinations, and for comb-2 or comb-4 users of one spacing
while no more lanes share their destinations than there are destinations (D = 4 for comb 2,
D = 2 for comb 4). Every lane gets the grant of a freed buffer in the same cycle and starts to
map at once. When L > D lanes map comb-2 or comb-4 users of one spacing onto the same D
destinations in one symbol, the arbiters therefore share each destination among them, each
lane maps D / L words per cycle, and such a block has M_j = N_j x L / D. It holds its
transform buffer for that much longer. The rule does not cover a symbol in which users of
different comb spacings, comb 1 included, together offer a destination more than one word
per cycle.

With M_j = N_j for every block, the terms are T'_j and x_j = 2 N_j - T_min, because T(N) > N
for all sizes, and for one block the rule is P(N) <= 548.6. The rule follows from the
schedule of section 8.2, whose period is the weight per symbol of its heaviest cycle of
events. The engine's own chain weighs at most T'_1 + ... + T'_k, because a block starts at
most B cycles after the done pulse ahead of it unless the stream or a buffer delays it, and
the mapper's chain weighs M_1 + ... + M_k. Any other cycle climbs from the stream to the
engine at a block a and from the engine to the mapper at a block b, which may be a itself,
may run along the mapper's chain, and comes back to the stream through a buffer release,
which skips the block after the one released. Against max(T'_j, M_j) for each block such a
detour gains at most N_a + M_b - T_skip, where T_skip is the transform time of the skipped
block, and this is at most the larger of x_a and x_b. Every detour takes at least two blocks
of the cycle and no block takes part in two, so the gain is at most the largest excesses,
one for every two blocks. The stream chain weighs less than the engine's, because
T(N) > N + 1 for all sizes.

The rule is sufficient, not exact. ``fill_limits.py`` models blocks that map one word per
cycle. ``fill_limits.py --check-rule`` compares the rule with the schedule for every such
block sequence that the rule can accept, which is every sequence whose engine time fits the
period (4,415 with the present model), and fails if the rule accepts a sequence that the
schedule cannot sustain. ``fill_limits.py --mix`` gives the exact period of such a mix. Some
mixes are listed below as the script prints them.

=================  =======  ===========  ==========  ===========  ====
Blocks a symbol    Samples  Sum of P(N)  Rule bound  Lane period  Fits
=================  =======  ===========  ==========  ===========  ====
240 12             252      471.0        849.0       828.0        no
120 120            240      538.0        538.0       538.0        yes
144 144            288      554.0        586.0       554.0        no
60 60 60 60        240      560.0        562.0       560.0        no
12 12 12 12 12 12  72       342.0        342.0       342.0        yes
120 48             168      399.0        530.0       488.0        yes
60 48 36 24        168      509.0        535.0       509.0        yes
108 48 48          204      504.0        611.0       509.0        yes
120 60 12          192      466.0        680.5       568.0        no
144 48 12          204      464.0        714.5       592.0        no
480 24             504      1029.5       1869.0      1827.0       no
432 72             504      1020.5       1661.0      1619.0       no
288 216            504      1114.0       1205.0      1163.0       no
240 240 24         504      944.0        1431.5      1197.0       no
144 144 144 72     504      1042.0       1238.0      1098.0       no
=================  =======  ===========  ==========  ===========  ====

The words that a destination receives in one symbol do not bound the period. Eight lanes
that each carry a 120-point and a 48-point comb-2 user, with the starts of all sixteen users
on one residue modulo 8, send 336 words per symbol to each of four destinations, well inside
the 567-cycle window of section 8.1. Each lane maps at half a word per cycle, so M = 240 and
96, f = 2 and T_min = T(48) = 109, and the bound is 269 + 130 + (3 x 120 - 109) = 650
cycles. The mix does not keep the period, although as comb-1 users it passes the rule (530
cycles). Of the mixes above, only the six 12-point blocks pass the rule when all eight lanes
carry them as comb-2 users (342 cycles) or comb-4 users (351 cycles) on one set of
destinations. With at most four lanes on the destinations of comb-2 users, or two on those
of comb-4 users, the table applies as it stands.

8.6 Full occupancy
------------------

When every lane carries back-to-back blocks of one size and is not idle, the eight lanes map
8 N / P(N) samples per cycle, from 1.66 at N = 24 to 4.74 at N = 300 (4.64 at N = 960),
against the 4,096 / G = 7.47 subcarriers per cycle of 80 full grids. Within the 80-stream
period a lane maps at most 300 samples per symbol (one 300-point block), so at most 2,400 of
the 4,096 subcarriers of a grid can carry users at that rate. A grid with all its
subcarriers in use needs about 512 samples per lane and symbol. Lanes that map 504 samples
per symbol (the mixes of 504 samples above) have periods of 1,098 to 1,827 cycles, which
serves 24 to 40 streams, or 2,242 to 3,730 subcarriers per 1,000 cycles. The testbench's
workload run measures the readout rate with comb-1 users inside the rule of section 8.5, and
its full-occupancy figure is recorded only.

9. Reference Documents
======================

The following documents are cited.

1. "Efficient Memory Management Schemes for Memory-Based FFT Processor Design", chapter 3,
   conflict-free addressing of single-port memory banks.
2. "High Flexible Low Latency Memory-Based FFT Architecture", sections 3.1 and 3.4,
   memory-based DFT processor with one processing path and block floating point.
3. "ESL Verification and Synthesis Environment for Communication DSP", section 3, part A,
   multiplication by -j as a swap and a sign inversion.
