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
