.. ----------------------------------------------------------------------------
.. transform.rst : lane transform engine and processing element
.. ----------------------------------------------------------------------------

============================================
Quiltra-DFTP Transform Engine Specification
============================================

1. Design
=========

Each lane transforms a block in place in one of its two buffers of four 128x64 banks. The
engine runs the stages of the block's size one after the other. Every stage reads the
words of the buffer, passes them through the bank permutation to the processing element,
which computes one radix-2, 3, 4 or 5 butterfly per cycle with its twiddle products and
block floating-point shift, and writes the results back to the words they came from. The
buffer then holds the DFT in digit-reversed order, and the mapper reads it in ascending
output index.

2. Stage Schedule
=================

2.1 Stage order
---------------

A transform of size N = 12 x 2^a x 3^b x 5^c is computed by decimation in frequency in S
stages of radix r_1 to r_S. The radix-5 stages come first, then the radix-3 stages, then one
radix-2 stage when a is odd, then the radix-4 stages, and the last stage is always radix 4.
This order places an even radix next to the last stage whenever N/4 is even, which the bank
map of section 3 requires.

Sample n of the block is written with the digits n_1 to n_S, where

    n = n_1 W_1 + n_2 W_2 + ... + n_S W_S,    W_s = N / (r_1 r_2 ... r_s),    W_S = 1.

Stage s combines the r_s samples that differ only in digit s. Output leg k (k = 0 to
r_s - 1) of a butterfly replaces leg k in place and, in every stage but the last, is
multiplied by W_N^(k a) with W_N = exp(-j 2 pi / N) and

    a = G_s x (n mod W_s),    G_s = r_1 r_2 ... r_(s-1),

where n is the sample index of leg 0. After the last stage, X[k] for
k = k_1 + r_1 k_2 + r_1 r_2 k_3 + ... is held at the sample with digits n_s = k_s.

Word w holds samples 2w (bits 31:0) and 2w+1 (bits 63:32). Its digits are n_1 to n_(S-1)
and e = n_S div 2, and the slot is n_S mod 2. In the last stage the two words of one
butterfly are (x, e = 0) and (x, e = 1). In every earlier stage a group of r_s words with
equal digits except n_s holds two sibling butterflies, slot 0 and slot 1, which are
processed one after the other.

The stage order, the read cycles R_s of each stage and the transform time T(N) (section 5)
of every size are listed in the table below.

======  =======================  =======================  =====
Size N  Radices (stage 1 first)  Read cycles R per stage  T(N)
======  =======================  =======================  =====
12      3 4                      4 3                      57
24      3 2 4                    8 12 6                   95
36      3 3 4                    12 12 9                  102
48      3 4 4                    16 12 12                 109
60      5 3 4                    15 20 15                 119
72      3 3 2 4                  24 24 36 18              190
96      3 2 4 4                  32 48 24 24              216
108     3 3 3 4                  36 36 36 27              223
120     5 3 2 4                  30 40 60 30              248
144     3 3 4 4                  48 48 36 36              256
180     5 3 3 4                  45 60 60 45              298
192     3 4 4 4                  64 48 48 48              296
216     3 3 3 2 4                72 72 72 108 54          485
240     5 3 4 4                  60 80 60 60              348
288     3 3 2 4 4                96 96 144 72 72          587
300     5 5 3 4                  75 75 100 75             413
324     3 3 3 3 4                108 108 108 108 81       620
360     5 3 3 2 4                90 120 120 180 90        707
384     3 2 4 4 4                128 192 96 96 96         715
432     3 3 3 4 4                144 144 144 108 108      755
480     5 3 2 4 4                120 160 240 120 120      867
540     5 3 3 3 4                135 180 180 180 135      917
576     3 3 4 4 4                192 192 144 144 144      923
600     5 5 3 2 4                150 150 200 300 150      1,057
648     3 3 3 3 2 4              216 216 216 216 324 162  1,476
720     5 3 3 4 4                180 240 240 180 180      1,127
768     3 4 4 4 4                256 192 192 192 192      1,131
864     3 3 3 2 4 4              288 288 288 432 216 216  1,854
900     5 5 3 3 4                225 225 300 300 225      1,382
960     5 3 4 4 4                240 320 240 240 240      1,387
======  =======================  =======================  =====

