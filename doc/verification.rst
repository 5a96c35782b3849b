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
phase against ``clk``, so the crossings meet every phase within a run. No run
uses a slower ``ring_clk``, so the lower end of its range (interface, section
1) rests on the crossing proof of section 6.2, whose clocks range from 80 to
250 MHz.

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

5. Change 1
===========

5.1 Bench
---------

Change 1 (PRBs per symbol) is verified on the changed sources that
``make eco-src`` writes into ``build/eco/src``, with the configuration
``signoff/bfc_slice_eco.toml``. The reference model changed first, then the
RTL and then the testbench. The twelve runs keep their plusargs, with
``+cases=build/eco/src/tests/cases`` added. Each run plays its case of
release 1.1 unchanged, then resets both domains and plays its case of the
PRB count (``+then=``, by default the case's name with ``_prb``). The
following table gives those second cases.

==================  ==============================================================
Case                Content
==================  ==============================================================
``workload_prb``    Address 7 reads 18 after reset; symbols at counts 3, 1, 17 and
                    18 with the SYMBOLS counter; ``FIGURE short_symbol_cycles``
                    at 3 PRBs, which must be 4,608
``stalls_prb``      Gaps and stalls on every stream at short counts
``swap_prb``        Swaps on 3-PRB symbols; at a count of 1 a misplaced
                    ``smp_first`` at beat 1, 100 or 191 of the tagged symbol; an
                    idle swap in a gap between the PRBs of a symbol
``ring_prb``        Writes of 0, 19, 35, 128, 242 and 255 ignored; a write at each
                    point of a symbol, the last PRB included; a second write in
                    each of 24 cycles of a crossing
``rst_core_prb``    ``rst_n`` in mid-symbol at counts 3 and 1; a write while the
                    core is in reset; a ring reset followed by a core reset
``rst_ring_prb``    ``ring_rst_n`` in mid-symbol at count 3, then OFFSET_LO,
                    OFFSET_HI and GAIN rewritten before PRB_COUNT (the slice goes
                    on framing 3 PRBs); a ring reset in each cycle of a crossing
``rst_both_prb``    Both resets at count 3; a symbol framed while the ring is
                    held in reset takes 18 PRBs
``saturate_prb``    Saturation at short counts
``random_*_prb``    Random counts, sender lengths and gaps
``protocol_prb``    Misplaced and missing first beats at the new length, senders
                    of 18 PRBs to a count of 3 and of 3 PRBs to a count of 18,
                    errors at a count of 1, with SMP_ERRORS
==================  ==============================================================

The cases of release 1.1 regenerate byte for byte from the changed model,
except five expected bytes in ``ring``, ``rst_ring`` and ``rst_both``. Those
runs read every ring address, and a read of address 7 now returns PRB_COUNT
(0x12) where release 1.1 read zero. The ``ring`` case of 1.1 also writes 0x12
to address 7, which is now an accepted write with an unchanged value. So the
existing tests pass with the change, but three of them are not byte for byte
the tests of 1.1.

5.2 Coverage and faults
-----------------------

``signoff run signoff/bfc_slice_eco.toml --only coverage`` reads 100% of
lines (644 of 644) and branches (259 of 259) of the changed RTL.

Nine faults of the new logic stand under ``[[fault]]`` in the ECO's
configuration (``eco/faults/``). Each patch plants one fault in the changed
RTL, and the bench must fail on it. The following table lists them; all nine
fail the bench (``signoff run signoff/bfc_slice_eco.toml --only faults``).

=====================  =======================================================
Fault                  Change
=====================  =======================================================
``live_count``         The input buffer wraps at the core's current count
``error_keeps_count``  A misplaced ``smp_first`` keeps the broken symbol's count
``flag_ignored``       The core takes the count of every bundle
``flag_kept``          A ring reset leaves the write flag set
``low_bits``           The write check reads only the low five data bits
``upper_bound``        A write of 19 is accepted
``invalid_sends``      An ignored write still sends the configuration
``read_zero``          PRB_COUNT reads as zero
``core_reset``         The core's copy of the count resets to 17
=====================  =======================================================

The mutant draw on the changed RTL (``signoff run
signoff/bfc_slice_eco.toml --only mutants``) caught 27 of 30 and 16 of 20,
with the survivors of release 1.1 (section 4, their numbers moved by one).
No drawn mutant lies in the new logic, which the faults above cover.

A tenth fault, the input buffer's symbol count reset to 16 in place of 17,
was tried and not caught. It changes no output: the count is loaded with
every ``smp_first`` beat that frames a symbol, and no beat is framed without
one, so its reset value is never read. It was replaced by
``error_keeps_count``.

6. Reset mend
=============

6.1 Bench
---------

The reset mend of the crossings (specification, section 11.2) is verified on
the sources that ``make crossing-src`` writes into ``build/crossing/src``
(change 1 and the mend), with the configuration
``signoff/bfc_slice_crossing.toml``. The bench gained the case
``rst_overlap``, which places both resets so that the ring domain's internal
reset starts at a chosen rising edge of ``ring_clk``: the last one before the
``clk`` domain's internal reset ends (edge 0), 40 to 290 ps ahead of that end,
or one to three ``ring_clk`` cycles earlier (edges 1 to 3). ``rst_n`` is low
for 16 cycles and ``ring_rst_n`` for 20.9 ns, falling while ``rst_n`` is low.
The testbench checks that both internal resets start and end where it placed
them.

=============================  ===============================================
Part                           Content
=============================  ===============================================
``rst_overlap``, power-up      With ``+ring_edge=N`` both domains run from
                               their random power-up state until the
                               overlapping resets. With no ring write the
                               registers read their reset values, and an
                               18-PRB symbol and a 1-PRB symbol give the
                               model's records at offset 0 and gain 0. After
                               OFFSET_LO, OFFSET_HI (252) and GAIN (6), without
                               PRB_COUNT, the same symbols give the records at
                               that offset and gain, and SMP_ERRORS reads 0.
``rst_overlap_prb``            For edges 0 to 3 in turn: PRB_COUNT 1, GAIN 11
                               and OFFSET 276 written and used by a 1-PRB
                               symbol, then the overlapping resets, then with
                               no ring write an 18-PRB and a 1-PRB symbol at
                               offset 0, gain 0 and 18 PRBs.
=============================  ===============================================

The sign-off allows twelve bench runs. Two runs of ``rst_overlap`` were
added, at power-up edges 0 and 1 (``+verilator+seed+9`` and ``+11``), and
two runs were packed into others by a list in ``+then=``: the ``rst_ring``
cases now follow ``rst_both`` and its case of the PRB count after a restart,
and the ``protocol`` cases follow ``saturate``, whose run has a watchdog of
900 us (``+timeout_us=900``). Every case of release 1.2 still runs, but
``rst_ring`` and ``protocol`` no longer start from the bench's first reset.

On the RTL of release 1.2 both new runs fail: at power-up edge 0 the core
took offset 17 and a nonzero gain, at edge 1 offset 39, and the in-operation
part failed at its edge 0, where the core kept the PRB count of 1. The power
part catches the fault only from some random starts: of 30 seeds, 6 failed
at edges 0 and 1 and none at edges 2 and 3, so the two seeds of the bench
were chosen among those six. With the mend all 120 runs of those 30 seeds at
edges 0 to 3 passed, the in-operation part included (runs/crossing-1.rst,
``runs/crossing-1/seed_sweep.sh``). The two new runs lengthen the bench to
18 s of simulation.

6.2 Proof of the crossings
--------------------------

No zero-delay run with ``ring_clk`` at 250 MHz can show two parts of the
mend. The acknowledge held high while ``ring_rst_n`` is low matters only when
the ring side loads a bundle as its reset starts and the core leaves its own
reset within about two cycles of that edge, which the bench reaches only by
chance of phase. The counter sender's wait matters only when a synchronizer's
first stage resolves a cycle late at a slow ``ring_clk``. Both rest on a
formal check of ``bfc_cdc`` instead (``make crossing-proof``), with
SymbiYosys on the harness ``tb/formal/bfc_cdc_formal.sv`` that the crossing
patch adds, and ``scripts/crossing_proof.sh``.

The harness drives both reset pins through two-flop synchronizers of its own,
each low for its minimum length (section 7 of the interface) and otherwise
free, so the resets come alone, together and overlapping in any order. The
clocks are free within the interface's range: a ``clk`` period is four ticks
and consecutive rising ``ring_clk`` edges are 17 to 53 ticks apart (80 to
250 MHz). Every flop of the module starts in a free state. Each property runs
once with the plain synchronizers and once with a model in which a first
stage may take the old value for one more sample after its input changed.
The counter word is cut to one free bit, since every bit takes the same path.
The following table lists the properties.

========  ==================================================================  ====================
Property  Statement                                                           Method
========  ==================================================================  ====================
C1        The core never takes a bundle that the ring side loaded at or       PDR, unbounded
          before a ring edge at which the ring's internal reset starts.
C2        After both resets, with the ring's reset starting before the        PDR, unbounded
          ``clk`` domain's ends, the first bundle taken was loaded after the
          ring's reset.
K1        The ring captures the counter word that the core held when the      BMC, 600 ticks
          ring's request synchronizer first sampled the request.
Covers    A take after overlapping resets, after a ring reset alone and       reached
          after a late ring reset, and a capture after a core reset.
========  ==================================================================  ====================

K1 is a bounded result. Its 600 ticks (150 ``clk`` cycles) cover a first core
reset, the 63-cycle wait and four ``ring_clk`` cycles of 53 ticks after the
first request, but not a second core reset that cuts a request made after the
first one, which would need 800 to 880 ticks. PDR did not decide K1 within
ten minutes. ``make crossing-proof-selftest`` plants three faults of the mend
(``eco/crossing/faults/``) and must see a counterexample for each: the
acknowledge reset low (C1 and C2 fail), the acknowledge blind to
``ring_rst_n`` (C1 and C2 fail, also with the plain synchronizers) and the
15-cycle wait of release 1.2 (K1 fails with the metastable first stage only).
On the RTL of release 1.2, C1 and C2 fail, and K1 fails with the metastable
first stage. The results are those of runs/crossing-1.rst.
