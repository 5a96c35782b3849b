.. ============================================================================
.. release-1.2.rst  Release note of bfc_slice 1.2
.. ============================================================================

==========================
bfc_slice 1.2 release note
==========================

Release 1.2 is release 1.1 with change 1, a PRB count per slice, made as
a functional ECO on the routed database of 1.1 without a new placement or
clock tree. It is released at commit 169ce50, whose files outside
``runs/``, ``doc/`` and the README are those of 0f30472. It is signed off:
one run from a clean checkout of 169ce50 with an empty build folder and the
specification's locked limits beside it built the base of 1.1, ran the
ECO, and passed every step of ``make eco-signoff``;
the sign-off command read SIGNOFF PASS on the ECO's configuration in its
recorded run (31 groups) and in its release run (32 groups) at that
commit, with the ``[frozen]`` checks against the final database of 1.1
passing, and every project script passed, the clock check included.

The commits after 169ce50 change only ``runs/``, ``doc/`` and the README:
the run's records, this note and the figures taken from the run.

1. What changed
===============

Each slice takes 1 to 18 PRBs per symbol, as the new ring register
PRB_COUNT at address 7 gives (reset value 18; bfc_slice specification,
section 11, and *bfc_slice interface*, sections 4.3, 5, 6 and 8.2). A
symbol is then ``192 N`` sample beats, gives ``16 N`` beam records and
takes ``1,536 N`` cycles, so the last slice of a carrier computes only its
real PRBs and is idle and gated for the rest of the symbol: 4,608 cycles
per symbol at 3 PRBs (the 100 MHz carrier's sixteenth slice) in place of
27,648. At the reset value the slice behaves as 1.1, beat for beat: every
case of 1.1 passes unchanged but for the three that read address 7,
which now reads 18 (0x12) where 1.1 read 0 (doc/verification.rst,
section 5.1).

The change is ``eco/prb_count.patch`` (model, RTL and bench) on the
frozen RTL of 1.1; its RTL is frozen at edd7868. ``rtl/`` and the flow's
stage inputs stay those of 1.1, so ``make final`` still builds the
database of 1.1, and the ECO (``flow/eco.mk``) takes that database as its
base.

2. The ECO
==========

========================  ===================================================================
Stage                     What it did in the release run
========================  ===================================================================
``eco-synth``             Synthesised the changed RTL with the base's settings; its netlist
                          is the equivalence reference
``eco-patch``             36 changed register bits; 157 cells copied from the new netlist,
                          35 base nets reused by proof, 67 dead base gates swept, 27 busy
                          base nets read through a new buffer, 6 long scan links buffered,
                          the 22 new flops hung on their groups' clock nets and stitched
                          into the chains; 227 cells added, all in free sites clear of the
                          wires of unchanged nets, no base cell moved
``eco-route``             344 nets routed in a scratch design with the 43,278 other nets
                          held as special wiring, and their wires copied back; no other
                          net's wire changed, 6 of 668 clock nets (leaf nets with a new
                          flop)
``eco-repair``            Extraction in its own session, then 83 cells swapped from LVT to
                          SLVT with no wire changed
``eco-final``             The base's final stage and GDS
========================  ===================================================================

The ECO's stages after synthesis took 18.8 minutes (1,130 s) on 8
threads in the release run, 20.9 with synthesis.

3. What was run
===============

One run from a fresh clone of 169ce50 with an empty build folder, on 8
threads, nothing changed in the clone (runs/release-1.2.rst):

- ``make eco-signoff`` (5 h 15 min, exit 0): the base of 1.1 from
  synthesis to its final stage (4 h 24 min), the ECO's stages, the ECO's
  views, ``signoff run signoff/bfc_slice_eco.toml --record``, the abstract
  check and its self-test, the project's checks and their self-tests on the
  sign-off parasitics, the four-state run of the changed RTL, the scan
  shift and the floorplan check;
- ``signoff run signoff/bfc_slice_eco.toml --release`` at the same commit;
- ``make eco-picture`` (runs/release-1.2.png).

The base's final netlist and DEF equal those of the release run of 1.1,
and the ECO's final netlist and DEF, views, abstract and clock-tree reports
equal those of run 7 (runs/eco-3.rst), byte for byte.

4. Figures
==========

=====================================  =========================  ==============  ==============
Item                                   Limit or goal              Release 1.1     Release 1.2
=====================================  =========================  ==============  ==============
Sign-off                               SIGNOFF PASS               PASS (28, 29)   PASS (31, 32)
``[frozen]`` against 1.1               unchanged                  \-              7 of 7 items
Equivalence to the new netlist         proved                     pass            pass
Gate-level bench                       all pass                   24 of 24        24 of 24
Setup, SS                              0 ps                       +10.6 ps        +0.27 ps
Hold, FF                               0 ps                       +8.4 ps         +7.8 ps
Nets rerouted                          at most 430                \-              411
Cells added                            at most 400                \-              227 (67 swept)
Clock insertion / skew, SS             350 / 80 ps                306 / 56 ps     306 / 56 ps
Clock insertion / skew, FF             350 / 80 ps                239 / 60 ps     239 / 60 ps
``ring_clk`` insertion / skew, SS      350 / 80 ps                73 / 7 ps       78 / 11 ps
Hold buffers                           under 10% of cell area     1.70%           1.69%
SLVT share                             at most 28%                3.01%           3.27%
Scan shift                             all 9 chains               9 chains        9 chains
Floorplan check                        passes                     passes          passes
Static IR drop (assumed bumps)         3% per rail                2.53% VDD       2.54% VDD
Power (bench workload)                 not limited                165.84 mW       166.07 mW
Cycles per symbol at 3 PRBs (bench)    4,608                      \-              4,608
Liberty abstract against the slice     within 2 ps                0.00 ps         0.00 ps
DRC, routing rules, LVS                clean                      pass            pass
Views against the committed ones       equal                      equal           equal
ECO stages after synthesis             under 1 hour               \-              18.8 min
=====================================  =========================  ==============  ==============

5. Open items
=============

None of the specification's limits is open for release 1.2, and
``signoff/pending`` holds no row for either configuration. The open items
of the project are those of section 6 and the README.

6. Weaknesses
=============

- Setup at SS is met by +0.27 ps on the framing path from ``smp_valid``,
  whose data path and capturing register are all SLVT after the repair
  stage; more margin would need the new cells placed or sized again.
- A metal-only form of the change would have needed spare cells that the
  base does not hold: 22 scan flops and about 60 gates in each of three
  groups, beside the ring node, the crossing and the input buffer
  (runs/eco-1.rst). They belong in the block's next full run.
- The three cases of 1.1 that read every ring address now expect 0x12 at
  address 7, so they are not byte for byte the tests of 1.1.
- The weaknesses of 1.1 stand (doc/release-1.1.rst, section 5).
