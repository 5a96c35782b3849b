.. ============================================================================
.. design_review.rst  Review findings on the plan and their coverage
.. ============================================================================

=========================
bfc_slice design review
=========================

1. Findings
===========

The plan of the slice, which is the specification with its floorplan and
clocking, was reviewed against the requirements before design work. The
review worked concrete cases through the plan and recomputed its budgets, and
each finding comes with its failing case. Findings R1 to R16 come from that
review, and a second review of the revised plan found S1 to S5. Each fix is
now part of the specification or of *bfc_slice interface*. A review of the
clock plan of release 1.1 (spec 6.1 and 6.2, the tap tree on global-route
estimates of trial h in runs/tap-tree.rst) found T1 to T5. A review of
change 1 (specification, section 11), given the requirements, the
specification and *bfc_slice interface* with the change written in, found C1
to C6. Their status is that of the bench of the changed design (the twelve
runs, each followed by its case of the PRB count, such as ``ring_prb``).
F1 is a fault of release 1.2 found after its release, and its status is that
of the bench and the crossing proof of the reset mend (specification, section
11.2).

A finding is serious when its case changes what the slice does at its ports
or misses a target, and lesser when it corrects the plan without such an
effect. The status is that of the named runs: the bench runs of the frozen
RTL (commit a38f684, runs/full-pass.rst), the placement run, the trial clock
trees and the whole sign-off run of runs/full-pass.rst. The following table
lists the findings.

===  ========================================  ========  ========================================  ===============  =======
ID   Failing case                              Severity  Fix or reason for none                    Covered by       Status
===  ========================================  ========  ========================================  ===============  =======
R1   A ring reset released between a frame's   serious   Frames are three bytes with a first-byte  ring, rst_ring   passes
     header and its data byte makes the slice            marker (ring_in_first, ring_out_first).
     read every later data byte as a header,             A frame cut short is discarded and
     so accesses land on the wrong slice and             framing recovers at the next marker.
     register from then on.
R2   The 9-bit PRB offset needs two writes.    serious   The low byte is staged and both bytes     ring             passes
     Changing it from 252 to 270 low byte                commit on the high-byte write. The
     first labels one PRB with offset 14.                configuration crosses to the core as one
                                                         bundle.
R3   A gain or offset change at a PRB start    serious   The configuration is applied at a         ring             passes
     reaches results of the previous PRB                 symbol's first PRB. The gain shift
     still in the pipeline, which are then               travels with the valid bit, and the
     rounded or labelled with the new value.             offset and PRB index with the compressor
                                                         bank.
R4   After one late weight set every later     serious   A wgt_first beat always restarts the      swap             passes
     slot uses the previous slot's weights,              inactive set, completeness counts
     because the late set waits complete with            accepted beats, and wgt_ready is low
     wgt_ready low and the next strobe swaps             only while a swap is armed.
     it in.
R5   The swap point followed the arrival time  serious   An armed swap binds to the first symbol   swap             passes
     of the strobe, so a strobe near the slot            whose smp_first beat is accepted after
     boundary could move the swap one symbol             the strobe. The interface states the
     early or late.                                      strobe window.
R6   A port accepts a beat at the edge where   serious   smp_ready, wgt_ready and bm_valid are     rst_core,        passes
     its reset asserts, and the beat is lost             gated by the domain's reset after their   rst_ring,
     when the port register clears.                      flops. S2 changed the gating reset to     rst_both
                                                         the synchronized one.
R7   A gated valid flop that starts at one     serious   Every clock gate is held open during      rst_both,        passes
     keeps its value through a synchronous               reset, and the minimum reset length       four-state
     reset while its clock gate is closed,               covers the synchronizer and the deepest   simulation
     and injects results into the first PRB.             pipeline.
R8   Saturations arrive in pairs every 8       serious   The counters count in clk, and their      saturate         passes
     cycles, but a ring-domain counter fed               values are mirrored into the ring
     through a crossing of about 21 clk                  domain.
     cycles counts only about 70 of 192.
R9   A ring-only reset sent default values to  serious   A ring-only reset leaves the core's copy  rst_core,        passes
     the core, and a core-only reset lost the            unchanged. After its own reset the core   rst_ring
     values already delivered.                           requests the ring's current values.
R10  A 60 ps macro clock offset built from     serious   Offsets are set to balance SS against     clock script,    misses
     buffers is about 35 ps at FF while the              FF, near macros are fed from trunk taps   hold-buffer
     counted latency stays 60 ps, so skew                at the far depth, and about two hold      script
     grows by about 25 ps and the 50 ps macro            buffers per macro input are budgeted.
     input hold fails.
