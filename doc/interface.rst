.. ----------------------------------------------------------------------------
.. interface.rst : ports, protocols and registers of Quiltra-DFTP
.. ----------------------------------------------------------------------------

=====================================
Quiltra-DFTP Interface Specification
=====================================

1. Overview
===========

Quiltra-DFTP takes up to eight user blocks of complex samples at a time, one on each of
eight symbol streams, transforms each block with a mixed-radix DFT, normalizes it to block
floating point and writes every output sample to its subcarrier in a 4,096-subcarrier grid.
The IFFT that follows requests each finished grid and receives it at eight subcarriers per
cycle. A register port on its own clock configures the user descriptors and twiddle tables.

Every port except the register port, the resets and the scan ports is synchronous to the
rising edge of ``clk``. A cycle in this document is one ``clk`` period.

2. Ports
========

2.1 Top level
-------------

The ports of ``dftp_top`` are listed in the table below.

========================  =====  ====  =========  ===============================================
Port                      Dir    Bits  Clock      Function
========================  =====  ====  =========  ===============================================
``clk``                   in     1     --         Core clock, 1,228.8 MHz
``rst_n``                 in     1     async      Core reset, active low
``reg_clk``               in     1     --         Register port clock, 100 MHz
``rst_reg_n``             in     1     async      Register port reset, active low
``sym_valid``             in     8     clk        Symbol stream l has a beat (bit l)
``sym_ready``             out    8     clk        Symbol stream l accepts a beat (bit l)
``sym_last``              in     8     clk        Beat ends a block (bit l)
``sym_data``              in     256   clk        Beat of stream l in bits 32l+31 to 32l
``ifft_req``              in     1     clk        Request for the next complete grid symbol
``grid_avail``            out    1     clk        A complete grid symbol can be requested
``grid_valid``            out    1     clk        ``grid_data`` holds a grid word
``grid_data``             out    256   clk        Subcarriers 8w to 8w+7 of grid word w
``reg_req``               in     1     reg_clk    Register access request
``reg_we``                in     1     reg_clk    Access is a write
``reg_addr``              in     12    reg_clk    Word address
``reg_wdata``             in     32    reg_clk    Write data
``reg_ack``               out    1     reg_clk    Access done
``reg_rdata``             out    32    reg_clk    Read data, valid while ``reg_ack`` is high
``scan_en``               in     1     --         Scan shift enable
``scan_mode``             in     1     --         Test mode: resets inactive, clock gates open
``scan_in``               in     8     --         Scan chain inputs
``scan_out``              out    8     --         Scan chain outputs
========================  =====  ====  =========  ===============================================

``scan_en`` and ``scan_mode`` must be low in functional operation.

2.2 Sample format
-----------------

A sample is 32 bits: the in-phase part I in bits 15 to 0 and the quadrature part Q in bits
31 to 16, each a 16-bit two's complement number. Grid words and twiddle table fields use the
same format.

3. Symbol Streams
=================

3.1 Handshake
-------------

Stream l transfers a beat in every cycle in which ``sym_valid[l]`` and ``sym_ready[l]`` are
both high. ``sym_ready[l]`` does not depend on ``sym_valid[l]`` in the same cycle. The source
must hold a beat and its ``sym_last`` stable while ``sym_valid`` is high and ``sym_ready`` is
low. The eight streams are independent.

The top forwards beats to a lane on credits, one for each entry of the lane's input queue
(section 10). Once the lane's grid has been cleared after a core reset, ``sym_ready[l]`` is
high in every cycle in which the top holds a credit for lane l. A credit that the lane returns
is held by the top from the third cycle after its ``sym_credit`` pulse, so ``sym_ready[l]``
rises at most 3 cycles after a credit returns to a stream that had none. ``sym_ready[l]``
therefore falls only in the cycle after a beat that took the last credit, or after a core
reset, and a source that pauses finds it still high. A beat accepted in cycle t is taken by a
lane whose queue is empty in cycle t + 5, its ``sym_credit`` pulse follows in cycle t + 6, and
the top holds the credit again from cycle t + 9. The 16 credits cover this round trip, so a
lane that takes every beat as it arrives never stops its stream.

3.2 Blocks
----------

A block is one header beat followed by the sample beats of one user, and the beat with
``sym_last`` high ends it. The header is laid out as follows.

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
2:0      descriptor  User descriptor 0 to 7 of this lane
3        slot_odd    Slot parity, adds the descriptor's hop offset when set
4        eos         End of symbol: this block is the lane's last of the symbol
5        empty       The block has no samples
31:6     --          Reserved, must be zero, ignored
=======  ==========  =========================================================

