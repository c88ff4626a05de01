.. ----------------------------------------------------------------------------
.. eco.rst : per-user gain, an ECO on the signed-off lane
.. ----------------------------------------------------------------------------

==================================
Quiltra-DFTP Per-User Gain ECO
==================================

1. Change
=========

Each lane multiplies its normalized output by a per-user linear gain of 8 bits. The gain is a
field of the user descriptor, written through the existing STAGE2 address and committed with
the rest of the descriptor. It sets the power of each user in the grid relative to the
others.

The change is made as an ECO on the signed-off lane partition ``dftp_lane``. The frozen RTL,
tests, scripts and documents stay as they are, and ``make`` still rebuilds the frozen design.
The RTL and document changes are patches in ``eco/``, which make applies to a copy of the
project (section 7). The layout change is a script on the routed lane database (section 8).
The ECO must keep the outline, pins and macro placement of the lane, move at most 3% of the
frozen lane's 69,323 cells (2,079 cells), and hold every target of the Quiltra-DFTP Block
Specification, including the scatter bound of 8 cycles and the readout bound of 11 cycles.
The lane is placed eight times in the top, and all eight instances carry the change.

2. Gain Field
=============

2.1 Register field
------------------

The gain takes the bits of STAGE2 and of descriptor word 2 that the frozen design reserves.
Its place in the lane registers is given below.

=======  ===========  =====  ======  ===========================================================
Offset   Register     Bits   Access  Contents
=======  ===========  =====  ======  ===========================================================
0x06     STAGE2       31:24  RW      ``gain`` of the staged descriptor
0x12+4d  DESC word 2  31:24  RO      ``gain`` of descriptor d, as committed
=======  ===========  =====  ======  ===========================================================

The field is staged in STAGE2 like the twiddle base and stride, and a write of d to COMMIT
copies it into descriptor d in the same cycle as every other field. Both registers read back
the field as written. The other bits of STAGE2 and descriptor word 2 are unchanged, and bits
23:15 still read as zero.

2.2 Encoding
------------

The field holds a two's complement code c from -128 to 127, read as an offset from unity. The
gain factor is G = 128 + c, from 0 to 255, and the applied gain is G / 128. G is the code with
its top bit inverted, read as an unsigned number. Examples of codes are listed below.

======  ===  ==========  ===========
Code    G    Gain        Gain (dB)
======  ===  ==========  ===========
0x7F    255  1.9921875   +5.99
0x40    192  1.5         +3.52
0x01    129  1.0078125   +0.068
0x00    128  1           0
0xFF    127  0.9921875   -0.068
0xC0    64   0.5         -6.02
0x81    1    0.0078125   -42.1
0x80    0    0           muted
======  ===  ==========  ===========

A code step changes the gain by 1/128, which is 0.068 dB at unity.

2.3 Reset value and compatibility
---------------------------------

A core reset clears the staged gain and the gain of every descriptor to 0x00, which is unity.
A register port reset does not change them.

Compatibility rule: a host that writes zero to STAGE2 bits 31:24, or never writes STAGE2
after a core reset, gets exactly the output of the frozen design, bit for bit. With code 0x00
the gain factor is 128, and (128x + 64) >> 7 = x for every 16-bit x, so no output is rounded
or saturated. Such a host also reads zero from bits 31:24 of STAGE2 and of every descriptor
word 2, as it did before.

The frozen Interface Specification says that these bits read as zero and ignore writes, but
unlike the reserved bits of a block header it does not require them to be written as zero. A
host that wrote other values there gets the gain of that code, and code 0x80 mutes the user.
Such a host must be changed to write zero, or the gain that it intends. The encoding cannot
avoid this, because every code has to mean some gain.

The staging registers keep their values between commits. A host that sets a gain for one
descriptor must therefore write STAGE2 again before it commits a descriptor that needs a
different gain, as it already must for the twiddle base and stride.

3. Output Value
===============

3.1 Arithmetic
--------------

The gain is applied after the final block floating-point shift, to the in-phase part I and the
quadrature part Q separately. For a normalized component x and gain factor G the output
component is

    y = saturate((x x G + 64) >> 7)

where the shift is arithmetic, so a result halfway between two integers is rounded up
(towards plus infinity), and saturation limits y to -32,768 to 32,767. The grid, and the
readout, hold y in place of x. The block exponent in the EXPONENT registers is that of the
transform and does not include the gain.

The final shift leaves the largest component of a block between 16,384 and 32,767 in
magnitude, so codes 0x01 to 0x7F saturate the largest outputs of nearly every block. With
code 0x7F, components x from -16,448 to 16,447 are not saturated, and at code 0x40 (+3.5 dB)
two thirds of the range of a block's peak saturate. A power offset between users is
therefore set by attenuating the other users (codes 0x81 to 0xFF), and codes above unity
are meant for blocks known to stay below full scale.