2.2 Bank pairs and write-back
-----------------------------

The four banks of a buffer form two pairs, banks 0 and 1 (pair 0) and banks 2 and 3
(pair 1). Cycles are counted from the first read of the stage, c = 0, on the bank pins.
Three rules make every stage conflict-free:

1. Every word read in cycle c is in pair c mod 2, and two words read in one cycle are in
   different banks of that pair.
2. Every word is written back exactly D_s cycles after it was read, to the same bank and
   address, with both of its samples.
3. D_s is odd.

A write in cycle c therefore goes to pair (c - D_s) mod 2, which is never the pair read in
that cycle, and the two writes of a cycle go to the two banks of one pair. The write-back
latency is the smallest odd number of at least

    PE_LATENCY + 9    in stages 1 to S-1,
    PE_LATENCY + 7    in the last stage,

which is 19 and 17 cycles with the PE latency of 10 cycles (section 8.2).

2.3 Group order
---------------

The groups of a stage are visited in the reflected mixed-radix Gray order of the word
digits other than n_s, with n_(S-1) changing fastest. Every step of this walk changes one
digit by one, so the digit-sum parity P(x) of the walk position x alternates from step to
step, starting at 0. Each position x holds the two groups e = 0 and e = 1. In the last
stage the walk runs over all word digits n_1 to n_(S-1).

The legs are read in the cycles given in the table below. Group g = 2j + e of a radix-2, 3
or 4 stage uses cycles 2g and 2g+1, position j of a radix-5 stage uses cycles 5j to 5j+4,
and position j of the last stage uses cycle j. Legs l with l mod 2 equal to P(x) are in
pair 0 and the other legs in pair 1 (section 3).

=========  =====  ==========================================  =====================
Stage      Cycle  Words read                                  Butterfly at the PE
=========  =====  ==========================================  =====================
Radix 2-4  2g     group (x, e): legs l with l mod 2 = P(x)    slot 0 at 2g+6
Radix 2-4  2g+1   group (x, e): the other legs                slot 1 at 2g+7
Radix 5    5j     (x, 0): legs 0 and 2                        (x, 0) slot 0 at 5j+6
Radix 5    5j+1   (x, 0): legs 1 and 3                        (x, 0) slot 1 at 5j+7
Radix 5    5j+2   (x, 0): leg 4 and (x, 1): leg 4             (x, 1) slot 0 at 5j+8
Radix 5    5j+3   (x, 1): legs 1 and 3                        (x, 1) slot 1 at 5j+9
Radix 5    5j+4   (x, 1): legs 0 and 2                        none at 5j+10
Last       j      (x, 0) and (x, 1)                           one at j+4
=========  =====  ==========================================  =====================

A radix-2 stage reads one word per cycle, a radix-3 stage one or two, and every other stage
two. The processing element (PE) takes one butterfly per cycle and is idle one cycle in
five in a radix-5 stage. A stage takes R_s read cycles: N/2 for radix 2, N/3 for radix 3
and N/4 for radix 4 and 5.

2.4 Pipeline
------------

The timing of one word and its butterfly is given in the table below, relative to the
cycle c in which the read address is on the bank pins and the cycle p in which the
butterfly is at the PE inputs.

==================  ===================================================
Cycle               Event
==================  ===================================================
c - 3               Sequencer emits the read (walk position, legs, e)
c - 2               Word index added (base plus leg offset)
c - 1               Bank decode into the registered bank ports
c                   Address on the bank pins
c + 1               SRAM output
c + 2               SRAM output registered, bank to leg permutation
c + 3               Word in the group buffer
p - 1               Slot multiplexer into the PE input register
p                   Butterfly at the PE inputs
p + 3               Twiddle address on the table pins (stages 1 to S-1)
p + 5               Registered twiddle words at the PE inputs
p + PE_LATENCY      PE outputs
p + PE_LATENCY + 1  Result in the output buffer
c + D_s - 1         Write data register loaded from the output buffer
c + D_s             Write on the bank pins
==================  ===================================================

