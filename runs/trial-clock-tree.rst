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

Diagnosis and next step
=======================

Both trees miss the 350 ps insertion and 80 ps skew targets. The register
tree itself already reaches 350 to 420 ps at SS, because the tree builder
treats the 32 clock gates as macro sinks: an H-tree runs to the gates and a
second tree runs below each gate. The far macros have no tree buffer near
them, so a single tap buffer cannot reach them in time. The next tree needs
fewer levels to the gated flops and a buffered spine from an early trunk tap
to each far macro, with repeaters every 50 to 70 um, as the clocking plan
describes. Turning the upper banks over (plan section 8) stays in reserve.
