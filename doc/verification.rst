.. ============================================================================
.. verification.rst  Testbench runs, coverage and mutant results
.. ============================================================================

========================
bfc_slice verification
========================

1. Testbench
============

One self-checking testbench drives every port of ``bfc_slice`` and checks
every beam beat, ring byte and counter read against the reference model. The
case generator writes the stimulus, command list, ring program and expected
records of each run into ``tests/cases/``, and the testbench reads them at
the start of the run. Stream inputs are driven at the falling edge of ``clk``
and checked at the rising edge. ``ring_clk`` runs at 4.0 ns and drifts in
phase against ``clk``, so the crossings meet every phase within a run.

The following table lists the runs. Together they take 10.2 s of simulation
in Verilator. ``+verilator+rand+reset+2`` starts a run from random flop and
memory contents.

=====================================================  ===============================================
Plusargs                                               Content
=====================================================  ===============================================
``+test=workload``                                     Two symbols at full rate, symbol_cycles figure
``+test=stalls``                                       Gaps on every stream, beams held for 6,000
                                                       cycles
``+test=swap``                                         Strobes at both window edges, outside it and
                                                       with incomplete sets
``+test=ring``                                         Register accesses during traffic, back-to-back
                                                       writes in each cycle of a crossing, ring
                                                       resets at every byte of a frame
``+test=rst_core +verilator+rand+reset+2``             ``rst_n`` alone, mostly at 16 cycles, in each
                                                       phase of beats and crossings
``+test=rst_ring``                                     ``ring_rst_n`` alone at 4 cycles, in each cycle
                                                       of a configuration crossing
``+test=rst_both +verilator+rand+reset+2``             Both resets, together and overlapping
``+test=saturate``                                     Full-scale PRBs at every gain shift
``+test=saturate +test_mode +verilator+rand+reset+2``  The same with the reset synchronizers
                                                       bypassed
``+test=random +seed=1``                               Random gaps, configuration and swap timing
``+test=random +seed=2``                               The same with another seed
``+test=protocol``                                     Sample framing errors and counter limits
=====================================================  ===============================================

With ``+test_mode`` the testbench holds ``test_mode`` high from time zero. It
then expects the ports to follow ``rst_n`` at once instead of at the second
rising edge, and it lets ``smp_ready`` and ``wgt_ready`` change at the falling
edge on which ``rst_n`` changes. The run was seen to fail with ``test_mode``
tied low at the slice.

2. Coverage
===========

The following table gives the coverage of all runs together, from
``signoff run --only coverage`` on the frozen RTL of commit a38f684. No line
or branch is excluded.

========  ==========  =========  ======
Measure   Covered     Bar        Result
========  ==========  =========  ======
Lines     630 of 630  90 %       100 %
Branches  252 of 252  90 %       100 %
========  ==========  =========  ======

3. Mutants
==========

The following table gives the result of the mutant draw over all runs, from
``signoff run --only mutants`` on the frozen RTL of commit a38f684 (the same
30 and 20 mutants and the same survivors as on the RTL before the lane
copies of the operand selects; one survivor's number moved from 97 to 96).

=========  =====  ======  ===  ======
Draw       Drawn  Caught  Bar  Result
=========  =====  ======  ===  ======
All        30     27      26   90 %
Control    20     16      14   80 %
=========  =====  ======  ===  ======

4. Mutant survivors
===================

Each survivor below was simulated in all twelve runs without a failure. The
paragraphs give what the mutant changes and why no port shows it under the
conditions of *bfc_slice interface*.

4.1 Configuration request before the acknowledge falls (5)
----------------------------------------------------------

``~cfg_ack_ring`` stuck at 1 in ``cfg_start`` of ``bfc_cdc`` lets the ring
side raise a new configuration request while the acknowledge of the previous
one is still high. The old acknowledge then ends the new request after one
``ring_clk`` cycle. At the specified clocks every level of the request lasts
at least four ``clk`` cycles and the core answers within three, so the core
takes every bundle and the ring run passes. The ring run with ``clk`` at
6 ns, slower than ``ring_clk``, fails on this mutant and passes on the design,
because the core then misses the short request. The interface gives ``clk``
only at 1.0625 GHz, so no run uses a slower core clock.

4.2 Lane 5 pipeline gate open in function mode (7)
---------------------------------------------------

The inverted SE pin holds the pipeline clock gate of lane 5 open in every
cycle while ``scan_en`` is low. The product registers behind it have no reset,
and their values are used only while ``dp_enable`` is high, because the
sequencer keeps ``dp_enable`` high for 40 cycles after the last product, which
is longer than the pipeline. Only the power changes. With ``scan_en`` high
the gate follows its enable, and the RTL holds no scan chain through which a
port could see it.

4.3 Read enable of compressor bank 1 (10 and 100)
-------------------------------------------------

Mutant 10 reads bank 1 whenever ``we_in`` is low, and mutant 100 reads it in
every cycle, so ``rd_out`` of the model changes between reads. The packer
takes a word only in the cycle after its read, in which the design and both
mutants give the same word, and a bank is never written while it is drained.
The changed reads reach no output.

4.4 Lane 7 weight gate in reset (96)
------------------------------------

``~rst_n`` stuck at 0 in the enable of the weight gate of lane 7 no longer
opens that gate during reset. The only flops behind it are the weight operand
pair, which has no reset and is loaded before every use, so no port changes.

4.5 Combiner pipeline gate always open (103)
--------------------------------------------

``~rst_n`` stuck at 1 in ``dp_enable | ~rst_n`` holds the combiner's pipeline
gate open in every cycle. Its valid and saturation flops still clear in reset,
and its data flops take values only while no valid bit is set, because
``dp_enable`` covers the whole pipeline. Only the power changes.

4.6 Compressor bank order (107)
-------------------------------

With ``next_bank`` of ``bfc_seq`` inverted, PRBs fill the compressor banks in
the order 1, 0, 1, 0 after a core reset instead of 0, 1, 0, 1. The two banks
are alike, and the packer drains the full bank in the order of filling. At
most one bank is full while the packer is idle, because a bank is claimed
again only after its drain. Records, their order and their timing are the
same, also in the stalls run, in which ``bm_ready`` is low for 6,000 cycles
and both banks are full.
