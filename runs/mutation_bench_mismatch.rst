.. ----------------------------------------------------------------------------
.. mutation_bench_mismatch.rst : unmutated bench failing in the mutation check
.. ----------------------------------------------------------------------------

=====================================
Mutation Check, Unmutated Bench Fails
=====================================

1. Run
======

The first mutation run of the top (``signoff run signoff/dftp_top.toml --only mutants``)
stopped before drawing mutants, because one run of the bench failed with no mutant enabled on
the RTL as Yosys reads it:

.. code-block:: text

   BENCH FAIL: [35696] symbol 0 subcarrier 0: got bc00c600, expected a400ad00 (lane 0 descriptor 0, 240 points)

The same bench passes on the RTL in Verilator.

2. Cause and Fix
================

Mixed simulations in which one module at a time was replaced by its Yosys-written form
isolated the engine's scatter. Its store of one half of an output word used a variable
part-select, ``output_word[b][n][32*done_slot+:32] <= result[n]``. The SystemVerilog front end
of Yosys writes this as a data word selected with a negative base, ``d[$signed(-32) +: 64]``,
which the language defines as ``{d, 32'bx}``. Verilator 5.046 returns the word as if the base
were zero, so every upper half was written as zero. A 17-line module reproduces it. The store
is now split on the slot bit into two constant selects. Yosys proves the old and the new
scatter equal (1,987 points).

3. Results
==========

After the fix the Yosys-written design passes all ten bench runs, the engine unit test and
the bench on the RTL still pass, and the mutation run completes:

=============================  ==========================  ===================
Figure                         Before                      After
=============================  ==========================  ===================
Unmutated runs passing         9 of 10                     10 of 10
Mutants caught, whole design   not drawn                   25 of 30 (bar 26)
Mutants caught, control logic  not drawn                   14 of 20 (bar 14)
=============================  ==========================  ===================

The survivors were answered with better tests, listed in the Quiltra-DFTP Verification Plan:
a run that holds the same regions in every lane and checks, for two back-to-back 960-point
blocks on each lane, that both are counted as transformed 1,500 cycles after the last sample,
an empty header followed by samples on every lane, and a discarded one-sample block at the
start of the workload. The same draw then gave 27 of 30 over all modules and 16 of 20 in
control logic. Four survivors show only as a one-cycle or reset-time difference inside the
lane, two were not reached by any stimulus tried, and one needs a final shift of 3, which no
input reaches because the last stage is always radix 4.