Two group buffers and two output buffers, selected by e (by P(x) in the last stage), hold
the words of consecutive groups. The schedule above writes a buffer entry only after its
last use.

The engine assumes that its registered bank and twiddle ports reach the SRAM pins through
one multiplexer without a register, and that the read data comes straight from the SRAM
outputs. A register on either side of the lane's multiplexer changes the write-back
latency and the cycle counts.

2.5 Stage drain
---------------

The shift of stage s + 1 depends on the largest output of stage s, so stage s + 1 starts
only when stage s has written its last word and its shift is known. The PE peak includes an
output 6 cycles after it, and the shift selection takes 2 cycles more, so the shift of the
next stage is registered PE_LATENCY + 9 cycles after the last butterfly. The last
butterfly follows the last read by k_s = 5 cycles in a radix-5 stage and 6 in a radix-2, 3
or 4 stage. The first butterfly follows the first read by lead = 6 cycles, or 4 in the last
stage. The first read of stage s + 1 is therefore

    c_(s+1) = c_s + R_s + max(D_s, k_s + PE_LATENCY + 8 - lead_(s+1)).

With PE_LATENCY = 10 the gap is 19 cycles, except 20 cycles from a radix-2, 3 or 4 stage to
the last stage. The PE peak is cleared with the first butterfly of every stage.

3. Buffer Bank Map
==================

Word w of the buffer is stored in bank 2p + b at address w div 4, where

    p = (n_1 + n_2 + ... + n_(S-1)) mod 2
    b = (e + (n_1 div 2) + (n_2 div 2) + ... + (n_(S-1) div 2)) mod 2.

The two words of a last-stage butterfly differ only in e, so they are in the same pair and
in different banks. In a group of an earlier stage, legs of equal parity are in the same
pair, and legs l and l + 2 are in different banks of it. The radix-5 leg 4 is in the bank
of leg 0, and the leg 4 words of (x, 0) and (x, 1) differ in e.

The four words 4j to 4j+3 share one address and fill the four banks. They differ in e and
in the lowest bit of n_(S-1), which flips p when r_(S-1) is even. When N/4 is odd every
radix before the last is odd and p equals (w div 2) mod 2. A buffer of N samples uses
addresses 0 to ceil(N/8) - 1 (0 to 119 for N = 960, 0 to 112 for N = 900).

The map of the 12-point transform (radices 3 and 4) is shown below as an example.

======  ===  ===  ====  =======
Word    n_1  e    Bank  Address
======  ===  ===  ====  =======
0       0    0    0     0
1       0    1    1     0
2       1    0    2     0
3       1    1    3     0
4       2    0    1     1
5       2    1    0     1
======  ===  ===  ====  =======

The input writer stores consecutive words in this map (dftp_lane_slot_address), and the
mapper reads output k from the location of section 2.1 (dftp_lane_output_address).

4. Twiddle Addressing
=====================

Every butterfly of stages 1 to S-1 reads one word of each table, in cycle p + 3, at one
address. With the exponent a of section 2.1 (a < N/2), the region base B, the stride
t = N_b / N and Q = N_b / 4, the address is formed as follows.

    q     = a div (N/4)                        quadrant, 0 or 1
    i     = t x (a mod (N/4))                  0 <= i < Q
    fold  = 1 when 2i > Q
    word  = Q - i when fold = 1, i otherwise   0 <= word <= floor(N_b / 8)
    address = (B + word) mod 256

The PE forms leg k's twiddle from field k of the word pair as described in section 6.2.
Radix-2 and radix-3 stages use only table A, and the last stage reads no table.

