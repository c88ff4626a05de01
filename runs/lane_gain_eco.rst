.. ----------------------------------------------------------------------------
.. lane_gain_eco.rst : physical ECO of the per-user gain on the lane (L15 to L20)
.. ----------------------------------------------------------------------------

===================================================
Lane Gain ECO on the Signed-off Lane (L15 to L20)
===================================================

1. Method
=========

The per-user gain is taken into the signed-off lane database of run L14 (69,323 cells, 14
SRAMs, 180.036 x 158.760 um) by the stages of ``flow/dftp_lane_eco/``, with the make rules of
``eco/lane_eco.mk``. The rules sit in a file of their own because the shared ``eco/eco.mk``,
which makes the patched copy (``make eco-source``), was not on this branch when the work
started. The RTL patch applied is ``eco/01_gain_rtl.patch`` of commit 8586ab8 (run G2, the
carry-save product register).

==============  ===============================================================================
Stage           Action
==============  ===============================================================================
Synthesis       ORFS with the lane's own ``config.mk``, sources from ``build/eco/src``
Cones           Registers whose next state changed, and the cones of their D pins, found by
                ``cones.py`` against the frozen synthesized netlist
Patch           New cells, leaves mapped by name onto the database's nets, dead cones removed,
                new flops swapped to SDFH, clocked from the nearest leaf of their own tree and
                stitched into the chains, placed and repaired on placement parasitics
Route           Global route, repair on global-route parasitics, filler, detailed route
Extract, swap   Extracted parasitics, then SLVT swaps for setup and slower swaps for hold,
                as in the frozen ECO stage
Final, views    Final database, DEF, netlist and GDS, then the abstract and the Liberty of
                each corner in a session of its own by ``flow/dftp_lane/views.tcl``
==============  ===============================================================================

The comparison is functional. Each endpoint (a register's D pin, a clock gate's enable, a
macro input or an output port) gets an interned signature of its cone down to register
outputs, ports and constants, with buffers transparent. Endpoints whose signatures differ are
compared with ABC's ``cec``, with the cone's leaves matched by name, in groups of 256 that are
halved where they differ. An undecided endpoint would be taken as changed. A structural
comparison alone was not enough, because ABC maps the whole lane again and 4,560 endpoints of
unchanged logic came out with another structure.

2. Changed Registers
====================

The frozen RTL synthesized again by the same rule (as ``make lane-eco-trial`` does) gave a
netlist equal byte for byte to the frozen one, and the comparison found no changed
endpoint. The patched RTL gave the endpoints listed below, which are those that the gain ECO
specification names.

==================================  ======  =============================================
Endpoints                           Count   Registers
==================================  ======  =============================================
Differing in structure              4,560   all modules, most in the processing element
Proved equal by ABC                 4,520
Changed                             40      ``tx_word[31:0]``, ``cfg_rdata[31:24]``
Added                               178     gain, context, mapper and product registers
Removed                             32      ``scaled[31:0]``
==================================  ======  =============================================

The new flops read the frozen flops through QN, as the database's SDFH flops do, so no leaf
needed an inverter, and every leaf was found by name. The patched database was then written
as a netlist and compared with the ECO's synthesized netlist by the same script, scan enable
held low and ``scan_out`` left out: all 10,814 endpoints matched, 4,520 of them by ABC.

3. Patch
========

The patch stage of run L15 took the cones into the database, removed what they left dead,
and placed and repaired the new cells. The cells added and removed are listed below, from
the stage's log and from ``flow/dftp_lane_eco/moved_cells.tcl`` on its database.

=============================================  ==========
Cells                                          Count
=============================================  ==========
Gates copied from the new netlist's cones      1,744
Flops added (SDFH, in the chains)              178
Synthesis buffers removed from those cones     223
Buffers and resized gates of patch repair      723 added
Buffers of route repair                        114 added
New logic cells after route repair             2,536
Frozen flops removed (``scaled``)              32
Frozen gates removed as dead                   133
Frozen cells resized, patch stage (1)          58
Frozen cells moved, patch stage                2 (limit 2,079)
Macros moved                                   0 of 14
Filler and decaps removed, then placed again   100,590, then 98,923
=============================================  ==========

(1) 56 Vt swaps, and two hold buffers (HB4xp67) that repair_design made BUFx2 on leaf nets of
the new cones. The route stage resized one more frozen cell.

The dead gates are the frozen input logic of ``tx_word[31:0]`` and ``cfg_rdata[31:24]``
(OA21x2, NAND2x1, INVx1, OAI22x1 and a few others) and four hold buffers. The two frozen
cells that moved are gates whose Vt repair swapped, which the legalizer was free to move
because their master had changed. Filler and decaps leave the whole core in the patch stage.
With them removed only around the new cells, the first route stage found no site for 57 of
the buffers that repair put along long nets (DPL-0036), so the rows are emptied and filled
again before the detailed route.