R11  The column banks' clock pins lie about    serious   The clk pin enters beside bank 8, the     trial clock      misses
     323 um from a root under bank 8. A stock            trunk runs on M5 to M7 with its own wire  tree, clock
     tree reaches them at about 330 ps, over             resistance, and the far pins are          script
     the 350 ps cap with the 60 ps latency.              budgeted at 290 ps. The upper banks are
                                                         turned over if the trial misses.
R12  The select budget took 150 um of wire,    serious   The budget uses 280 um, 25 ps setup and   placement        passes
     but the farthest read data pin is about             27 ps of clock OCV, and leaves 251 ps
     280 um from the lanes, and its setup and            (specification, section 6.3).
     derate lines were about 12 ps short.
R13  The two accumulators finish on adjacent   lesser    The round, exponent and compressor write  workload         passes
     cycles, not one every 8 cycles.                     stages accept two results on consecutive
                                                         cycles.
R14  The kit's fakeregfile_128x64 model has    lesser    The wrappers are simulated with the       swap             passes
     the wrong ports and the fakeram7 models             project's own macro models.
     OR new data into old, so a second weight
     set reads back corrupted.
R15  The 1.6 ratio was applied to the core,    lesser    The core is inset by equal margins from   floorplan check  passes
     but it belongs to the die.                          a 1.6 die (specification, section 5.1).
R16  One idle cycle at each PRB start gives    lesser    The goal stays. The next PRB starts in    workload         passes
     27,666 cycles per symbol, over the                  the cycle after the previous one ends.
     27,648 goal.
S1   A slot without uplink samples leaves the  serious   An armed swap is also applied in any      swap             passes
     armed swap waiting for an smp_first beat            cycle in which no sample beats are held
     with wgt_ready low, so the next set                 and no PRB is in progress.
     cannot load and the next slot runs on
     the wrong set.
S2   An asynchronously asserted reset changes  serious   Both resets are synchronized for          rst_core,        passes
     smp_ready, wgt_ready and bm_valid                   assertion and release by two flops, so    rst_ring,
     between clock edges, where the                      the ports change only on a clock edge.    rst_both
     neighbours' synchronous logic samples
     them.
S3   After a clk reset in mid-traffic the      serious   No set is active after reset. Sample      rst_core         passes
     slice can combine samples framed from               beats are discarded until a set is
     the middle of a symbol with a weight set            active and an smp_first beat frames a
     that was never loaded.                              symbol.
S4   The outcome of a wgt_swap strobe in the   serious   The strobe acts on the state before the   swap             passes
     same cycle as a wgt_first beat was not              beat. The beat is held and goes to the
     defined.                                            new inactive set.
S5   The 273-PRB carrier does not fill 16      lesser    Release 1.1: every slice receives 18      workload         passes
     slices of 18 PRBs, and nothing said what            PRBs, zeros above the carrier. Change 1   (workload_prb)
     the last slice receives for PRBs 273 to             gives each slice its PRB count, so the
     287.                                                last slice takes only 3 PRBs.
T1   The tap tree reads 336.4 ps and 70.9 ps   serious   The east feed runs over the compressor    flow run of      open
     at SS on global routes, 13.6 ps and                 banks, off the full M6 of the gap at      runs/tap-tree
     9.1 ps inside the limits, while the ECO             y 92, and from trial j the core and
     rounds route every clock net again and              branch nets carry the trunk's rule.
     moved the 1.0 tree by 17 to 20 ps. A                Open: the rounds cannot yet keep clock
     17 ps move of the west macro trunk                  wires (runs/trial-eco-reroute.rst),
     gives bank 1 353 ps and 88 ps of skew.              and the delays are set on estimates.
                                                         The run of 83a356b (runs/candidate-1.1)   runs/candidate-
                                                         moved 2 to 3 ps in its rounds and read    1.1
                                                         306 / 56 and 239 / 60 ps at sign-off.
                                                         The release run of 9c5f670 read the       runs/release-
                                                         same (runs/release-1.1).                  1.1
T2   The ECO rounds report no clock figure,    lesser    Each round's clock arrivals are           ECO rounds of    fixed
     so a round that breaks the skew limit               reported at SS and FF on its last         runs/tap-tree
     goes on unseen until the final checks.              extraction.
T3   Weight bank 1 reads 336.4 ps against its  lesser    One delay buffer more on the comp_mid     trial j of       fixed
     class limit of 335 ps, and the skew                 and main_e register taps, or 6 ps out of
     70.9 ps against the 70 ps window of the             bank 1's leg. Trial j reads 333 / 66 ps   runs/tap-tree
     budget (spec 6.2).                                  at SS and 255 / 65 ps at FF.