The sequencer keeps a for the walk position by adding the digit steps of the stage. The
step of digit u in stage s is N / (r_s r_(s+1) ... r_u), which is W_u in stage 1 and is
multiplied by r_s when stage s ends, so no divider is needed. Slot and e add
(2e + slot) x G_s. The address then takes five register stages: quadrant reduction, two
for the multiplication by t, fold, and base addition. Q passes the same multiplier once,
in the cycles after ``start``.

``twiddle_busy`` is high from the cycle after ``start`` until the first read of the last
stage, and the first table read comes 17 cycles after ``start``. A host write that the
lane grants while ``twiddle_busy`` is low therefore reaches the table before the engine
reads it.

5. Cycle Counts
===============

A transform takes

    T(N) = F + sum over s < S of (R_s + gap_s) + R_S + max(D_S, PE_LATENCY + 12)

cycles from the ``start`` pulse (cycle 0) to the ``done`` pulse, where F = 8 is the time
from ``start`` to the first read and gap_s is the stage gap of section 2.5. ``done`` comes
when the last write is in the SRAM and the final shift of section 6.6 is registered,
whichever is later. With PE_LATENCY = 10 a 960-point transform takes
8 + 1280 + 3 x 19 + 20 + 22 = 1,387 cycles, and each further cycle of PE latency adds
about five cycles. T(N) of every size is listed in section 2.1.

The 1,500-cycle bound from the last sample at the top's port leaves 113 cycles for the
stream pipeline and the input writer. Sizes with a radix-2 stage take longer than 960
points: 864 points take 1,854 cycles and 648 points 1,476 cycles, because a radix-2
stage moves two samples per cycle.

6. Arithmetic
=============

The transform is computed in block floating point. Every stage scales its butterfly
outputs by a power of two chosen from the largest component written by the previous stage,
so that no output can leave the 16-bit range, and the mapper applies one final left shift.
The rules below are exact. The reference model (``model/dftp_arith.py``) implements them
bit for bit and the processing element matches it.

6.1 Number formats
------------------

The formats used in the data path are listed in the table below.

===================  =========================================================================
Quantity             Format
===================  =========================================================================
Sample               16-bit two's complement I and Q, integer
Twiddle              16-bit two's complement I and Q, scale 2^14 (unity is 16384, no saturation)
Butterfly constant   unsigned, scale 2^14
Butterfly output     two fractional bits (value times 4) before the output shift
Stage shift          integer s from -13 to 3, 5-bit two's complement on ports
Block exponent       6-bit two's complement
===================  =========================================================================

Every rounding step is round half up: a value v is shifted right by t bits as
(v + 2^(t-1)) >> t with an arithmetic shift. No step saturates. A result that leaves its
field wraps, which the shift rule below prevents for every input.

6.2 Twiddle quantization
------------------------

A twiddle W_n^e = exp(-j 2 pi e / n) is stored as I = floor(16384 cos(2 pi e / n) + 1/2)
and Q = floor(-16384 sin(2 pi e / n) + 1/2). Table A word m of a region with base size N_b
holds W^m in bits 31 to 0 and W^2m in bits 63 to 32, and table B word m holds W^3m and W^4m,
for m = 0 to floor(N_b / 8).

A butterfly with twiddle exponent a of a transform of size N needs W_N^(ka) on leg k. The
engine computes r = a mod (N/4), the quarter q = (a div (N/4)) mod 4 and the region index
i = t r with the stride t = N_b / N. The fold flag is set when 8 i > N_b, and the word read is
base + i, or base + N_b/4 - i when folded. The processing element takes field k of the words
(F_k) and forms

   W_N^(ka) = (-j)^(k (q + fold)) F_k, with F_k conjugated when fold is set.

Rotation by -j maps (I, Q) to (Q, -I). Conjugation and rotation only exchange and negate
fields, so the reconstructed twiddle equals the directly quantized W_N^(ka) exactly. The
model checks this for every exponent and leg of every size and of every region base that
the size divides.

6.3 Butterfly definitions
-------------------------

The inputs x_0 to x_(r-1) are first shifted left by L = max(0, -s) bits and kept to 16 bits.
The butterfly is then computed with two fractional bits. Multiplication by -j is written
-j(u + jv) = v - ju, and a constant product is

   <C v> = (C v + 2^11) >> 12,