3.2 Worked examples
-------------------

The values below follow exactly from the formula, and the reference model must give them.

========  ======  ===  ==========  ============  ========  ==========================
x         Code    G    x G + 64    Shifted       y         Note
========  ======  ===  ==========  ============  ========  ==========================
32,767    0x80    0    64          0             0         Muted
-32,768   0x80    0    64          0             0         Muted
32,767    0x00    128  4,194,240   32,767        32,767    Unity, x unchanged
-32,768   0x00    128  -4,194,240  -32,768       -32,768   Unity, x unchanged
32,767    0x7F    255  8,355,649   65,278        32,767    Saturated
-32,768   0x7F    255  -8,355,776  -65,280       -32,768   Saturated
16,447    0x7F    255  4,194,049   32,766        32,766    Largest unsaturated
16,448    0x7F    255  4,194,304   32,768        32,767    Smallest saturated
10,000    0x7F    255  2,550,064   19,922        19,922
1         0xC0    64   128         1             1         Tie 0.5 rounds up
-1        0xC0    64   0           0             0         Tie -0.5 rounds up
-3        0xC0    64   -128        -1            -1        Tie -1.5 rounds up
========  ======  ===  ==========  ============  ========  ==========================

4. Descriptor Sampling
======================

The gain is sampled with the rest of the descriptor, when the lane takes the block's header.
A commit during traffic therefore gives every block either the whole old or the whole new
descriptor, gain included, and the outcome of a commit and a header on one descriptor is that
of the Interface Specification, section Contention and Ordering.

The gain travels the path of the other fields. The header's descriptor selects its gain into
the buffer's context at the claim, in the same cycle as size, comb and start. The mapper reads
the context of the buffer named by the head token and holds the gain from the start of the
block, as it does the final shift, the subcarrier of output 0 and the comb step. The output
pipeline takes the block's gain when the block's first output enters the shift stage, so the
last outputs of the previous block, still in the pipeline, keep their own gain. Blocks have
at least 12 outputs, so the held gain is never replaced before the first output takes it.

5. Lane Implementation
======================

5.1 Output pipeline and latency
-------------------------------

The frozen mapper left one stage free between the final shift and the crossbar output
register ``tx_word``. The ECO fills it with the product register, which replaces the register
``scaled``, and puts the carry-propagate add, the halving and the saturation at the input of
``tx_word``. The stages, counted from the cycle in which the mapper issues a buffer read, are
listed below.

=====  ======================  ===================================  ===================================
Cycle  Register                Frozen design                        ECO
=====  ======================  ===================================  ===================================
0      (read issue)            Bank address and enable              Unchanged
1      ``data_*``              SRAM output, half select registered  Unchanged
2      ``sample``              Sample of the addressed half         Unchanged
3      ``shifted``             Final normalization shift            Unchanged, and the block's gain
                                                                    taken with its first output
4      ``scaled``, product     Copy of ``shifted``                  x G + 64 for I and Q, in
                                                                    carry-save form
5      ``tx_word``             Crossbar word                        Add, halving, saturation,
                                                                    crossbar word
=====  ======================  ===================================  ===================================

The crossbar word leaves in the same cycle as before, so the mapper's latency, the scatter
bound of 8 cycles, the readout bound of 11 cycles and the transform bound of 1,500 cycles do
not move. The valid, end-of-symbol and first-output flags of stage 4 keep their registers.

In the product stage each component x is multiplied by G as eight partial products, one for
each bit of G, whose sign bits are inverted. A constant row subtracts the weight of those sign
bits and adds the rounding half (64). Four levels of 3:2 carry-save adders reduce the nine
rows to two, which are 24 bits wide. Bits 5:0 of the two rows affect the result only through
their carry into bit 6, so the product register holds bits 23:6 of both rows and that carry,
37 bits for each component. In the second stage one 18-bit add, with that carry as its carry
in, gives (x G + 64) >> 6. Its bits 17:1 are the rounded 17-bit result, which is limited to
16 bits.

