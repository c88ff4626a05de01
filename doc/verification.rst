.. ----------------------------------------------------------------------------
.. verification.rst : top-level testbench of Quiltra-DFTP
.. ----------------------------------------------------------------------------

===================================
Quiltra-DFTP Verification Plan
===================================

1. Testbench
============

The top-level testbench ``tb/dftp_top_tb.sv`` drives ``dftp_top`` only through its ports and
checks it against the Quiltra-DFTP Interface Specification. It is written from that
specification and the reference model, not from the RTL. Each run is selected by a plusarg,
starts from a core and register port reset, and ends with ``BENCH PASS`` or stops at the first
``BENCH FAIL`` line.

The bench contains the parts below.

=====================  ==========================================================================
Part                   Function
=====================  ==========================================================================
Clocks                 ``clk`` from ``+period_ns``, ``reg_clk`` from ``+reg_period_ns`` (10 ns)
Resets                 Both resets driven asynchronously, on falling clock edges
Register host          Four-phase accesses on falling ``reg_clk`` edges, served from a queue
Stream sources         One per lane: headers, samples, ``eos``, empty headers, random valid gaps
IFFT model             Requests grids by a per-run policy and collects all 512 words
Grid checker           Builds the expected 4,096-subcarrier grid and compares every word
Monitors               Reset behaviour of the outputs, register port rules, readout timing
Watchdog               Stops a run after 400 us of simulated time and on every stalled wait
=====================  ==========================================================================

The expected grid of a symbol holds, for every block the symbol carries, the model's output k
at subcarrier (start + hop x slot_odd + comb x k) mod 4,096, computed from the bench's own copy
of the committed descriptor, and zero everywhere else. Discarded blocks add nothing.

2. Vectors
==========

``tests/cases/gen_cases.py`` imports ``model/dftp_model.py`` and writes the files below. Each
starts with a line naming its generator. They are regenerated with
``python3 tests/cases/gen_cases.py`` whenever the model changes.

=======================  =============================================================================
File                     Contents
=======================  =============================================================================
``dftp_sizes.vec``       All 30 sizes on per-lane twiddle regions, full-scale and other stimulus
``dftp_mapping.vec``     64 descriptors over all comb codes, hops and starts near the wrap
``dftp_contention.vec``  240-point users on all lanes with aligned starts, comb 1, 2 and 4, then
                         comb 4 on partitions 6 and 2 from lanes 0, 1 and 3 alone
``dftp_workload.vec``    Sustained mix and full-occupancy mix
``dftp_blocks.vec``      Block library of the scripted runs (240, 48 and 12 points), and eight
                         12-point blocks of tiny and full-scale amplitude in turn
``dftp_lanes.vec``       960 and 72 points on one set of regions for every lane, and 12-point blocks
                         on the 960-point region, two for each final shift from 0 to 3
=======================  =============================================================================

A file holds twiddle regions (``region``), descriptors (``desc``, or ``start`` for a lane's own
start and hop over a broadcast descriptor), blocks with input samples and expected outputs in
natural order and the block exponent (``block``), and the symbols of a plan (``symbol``, ``use``,
``close``, ``end``, ``phase``).

3. Checks in every run
======================

The following checks are active in every run once the power-up reset has acted.