taken separately on I and Q, which gives C v / 2^14 rounded to two fractional bits. Each
constant code is its value times 2^14 rounded to the nearest integer, as listed in the table
below together with the number of nonzero signed digits of the multiplier that forms it.

=========  ======================================  ===========  =====  ====================
Name       Value                                   Exact        Code   Signed digits
=========  ======================================  ===========  =====  ====================
C_3        sin(2 pi/3)                             0.8660254    14189  6
C_a        (cos(2 pi/5) - cos(4 pi/5)) / 2         0.5590170    9159   5
C_b        sin(4 pi/5)                             0.5877853    9630   6
C_c        sin(2 pi/5) - sin(4 pi/5)               0.3632713    5952   4
C_d        sin(2 pi/5) + sin(4 pi/5)               1.5388418    25212  5
=========  ======================================  ===========  =====  ====================

The radix-2 and radix-4 butterflies need no constants:

   radix 2:  V_0 = 4 (x_0 + x_1),  V_1 = 4 (x_0 - x_1)

   radix 4:  a = x_0 + x_2,  b = x_0 - x_2,  c = x_1 + x_3,  d = -j (x_1 - x_3)

             V_0 = 4 (a + c),  V_1 = 4 (b + d),  V_2 = 4 (a - c),  V_3 = 4 (b - d)

The radix-3 butterfly uses one constant product on each component:

   u = x_1 + x_2,  w = x_1 - x_2,  A = 4 x_0 - 2 u,  m = -j <C_3 w>

   V_0 = 4 (x_0 + u),  V_1 = A + m,  V_2 = A - m

The radix-5 butterfly is the Winograd form with four constant products on each component.
The product by (cos(2 pi/5) + cos(4 pi/5)) / 2 = -1/4 is exact in the fractional bits.

   t_1 = x_1 + x_4,  t_2 = x_2 + x_3,  t_3 = x_1 - x_4,  t_4 = x_2 - x_3

   t_5 = t_1 + t_2,  d = t_1 - t_2,  e = t_3 + t_4,  A = 4 x_0 - t_5

   m_2 = <C_a d>,  m_3 = <C_b e>,  m_4 = <C_c t_3>,  m_5 = <C_d t_4>

   P = A + m_2,  M = A - m_2,  B_1 = -j (m_3 + m_4),  B_2 = -j (m_3 - m_5)

   V_0 = 4 (x_0 + t_5),  V_1 = P + B_1,  V_2 = M + B_2,  V_3 = M - B_2,  V_4 = P - B_1

6.4 Output shift and twiddle multiply
-------------------------------------

Each output is shifted right by R = 2 + max(0, s) bits with rounding and kept to 16 bits:
y_k = (V_k + 2^(R-1)) >> R. A stage with twiddles then multiplies legs 1 to r-1:

   z_I = (y_I W_I - y_Q W_Q + 2^13) >> 14,   z_Q = (y_I W_Q + y_Q W_I + 2^13) >> 14

Leg 0 is never multiplied. In a stage without twiddles the processing element uses
W = 16384, which returns y exactly.

6.5 Stage shift
---------------

The stage shift s is chosen from the peak P, the largest magnitude of I or Q of the stage input (the
input block for the first stage), and from the radix and the presence of twiddles. It is 0
when P = 0. Otherwise it is the smallest s from -13 to 3 for which

   P >> s <= T (s >= 0),   or   P << -s <= T (s < 0).

T is taken from the table below. G is the growth bound of the computed butterfly with its
quantized constants, rounded up in steps of 2^-16: the largest sum of coefficient magnitudes
of one output component without twiddles, and the square root of 2 times the largest sum of
complex coefficient magnitudes of one leg times (1 + 2^-14) with twiddles. T is
floor(32763 / G) - 1.

