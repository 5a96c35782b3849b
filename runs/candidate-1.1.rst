.. ============================================================================
.. candidate-1.1.rst  Clean-checkout runs of the tap tree towards release 1.1
.. ============================================================================

===========================================
Clean-checkout runs of the tap tree (1.1)
===========================================

The release procedure needs two full runs with the same flow files: the
first builds the views of the new tree, which are then committed, and the
second, from a clean checkout of that commit with an empty build folder,
is the release run whose views must equal the committed ones. This record
gives the first runs. Each ran ``make signoff`` on 8 threads
(``NUM_CORES`` of ``flow/config.mk``).

Run of 131cd6f (tree j), stopped
================================

A fresh clone of 131cd6f with an empty build folder ran ``make signoff``
from 11:24 UTC. It was stopped at 12:57, in the detailed route of the first
ECO round, once trial k (below) had shown the cause of its setup misses.
Stage times: synthesis to placement 12 min, tree 2, global route 20,
detailed route 55 (29.2 GB peak).

=========================================  ============  ============  ==================  =========
Step                                       SS ins./skew  FF ins./skew  Setup WNS / TNS     Hold
=========================================  ============  ============  ==================  =========
Tree stage (4_1_cts), after its repair     \-            \-            +1.4 ps             +10.0 ps
Global route, estimates                    333 / 67      261 / 68      -92.1 / -1,523 ps   \-
Detailed route, extracted (ECO 1 before)   \-            \-            -91.6 / -1,544 ps   -0.2 ps
ECO 1 after its repair (prediction)        \-            \-            +5.2 / 0 ps         +10.1 ps
=========================================  ============  ============  ==================  =========

The setup figures are the flow's (``scan_en`` free); the tree stage added
931 hold buffers. The global-route report's worst paths all end in lanes 5
and 1: the 30 worst endpoints are operand registers ``re_saved`` and
``im_saved`` of ``g_lane[5]`` (26) and ``g_lane[1]`` (4). The worst runs
from the weight select copy ``u_seq.g_select[5].u_copy`` to
``g_lane[5].u_lane.re_saved[11]``:

.. code-block:: text

   clock network delay (propagated)      303.4   (launch, copy on tap main_sw_n)
   wire14942/Y (BUFx24)                   39.5
   clone15510/Y (BUFx4)                  205.8   (long wire east to lane 5)
   clock network delay (propagated)      253.1   (capture, lane 5 on tap main_se)
   clock reconvergence pessimism          +9.2
   slack (VIOLATED)                      -92.1

The select copies of all eight lanes are placed beside the sequencer
(x 135 to 147 um, y 72 to 87 um), while the lanes' registers spread over
the main area: lane 5's 200 registers lie between x 91 and 230 um, with
its centre at (180, 86). Their gates hang on the nearest gate tap, so the
copies are clocked from ``main_sw_n`` and lane 5's far registers from
``main_se``, 50 ps earlier on this path.

``flow/trials/tap_slack.tcl`` gives, for each tap, the worst setup slack
of the paths that its registers capture and launch, on the global routes'
estimates with ``scan_en`` at 0. Two gate taps capture far worse than they
launch:

=================  =========================  =========================
Tap (gate)         131cd6f capture / launch   83a356b capture / launch
=================  =========================  =========================
``main_se``        -92.1 / +45.3 ps           -2.0 / +51.8 ps
``main_nw``        -41.1 / +27.4 ps           -1.8 / +1.8 ps
``main_sw_n``      +1.5 / -92.1 ps            +5.9 / -2.0 ps
``main_c``         -5.7 / +1.5 ps             +0.3 / +3.9 ps
=================  =========================  =========================

Trial k
=======

Trial k gives each of the two taps one delay buffer more (2 in place of
1, about 17 ps at SS each), a useful skew read from the table above and
made in one step. It ran the flow's own tree and global-route stages,
timing repair included, from the placed database of the run above, on 4
threads. Global route then read -2.0 ps of setup and -9.5 ps of TNS
(against -92.1 ps and -1,523 ps), with the clock at 332 / 60 ps at SS and
260 / 66 ps at FF (333 / 67 and 261 / 68 before), every class inside
spec 6.2: the lanes' latest flops at 325.8 ps (lane 1) and u_wstore's at
325.5 ps at SS. The right-hand column of the table is trial k. The flow
takes the change at commit 83a356b, and spec 6.1 names it.

Run of 83a356b (tree k)
=======================

A fresh clone of 83a356b, with its build folder seeded with the results
and stamps of synthesis, floorplan and placement of the run above (their
inputs are the same; the stamps hash content, and ``make`` kept all four),
ran ``make signoff`` from 12:54 UTC.
It ended at 16:49 with ``make signoff`` failing one step, the recorded
sign-off run, on the views' comparison alone. Stage times: tree 2 min,
global route 19, detailed route 56 (29.5 GB peak), ECO rounds 67 and 64,
Vt stage 1, final stage 3, views 3, sign-off about 15, the project's
checks about 5.

Clock
-----