A block is transformed and mapped when its descriptor is enabled, its ``empty`` bit is clear
and it carries exactly N samples, where N is the descriptor's size. A header with ``empty``
set and ``sym_last`` high is a normal empty block. Any other block is discarded: its samples
are dropped, its ``eos`` bit still closes the symbol, and the lane's sticky ``BLOCK_ERROR``
bit is set. Discarded cases are a sample count other than N (shorter or longer, ``sym_last``
alone ends the block), a disabled descriptor, a size that is not one of the 30 supported
sizes, and an ``empty`` header followed by samples.

The descriptor is sampled once, when the lane takes the header, so every block uses either
the whole old or the whole new descriptor around a commit. A commit that has been
acknowledged on the register port before the header beat is offered at the top's port is
always seen by that block.

3.3 Symbols
-----------

Each lane's blocks belong to the current grid symbol until a header with ``eos`` set closes
the lane's part of it, after that block. A lane with no user in a symbol sends a single empty
header with ``eos`` set. A grid symbol is complete when all eight lanes have closed it and
every sample mapped into it has been written to the grid.

The grid has two symbol buffers, filled in turn. A lane maps a symbol only into a buffer that
is free, so a lane that runs a full symbol ahead of the readout stops, and its stream stops
through ``sym_ready``. Stream throughput, transform latency and the user mixes that fill a
grid in the 80-stream period are given in section 8.

3.4 Mapping
-----------

Output k (k = 0 to N-1) of a block that uses descriptor d goes to subcarrier

    s = (start + hop x slot_odd + comb x k) mod 4096

of the symbol being filled, with the sample value described in section 3.5. Subcarriers that
no block of the symbol writes are zero when read. When two users of one symbol write the same
subcarrier, a configuration error, the value read is that of one of the writers, and every
other subcarrier is unaffected.

3.5 Output value
----------------

Output k is the DFT value X[k] = sum over n of x[n] exp(-j 2 pi n k / N), computed in block
floating point and scaled so that its largest component fills the 16-bit range. The exact
arithmetic, including rounding, and the block exponent are defined in the Quiltra-DFTP Transform Engine Specification and by the reference model.

4. Grid Output
==============

``grid_avail`` is high while at least one complete symbol has not been read and no readout
is running. A cycle in which ``ifft_req`` and ``grid_avail`` are both high accepts a request.
``grid_avail`` is low in the next cycle, and the oldest complete symbol is read out. A cycle
in which ``ifft_req`` is high and ``grid_avail`` is low has no effect.

A readout sends 512 words in 512 consecutive cycles with ``grid_valid`` high. Word w (w = 0 to
511) holds subcarrier 8w + j in ``grid_data`` bits 32j+31 to 32j. The first word comes at most
11 cycles after the cycle of the accepted request. The read buffer is zero again, and free for
a new symbol, a few cycles after its last word. ``grid_avail`` can rise again in the cycle
after the last word.

5. Register Port
================

5.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``.

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. They must
   stay stable while ``reg_req`` is high.
2. The port performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid
   while ``reg_ack`` is high. It is zero at all other times, and during the acknowledge of a
   write.
3. The host drops ``reg_req``, and the port then drops ``reg_ack``.

A new access may start once ``reg_ack`` has been seen low. A broadcast write is acknowledged
when all eight lanes have performed it. With both clocks at the frequencies of section 2.1,
``reg_ack`` rises at most 7 ``reg_clk`` cycles after ``reg_req`` rises and falls at most 4
cycles after it falls, except for a twiddle write that waits for the engine (section 6.4) and
for an access that meets a reset (section 7).

5.2 Address map
---------------

Addresses are word addresses. Bit 11 selects the lane windows, bits 10 to 8 then select the
lane, and bits 7 to 0 the register in that lane.

=================  ======================================================
Address            Region
=================  ======================================================
0x000 to 0x0FF     Top registers
0x100 to 0x1FF     Lane broadcast window: a write at 0x100 + offset goes to
                   that offset in all eight lanes, a read returns zero
0x800 to 0xFFF     Lane l window at 0x800 + 0x100 x l
=================  ======================================================

Unlisted addresses read as zero and ignore writes.

6. Registers
============

6.1 Top registers
-----------------

The top registers are listed in the table below.