=====  ========  =========  =====
Radix  Twiddles  G          T
=====  ========  =========  =====
2      no        2.0000153  16380
2      yes       2.8286285  11581
3      no        3.7320709  8777
3      yes       4.2429352  7720
4      no        4.0000153  8189
4      yes       5.6572266  5790
5      no        6.3137360  5188
5      yes       7.0715179  4632
=====  ========  =========  =====

Bound. If s >= 0 the inputs are not shifted and P < (T + 1) 2^s. If s < 0 the shifted inputs
have a peak P 2^L <= T, so the left shift never wraps. In both cases the exact butterfly
output divided by 2^max(s, 0) has every component, or with twiddles its magnitude, below
G (T + 1) <= 32763. The constant-product roundings add at most 3/8 to a component of V / 4
and the output shift adds at most 1/2, so the magnitude of y is at most 32763 without twiddles. With twiddles the
magnitude of y stays below 32763.4 + 0.53 + 0.71 = 32764.7, the twiddle magnitude is at most
1 + 2^-14 and the product rounding adds 1/2, so every component is at most 32766. The largest
value found over every corner input (each component at +P or -P), at the largest P of every
radix, twiddle case and shift, with every twiddle of a 960-point table, is 32761.

6.6 Final normalization and block exponent
------------------------------------------

The final shift f is a left shift applied by the mapper to every output. For the peak P of
the last stage, f = 15 - bitlength(P), and f = 0 when P = 0. The outputs then have their
largest component between 16384 and 32767. The block exponent is

   E = (s_1 + s_2 + ... + s_S) - f,

and the DFT of the input integers is X[k] = out[k] 2^E. After the first stage every stage
input has a peak of at least 1,600, because a butterfly never lowers the largest magnitude
and the stage shift is the smallest that fits. Later stage shifts are therefore at least -3
and f is at most 4, so E lies between -32 and 18 for up to six stages and fits a 6-bit
two's complement field.

6.7 Accuracy
------------

The signal-to-error ratio against a double-precision DFT of the same integer input is listed
in the table below, for uniformly distributed random I and Q.

=====  ===============  ==================  ==========
Size   Stage radices    Input range         SNR
=====  ===============  ==================  ==========
960    5, 3, 4, 4, 4    full scale          69.4 dB
960    4, 4, 3, 5, 4    full scale          69.4 dB
960    5, 3, 4, 4, 4    -101 to 100         68.5 dB
480    5, 3, 2, 4, 4    full scale          70.5 dB
12     3, 4             full scale          81.1 dB
=====  ===============  ==================  ==========

7. Module Ports
===============

7.1 dftp_lane_engine
--------------------

The engine has one parameter, PE_LATENCY (default 10), which must equal the latency of
dftp_lane_pe. Its ports are listed below. All outputs are registered.

=====================  ===  ====  ===========================================================
Port                   Dir  Bits  Function
=====================  ===  ====  ===========================================================
``clk``                in   1     Core clock
``rst_n``              in   1     Synchronous reset, active low
``start``              in   1     Pulse: transform the loaded buffer, ``size`` and the
                                  twiddle and peak inputs are sampled in this cycle
``size``               in   10    N, one of the 30 sizes
``twiddle_base``       in   8     Region base word B
``twiddle_stride``     in   7     t = N_b / N
``input_peak``         in   16    Largest abs(I) or abs(Q) of the input samples
``busy``               out  1     High from the cycle after ``start`` to ``done``
``done``               out  1     Pulse: every write of the last stage is in the SRAMs
``final_shift``        out  5     Left shift applied by the mapper, valid from ``done``
``block_exponent``     out  6     Block exponent (section 6.6), valid from ``done``
``bank_ce``            out  4     Bank enables of the active buffer
``bank_we``            out  4     Bank write enables
``bank_addr``          out  28    Bank i address in bits 7i+6 to 7i
``bank_wdata``         out  256   Bank i write word in bits 64i+63 to 64i
``bank_rdata``         in   256   Bank i read word, straight from the SRAM
``twiddle_ce``         out  1     Read both tables at ``twiddle_addr``
``twiddle_addr``       out  8     Table word address
``twiddle_rdata_a``    in   64    Table A read word
``twiddle_rdata_b``    in   64    Table B read word
``twiddle_busy``       out  1     The engine reads the tables, host writes must wait
=====================  ===  ====  ===========================================================