The multiply takes two stages. One stage cannot hold it, because in run G1 the partial
products, the carry-save levels and the 24-bit add alone took 745 ps of the 772 ps that a
cycle leaves after uncertainty and setup, before any rounding or saturation. The lane closed at +0.4 ps
setup at SS, with its critical paths in the processing element. The ECO's new paths begin
and end at the mapper's own registers, so none of them crosses those cones, and the split is
chosen so that each stage holds at most one carry-propagate adder. With the whole product
added in the first stage and the increment and saturation in the second, the product path
was the lane's worst path after synthesis, at +26.6 ps (run G1). Keeping the product in
carry-save form moves that adder to the second stage and leaves +255.0 ps in the first stage
and +131.4 ps in the second (run G2, section 9). The only frozen registers whose input logic
changes are ``tx_word[31:0]``, which took ``scaled`` through the load enable and now take the
add and the saturation select as well.

5.2 Registers added
-------------------

The registers that the ECO adds are listed below. None adds a clock gate. Each joins the gate
or the load enable of the registers beside it. The product registers are named for the
component c (0 for I, 1 for Q).

===================================  ============================  =====  ===================  ==============
Register                             Module                        Flops  Clock or enable      Reset
===================================  ============================  =====  ===================  ==============
``stage_gain``                       ``dftp_lane_registers``       8      STAGE2 write gate    Synchronous, 0
``g_descriptor[d].gain``             ``dftp_lane_registers``       64     Commit gate of d     Synchronous, 0
``g_context[b].gain``                ``dftp_lane_buffer_control``  16     Claim gate of b      None
``block_gain``                       ``dftp_lane_mapper``          8      Block start          None
``shifted_gain``                     ``dftp_lane_mapper``          8      First output         None
``g_gain[c].product_sum``            ``dftp_lane_mapper``          36     Every cycle          None
``g_gain[c].product_carry``          ``dftp_lane_mapper``          36     Every cycle          None
``g_gain[c].low_carry``              ``dftp_lane_mapper``          2      Every cycle          None
===================================  ============================  =====  ===================  ==============

The ECO adds 178 flops and removes the 32 flops of ``scaled``, 146 more in all. The staged and
committed gains reset with the registers beside them. The context, mapper and product
registers have no reset, like the registers beside them, because each is loaded before it is
used. All are plain flops, which the scan stage turns into scan flops like every other.

5.3 Register read path
----------------------

Bits 31:24 of the read word took only TW_DATA_LO in the frozen design. They now also take
``stage_gain`` when STAGE2 is selected and the gain of descriptor d when its word 2 is
selected, nine more terms of the registered one-hot read select. The select registers, the
read data register ``cfg_rdata`` and the read latency are unchanged.

6. Verification
===============

The reference model applies the gain of section 3 after the final shift. The testbench's
copy of each committed descriptor holds the gain, and its expected grid holds y. The cases
below are needed beyond the frozen runs.

======================================================  =========================================
Case                                                    Expected
======================================================  =========================================
Every frozen run with gain 0x00                         Output of the frozen design
Codes 0x80, 0x00 and 0x7F on full-scale blocks          Section 3.2
Ties of both signs                                      Rounded up
Gain read back from STAGE2 and DESC word 2              As written, zero after a core reset
Commit of a new gain during traffic                     Whole old or whole new gain per block
Back-to-back blocks of different gains                  Each output has its own block's gain
======================================================  =========================================

The last case needs a block that the mapper starts in the cycle after the previous block's
last read, so that outputs of both blocks are in the pipeline at once.

7. Sources of the ECO
=====================

