.. ============================================================================
.. release-1.3.rst  Release note of bfc_slice 1.3
.. ============================================================================

==========================
bfc_slice 1.3 release note
==========================

Release 1.3 is release 1.2 with the reset mend of the crossings, made as a
second functional ECO (ECO 2) on the routed database of 1.2, without a new
placement or clock tree. Its figures come from run crossing-1
(runs/crossing-1.rst) at commit 01b8bc0, in the working build folder,
which started empty: the base of 1.1, ECO 1 and ECO 2 were built in it from
synthesis on. The sign-off command read SIGNOFF PASS on the
configuration of ECO 2 (31 groups, the locked limits compared, the
``[frozen]`` checks against the final database of 1.2 passing), and every
project script passed, the clock check and the crossing proof included. A release run from a clean checkout has not
been made.

1. What changed
===============

Release 1.2 could keep a configuration that a ring reset had withdrawn. With
``ring_rst_n`` falling during ``rst_n`` so that the ring domain's internal
reset started about one ``ring_clk`` cycle before the ``clk`` domain's
ended, the core took a bundle that the ring side had loaded as its reset
started, or held from power-up, and kept it until the next ``clk`` reset.
At power-up that bundle could carry a PRB count outside 1 to 18 (review
finding F1, bfc_slice specification, section 11.2).

In release 1.3 the core holds its configuration acknowledge high through its
own reset and while ``ring_rst_n`` is low, which it samples through a new
two-flop synchronizer, so it takes only a bundle whose request rises after
both. The counter sender waits 63 cycles after a core reset, in place of 15,
before it loads a new counter word, so that the ring has closed any request
that the reset cut short. *bfc_slice interface*, section 7, states the
outcome: after overlapping resets the core holds the ring registers' reset
values and its own PRB count of 18 until the ring master writes, and at
power-up ``rst_n`` rises at least two ``ring_clk`` cycles after
``ring_rst_n`` falls. Without overlapping resets the slice behaves as 1.2 on
its streams and ring addresses, except that after a ``clk`` reset the
configuration arrives, and the counter copies refresh, a few ``ring_clk``
cycles later.

The mend is ``eco/crossing.patch`` (RTL, bench and the crossing proof's
harness) on the sources of 1.2 (``eco/prb_count.patch`` on the frozen RTL
of 1.1).

2. The ECO
==========

The following table gives what each stage of ECO 2 did in run crossing-1.

========================  ===================================================================
Stage                     What it did
========================  ===================================================================
``eco-synth``             Synthesised the RTL of ECO 2 with the base's settings; its netlist
                          is the equivalence reference
``eco-patch``             38 changed register bits and 4 new flops; 82 cells copied from the
                          new netlist, 8 nets of ECO 1 reused by proof, 77 dead gates swept
                          (the old cones of the held counter word and the wait), 5 busy
                          nets read through a new buffer, the 4 new flops hung on the leaf
                          net of the crossing's ``clk`` flops and stitched into chains 0 and
                          1; 95 cells added, all in free sites clear of the wires of
                          unchanged nets, no cell of ECO 1 moved
``eco-route``             180 nets routed in a scratch design with the other nets held, in
                          two tries (the second with one held net beside a new cell routed
                          too), and their wires copied back; no other net's wire changed,
                          1 of 668 clock nets (the leaf net with the new flops)
``eco-repair``            Extraction in its own session, then 32 cells swapped from LVT to
                          SLVT with no wire changed
``eco-final``             The base's final stage and GDS
========================  ===================================================================

The stages after synthesis took 20.2 minutes (1,210 s) on 8 threads.

3. Verification
===============

The bench gained the case ``rst_overlap`` (doc/verification.rst, section
6.1): both resets overlap with the ring domain's reset starting at each of
the four ``ring_clk`` edges before the end of the ``clk`` domain's reset, at
power-up from a random state and in operation with PRB_COUNT 1, GAIN 11
and OFFSET 276 in use. It fails on the RTL of 1.2 and passes on 1.3, also
over 30 seeds at every edge. Two runs were packed into others to stay
within the sign-off's twelve bench runs.

The two parts of the mend that no bench run can show rest on a formal check
of ``bfc_cdc`` (doc/verification.rst, section 6.2): no stale configuration
bundle is ever taken, for every order of the resets and every ``ring_clk``
from 80 to 250 MHz (unbounded), and no counter word changes under a pending
capture, to a bound of 600 ticks. Three planted faults of the mend each
give a counterexample, and the RTL of 1.2 fails both.

4. Figures
==========

The following table gives the figures of run crossing-1 beside those of the
release run of 1.2.

=====================================  =========================  ==============  ==============
Item                                   Limit or goal              Release 1.2     Release 1.3
=====================================  =========================  ==============  ==============
Sign-off                               SIGNOFF PASS               PASS (31, 32)   PASS (31)
``[frozen]`` against the base          unchanged                  7 of 7 items    7 of 7 items
Equivalence to the new netlist         proved                     pass            pass
Gate-level bench                       all pass                   24 of 24        24 of 24
Faults under ``[[fault]]``             each caught                9 of 9          10 of 10
Crossing proof, self-test              pass, 3 faults fail        \-              pass, 3 of 3
Setup, SS                              0 ps                       +0.27 ps        +0.52 ps
Hold, FF                               0 ps                       +7.8 ps         +7.8 ps
Nets rerouted                          at most 430                411             257
Cells added                            at most 400                227 (67 swept)  95 (77 swept)
Clock insertion / skew, SS             350 / 80 ps                306 / 56 ps     306 / 56 ps
Clock insertion / skew, FF             350 / 80 ps                239 / 60 ps     239 / 60 ps
``ring_clk`` insertion / skew, SS      350 / 80 ps                78 / 11 ps      78 / 11 ps
Hold buffers                           under 10% of cell area     1.69%           1.69%
SLVT share                             at most 28%                3.27%           3.35%
Static IR drop (assumed bumps)         3% per rail                2.54% VDD       2.53% VDD
Power (bench workload)                 not limited                166.07 mW       166.08 mW
Liberty abstract against the slice     within 2 ps                0.00 ps         0.00 ps
DRC, routing rules, LVS                clean                      pass            pass
Views against the committed ones       equal                      equal           equal
ECO stages after synthesis             under 1 hour               18.8 min        20.2 min
=====================================  =========================  ==============  ==============

5. Open items
=============

None of the specification's limits is open for release 1.3, and
``signoff/pending`` holds no row for ``signoff/bfc_slice_crossing.toml``.
A release run from a clean checkout, with ``--release``, has not been made.

6. Weaknesses
=============

- Setup at SS is met by +0.52 ps on the framing path from ``smp_valid``,
  whose data path and capturing register are all SLVT.
- The counter crossing's part of the proof is bounded at 600 ticks.
- The bench reaches neither part of the mend that the proof covers, and two
  of its runs now play two cases each after a restart.
- The latest output arrivals in the views grew against 1.2, the beams' by
  13.4 ps at SS; the paths were not read (runs/crossing-1.rst).
- The weaknesses of 1.2 and 1.1 stand (doc/release-1.2.rst, section 6, and
  doc/release-1.1.rst, section 5).