``start`` is ignored while ``busy`` is high, so a new transform can start from the cycle
after ``done``. ``bank_ce`` and ``twiddle_ce`` are low when the engine is idle.

7.2 dftp_lane_slot_address
--------------------------

The input writer steps this generator once per word in ascending word order. Its outputs
are registered. ``start`` in cycle t selects word 0 from cycle t+1, and ``step`` in cycle u
(u >= t+1) selects the next word from cycle u+1. ``size`` must be valid in the ``start``
cycle. The module has no reset, because ``start`` sets every register.

===========  ===  ====  ==================================================
Port         Dir  Bits  Function
===========  ===  ====  ==================================================
``clk``      in   1     Core clock
``start``    in   1     Pulse: a new block of size ``size``, word 0 next
``size``     in   10    N
``step``     in   1     Advance to the next word
``bank``     out  2     Bank of the current word
``address``  out  7     Address of the current word
===========  ===  ====  ==================================================

7.3 dftp_lane_output_address
----------------------------

The mapper steps this generator once per output in ascending k, and ``half`` selects the
sample in the word (0 for bits 31:0). ``start`` in cycle t selects k = 0 from cycle t+1,
and ``step`` in cycle u (u >= t+2) selects the next output from cycle u+1, because the
location steps of the size are registered in cycle t+1. The ports are listed below.

===========  ===  ====  ==================================================
Port         Dir  Bits  Function
===========  ===  ====  ==================================================
``clk``      in   1     Core clock
``start``    in   1     Pulse: a new block of size ``size``, k = 0 next
``size``     in   10    N
``step``     in   1     Advance to the next output index
``bank``     out  2     Bank of output k
``address``  out  7     Address of output k
``half``     out  1     Slot of output k in the word
===========  ===  ====  ==================================================

7.4 Connection to dftp_lane_pe
------------------------------

The engine instantiates dftp_lane_pe with TWIDDLE_OFFSET = 5 and
dftp_lane_pe_shift_select. Every PE input is driven by an engine register. The
connections are listed below.

===================  =========================================================================
PE port              Engine source
===================  =========================================================================
``in_valid``         Butterfly at the PE inputs in cycle p
``in_radix``         Radix of the butterfly's stage
``in_shift``         Stage shift, loaded in cycle p - 1 of the stage's first butterfly
``in_samples``       Group buffer through the slot multiplexer, registered in cycle p - 1
``twiddle_enable``   High in cycle p + 5 for a butterfly of stages 1 to S-1
``twiddle_word_*``   Table words of the butterfly, registered SRAM outputs in cycle p + 5
``twiddle_quarter``  q of the butterfly in cycle p + 5
``twiddle_fold``     fold of the butterfly in cycle p + 5
``peak_clear``       High with the first butterfly of every stage
``out_samples``      Output buffer, PE_LATENCY cycles after ``in_valid``
``peak``             Shift selection of the next stage and the final shift
===================  =========================================================================

The shift selection takes ``input_peak`` for stage 1 and the PE peak for every later stage
and for the final shift, with the radix and twiddle flag of the stage whose first
butterfly comes next. ``out_valid`` is not used, because the engine carries its own tags
through the PE latency.

8. Processing Element
=====================

The processing element ``dftp_lane_pe`` accepts one butterfly of radix 2, 3, 4 or 5 in every
cycle and computes it by the rules of section 6. The inputs are shifted left on entry, the
butterfly is formed with shared adders and five pairs of constant multipliers, the outputs
are rounded and shifted, and legs 1 to 4 are multiplied by their twiddles in four complex
multipliers. The element also tracks the largest output component for the next stage
shift. Every pipeline stage holds one adder of about 20 bits or one group of
partial-product reduction levels.

8.1 Ports
---------