T4   The record that spec 6.2 cites for the    lesser    runs/tap-tree.rst holds the trials and    runs/tap-tree    fixed
     tap delays does not exist.                          the flow run.
T5   The branch table gives 4 and 3 gate taps  lesser    Both tables corrected.                    specification    fixed
     to north and south where the script has
     3 and 2, and 6.2 gives 790 ungated flops
     where the tree has 723.
C1   A ring-only reset on the last slice       serious   The count in a bundle is applied only     rst_ring         passes
     (offset 270, gain 4, PRB_COUNT 3) sends             once PRB_COUNT was written since the      (rst_ring_prb)
     the reset count 18 with the first                   ring reset, so the core keeps framing
     rewrite of OFFSET_HI or GAIN. A symbol              at 3. The gain and offset part is that
     framed then takes 18 PRBs, and the                  of release 1.1 and is kept, so that the
     sender's next smp_first at beat 576 is              slice behaves as 1.1 until PRB_COUNT is
     a protocol error.                                   written (interface, section 7).
C2   A count that reaches the core during      lesser    The new count applies from the first      ring             passes
     the last PRB of a 3-PRB symbol, after               smp_first beat accepted after the core's  (ring_prb)
     the next symbol's first beat was                    copy changes (interface, section 4.3).
     accepted, gives that next symbol the new
     count by one row of 4.3 and the old one
     by section 5.
C3   At a count of 1, a misplaced smp_first    serious   The swap passes to the symbol that the    swap             passes
     discards the only PRB of the symbol that            error beat starts, and SYMBOLS counts a   (swap_prb),
     carries an armed swap. Which set the                symbol when its first PRB starts          protocol
     next symbol uses, and whether SYMBOLS               (interface, sections 4.1 and 8.2).        (protocol_prb)
     counts the lost symbol, was undecided.
C4   A 3-PRB symbol with a gap after PRB 0     lesser    Stated for release 1.1 and change 1: a    swap             passes
     and a strobe outside the window in that             strobe outside the window can split a     (swap_prb)
     gap is applied there, so PRB 0 uses                 symbol between the sets (interface,
     the old set and PRBs 1 and 2 the new.               section 4.2).
C5   Address 7 reads 0x12 where release 1.1    lesser    The claim is limited to the streams and   ring, rst_ring,  passes
     read zero, and a write of 18 to it now              to ring addresses other than 7. The       rst_both
     sends a configuration, so the slice is              expected reads of address 7 in three
     not the same as 1.1 at the reset value.             cases of 1.1 change from 0x00 to 0x12.
C6   The list of carriers whose last slice     lesser    The list reads 106, 133, 189, 217 and     specification    fixed
     computed zeros names 162 PRBs, which                245 PRBs, whose last slices carry 16, 7,
     fills nine slices, and leaves out 189.              9, 1 and 11 PRBs.
F1   Both resets with the ring domain's reset  serious   The core holds the configuration          rst_overlap,     passes
     starting up to one ring_clk cycle before            acknowledge high through its reset and    crossing proof
     the clk domain's ends: the core takes a             while ring_rst_n is low, and waits 63
     bundle that the ring side loaded as its             cycles after a clk reset before loading
     reset started, at power-up its power-up             a counter word (specification, section
     contents with a PRB count up to 31, and             11.2).
     keeps it until the next clk reset.
===  ========================================  ========  ========================================  ===============  =======

2. Coverage
===========

The bench runs and scripts are those of the specification, section 9. The
trial clock tree is built on the first placement, before the outline is
frozen, and the clock script reads its arrivals. The placement run reports
the placed timing of the weight-select paths at SS for each bank. A status
reads passes only where the named run passes and checks the case in the
table. R10 and R11 miss: every trial tree and the routed tree of
runs/full-pass.rst exceed the insertion and skew targets. The upper banks
are turned over as R11's fix planned; extracted, the upper banks' clock
pins arrive at about 315 to 325 ps at SS, and the whole tree reads 473 ps
of insertion and 215 ps of skew at SS, 341 and 164 ps at FF. The routed
run also misses hold into the weight banks' write data by 29.2 ps at FF,
the case R10 warns of. In the closure run (runs/closure.rst) the macro pins
arrive within their budget, 209 to 241 ps at SS, and the hold miss into
the weight banks is gone, but the tree still reads 427 ps of insertion and
189 ps of skew at SS (335 and 166 ps at FF), set by its branches west of
the input banks, so R10 and R11 still miss. Release 1.1 fixed S5 in the
interface specification alone. Change 1 gives it a register and tests.
