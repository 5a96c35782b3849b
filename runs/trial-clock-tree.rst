.. ============================================================================
.. trial-clock-tree.rst  Trial clock trees on the placed slice
.. ============================================================================

==================================
Run: trial clock trees
==================================

Two trees were built on the placed database of the placement run and
measured with ``scripts/check_clock.tcl`` at SS and FF. The script counts
every flop and the 27 macro clock pins, each macro with its assumed internal
latency (60, 40 and 30 ps), from the ``clk`` port and its driving cell.
Parasitics are placement estimates, and the macro latencies are estimates.

The first tree is the tree builder's own, with the clock wire set to M5
(flow of commit 85f440e plus ``flow/clock.tcl`` with the wire setting only).
The builder put the 27 macro pins and the 32 clock gates on a tree of their
own and delayed the register tree by six buffers at its root to match it.

The second tree took the macro pins off the net before the tree was built and
hung each on one buffer from the tap whose estimated arrival fitted best
(``flow/macro_clock.tcl``, first version). The single buffers drive up to
300 um of unbuffered wire, so the far pins arrive late.

The following table gives the figures.

==========================  ================  ================
Figure                      Stock tree        Macros on taps
==========================  ================  ================
clk insertion, SS           534 ps            782 ps
clk skew, SS                168 ps            461 ps
clk insertion, FF           388 ps            not measured
clk skew, FF                154 ps            not measured
Hold buffers after repair   3,657 (5.05%)     not repaired
Setup WNS after repair      -4.3 ps           not repaired
ring_clk, SS                85 ps, 5 ps skew  85 ps, 5 ps skew
==========================  ================  ================

Far weight-bank clock pins
==========================

The review's case R11 budgets the far column banks at about 290 ps at SS.
The following table gives the arrivals at those pins in a third trial, the
tree builder's own tree built on the same database without the M5 wire
setting, the pin arrival first and then with the 60 ps inside the macro. Its
flops arrived at 358 to 512 ps at SS.

======  ===============  ==================  ==================
Bank    From clk port    SS pin / effective  FF pin / effective
======  ===============  ==================  ==================
1       311 um           454 / 514 ps        330 / 390 ps
7       311 um           373 / 433 ps        268 / 328 ps
3       264 um           483 / 543 ps        329 / 389 ps
5       264 um           399 / 459 ps        268 / 328 ps
======  ===============  ==================  ==================

Designed tree
=============

The causes were then read off the trees and fixed one at a time, each try a
full clock tree stage on the same placed database, measured with the same
script at SS and FF (scripts now in ``flow/clock.tcl`` and
``flow/macro_clock.tcl``). The following table gives the tries.

=====  =====================================================  ==========  ==========  =======  ==========
Try    Change and reason                                      SS ins/sk   FF ins/sk   WNS      Hold bufs
=====  =====================================================  ==========  ==========  =======  ==========
B1     Root buffer at the pin and a trunk to the middle; the  611/305     446/221     -42      3,532
       port driver ran 130 um unbuffered (88 ps). Own
       macro H-trunk in LVT.
C1     Clock gates moved to their flops' centroid; gates sat  568/261     419/194     -46      1,334
       up to 96 um from their flops.
D1     Own clock-gate level: four quadrant buffers drive the  513/207     396/171     +0.3     2,013
       gates, the tree builder only below them. It had
       padded the ungated root with up to seven delay
       buffers (about 210 ps) to match the gated branches.
D2     Quadrant buffers at their gates' centroid; macro       393/101     293/98      +0.5     1,651
       trunk in SLVT BUFx24, inner banks on their own legs.
D3     D2 with clusters of 30 sinks within 60 um.             410/118     293/98      +2.5     1,533
=====  =====================================================  ==========  ==========  =======  ==========

Try D2 is the tree that the flow's scripts now build. Its figures come from
copies of those scripts run on the placed database without scan, not yet
from a whole flow run. It still misses both targets. The far column
banks 0, 1 and 7 arrive at 302 to 306 ps at SS, about 365 ps with the 60 ps
inside the macro, against the plan's 290 ps budget. The ungated flops arrive
latest (up to 393 ps), and at FF the macro trunk shrinks to about 0.75 of its
SS delay while the gated lane flops do not, which is the review's case R10.

Note that the clock script estimates clock wires with the platform's
51 ohm/um where the tree was built for M5's 19 ohm/um, until it is given
extracted parasitics. The routed tree is expected to read faster; no routed
figure exists yet.

Whole flow with scan
====================

The flow of commit 949d49a was then run on a clean checkout through the clock
tree (``make cts``), with scan in and the D2 tree built by ``flow/clock.tcl``
and ``flow/macro_clock.tcl``. The following lines are from its log and the
project's scripts.

.. code-block:: text

   clock.tcl: 27 macro clock pins taken off the tree
   clock.tcl: 37 branch nets for the tree builder
   final |  1 |  62 | 1 | 0 | 2 | +0.0% |  0.890 | -609.5 | 0.0 | 0 | g_lane\[6\].u_lane.im_saved\[7\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1207 hold buffers.
   check_clock: FAIL  SS clk insertion 393 ps, skew 142 ps (3638 sinks); ring_clk insertion 94 ps, skew 13 ps (97 sinks)
   check_clock: FAIL  FF clk insertion 293 ps, skew 109 ps (3638 sinks); ring_clk insertion 63 ps, skew 14 ps (97 sinks)
   check_hold_buffers: PASS  hold buffers 1.64% of cell area (1207 cells, 88.0 of 5362.5 um2)
   check_vt: PASS  SLVT 0.52% (206 of 39730 cells), limit 28%

After repair, setup slack at SS is +0.9 ps and hold is met with its 10 ps
margin at FF, both on placement estimates. Skew reads 142 ps at SS here
against 101 ps on the database without scan, because the scan flops move the
ungated groups. Both clock targets are still missed. Global routing of the
same run ended with no overflow (24.1% of the resources used); the run went
no further in this record.

Diagnosis and next step
=======================

Every tree so far misses the 350 ps insertion and 80 ps skew targets. The
far corner banks cannot be reached in time from the south-centre pin with
repeaters of about 45 to 50 ps per 50 um, so the next step is the plan's own
fallback: the upper banks turned over (R180 west, MX east), which brings the
worst clock pin from 311 um to about 227 um from the pin. The ungated flops
are to be split into smaller groups with at most two levels below the gate
level, and the macro trunk moved about 15 ps earlier against the lanes to
even out SS and FF.