The new flops take their clock from the nearest leaf of their own tree, the clock port's or
that of the register block's clock gates (``u_registers.u_stage2_gate``, the eight
descriptor gates and the two claim gates), and their scan enable from the nearest scan flop.
They join the chains behind their nearest member, the shortest chain first, so that all eight
chains hold 1,216 flops (1,197 to 1,198 before). The scan shift simulation passes through
every chain of the patched database:

.. code-block:: text

   0         1216        0    1216 true      PASS
   ...
   7         1216        0    1216 true      PASS
   NOTE 9728 scan flops, 2688 shift cycles, preparation 6 s, build 123 s, simulation 0.5 s
   SCAN_PASS dftp_lane

The move count was seen to fail on the frozen database with 3,000 cells moved one site
(``make lane-eco-moved-fail``, input ``tests/cases/eco_moved_cells.tcl``):

.. code-block:: text

   moved_cells: logic cells moved                3000 (at most 2079)
   moved_cells: FAIL 3000 logic cells moved, more than 2079

The register comparison was seen to fail on a known change, a netlist of the frozen lane with
one register added, one changed and one removed (``flow/dftp_lane_eco/trial_change.py``),
whose patched database passed against its own netlist.

5. Timing
=========

Repair in the ECO stages is held to the new logic: every untouched net and every frozen cell
without a pin on a touched net are dont_touch while it runs. Pin swaps, gate cloning and
buffer removal are left out, because they disconnect pins of held nets (ODB-0372). The
frozen lane's own paths read differently on estimated wires than at sign-off. The run with
the known change (12 new cells) showed the same -24.0 ps at the same SRAM input at global
route, where L14 signs off at +4.6 ps with extracted wires, so the hold figures below are
those of the frozen SRAM inputs and not of the ECO.

=============================  ===============  ============================================
Stage and parasitics           Setup at SS      Hold at FF
=============================  ===============  ============================================
L14, sign-off S25, extracted   +0.4 ps          +4.6 ps
Patch, placement, before       -700.6 ps        -23.0 ps
Patch, placement, after        -3.5 ps (1)      -6.6 ps (SRAM input)
Route, global route, before    -125.6 ps        -24.0 ps (SRAM input)
Route, global route, after     -41.6 ps         -24.0 ps (SRAM input)
Extracted, before swaps        not measured     not measured
Extracted, after swaps         not measured     not measured
=============================  ===============  ============================================

(1) A frozen path of the processing element; the worst new path read -0.3 ps
(``tx_word[4]``).

Before repair, the gain bits drove their loads through the synthesis buffers' chains
(removed) and x1 flops, hence -700 ps. After the route stage's repair the worst new paths
end at ``tx_word`` (-41.6 ps at ``tx_word[19]`` on global-route wires), and the worst new
hold path at a frozen flop's scan input behind a new flop (-17.9 ps at
``u_registers.g_descriptor[0].hop[5]/SI``).

4. First Attempt on Run G1
==========================

The first pass took the patch of commit 8a2b0ba, in which the product stage adds the whole
product. After placement and repair on placement parasitics its product path stayed 114.5 ps
short at SS:

.. code-block:: text

   u_mapper.g_gain[0].product[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1089.2 1203.7 -114.5 (VIOLATED)

The path ran through 26 gates after ``shifted_gain`` (about 870 ps at SLVT), so no sizing
could close it. Its synthesized netlist also carried six BUFx2 in series on each gain bit
(330 ps). The RTL was changed to a carry-save product register (run G2), and the ECO was run
again from synthesis on it. The patch stage now removes the buffers that synthesis put in
the new cones, and repair builds its own trees from the placed loads.

6. Sign-off Checks
==================

Run S30 (``signoff run signoff/dftp_lane_eco.toml --only frozen -D
eco_build=build/scratch/eco_try --out build/signoff_eco_frozen_try -j 2``) judged the patched
database before routing against the frozen one. Its figures equal those of the move count:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 150 s
           note: clock_tree: frozen.except allows 210 changes
   cells_added 2422, cells_removed 165, cells_resized 58, cells_moved 2, nets_rerouted 165

The 210 changes of the clock tree are the 178 added and the 32 removed flops.

The stages after the route (extraction, swaps and final) were tried on L14's own routed
database in place of the ECO's, and read exactly the figures of sign-off S25 at SS and FF,
with no swap made:

.. code-block:: text

   worst slack max 0.4
   worst slack min 4.6

The timing-only sign-off of the ECO (``--only timing,frozen --out build/signoff_eco_timing``)
needs the final database and has not run (section 8).


7. Detailed Route
=================

The route stage of L15 ran its global route and repair, then the detailed route, which
stopped in its third pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16974.
   [INFO DRT-0199]   Number of violations = 6377.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_input_queue.g_entry\[14\].beat\[16\]$_DFF_P_/D does not have access point

The flop is frozen and its net was not touched. The violation counts of the first two passes
are those of the frozen lane's full route (16,886 and 1,698), so the router did not keep the
frozen wires in practice, and the stale wires left a pin without access. The route stage now
destroys every signal wire ahead of the detailed route and routes the lane afresh from the
session's guides (run L15b, started on the same patched database).

8. Run Times
============

The stages of L15 took the times below, on 4 threads beside other work.

=====================================  ==========
Stage                                  Time
=====================================  ==========
Synthesis (ORFS, Yosys and ABC)        4.5 min
Register comparison (cones.py)         1.4 min
Patch, placement and repair            3.7 min
Pin access for the global route        11.5 min
Global route and repair                8 min
Pin access for the detailed route      11.8 min
Detailed route, first pass             43.1 min
Detailed route, second pass            43.6 min
Detailed route, third pass             stopped after 4 min
=====================================  ==========

The first version of the comparison proved the 4,501 differing endpoints of G1 one at a time
and took 15 minutes. Proving groups of 256 gave the same result in 72 seconds.

9. Clock Leaves of the Ungated Flops (L17)
==========================================

In L15 every new flop joined the nearest leaf of its own clock's tree. The 90 ungated new
flops (``block_gain``, ``shifted_gain`` and the product registers) went onto seven frozen
leaves of the clock port's tree, and ``clkbuf_leaf_112_clk_regs`` carried 56 flops, 32 of
them new (Design Review, section 5, finding 2). On placement parasitics the product registers
launched the add into ``tx_word`` at 334.7 ps with a 58.7 ps edge, against 281.5 ps at the
capturing leaf 105. The worst new hold path of L15 was a frozen scan link, from
``cfg_rdata[25]`` into ``g_descriptor[0].hop[5]``, whose capture leaf in the gate tree of
descriptor 0 went from 12 to 20 flops with the eight gain flops. Its net was held, so repair
could not pad it.

The patch stage now gives the ungated new flops four leaf buffers of their own,
``eco_gain_leaf_0`` to ``eco_gain_leaf_3``. The flops are split across the longer side of
their box into groups of 22 and 23, and each buffer is placed at the mean of its flops and
legalized together with the other new cells. All four hang from the branch above most
``tx_word`` leaves (``clknet_5_14__leaf_clk_regs``) and take that branch buffer's master,
BUFx12. No frozen clock buffer is moved or resized, and the frozen check of the ECO
configuration lists ``eco_gain_leaf*`` among the exceptions of the clock tree. The runs
that led there are listed below, each with the state of its route stage before the filler
and the detailed route. They ran on 3 threads from a scratch copy of ``route.tcl`` cut
before its filler section.

=====  ==========================================================================================
Run    Change and finding
=====  ==========================================================================================
L17a   BUFx8 leaves on the branch of the nearest frozen leaf, legalized after the new cells.
       They landed up to 9.3 um from their flops, and one hung from the next branch, which
       cost the low carry flops 9 ps of reconvergence credit.
L17b   All leaves on the mapper's branch, BUFx12, legalized with the new cells. Scan links
       into frozen flops of the 11 gated leaves that gained new flops (142 links) freed for
       hold repair. New flops swapped to SLVT in the route stage, which stopped repair with
       ``[ERROR EST-0104] inconsistent parasitics state``.
L17c   The product registers swapped to SLVT in the patch stage instead.
L17d   Setup margin of the route stage's repair raised from 10 to 30 ps, because the new paths
       lost 17 to 21 ps between that repair and the end of the stage in L15, L17a and L17c.
L17e   Clock nets globally routed with the touched nets. With their wires kept, the frozen
       clock nets had only pin loads in the estimate, and in L17d the ``tx_word`` leaves on
       the next branch came out about 30 ps early against the new leaves.
L17f   The scan links freed after the SLVT swaps of the patch stage. Freed before them, they
       made eight more frozen flops (context and sequencer registers) count as drivers of new
       cones, and those were swapped to SLVT.
=====  ==========================================================================================

Before the leaf master was settled, the patch stage was tried with other leaves, measured at
the leaf outputs on placement parasitics. With BUFx8 the leaves of 22 flops came 4 to 6 ps
after the ``tx_word`` leaves. Six BUFx8 leaves of 15 flops came 5 to 7 ps after them.
BUFx12f and BUFx16f arrived before them, but their inputs made the whole branch 1.5 ps slower.
The placement estimate takes the platform's clock wire figure, so these leaves read late
there, and on the global-route wires of L17f they arrive ahead of the ``tx_word`` leaves of
their own branch:

.. code-block:: text

   patch: eco_gain_leaf_1 arrives at 328.8 ps, the leaves of tx_word at 322.9 ps on average
   clock eco_gain_leaf_1              sinks  23  SS arrival 354.584351  slew 28.762335
   clock clkbuf_leaf_105_clk_regs     sinks  17  SS arrival 359.080811  slew 26.299259
   clock clkbuf_leaf_171_clk_regs     sinks  24  SS arrival 348.860168  slew 32.295883

The figures of the route stage are listed below. The new paths are the D and SI inputs of
the new flops and the frozen flop inputs on touched nets (742 endpoints in L17f). Moved and
resized frozen cells are those of the frozen check on the patched database (``signoff run
signoff/dftp_lane_eco.toml --only frozen -D eco_build=build/scratch/eco_L17a --out
build/frozen_check -j 1``), which passed for L17a, L17b, L17c and L17f.

==================================  ===============  ===============  ===============  ===============
Figure                              L15              L17a             L17c             L17f
==================================  ===============  ===============  ===============  ===============
New paths, setup at SS (ps)         -41.6            -47.8            -6.2             +7.8
Endpoint                            tx_word[19]      tx_word[25]      tx_word[30]      tx_word[27]
New paths, hold at FF (ps)          -17.9            -17.4            not listed       +11.6
New paths, hold at SS (ps)          not listed       -20.0            not listed       +32.9
New paths, setup at FF (ps)         not listed       not listed       not listed       +342.6
Lane, worst hold at FF (ps)         -24.0            -24.0            -24.0            -46.3
New paths after the repair (ps)     -23.5            -26.4            +10.7            +24.5
Overflow                            0                0                0                0
New cells after route repair        2,536            2,599            2,625            2,636
Frozen cells resized                58 and 1         57 and 1         66 and 0         58 and 0
Frozen cells moved                  2                1                2                2
==================================  ===============  ===============  ===============  ===============

L17b stopped before its repair. L17d ended at -3.5 ps on ``tx_word[14]``, captured on the next
branch, and L17e at +6.6 ps on ``tx_word[27]``. The resized counts are those of the patch and
the route stage. The new paths' worst lines of L17f:

.. code-block:: text

   u_mapper.tx_word[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1103.1 1095.3    7.8 (MET)
   u_engine.u_pe.u_sin_b_q.high_second_q[13]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  233.6  245.2   11.6 (MET)
   u_registers.g_descriptor[5].gain[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  332.4  365.2   32.9 (MET)

With the clock nets routed, the lane's worst hold moved from the SRAM inputs of
``u_buffers`` (-24.0 ps) to the write data of ``u_twiddle.u_table_a`` (-46.3 ps at
``wd_in[2]``). The path is frozen and its data nets keep their wires, so the estimate gives
them no wire delay against a routed clock. On placement parasitics of the same database it
reads +11.0 ps. The global route used 4.9% of the resource, against 3.3% before the clock
nets were routed, with no overflow.

The detailed route, the extraction and the timing at SS and FF on extracted parasitics were
not run, so the new leaves' skew and the freed scan links are not yet judged on extracted
wires. Clock nets now take the global route's guides into the detailed route, as the touched
nets did before. The new-path figures of L17c come from a second global route of its saved
database (-12.6 ps setup, +4.1 ps hold at FF), not from the stage itself.

10. Detailed Route (L18 to L20)
================================

L18 ran the route stage of commit c940a8b on the patched database of L17f, with 12 threads.
Its global route kept the frozen wires, and the global router skips a net that has wires and
counts them as blockage. It routed 3,608 nets (the touched and clock nets, 78,267 um) around
the frozen wires, and the detailed route, which removes every wire and follows those guides,
did not converge. L18 was stopped after its third pass:

=====================  ===============  ===============
Detailed route pass    Frozen lane L14  L18
=====================  ===============  ===============
First                  16,886           32,924
Second                 1,698            13,652
Third                  755              12,612
=====================  ===============  ===============

The route stage now removes every signal wire ahead of the global route (commit a085fc8), so
the whole lane is routed again from one global route, as in the frozen flow. L19 routed
72,437 nets (574,644 um, 25.5% of the resource, no overflow). The legalization of the
repaired cells and the reroute after it left three new nets at up to 192.9 ps and seven
frozen nets at up to 172.4 ps against the 160 ps slew limit, because the frozen nets now
take new global routes. L19 was stopped before its detailed route. A second repair_design
now runs on the whole lane with nothing held, followed by a second legalization and reroute.

L20 (commit a085fc8, 12 threads) is that stage. The second repair found 15 slew violations,
resized 4 cells and inserted 19 buffers, and the state before the detailed route was:

.. code-block:: text

   worst slack max -21.3
   worst slack min 6.0
   u_engine.u_pe.gen_multiply[1].u_imag.three_q[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1073.9 1095.3  -21.3 (VIOLATED)
   u_twiddle.u_table_a.u_macro/wd_in[2] (fakeram_256x64)  269.0  275.0    6.0 (MET)

with no slew or capacitance violation. The frozen lane read -16.0 ps at the same stage (L14)
and closed at +0.4 ps. The detailed route took 34 minutes on 12 threads (29.2 GB) and ended
with no violation after ten passes (21,335, 4,455, 3,238, 692, 192, 96, 31, 13, 13, 0).
``make lane-eco`` then ran extraction, the Vt stage, the final database, GDS and views:

.. code-block:: text

   moved_cells: frozen logic cells              69323
   moved_cells: logic cells moved                   2 (at most 2079)
   moved_cells: logic cells resized               284
   moved_cells: logic cells removed               165
   moved_cells: logic cells added                2587
   moved_cells: macros                              0 moved, 0 removed, of 14
   moved_cells: PASS
   cones: 0 of 4520 structural differences are functional, 0 undecided (taken as changed)
   cones: PASS no endpoint changed

11. Setup of the Final Add (L20)
================================

On extracted wires the Vt stage swapped 311 cells for setup and 1 for hold, and left setup
at -14.8 ps at SS on 31 of the 42 ``tx_word`` registers. Hold is +3.5 ps at FF. Every other
endpoint meets setup, the frozen engine paths at +0.2 ps.

.. code-block:: text

   u_mapper.g_gain[1].product_carry[0]$_DFF_P_/CLK   292.0   (eco_gain_leaf_1, 44.2 ps)
   ... 14 carry stages (MAJx2, AO21x2), rounding and saturation, all SLVT ...
   u_mapper.tx_word[20]$_DFF_P_/D                   1068.7   data arrival
   u_mapper.tx_word[20]$_DFF_P_/CLK                 1063.8   (clkbuf_leaf_104_clk_regs, 32.1 ps)
   clock reconvergence pessimism                      28.9
   slack                                             -14.8

The path is the carry-propagate add of the carry-save product, with the rounding and
saturation behind it, 708 ps of logic. Its launch leaf is 10 to 12 ps slower than the
frozen leaves that capture ``tx_word``, because each gain leaf drives 22 or 23 flops spread
over the multiplier. A clock move alone does not help: the same leaves capture the product
registers, whose setup is +1.6 ps, so an earlier gain leaf gives ``tx_word`` what it takes
from the product stage.

The route stage's repair was tried again on copies of L20's patched database, stopped
before the detailed route, with the worst new slack at global route printed per register
group:

==========================================  ==============  ==============  ===============
Global-route slack (ps)                     tx_word         product_sum     product_carry
==========================================  ==============  ==============  ===============
L20 stage, after the first repair           +20.4           +30.2           +41.1
L20 stage, after legalization and reroute   +10.3           +17.8           +23.7
Second setup repair at a 50 ps margin       +20.4, -2.7     +50.0, +41.5    +56.3, +56.2
==========================================  ==============  ==============  ===============

The last row gives the figures after the repair and after legalization. Repair reaches no
more than +20.4 ps on ``tx_word`` at either margin, legalization costs 10 to 23 ps, and the
extracted wires cost L20 another 25 ps. Repair with pin swapping and gate cloning stopped
with ``[ERROR ODB-0372] Attempt to disconnect iterm _060061_/C of dont_touch net _014904_``,
a frozen cell on a held net, which is why the stage skips both. The final add needs a
structural change: a pipeline stage inside the add (the low half added in the product
stage), which is a change of the RTL patch, or a later capture clock for ``tx_word``, whose
outputs have 120 ps of setup slack but which are port registers and must stay within the
sign-off's port skew window. Neither was tried in this run.

12. Open
========

The ECO lane of L20 misses setup by 14.8 ps at SS, so its sign-off (S39) and the top's in
the ECO configuration (S40) are not a pass. The figures of both runs are in the run table
and in the ninth pass record, section 9.