``scripts/check_clock.tcl`` at each step (the global route on its
estimates, the rounds on their own extraction, the last two lines on the
sign-off command's parasitics):

=================================  ============  ============
Step                               SS ins./skew  FF ins./skew
=================================  ============  ============
Global route (5_1_grt.odb)         332 / 60      260 / 66
ECO round 1, extracted             308 / 58      241 / 63
ECO round 2, extracted             306 / 56      239 / 60
Sign-off parasitics (6_final)      306 / 56      239 / 60
=================================  ============  ============

.. code-block:: text

   check_clock: PASS  SS clk insertion 306 ps, skew 56 ps (3653 sinks); ring_clk insertion 73 ps, skew 7 ps (97 sinks), limits 350.0/80.0 ps, report build/checks/clock/clock_tree_ss.rpt
   check_clock: PASS  FF clk insertion 239 ps, skew 60 ps (3653 sinks); ring_clk insertion 50 ps, skew 7 ps (97 sinks), limits 350.0/80.0 ps, report build/checks/clock/clock_tree_ff.rpt

The extraction reads 26 ps less insertion at SS and 21 ps less at FF than
the global-route estimate, and 4 to 6 ps less skew, as spec 6.2 plans. The
two ECO rounds, which route every net again, moved the clock figures by 2
to 3 ps. runs/clock_tree_ss.rpt and runs/clock_tree_ff.rpt are the
reports of the last two lines.

ECO rounds and Vt stage
-----------------------

Each round's figures are its own OpenRCX extraction, setup at SS and hold
at FF, with ``scan_en`` free as the flow times it. "Predicted" is the
round's figure after its repair, before routing; "extracted" is the next
extraction after routing every net again.

=====  =========  ==============  ====================  ======================
Round  Changed    Before (setup)  Predicted setup/hold  Extracted setup/hold
=====  =========  ==============  ====================  ======================
1      260 cells  -21.7 ps        +6.1 / +10.0 ps       -28.3 / +8.1 ps
2      32 cells   -28.3 ps        +5.0 / +10.0 ps       -9.7 / +8.4 ps
=====  =========  ==============  ====================  ======================

The reroute of round 1 gave back 34.4 ps of setup against its prediction,
and that of round 2, with an eighth of the changes, 14.7 ps. Round 1's
slew split added 23 buffers (2 nets left to ``repair_design``), round 2's
one. The Vt stage then swapped 202 cells from LVT to SLVT on 16 endpoints
below its 10 ps margin and one back: setup -9.7 -> +10.6 ps, hold +8.4 ps,
no wire changed.

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
           fail views/bfc_slice_ss.lib: 1096 entries differ from build/views/bfc_slice_ss.lib: ...
   figures: ... cell_area_um2=5527.4 wire_length_um=8.2612e+05 power_mw=165.84 period_ns=0.941 setup_slack_ns=0.010581 hold_slack_ns=0.008418 ...
   SIGNOFF FAIL bfc_slice (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

Every other group passed, slack, clocks, electrical, drc, lvs, ir and
gatesim included: setup +10.6 ps at SS, hold +8.4 ps at FF, 165.84 mW,
cell area 5,527.4 um2. The committed views were those of release 1.0, so
``rebuilt`` failed as the release procedure expects of a first run; the
views of this run are committed in 36b15c3.

With the views committed (36b15c3), the clone was moved to that commit
(``git pull``; the flow files are those of 83a356b) and one whole
``signoff run signoff/bfc_slice.toml --record`` ran on the same build
folder:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   figures: ... cell_area_um2=5527.4 wire_length_um=8.2612e+05 power_mw=165.84 period_ns=0.941 setup_slack_ns=0.010581 hold_slack_ns=0.008418 ...
   SIGNOFF PASS bfc_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Its report gives static IR drop 2.53% on VDD and 1.95% on VSS (3% limit),
port register skew 18.1 ps at SS against 47.05 ps, clock slew 30.1 ps at
TT against 60 ps, and the sign-off command's own clock skew figure 51.8
ps. A ``signoff run signoff/bfc_slice.toml --release`` after it, on the same
folder, read ``SIGNOFF PASS bfc_slice: 29 passed; not applicable: lock,
frozen, antenna, levels, faults``; its ``record`` group read the clone's
``runs/signoff.csv`` as the recorded run had left it. That row was not
committed: the release run will record its own.

The project's checks in the ``make signoff`` of 83a356b:

.. code-block:: text

   check_abstract: PASS  SS 918 arcs within 2 ps of the slice, largest 0.00 ps
   check_abstract: PASS  FF 918 arcs within 2 ps of the slice, largest 0.00 ps
   fourstate: PASS  0 of 9720 control output samples unknown after reset (rtl)
   check_vt: PASS  SLVT 3.01% (1217 of 40482 cells), limit 28%
   check_hold_buffers: PASS  hold buffers 1.70% of cell area (1289 cells, 94.0 of 5527.4 um2), limit under 10%
   checks-selftest: PASS  every check failed on its bad input
   SCAN SHIFT PASS: 9 chains
   PASS     floorplan_utilization  starting 55.88% (cells 4447.2 um2, macros 28086.4 um2, core 58219.7 um2), placed 91.91%, logic and macros 57.74% (cells 5527.4 um2)
   FLOORPLAN CHECK PASSED, 0 pending

Picture
=======

runs/candidate-1.1.png is the final database (``make picture
STAGE=6_final``): clock buffers and gates, branch buffers (first highlight
colour) and tap buffers (second) over the placed cells, with the clock
wires; the east feed crosses the compressor banks at y 118 and the
south-east branch sits beside weight bank 8.

Weaknesses
==========

- This run is not the release run: its build folder was seeded up to
  placement from the stopped run, and its views were committed after it.
  The release run, a clean checkout of the views' commit with an empty
  build folder, had not been made then; it was made later at 9c5f670
  (runs/release-1.1.rst).
- Trial k was one step read from the tap slack table; the tap delays of
  the other taps were not revisited.
- The flow's ECO and Vt figures time ``scan_en`` as a free input; sign-off
  holds it at 0 in ``func``, and the two agree here only because the worst
  paths are functional ones.
- Each ECO round still routes every signal net again and gives back setup
  that the next round or the Vt stage wins back (34.4 and 14.7 ps here).
- The select copies of ``bfc_seq`` are placed beside the sequencer rather
  than beside their lanes, against the intent of their RTL comment; the
  useful skew of trial k makes up for the wire, and the placement was not
  changed.