=======  ===============  ======  ================================================================
Address  Name             Access  Contents
=======  ===============  ======  ================================================================
0x000    ID               RO      0x44465450
0x001    PORT_STATUS      RO/W1C  Bit 0 ABORTED: an access was abandoned by a core reset (sticky)
0x002    GRID_STATUS      RO      Bits 1:0 buffer 0 state, bits 3:2 buffer 1 state, bit 4 all lanes ready
0x003    SYMBOL_COUNT     RO      Bits 15:0 grid symbols completed since the core reset
0x004    READOUT_COUNT    RO      Bits 15:0 readouts started since the core reset
=======  ===============  ======  ================================================================

Buffer states are 0 free, 1 filling, 2 complete and 3 reading. A free buffer becomes filling
as soon as all lanes are ready, before any lane maps into it. With no traffic, after power-up
and again once every symbol has been read, GRID_STATUS therefore reads 0x15. While the lanes
clear their grid after a core reset it reads 0x00. W1C bits are cleared by writing one.

6.2 Lane registers
------------------

Each lane window holds the registers below. Offsets are within the window.

======  ===============  ======  =================================================================
Offset  Name             Access  Contents
======  ===============  ======  =================================================================
0x00    LANE_STATUS      RO/W1C  Bit 0 READY (grid cleared), bit 1 BLOCK_ERROR (sticky, W1C),
                                 bit 2 ENGINE_BUSY
0x01    BLOCK_COUNT      RO      Bits 15:0 blocks transformed since the core reset
0x04    STAGE0           RW      Bits 9:0 size N, bits 13:12 comb code, bit 16 enable
0x05    STAGE1           RW      Bits 11:0 start, bits 27:16 hop offset
0x06    STAGE2           RW      Bits 7:0 twiddle base, bits 14:8 twiddle stride, bits 31:24 reserved
0x07    COMMIT           WO      Bits 2:0 descriptor d
0x10+   DESC             RO      Descriptor d word w at 0x10 + 4d + w (w = 0 to 2), as in STAGE0-2
0x30+   EXPONENT         RO      Bits 5:0 block exponent of the last block of descriptor d, at 0x30 + d
0x38    TW_ADDR          RW      Bits 7:0 word, bit 8 table (0 table A, 1 table B)
0x39    TW_DATA_LO       RW      Low 32 bits of the next twiddle word
0x3A    TW_DATA_HI       WO      Writes the twiddle word and steps TW_ADDR
======  ===============  ======  =================================================================

Unused bits read as zero. Write-only registers read as zero. ENGINE_BUSY is high from the
start of a transform until it completes, and BLOCK_COUNT counts the block when it completes.

6.3 Descriptors
---------------

A user descriptor holds the fields below. Writes go to the staging registers STAGE0 to STAGE2,
which read back as written. A write of d to COMMIT copies the staging registers into
descriptor d in one cycle, so a block never sees a half-written descriptor (section 3.2).

============  =====  ===================================================================
Field         Bits   Meaning
============  =====  ===================================================================
size          10     N, one of the 30 sizes 12 x 2^a x 3^b x 5^c up to 960
comb          2      Comb spacing: code 0 spacing 1, code 1 spacing 2, codes 2 and 3 spacing 4
enable        1      Blocks that name a disabled descriptor are discarded
start         12     Subcarrier of output 0
hop           12     Offset added in odd slots
twiddle base  8      First word of the descriptor's twiddle region
stride        7      N_b / N for a region of base size N_b
reserved      8      STAGE2 bits 31:24 read as zero and ignore writes
============  =====  ===================================================================

A core reset clears all descriptors to disabled and zero, and the staging registers to zero.

6.4 Twiddle tables
------------------

Each lane has two twiddle tables of 256 words of 64 bits. Table A word m holds W^m in bits 31
to 0 and W^2m in bits 63 to 32, table B word m holds W^3m and W^4m in the same way, where
W = exp(-j 2 pi / N_b) for the region's base size N_b. The quantization of the fields is
defined in the Quiltra-DFTP Transform Engine Specification. A region of base size N_b takes floor(N_b / 8) + 1
words from its base. A descriptor of size N uses a region whose N_b is a multiple of N, with
stride N_b / N. A core reset clears TW_ADDR and TW_DATA_LO.

The host writes a word by writing TW_ADDR once, then TW_DATA_LO and TW_DATA_HI for each word.
The write of TW_DATA_HI stores {TW_DATA_HI, TW_DATA_LO} at TW_ADDR and adds one to the word
field of TW_ADDR (255 wraps to 0, the table bit is kept). While the lane's transform engine
reads the tables, the store waits, and ``reg_ack`` rises only after it.