=============================================  ===================================================
Check                                          Limit
=============================================  ===================================================
Every grid word of every readout               Equal to the expected grid, zero where unmapped
First grid word after an accepted request      At most 11 cycles
Readout words                                  512 in consecutive cycles, no word outside
``grid_avail`` during a readout                Low, including the cycle of the last word
``grid_avail`` with no symbol closed           Low (every lane's ``eos`` header not yet taken)
``sym_ready``, ``grid_avail``, ``grid_valid``  Low from 5 cycles after ``rst_n`` falls
``grid_valid`` after a core reset              Low from 5 cycles after ``rst_n`` falls until the
                                               first request accepted after the reset
``sym_ready`` after a core reset               Low for at least 256 and at most 270 cycles
                                               after ``rst_n`` rises
``sym_ready`` once it has risen                Falls only in the cycle after a beat accepted on
                                               its stream, or within 5 cycles of a core reset
``reg_rdata`` while ``reg_ack`` is low         Zero
``reg_ack``                                    Rises only for a request, never while the
                                               register port is in reset, and while the core
                                               is in reset only for a normal completion
PORT_STATUS at every read                      ABORTED as the monitor's copy expects
Every register read                            Equal to the expected value, all 32 bits
Status after the traffic has drained           LANE_STATUS, BLOCK_COUNT, EXPONENT of every used
                                               descriptor, SYMBOL_COUNT, READOUT_COUNT,
                                               GRID_STATUS
=============================================  ===================================================

An access may complete while the core is in reset only if it completes normally, which shows
at the next read of PORT_STATUS. The register port monitor therefore keeps a copy of ABORTED.
The register port reset and a write of one clear it, and an access that a core reset met makes
it unknown unless its ``reg_ack`` rose in the reset. A ``reg_ack`` rises in the reset when
``rst_n`` is low at that ``reg_clk`` edge or has fallen since the edge before. Every read of
PORT_STATUS must match a known copy, so ABORTED must be clear after such an access. The bench
fails when it cannot judge one, that is when ABORTED is already set or unknown, or when another
access met by a core reset, a write of one, a register port reset or the end of the run comes
before the next read of PORT_STATUS.

4. Runs
=======

The runs are listed below with their plusargs, what each checks, and the sections of the
Interface Specification and the design review findings that they cover.

==================================  =========================================================  ===========  ========
Plusargs                            Checks                                                     Sections     Findings
==================================  =========================================================  ===========  ========
``+test=registers``                 Reset values, field masks, read-back of every register,    5, 6.1-6.4,  2-2, 3-3
                                    lane windows and broadcast, unlisted addresses, RO and     7.1
                                    W1C bits, TW_ADDR step and wrap, GRID_STATUS states,
                                    ENGINE_BUSY, a twiddle store during a transform. A core
                                    reset cuts a broadcast twiddle store held by one lane's
                                    engine: completion after the reset, ABORTED, TW_ADDR
                                    and TW_DATA_LO zero in every lane, then the region
                                    written again and every lane's transforms correct
``+test=commit``                    22 symbols of 12-point blocks while every descriptor is    3.2, 6.3     4
                                    recommitted: each block whole old or whole new, new after
                                    an acknowledged commit
``+test=errors``                    Short, long, empty-with-samples, zero-sample, disabled     3.2, 6.2     2-3
                                    and unsupported-size blocks: discarded, ``eos`` kept,
                                    BLOCK_ERROR set and cleared, next block mapped. Every
                                    lane also gets an empty header followed by exactly N
                                    samples, which must not be transformed
``+test=buffers``                   Request with nothing complete, empty and small symbols     3.3, 3.5,    5, 3-6
                                    ahead of slow requests, both buffers complete, requests    4, 9
                                    held through readouts. Lane 3 transforms tiny and
                                    full-scale 12-point blocks in turn while its symbol
                                    waits for a buffer
``+test=core_reset``                Six core resets in mid-traffic (40, 4, 20, 120, 4 and 20   5.1, 6.1,    3, 6, 7,
                                    cycles): reads and writes in flight, an access in the      7.1, 9       2-4, 2-5,
                                    first cycle after and one started during the reset,                     3-5
                                    cleared registers, tables kept, first grids clear. The
                                    sixth cuts a readout at word 256 with the other buffer
                                    complete and requests held high: neither symbol read,
                                    SYMBOL_COUNT and READOUT_COUNT zero, next grids correct.
                                    Then the acknowledge sweeps: a read of ID and a write of
                                    lane 2 STAGE1, each with ``rst_n`` falling at every
                                    ``clk`` cycle from the first after ``reg_req`` to two
                                    after the host sees ``reg_ack`` without a reset, 4 and
                                    60 cycles low from the same edge and phase. Every
                                    outcome normal or aborted, the same for both lengths,
                                    aborted offsets in one run, ``reg_ack`` in the 60-cycle
                                    reset for acknowledged accesses. An access in the first
                                    cycle after each reset, PORT_STATUS read and ABORTED
                                    cleared, then one grid
``+test=register_reset``            Six register port resets into twiddle stores, an access    7.2, 9       2-6
                                    in the first cycle after each, ABORTED cleared, traffic
                                    unaffected
``+test=sizes +reg_period_ns=2.5``  All 30 sizes, two stimuli each, 830 region words. Lane 0   3.4, 3.5,    1, 10
                                    holds 960 and 900 with six divisors                        6.4
``+test=mapping``                   Comb codes 0 to 3, hop with slot parity 0 and 1, wrap      3.4          --
                                    at 4,095, all eight descriptors of every lane
``+test=contention``                Eight lanes at aligned starts, comb 2 on four and comb 4   3.4, 9       2
                                    on two destination lanes, fill time reported. A fifth
                                    symbol sends comb 4 from lanes 0, 1 and 3 alone to
                                    partitions 6 and 2, so that one arbiter sees lanes 1
                                    and 3 request without lane 2 after a grant to lane 0
``+test=workload``                  12 back-to-back symbols of a mix within the fill rule,     3.2, 4, 8    8, 2-1
                                    then 4 at full occupancy. The first symbol starts with a
                                    one-sample block in every lane, which is discarded
``+test=lanes +reg_period_ns=2.5``  The same 960 and 72-point regions in every lane. Two       3.2, 3.5,    --
                                    back-to-back 960-point blocks per lane, BLOCK_COUNT read   8, 10
                                    1,500 cycles after the last sample. A 72-point header
                                    with 60 samples after a 960-point block, then 12-point
                                    blocks of final shifts 0 to 3, at least 8 beats taken
                                    in the 100 cycles after the short block. 72 points in
                                    both slots on every lane
==================================  =========================================================  ===========  ========

Findings 2-1 to 2-6 are those of the second review, and 3-1 to 3-7 those of the review of the
changed engine. The sizes run uses a 2.5 ns ``reg_clk`` to shorten its 1,700 register accesses
and to run the port at a second clock ratio, and the lanes run does the same for its 620.
All other runs use 10 ns.

The sizes run gives each size to one lane only. The lanes run therefore writes one set of
regions to all eight lanes through the broadcast window and runs the same blocks on each of
them, with every final normalization shift from 0 to 3. Random input reaches shifts 0 to 2
only. Shift 3 needs a last-stage peak of exactly 4,095, because the stage shift scales the
last stage's input to at least 4,095 and a radix-4 butterfly never lowers the largest
component. An impulse of 4,095 passes every stage unshifted and gives that peak, so the vector
set holds two such impulses, one on I and one on Q. It also checks two rules that the grid
alone cannot show.

* A 960-point transform completes within 1,500 cycles of its last sample at the port, and
  BLOCK_COUNT counts transformed blocks. A read of BLOCK_COUNT raised 1,500 cycles after the
  last sample of the second of two back-to-back 960-point blocks must therefore count both.
  The lanes start 150 cycles apart, so that each read is raised within a few cycles of that
  point. The budget of the Block Specification is 1,399 cycles. A lane that lets the last
  sample in while its engine is still busy with the first block needs about 1,800.
* The lane withholds credits only while the block that it writes will be transformed. A
  block that ends short is discarded, so the stream must move on at once, although the
  engine stays busy with the 960-point block before it for about 1,300 cycles. The lane can
  take the next 12-point block before its following header waits for a buffer. The RTL takes
  30 beats in the 100 cycles after the short block, and the limit is 8.

A discarded block must also give back the buffer that it claimed. A lane that keeps it works
on with one buffer and can no longer stream a block while it transforms the one before, so
the workload run starts its first symbol with a one-sample block in every lane. Its readout
rate check then fails at 6,828 subcarriers per 1,000 cycles for such a lane.

Where a core reset meets an access in flight, the specification allows three outcomes (aborted,
performed after the reset, or completed before it). The bench accepts each, but only with a
consistent ABORTED bit: a read that returns zero must have set ABORTED, and a write that
ABORTED marks as aborted must not appear in the register afterwards.

The acknowledge sweeps of the core reset run hold the register port to the rule of section 7.1 of the Interface
Specification that an access acknowledged before the core reset reaches the core half completes
normally whatever the length of the reset. Each offset is run twice, with ``rst_n`` low for 4
and for 60 cycles. The first case starts on a falling ``reg_clk`` edge at least 40 ps away from
every ``clk`` edge, both there and at the rising ``reg_clk`` edge that takes the request, and
the second starts at the same phase of ``clk`` within 30 ps. Both therefore count the same
``clk`` edges from ``reg_req`` to the fall of ``rst_n``, and the port takes the request at the
same point of a ``clk`` cycle. The run fails unless some offset is aborted and some ``reg_ack``
rises during a 60-cycle reset, which shows that the sweep spans both the access in flight and
the acknowledge. The reset clears most registers, so the outcome of the write is judged by
ABORTED alone. The read of STAGE1 after each reset checks that a dropped write never lands.

5. Figures
==========

The bench prints the figures below.

============================  ==================  ===================================================
Figure                        Run                 Definition
============================  ==================  ===================================================
``grid_sc_per_kcycle``        workload            4,096 x readouts x 1,000 / cycles, from the second
                                                  request to the last word, minimum 7,467 (checked)
``full_load_sc_per_kcycle``   workload            Same, every lane mapping 504 samples per symbol
``readout_latency_cycles``    every run           Worst request to first word, maximum 11 (checked)
============================  ==================  ===================================================

6. Results on the RTL
=====================

The table below gives the results of every run on the RTL, built with Verilator 5.046 as the
sign-off tool builds it (``--timing``, ``--x-initial unique``, ``-O1``) and run on one thread.
The times are processor seconds of the simulation alone, from the bench check of sign-off run
S31, two runs at a time.

==================================  ======  ========  ==============================================
Run                                 Result  Time (s)  Figures
==================================  ======  ========  ==============================================
``+test=registers``                 pass    1.8       latency 10
``+test=commit``                    pass    0.9       latency 10
``+test=errors``                    pass    0.5       latency 10
``+test=buffers``                   pass    0.6       latency 10
``+test=core_reset``                pass    3.4       latency 10
``+test=register_reset``            pass    0.5       latency 10
``+test=sizes +reg_period_ns=2.5``  pass    5.7       latency 10
``+test=mapping``                   pass    1.9       latency 10
``+test=contention``                pass    1.3       latency 10
``+test=workload``                  pass    1.6       7,846 and 4,190 subcarriers per 1,000 cycles,
                                                      latency 10
``+test=lanes +reg_period_ns=2.5``  pass    1.7       latency 10
==================================  ======  ========  ==============================================

The eleven runs took 20.3 s together in S31. The acknowledge sweeps add 56,300 cycles to the
core reset run, 50,600 of them in its two sweeps of 102 resets each. The sizes run spends most
of its 134,000 cycles on the 1,700 register accesses of its twiddle regions. Every run of M7's bench also passes with random
initial values (``+verilator+rand+reset+2``, seeds 1 and 2) when the RTL assertions are
compiled out. The registers, buffers and core reset runs were repeated earlier with two more
seeds, and with random initial values and the assertions compiled in on two seeds. They
passed, except that one random start stopped at time zero on an RTL assertion in the engine,
before any check of the bench.

The broadcast twiddle store of the registers run is still waiting for lane 2 150 cycles after
its request, is aborted by the 12-cycle core reset and is acknowledged 95 cycles after
``rst_n`` rises. In the readout cut by the sixth reset of the core reset run, ``grid_valid``
falls at the fifth rising ``clk`` edge after ``rst_n``, the last that the limit allows. In the
buffers run lane 3 reports a BLOCK_COUNT of 3 while its symbol 2 waits for a buffer, so two
blocks of that symbol, one full-scale and one tiny, have been transformed ahead of the mapper.

The checks were seen to fail on bad inputs: one output word changed in a copy of
``dftp_mapping.vec`` stops the mapping run at that subcarrier, and a copy of the register port
that never sets ABORTED stops the core reset run at the first aborted read.

The acknowledge sweeps were seen to fail on two copies of the core half of the register port.
The core half of commit 55a4695 rewrote its read data and abort flag as aborted whenever it left a
core reset with the request still high, although the register half could still be taking the
completion of an access acknowledged before the reset. With a 60-cycle reset the register half
takes the data during the reset and the read completes normally, and the run stops at the first
offset where the two lengths differ.

.. code-block:: text

   BENCH FAIL: [10063] read of ID, rst_n falling 15 clk cycles after reg_req: zero with ABORTED set after a 4-cycle reset, ID with ABORTED clear after a 60-cycle one

The second copy completes an access in flight as aborted at the start of the core reset
instead of after it, so its ``reg_ack`` rises during a 60-cycle reset. The short and long
resets agree, and the register port monitor stops it.

.. code-block:: text

   BENCH FAIL: [3779] PORT_STATUS.ABORTED 1, expected 0 after the access whose reg_ack rose at cycle 3620 in the core reset from cycle 3582

The checks for findings 3-3, 3-5 and 3-6, the checks of the lanes run and of the empty block
in the errors run, and the monitor's copy of ABORTED were seen to fail as listed below. The
plusarg ``+inject=NAME`` turns one expectation of the bench around and is used by no run of
section 4.

=============================================  ==================================================
Bad input                                      Result
=============================================  ==================================================
``+test=registers +inject=abort_order``        Stops at the aborted broadcast store, whose
                                               acknowledge is then expected before the end of
                                               the reset
``+test=registers +inject=twiddle_clear``      Stops at lane 0 TW_DATA_LO, which reads zero
``+test=registers +inject=no_rewrite``         Lane 5, left out of the rewrite, stops the grid
                                               check at its first 12-point output, so the idle
                                               lane had stored the wrong word
``+test=core_reset +inject=readout_grace``     With a limit of one cycle, stops at ``grid_valid``
                                               2 cycles after ``rst_n`` falls
``+test=core_reset +inject=symbol_kept``       Stops at GRID_STATUS, which reads 15 (no symbol
                                               complete) instead of 1A
``+test=core_reset +inject=stale_grid``        Stops at subcarrier 200 of the first grid after
                                               the reset, where a word of the lost symbol is
                                               expected and zero is read
``+test=core_reset +inject=ack_in_reset``      With ABORTED expected set after a ``reg_ack`` in
                                               a core reset, stops at the read of PORT_STATUS
                                               after the first (offset 15 of the read of ID)
One output bit flipped in a tiny 12-point      Stops the buffers run at subcarrier 3137 of
block of a copy of ``dftp_blocks.vec``         symbol 2 (lane 3, descriptor 5)
``+test=registers +inject=idle_status``        With 14 expected at rest, stops at the first read
                                               of GRID_STATUS after the power-up reset, which
                                               reads 15
``+test=core_reset +inject=clear_limit``       With a limit of 256 cycles, stops at ``sym_ready``
                                               still low 257 cycles after the power-up reset
``+test=lanes +inject=latency``                With the BLOCK_COUNT read raised 1,300 cycles
                                               after the last sample, stops at lane 0, which
                                               reads 1 instead of 2
``+test=lanes +inject=release``                With a limit of 100 beats, stops at lane 0, which
                                               took 30
``+test=errors +inject=empty_block``           With the empty block counted as transformed,
                                               stops at lane 0 BLOCK_COUNT, which reads 5
                                               instead of 6
=============================================  ==================================================

The mutation check of sign-off (``make mutants``) caught 26 of the 30 mutants drawn over all
modules and 16 of the 20 drawn in control logic in run S17. Run M6, the same check on the RTL
of commit afbfc6c, caught 27 and 16. Its seven survivors are those of S17 less the arbiter
mutant, which the contention run now catches. Run M7, with the stream ready check and the
impulse blocks of the lanes run, caught 28 of 30 and 17 of 20. Nine of the caught mutants
hung the buffers run, which the check tried first this time and counts as caught. The lanes
run catches a wrong 72-point entry of the mapper's size table and a lane that never withholds
credits, the errors run a lane that ignores the empty bit, and the workload run a lane that
keeps the buffer of a discarded block. The survivors of run S17 and what answers each are
listed below.

=========================================  =====================================================
Mutant                                     Finding
=========================================  =====================================================
Final shift 3 taken as 0 (``pe_shift``,    Caught by the lanes run, whose impulses of 4,095
``leading_q[2]`` stuck at 0, lane 2)       give final shift 3
Bit 2 of a digit inverted where the        Not observable. Side by side over all 30 sizes at
digit holds (``output_address``, lane 7)   every holding position, no output differs
Load of ``group[0][4]`` from leg path 1    Not observable. Proved equal to the original at the
stuck at zero (``engine_gather``, lane 7)  gather's ports, with its sequencer
``end_ok`` inverted in ``engine_idle``     Breaks the credit hold rule inside the lane, shown
(lane 2)                                   side by side. At the ports it moves one credit,
                                           which the bench cannot judge. Open at the top
``masked[1]`` left out of                  Caught by the fifth symbol of the contention run
``masked_below[3]`` (``xbar_arbiter``,
destination 6)
``credit_any`` stuck at zero (stream 2)    Caught by the stream ready check, in the buffers run
``token_pop`` ignored in the symbol end    Not observable. Proved equal to the original at the
(lane 3)                                   mapper's ports, in its token queue loop
Scatter result valid reset to one          Not observable. Side by side over all 30 sizes,
(lane 4)                                   across resets, and no block reads a stale half
=========================================  =====================================================

The findings of the side-by-side runs and proofs come from ``tests/mutants/run.sh`` (``make
survivors``), which CI runs. It writes a copy of each mutated module with the mutant in it
(``tests/mutants/mutate.py``), builds it beside the original, and prints one verdict for each
mutant. A side-by-side run fails on any output difference, and also when the mutant never
acts. A proof runs SymbiYosys with k-induction from a start of zeros, as the mutation check
does, and any result but a decided pass fails it. The four checks take about 70 s. With
``--self-test`` the same checks run on observable mutants of the same lines (bit 1 of the
digit, the leg 4 load of buffer 1, a lost upper half of leg 4 in the scatter, and a block
flag that ignores ``token_pop``), and all four fail, the proofs with a counterexample at
steps 14 and 15.

.. code-block:: text

   MUTANT_CHECK_PASS output_address
   scatter: 30 sizes, 90 blocks, 92923 write-backs, 899 reset-time buffer writes of the mutant, 0 stale reads, outputs differ in 0
   MUTANT_CHECK_PASS scatter
   MUTANT_CHECK_PASS gather: proved, depth 8
   MUTANT_CHECK_PASS token_pop: proved, depth 4
   4 passed, 0 failed

The final shift mutant holds bit 2 of ``leading_q`` at zero in the compare
``leading_q == 5'd0`` (``dftp_lane_pe_shift_select.sv``, line 77), so a peak of 12 bits,
whose shift is 3, is taken as one that needs none. The lanes run now gives lane 2 an impulse
of 4,095, and a copy with the mutant stops at its first output.

.. code-block:: text

   BENCH FAIL: [36288] symbol 4 subcarrier 4016: got 00000fff, expected 00007ff8 (lane 2 descriptor 5, 12 points)

The stream mutant holds ``credit_any`` of stream 2 at zero (``dftp_stream_channel.sv``, line
77). The channel then raises ``sym_ready`` only in a cycle in which a credit arrives or, with
``sym_valid`` high, while it holds two credits or more. A source that pauses loses
``sym_ready`` although the top holds all 16 credits, and the last credit is used only with
the next one. Section 3.1 of the Interface Specification now bounds the credit loop:
``sym_ready`` is high in every cycle in which the top holds a credit, from the third cycle
after the lane's credit pulse, so it falls only after a beat that took the last credit. The
bench checks this on every stream in every run, and a copy with the mutant stops at the end
of the credit pulses after the power-up reset.

.. code-block:: text

   BENCH FAIL: [371] lane 2 sym_ready fell with no beat accepted in the cycle before (last core reset from cycle 0 to 88)

The output address mutant inverts bit 2 of ``digit[t]`` in the arm where ``digit_next``
keeps the digit (``dftp_lane_output_address.sv``, line 78). The draw does not name the loop
position, so the check holds one copy for each of positions 1 to 5 (position 0 counts in
every step and never holds). The generator changes state only at a start and at a step, and
the mapper gives it exactly N steps after each start, so the 30 sizes with N steps each and
random gaps cover every input that reaches it. The mutated digit differs from the original
in 982 to 10,681 cycles, depending on the position, and bank, address and half never differ.
Bit 2 reaches the outputs only through the digit's own wrap compare, which it never turns.

The gather mutant holds at zero the enable of the ``else if (fill[1][g][n])`` arm after
``group[g][n] <= lane_word[0]`` (``dftp_lane_engine_gather.sv``, line 99). The sequencer
sends leg 4 on path 1 only in phase 2 of a radix-5 stage, and then for group buffer 1, and it
never sends leg 0 on path 1. The copy therefore drops all three loads that are never enabled
(leg 0 of either buffer and leg 4 of buffer 0), which covers whichever of them the draw
holds. The proof (``tests/mutants/gather_proof.sv``) drives the sequencer and both gathers
from free inputs (start, any 10-bit size, reset, SRAM data and the PE select), and asserts
equal outputs, equal group buffers and tag pipelines, and the three enables low. It is
inductive at depth 8.

The symbol-end mutant drops ``!token_pop`` from ``token_symbol_end``
(``dftp_lane_mapper.sv``, line 81), so the flag outlives a popped token by one cycle. The
proof (``tests/mutants/token_proof.sv``) runs the input writer and the buffer control with
free inputs, closed through the original mapper, and gives the mutant mapper the same inputs.
It asserts equal outputs of the two mappers, equal registers except the flag, and an equal
flag whenever the mapper is idle and granted, the only case in which it is read. Four
invariants of the token queue make this inductive at depth 4: every reservation is a queued
token or a block end on its way, there are 4 at most, the write pointer leads the read
pointer by the token count, and while a block is begun or mapped the head token is that
block's. A popped block token is then never a symbol end, and a popped symbol end clears the
grant. The clock gates of the lane never close in this proof, which lets the gated context
registers load in any cycle, as their free inputs allow anyway.

The scatter mutant resets a stage of ``result_valid`` to one (``dftp_lane_engine_scatter.sv``,
line 44). During the lane's reset and for up to 10 cycles after it, the output buffers then
take PE results that no butterfly sent. Nothing else reads the valid line, and the bank
writes come from the read tags. Section 7.1 of the Interface Specification keeps the
streams closed for at least 256 cycles after a core reset, so no block can reach the engine
within that window, and an access in the first cycle after the reset reaches the registers,
not the engine. The check (``tests/mutants/scatter_tb.sv``) is stricter. For each of the 30
sizes it cuts a transform of another size with a core reset of 4 to 12 cycles and starts the
block in the first cycle after it, then repeats this after a drained pipeline, and then runs
the block back to back. It compares every output of the original engine and of an engine
with every stage of the line reset to one, and it checks in the original that every half of
an output word written back was written by the same block. That holds in all 90 blocks, so
what the buffers held before a block starts never reaches the SRAMs, and the outputs never
differ.

The engine idle mutant inverts ``end_ok`` in ``!(end_valid && end_ok)``
(``dftp_lane_buffer_control.sv``, line 231). The term keeps ``engine_idle`` low in the cycle
between a good block end and the buffer turning ready. The mutant drops that cycle and keeps
``engine_idle`` low for one cycle at a discarded or empty block end instead, which changes the
credit hold in three sequences.

1. A good block ends while the engine is idle and the other buffer is free, and a 12-point
   block follows at once. The design withholds the credit of the beat that the lane takes in
   the sixth cycle after the last sample of the block ahead, the mutant that of the seventh,
   so one credit comes back about ten cycles early and ``sym_ready`` stays high one cycle
   longer. Section 10 of the Interface Specification starts the hold a few cycles after the
   block ahead has ended, so both timings meet it.
2. An empty or discarded block ends while no transform is running or waiting, and a 12-point
   block follows at once. The mutant withholds one credit, which the hold condition of
   section 10 does not allow.
3. An empty block comes 59 idle cycles after a 12-point block, so that its end reaches the
   buffer control in the cycle after the done pulse of that block's transform, and a
   12-point block follows at once. The design withholds two credits of that block and
   resumes in the fourth cycle after the done pulse, as section 10 states. The mutant resumes
   in the fifth.

The second and third sequences break a stated rule, but only relative to the beats that the
lane takes from its queue and to the engine's done pulse. At the top's ports they move one
credit pulse, and ``sym_ready`` does not differ in these runs. The register port cannot place the done
pulse to the cycle, so the bench cannot judge either rule, and the first sequence would need
the start of the hold specified to the cycle.

``run.sh --end-ok`` places a stream channel and a lane beside the same pair with the mutant.
It streams 12-point blocks back to back into an idle lane and compares the ports, then
repeats from a core reset each: two 48-point blocks, an empty block and a 12-point block into
an idle lane, and the same pair 40 to 80 idle cycles after a 12-point block. In both copies
it checks every cycle in which the lane owes a credit and sends no pulse. Within the two
cycles before, the lane must be writing a block that will be transformed and has at most 19
samples to come, and a transform must be running or waiting. At every done pulse that finds
the lane writing such a block, the pulse in the fourth cycle after it must come. The run
passes only when the original keeps both rules and the mutant breaks one, and it fails when
the original is placed in both copies or the mutant in both.

.. code-block:: text

   end_ok: sym_credit differs in 2 cycles, first 294; sym_ready differs in 2 cycles, first 297
   end_ok: original: withheld credits broken in 0 of 281 cycles, resume broken in 0 of 13
   end_ok: mutant: withheld credits broken in 23 of 303 cycles, resume broken in 1 of 13
   MUTANT_CAUGHT end_ok: the mutant breaks the credit rule and the original keeps it

Both copies withhold the credits of a 12-point block while it is written behind a running or
waiting transform, and the stream of the first trial stops for 10 cycles (cycles 297 to 306).
The check therefore reads the statement of section 10 that 12-point blocks are not held as
meaning that their last sample is never held back at the port. The mutant stays a survivor of
the sign-off mutation check, which runs the top's bench.

The arbiter mutant drops ``masked[1]`` from the reduction that forms ``masked_below[3]``
(``dftp_xbar_arbiter.sv``, line 39) in the arbiter of partition 6. After a grant to lane 0
the priority set holds lanes 1 to 7. If lanes 1 and 3 then request without lane 2, both are
granted in the same cycle, both queues pop, and the select writes the OR of the two words.
One word is lost and a wrong one is written, against section 9 of the Interface
Specification (every word is written). The fifth symbol of the contention run maps comb-4
users of lanes 0, 1 and 3 alone onto partitions 6 and 2, and a copy with the mutant stops at
the first lost word.

.. code-block:: text

   BENCH FAIL: [29089] symbol 4 subcarrier 966: got 00000000, expected 14e2f970 (lane 1 descriptor 5, 240 points)

Coverage of the bench on the RTL is measured by sign-off (``make coverage``, at both
levels), which CI runs. Gate-level runs are made by the sign-off run of each level.

7. Checks of the Implementation
===============================

The project's own scripts check what sign-off does not measure. Each exits with a failure on a
miss, and on a missing file, a crash or a time-out. Each was seen to fail on the bad input
listed below.

=====================================  ==================================  ==========================================
Script                                 Checks                              Bad input and result
=====================================  ==================================  ==========================================
``tests/scan/scan_shift.py``           Shifts a pseudo-random pattern      Lane before stitching (every SI tied
(``make scan``)                        through every chain of the lane     low): all eight chains fail. Self-test
                                       and of the top (with the lane       (``--self-test``, one SI tied low in a
                                       netlist), and compares the lag      copy): chain 0 fails after 576 flops
                                       and polarity with the chain
                                       traced in the netlist
``scripts/check_floorplan.tcl``        Utilization, halos, macro           Lane before stitching: every chain
(``make check``)                       orientation, pin edges, layers,     fails, 0 of 9,211 flops on a chain,
                                       full scan, chain continuity and     and no scan_in reaches an SI pin
                                       balance, scan_in and SE loads
``scripts/check_targets.tcl``          Partition utilization (54%),        Bars overridden (utilization 48%,
(``make targets``)                     channels between lanes (at most     channel 11.5 um, aspect 2.2 to 2.3,
                                       12 um), top aspect ratio (1.8 to    SLVT 5% and 7%) and wrong databases:
                                       2.3), SLVT share (at most 35%)      each fails
``scripts/flat_timing.tcl``            Setup at SS, hold at SS and FF      Netlists without SPEF, a lane netlist
(``make flat``)                        across both levels from the         that does not link, and an SDC whose
                                       sign-off netlists and SPEF, port    budgets name no mean arrival
                                       budgets from the mean arrival at    (``tests/cases/``
                                       the top's own registers             ``flat_fixed_reference.sdc``): each fails
``scripts/clock_report.tcl``           Insertion delay and skew of the     Reports only, and fails when the clock
                                       flops, SRAMs and lanes              reaches no flop or the database is
                                                                           missing
``tests/mutants/run.sh``               Mutation survivors against the      ``--self-test``: observable mutants of
(``make survivors``)                   original, side by side over all     the same lines, all four checks fail
                                       sizes or by k-induction
``tests/latency/run.sh``               Scatter and transform latency       ``--self-test``
``tests/reset_x/run.sh``               No unknown control output after     ``--self-test``
                                       reset, four-state (Icarus)
=====================================  ==================================  ==========================================

The scan shift simulation counts one cycle for each scan flop. A lockup latch is transparent
while the clock is low, so it passes the value of the flop before it within the same cycle and
adds no cycle. The simulation is zero-delay and two-state, so shift timing is left to the
sign-off run of the shift mode.