The ports of ``dftp_lane_pe`` are listed in the table below. Sample n of a port vector is in
bits 32n+31 to 32n, with I in the low half and Q in the high half.

===================  ===  ====  ======================================================
Port                 Dir  Bits  Function
===================  ===  ====  ======================================================
``clk``              in   1     Core clock
``rst_n``            in   1     Synchronous reset of the valid pipeline and the peak
``in_valid``         in   1     A butterfly is presented
``in_radix``         in   3     Radix, 2 to 5
``in_shift``         in   5     Stage shift s, two's complement, -13 to 3
``in_samples``       in   160   Inputs x_0 to x_4, inputs from x_radix on are ignored
``twiddle_enable``   in   1     Multiply legs 1 to 4 by the twiddles, else by unity
                                and ignore the other twiddle inputs
``twiddle_word_a``   in   64    Table A word of the butterfly
``twiddle_word_b``   in   64    Table B word, ignored for radix 2 and 3
``twiddle_quarter``  in   2     Quarter q of the twiddle exponent
``twiddle_fold``     in   1     Fold flag of the twiddle address
``out_valid``        out  1     Outputs of a butterfly are presented
``out_samples``      out  160   Outputs of legs 0 to 4, legs from the radix on undefined
``peak_clear``       in   1     Empty the peak
``peak``             out  16    Largest output abs(I) or abs(Q) since the last clear
===================  ===  ====  ======================================================

8.2 Timing
----------

The timing of the processing element is given in the table below for a butterfly presented
in cycle t. Every output is driven by a register.

==========================================  ========================================
Event                                       Cycle
==========================================  ========================================
``in_*`` of the butterfly                   t
``twiddle_*`` of the same butterfly         t + TWIDDLE_OFFSET (default 5)
``out_valid`` and ``out_samples``           t + 10
Output of cycle c included in ``peak``      c + 6
==========================================  ========================================

``in_samples`` is shifted left by ``in_shift`` before the input register, so ``in_shift``
must come from a register and ``in_samples`` may pass at most one 3:1 multiplexer after
its registers. All other inputs are registered on entry. The parameter TWIDDLE_OFFSET can be
set from 0 to 5, and the element then delays the twiddle inputs by 5 - TWIDDLE_OFFSET
cycles itself. ``peak_clear`` in cycle t discards every output presented before cycle
t - 3, so asserting it with the first butterfly of a stage is safe once the previous stage
has drained, and ``peak`` covers every output of the stage from 6 cycles after its last
output.

8.3 Shift selection
-------------------

``dftp_lane_pe_shift_select`` computes the stage shift and the final shift of section 6
from a peak. Its outputs in cycle t + 2 reflect its inputs in cycle t. The ports are listed
in the table below.

====================  ===  ====  ================================================
Port                  Dir  Bits  Function
====================  ===  ====  ================================================
``clk``               in   1     Core clock
``peak``              in   16    Peak of the stage input (``input_peak`` or ``peak``)
``radix``             in   3     Radix of the stage, 2 to 5
``twiddle_enable``    in   1     The stage has twiddles
``stage_shift``       out  5     Stage shift s, two's complement
``final_shift``       out  5     Final left shift f for the same peak
====================  ===  ====  ================================================

8.4 Pipeline
------------

The stages of the processing element are listed in the table below. Radix-2 and radix-4
operands pass stages 4 and 5 unchanged, and the second radix-4 sums are formed in stage 7
together with the output rounding.

=====  ==============================================================================
Stage  Operation
=====  ==============================================================================
1      Input left shift, input registers
2      First sums and differences (17 bits)
3      Second sums and differences (18 bits), radix-3 common terms
4      Radix-5 common terms, constant products reduced to two rows and a low carry
5      Constant products added and rounded
6      Radix-3 and radix-5 partial sums, operands of each output leg
7      Output sums with rounding and shift, twiddle fields rotated and recoded
8      Twiddle products, partial products reduced to three rows
9      Reduced to two rows, carry out of the low 14 bits
10     High 16 bits added, output registers
=====  ==============================================================================