Configuration rule: the regions of one lane must lie inside 256 words and must not overlap a
region in use. Two size families of any base sizes fit (960 and 900 take 121 and 113 words),
as does any set of sizes that divide one base. The host assigns users to lanes by this rule.
The tables keep their contents through a core reset. A twiddle write that a core reset
aborts may have been stored in the lane that it addressed, or for a broadcast write in any
subset of the lanes, so after ABORTED the host writes TW_ADDR and the whole region again.

7. Resets
=========

7.1 Core reset
--------------

``rst_n`` is asynchronous at the pin and is synchronized to ``clk``. It must be held low for
at least four ``clk`` cycles. A core reset alone clears the lanes (descriptors, staging
registers, counters, EXPONENT registers and all transfers in progress), the crossbar, the
grid control, the core half of the register port and the register bus. Each lane then writes
zero to its whole grid. ``sym_ready`` and ``grid_avail`` fall within five cycles of the
falling edge of ``rst_n``, because the reset passes a synchronizer. ``sym_ready`` then stays
low until the clearing ends, at least 256 cycles after ``rst_n`` rises, and it rises at most
270 cycles after ``rst_n`` rises. ``grid_avail`` stays low until a new symbol is complete.

A readout in progress ends. ``grid_valid`` falls within five cycles of the falling edge of
``rst_n`` and stays low until a new symbol is read, and the symbol being read is lost.

The symbol sources are not reset. After a core reset each source must drop the symbol that
it had not finished, on all lanes, and restart every stream with the header of a new
symbol. The first beat that a stream accepts after a core reset is taken as a header.

A register access that the core half has taken and not yet acknowledged when the core reset
reaches it is completed by the register port as aborted. A read returns zero, and
PORT_STATUS.ABORTED is set. An aborted write has no effect that outlasts the reset, except
that an aborted twiddle write, unicast or broadcast, may have been stored in the lanes that
it addressed. This completion comes after the reset ends, so its ``reg_ack`` stays low while
the core is in reset. The access is never performed later, even for a reset shorter than a
``reg_clk`` period. A request that reaches the core half in the first two cycles of the
reset, or that starts while the core is in reset, waits and is performed after the reset. An
access that the core half has acknowledged before the reset reaches it completes normally,
with its read data and ABORTED clear, whatever the length of the reset. Its ``reg_ack`` can
rise while ``rst_n`` is still low.

7.2 Register port reset
-----------------------

``rst_reg_n`` is asynchronous at the pin and is synchronized to ``reg_clk``. It must be held
low for at least four ``reg_clk`` cycles. It clears only the register-clock half of the port,
including ABORTED. The host must drop ``reg_req`` while ``rst_reg_n`` is low and must treat
an interrupted access as unknown: it may or may not have been performed, and it is never
performed twice. A request held high through the reset is not taken as a new access until
``reg_req`` has been seen low. After the reset the port performs the next access that the host starts,
from the first cycle, as soon as the core half has finished any access that it was
performing.

8. Throughput and Latency
=========================

The readout delivers eight subcarriers in every cycle of a readout, 4,096 subcarriers in 512
cycles. With back-to-back requests a new grid can be read every 548 cycles or less, which
serves 80 antenna-carrier streams at 30 kHz spacing (28,000 symbols per second each,
2,240,000 grids per second in all, one every 548.6 cycles at 1,228.8 MHz), provided the
lanes fill a grid within that period.

A 960-point transform completes within 1,500 cycles of its last sample accepted at the top's
port. The fill limits per size, the transform times and the user mixes that fill a grid in
the 80-stream period are tabulated in the Quiltra-DFTP Block Specification, section Grid Fill.
The period that a mix keeps depends also on how many lanes map comb-2 or comb-4 users onto
the same grid partitions (subcarrier index modulo 8), because each partition takes one word
per cycle.

9. Contention and Ordering
==========================

Where requests meet on one address or resource, the outcome is as follows.

=====================================================  ==================================================
Case                                                   Outcome
=====================================================  ==================================================
Two users of one symbol map to one subcarrier          One of the two values is kept, order free
Several lanes write one grid partition in a cycle      Round-robin arbitration, every word is written
Commit and header on one descriptor                    Whole old or whole new descriptor (section 3.2)
Twiddle write while the engine reads the tables        The write waits, ``reg_ack`` follows the store
``ifft_req`` with ``grid_avail`` low                   Ignored
``ifft_req`` during a readout                          Ignored (``grid_avail`` is low)
Two complete symbols waiting                           The older is read first
Readout and crossbar write on one grid bank            Cannot occur: only free buffers are filled
Register access during a core reset                    Waits, or is aborted if in progress (section 7.1)
Access in the first cycle after a core reset           Performed
Access in the first cycle after a register reset       Performed once the core half is idle
Stream beat in the first cycle after a core reset      Not accepted (``sym_ready`` low until grid cleared)
``ifft_req`` in the first cycle after a core reset     Ignored (``grid_avail`` low)
=====================================================  ==================================================