The ECO's sources are the project's tracked files with the patches of ``eco/`` applied.
``make eco-source`` copies the tracked files into ``build/eco/src`` and applies every
``eco/*.patch`` in name order with ``patch -p1``, without fuzz. A patch that does not apply
stops the make with an error. The patches are listed below.

===========================  ===========================================================
Patch                        Contents
===========================  ===========================================================
``01_gain_rtl.patch``        RTL of the lane, the lane unit test, and the edits of the
                             Interface Specification, Block Specification and
                             Integration Notes
``02_gain_bench.patch``      Reference model, test vectors and top-level testbench
===========================  ===========================================================

The RTL patch is made with ``diff -ruN`` between the frozen tree and an edited copy, as its
first line says. ``make eco-unit``, ``make eco-lint`` and ``make eco-synth`` run the lane unit
test, Verilator lint and the lane synthesis on the patched copy, and ``make eco-paths`` reports
the new paths and their cones on the synthesized lane.

The lane unit test commits gain codes 0x7F and 0xC0 for the two descriptors that it maps and
0xA5 for a disabled one, and checks every crossbar word and the read-back of the field. Its
block after the core reset is committed with code 0x00 and gives the frozen design's words.

8. Physical ECO Plan
====================

The patched RTL is synthesized with the lane's own synthesis settings. The registers whose
input logic is new or changed are the flops of section 5.2, ``tx_word[31:0]`` and
``cfg_rdata[31:24]``, and the 32 flops of ``scaled`` are removed. The fan-in cones of those
registers are taken from the new netlist into the routed lane database, and the gates of the
frozen cones that no longer drive anything are removed. The new cells are placed in free area
beside the cells that they connect to, the multiplier beside the mapper's output path and the
descriptor gains beside the descriptor registers, with every unchanged cell locked, and then
legalized. The gated new flops join their existing gated clock nets, and the 90 ungated ones
in the mapper get four leaf buffers of their own under the mapper's branch of the tree, placed
among them. Every new flop joins the scan chains. The new
paths from ``cfg_wdata`` into ``stage_gain`` and from ``stage_gain`` into the descriptor gains
are as short as those of the fields beside them and need the same hold margin at FF. The
changed nets are routed incrementally, the rows are filled again, and the views are written
as for the frozen lane. At most 2,079 frozen cells may move, and the outline, the pins and the
macro placement do not change. The one lane database serves all eight instances of the top.

9. Results
==========

The patched lane was synthesized with the lane's own settings (``make eco-synth``, 2 threads),
and its new paths were timed at SS 0.63 V 100 C with ideal clocks and without wires
(``make eco-paths``, OpenSTA with the lane's functional constraints). Run G1 holds the first
split of the multiply (section 5.1) and run G2 the split of the patch. The frozen lane's
synthesized netlist was timed by the same script. The figures are listed below.

=============================================  ==========  ==========  ==========
Figure                                         Frozen      G1          G2
=============================================  ==========  ==========  ==========
Cells                                          63,704      65,138      65,524
Flops                                          9,582       9,690       9,728
Clock gates                                    35          35          35
Cell area (um2)                                14,042.3    14,226.5    14,268.4
Gates in the cones of the changed registers    196         1,960       1,742
Area of those gates (um2)                      15.6        212.4       191.9
Worst setup slack into the product (ps)        +707.3      +26.6       +255.0
Worst setup slack into ``tx_word[31:0]`` (ps)  +575.9      +124.5      +131.4
Worst setup slack into the gain flops (ps)     --          +381.6      +415.6
Worst setup slack into ``cfg_rdata[31:24]``    +516.2      +496.9      +498.8
Worst setup slack of the lane (ps)             +17.6       +26.6       +86.0
=============================================  ==========  ==========  ==========

The product column of the frozen lane is the register ``scaled``. The cones run from register
to register and include gates that the frozen lane already has, such as the mapper's block
start decode and the input writer's descriptor select, so they bound the new gates from
above. Against the frozen cones, run G2 adds about 1,550 gates and 146 flops, about 2.4% of
the frozen lane's 69,323 cells, and about 220 um2 of cell area. Cells outside the cones differ
as well, because ABC maps the whole flattened lane again, which also moves the lane's worst
slack in the processing element. The physical ECO takes only the cones. All figures are from
synthesis without wires, and so are estimates until the physical ECO and its sign-off replace
them.

The checks run on the patched copy are listed below.

==================================================  ===========================================
Check                                               Result
==================================================  ===========================================
Lane unit test (``make eco-unit``)                  2,566 checks, 0 errors
Verilator lint, all warnings (``make eco-lint``)     Clean with the frozen lane's waivers
Four-state reset simulation                         Pass, no control output unknown
Latency simulation                                  Every figure equal to the frozen design's
==================================================  ===========================================

The physical results come from the routed ECO lane of run L20 and the top's ECO T26 on the
frozen top's wires, both signed off in the ECO configuration (runs S39 to S42, records in
``runs/``). They are listed below.

==================================================  ===========================================
Figure                                              Result
==================================================  ===========================================
Frozen lane cells moved (limit 2,079)               2
Frozen lane cells resized, removed, added           284, 165, 2,587
Outline, pins, macros, clock tree (frozen check)    Unchanged, except the listed gain leaves
Lane setup at SS, hold at FF                        -14.8 ps, +3.5 ps
Top setup at SS, hold at FF                         +2.0 ps, +5.9 ps
Flat setup at SS, hold at FF                        -14.8 ps, +1.6 ps
Lane utilization, SLVT share                        59.0%, 7.3%
Scatter and 960-point transform latency             5 cycles, 1,405 cycles
Lane power at TT on the workload                    84.2 mW
==================================================  ===========================================

The setup miss is the carry-propagate add of the carry-save product into ``tx_word``, with
its rounding and saturation, 708 ps of logic behind leaf buffers that are 10 to 12 ps
slower than the frozen leaves that capture ``tx_word``. Synthesis without wires gave it
+131.4 ps. The product stage has only +1.6 ps, so no clock move closes it, and a pipeline
stage inside the add is needed.
