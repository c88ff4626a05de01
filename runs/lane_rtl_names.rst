.. ----------------------------------------------------------------------------
.. lane_rtl_names.rst : why the lane's netlist and RTL fail to pair
.. ----------------------------------------------------------------------------

=======================================
Lane Register Names (R1, R2 and R3)
=======================================

1. Run
======

The rtl check of the lane's sign-off (runs S1, S3 and S4) reports about 1,200 registers and
242 SRAM inputs as different from the RTL, while the equivalence of the final netlist with
the synthesized one and every gate-level run pass. Run R1 is a trial of one suspected cause:
the lane was synthesized with ``SYNTH_ARGS = -noabc -nofsm`` in a folder of its own, placed on
3 threads, and only the rtl check ran on its placed database (``signoff run
signoff/dftp_lane.toml -D lane_build=... --only lock,design,rtl``, 3 minutes).

2. Findings
===========

**State machine recoding.** Yosys's ``fsm`` pass, which ``synth`` runs by default, takes
``u_engine.u_shift_select.leading_q`` for a state register. It builds a new one-bit register
whose output is the RTL wire ``leading_q[0]``, so ``renames -wire`` gives that register the
RTL's name, while the real register's output is renamed and its flops stay unnamed
(``_107709_``). This was reproduced on the module alone, where ``-nofsm`` gave all 32
register bits their own names.

**Unpacked arrays.** Over the whole lane ``-nofsm`` changed little, as listed below. The larger
cause is the naming of unpacked arrays by the slang front end, which flattens each array into
one vector under its first element. The register ``logic [2:0] digit [5]`` of
``u_input_writer.u_slot_address`` appears in the netlist as ``digit[0][0]`` to ``digit[0][14]``,
where the check looks for ``digit[0][0]`` to ``digit[4][2]``; ``fill [2][2]`` of
``u_engine.u_gather`` is likewise flattened. Registers without a partner leave everything they
feed unproved, which accounts for the registers and SRAM inputs reported as different.

=====================================  ==============  ==============
Figure of the rtl check                S4 (stock)      R1 (-nofsm)
=====================================  ==============  ==============
Registers that differ                  1,225 of 9,378  1,178 of 9,386
SRAM inputs that differ                242 of 914      242 of 914
RTL registers without a partner        243             238
Netlist registers without a partner    89              77
Unnamed flops at synthesis             9               5
=====================================  ==============  ==============

R1 had 61,137 cells at synthesis against 61,140 and met setup after placement (+0.3 ps).

3. Array Names (R2)
===================

The slang front end reads every unpacked array as a memory, and the memory passes inside
``synth`` widen it, so that its words merge into one wide word before the flops are mapped.
A Yosys trial on ``dftp_lane_slot_address`` alone showed the flops named ``digit[k][b]`` when
``memory_map`` runs right after ``proc``, before ``synth``. The lane's synthesis now does that
in ORFS's canonicalization hook (``flow/dftp_lane/canonicalize.tcl``) and keeps ``-nofsm``.
Run R2 is the lane of run L10, synthesized so and placed, with only the rtl check run on its
placed database (``--only lock,design,rtl``, 199 s):

.. code-block:: text

   fail registers: 1847 of 9416 registers' next states differ from the RTL
   fail macros: 242 of 914 macro inputs differ from the RTL
   note: 202 registers of the RTL have no partner: u_input_writer.u_slot_address.radix[1][0], ...
   note: 28 registers of the final netlist have no partner: u_engine.u_gather.fill[0][0], ...

The table below compares the three runs.

=====================================  ==============  ==============  ==============
Figure of the rtl check                S4 (stock)      R1 (-nofsm)     R2 (arrays)
=====================================  ==============  ==============  ==============
Registers that differ                  1,225 of 9,378  1,178 of 9,386  1,847 of 9,416
SRAM inputs that differ                242 of 914      242 of 914      242 of 914
RTL registers without a partner        243             238             202
Netlist registers without a partner    89              77              28
=====================================  ==============  ==============  ==============

The one-dimensional arrays now pair (``digit``, ``radix``). What is left without a partner is
of two kinds. Bits that synthesis found constant or equal to another register are gone from
the netlist (18 bits each of ``u_engine.u_scatter.line_leg`` and ``line_bank``, such as ``line_leg[17][5]``), and the
two-dimensional arrays keep their inner dimension packed, where the check counts the bits
differently (``u_engine.u_gather.fill``, 20 bits). More registers differ than before, and the
cause of that was not traced; the list of unproved points begins with
``u_engine.u_gather.group[0][0]``. L10 was synthesized and routed so (61,140 to 60,459 cells at synthesis).

4. Run R3
=========

R3 tried the next recipe on the synthesized netlist alone: a database was made from each
trial's ``1_synth.v`` (tech, cell and SRAM LEFs, ``read_verilog``, ``link_design``), and only
the rtl check ran on it, about 90 s a trial. The stock netlist of L10 repeats S8's failure
this way (1,847 of 9,416 registers, 242 of 914 SRAM inputs).

Marking every flop ``keep`` after ``flatten`` stopped the merges, and the SRAM inputs passed,
but Yosys's ``opt_dff`` still dropped flops whose input is a constant 1 and which have no
reset (``u_input_writer.u_slot_address.radix[0][0]``, ``u_mapper.u_output_address.weight[5][0]``
and nine more), since it does not read the attribute. The check starts such registers at 0,
so 200 of 9,570 registers stayed unproved. The recipe that passed maps the flops to library
cells in the canonicalize step itself, after ``memory_map``, ``flatten`` and a cleanup that
keeps don't-care bits (``opt_expr -keepdc``, ``wreduce -keepdc``), and names them from their
output wires first (``simplemap``, ``rename -wire``, ``dfflibmap``). The later passes then see
no register to remove or merge:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 87 s
   pass registers 9582 of 9582 registers' next states proved equal to the RTL
   pass macros    914 of 914 macro inputs proved equal to the RTL

=====================================  ==============  ==============
Synthesis figure                       L10 recipe      R3 recipe
=====================================  ==============  ==============
Cells                                  60,459          63,704
Flops                                  9,189           9,582
Cells without buffers and ties         56,122          59,145
Area with SRAMs (um2)                  13,662.6        14,042.3
=====================================  ==============  ==============

The kept flops cost 3,245 cells (5.4%) and raise the lane's utilization at its held outline
by about 1.4 points. The lane's bench passed on the RTL (14 of 14), which the recipe does not
touch. The recipe is not yet in the flow: the lane needs a new layout with it, and its
timing, utilization and sign-off on that layout are not yet known. Rewriting the RTL so that
it stores none of the eleven constant bits would cost about 750 cells instead, but would fix
facts of the size table in the RTL, and was not tried.

5. Not Done
===========

The recipe of R3 has not been through a lane layout, so the sign-off's rtl item stays open on
L10.