10. Lane Interface
==================

The interface between the top and each ``dftp_lane`` partition is internal, but it is the
timing boundary of the hardened partition. Every lane port is registered inside the lane,
and every top endpoint of a lane port is a top register.

======================  ===  ====  =========================================================================
Port                    Dir  Bits  Function
======================  ===  ====  =========================================================================
``clk``                 in   1     Core clock
``rst_n``               in   1     Synchronized core reset from the top, active low
``sym_valid``           in   1     Stream beat from the top's stream pipeline
``sym_last``            in   1     Beat ends a block
``sym_data``            in   32    Beat data
``sym_credit``          out  1     Pulse: one beat of space freed in the lane's input queue
``xbar_tx_valid``       out  1     Crossbar word to send
``xbar_tx_dest``        out  3     Destination lane, subcarrier bits 2:0
``xbar_tx_word``        out  42    Bits 41:32 grid address (buffer, s[11:4], s[3]), bits 31:0 sample
``xbar_tx_credit``      in   1     Pulse: one word of space freed in the lane's crossbar queue at the top
``xbar_rx_valid``       in   1     Grid write into this lane
``xbar_rx_word``        in   42    Grid address and sample, as ``xbar_tx_word``
``cfg_req``             in   1     Pulse: register access for this lane
``cfg_we``              in   1     Access is a write
``cfg_addr``            in   8     Register offset in the lane window
``cfg_wdata``           in   32    Write data
``cfg_ack``             out  1     Pulse: access done
``cfg_rdata``           out  32    Read data, valid with ``cfg_ack``
``ctl_grant``           in   1     Pulse: map the next symbol into buffer ``ctl_grant_buffer``
``ctl_grant_buffer``    in   1     Grid symbol buffer granted
``ctl_eos``             out  1     Pulse: the lane's last crossbar word of the symbol has been sent
``ctl_ready``           out  1     The lane's grid clearing after reset has ended
``rdo_start``           in   1     Pulse: read out buffer ``rdo_buffer``
``rdo_buffer``          in   1     Grid symbol buffer to read
``rdo_valid``           out  1     ``rdo_data`` holds this lane's subcarrier of the current grid word
``rdo_data``            out  32    Sample of subcarrier 8w + l in word w
``rdo_done``            out  1     Pulse: readout and zeroing of the buffer have ended in this lane
``scan_en``             in   1     Scan shift enable
``scan_mode``           in   1     Test mode
``scan_in``             in   8     Scan chain inputs
``scan_out``            out  8     Scan chain outputs
======================  ===  ====  =========================================================================

Grid bank p of a lane holds symbol buffer p div 2, subcarriers with s[3] = p mod 2, at row
s[11:4]. A lane reads grid word w of buffer b from bank 2b + w[0] at row w[8:1], so each bank
is read in alternate cycles and the other cycle writes zero to the entry just read.

The stream and crossbar use credits. The top holds one credit for each entry of the lane's
input queue and forwards a beat only with a credit. The lane returns a credit when it takes
a beat from its queue. A credit returned when the lane takes beat b admits beat b + 16, so
the lane stops returning credits while the block it is writing will be transformed, has at
most 19 samples still to come, and a transform is running or waiting. It resumes with a
``sym_credit`` pulse in the fourth cycle after the done pulse of the transform ahead. The
hold takes effect a few cycles after the block ahead has ended, so the credits of the first
beats of a block that follows at once still return. The last sample of such a block
therefore passes the top's port only when the engine will be free for it. Blocks of 12
samples are shorter than the queue and are not held. The top raises ``sym_ready[l]`` only
while it holds a credit for lane l. The lane likewise holds one credit for each entry of its
queue in the crossbar. Both credit counts are zero after a core reset. The lane returns its
16 stream credits as pulses once its grid is cleared, and the top returns the 10 crossbar
credits as pulses after the reset.

A lane holds one symbol grant at a time. The top sends the next grant only after the lane's
``ctl_eos`` for the previous symbol has arrived. ``grid_valid`` is high when every lane's
``rdo_valid`` is high.
