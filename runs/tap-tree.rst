.. ============================================================================
.. tap-tree.rst  Tap tree of release 1.1, trials and flow run
.. ============================================================================

=========================
Tap tree of release 1.1
=========================

Design
======

The tree of ``flow/clock.tcl`` places its levels above the leaves by
script (spec 6.1). Branch buffers feed 26 taps, each at the centre of its
sinks on one side of the bank columns, and the tree builder builds only
below the taps. It started from the trial tree of runs/trial-tap-tree.rst,
which read 320 / 73 ps at SS and 247 / 73 ps at FF on global-route
estimates.

Trials
======

Each trial ran the tree stage on the flow's placed database without timing
repair, a global route with the functional constraints, and
``scripts/check_clock.tcl`` at SS and FF on the global routes' estimates,
on 4 threads (the driver of runs/trial-tap-tree.rst, with
``flow/trials/tap_report.tcl`` for the arrivals per tap). The following
table gives them in order.

=====  ====================================================  ============  ============
Trial  Change                                                SS ins./skew  FF ins./skew
=====  ====================================================  ============  ============
base   Trial tree of runs/trial-tap-tree.rst                 320 / 73      247 / 73
a      Clock nets above the leaves on M5 to M7 only          356 / 112     269 / 98
b      a, with three macro trunk repeaters taken out         400 / 151     325 / 150
c      East feed at y 118 over the compressor banks          326 / 71      255 / 73
d      c, with the trunk changes of b                        336 / 79      251 / 69
e      c, south-east branch, tap delays set, six macro       403 / 149     333 / 146
       trunk repeaters taken out
f      e, one delay buffer fewer on the south-east taps      395 / 157     325 / 150
g      c, south-east branch, tap delays set, trunk of b      403 / 132     327 / 132
h      g with the macro trunk unchanged                      336 / 71      264 / 69
i      h without the west column repeater of bank 1          354 / 87      279 / 82
=====  ====================================================  ============  ============

Trial h is the flow's tree.

Causes
======

With the clock nets above the leaves held to M5 to M7 (``set_routing_layers
-clock M5-M7``), the east feed from (152, 92) to (200, 93) and (245, 95)
read 108 ps from its driver's output to the east branch's, against 58 ps
with M4 allowed, and the input bank legs of the macro trunk came 45 ps
later. Horizontal wires over a column have only M6, and M6 is nearly full
in the gap between weight bank 8 and the compressor banks. The global
routes' M6 guides that cross x = 175 um number 12 to 19 per 2 um of height
between y 84 and 102, and 1 to 7 between y 104 and 136, over the
compressor banks. The east feed was therefore moved to y 118 (trial c),
and the clock layers were left at the platform's M4 to M7.

The east branch drove eight taps from y 6 to y 129 and read 56 to 60 ps
from its input to its output. The south-east taps and the far east moved
to a branch of their own beside bank 8 (trial e onwards), which brought
the main south-east gates from 310 - 323 ps to 283 - 297 ps with one delay
buffer.

Every change to the macro trunk that took repeaters out (trials b, d, e,
f, g and i) moved the north trunk by 20 to 90 ps, in both directions, on
global routes that the change did not touch otherwise. The trunk was left
as in release 1.0.

Flow run
========

This section is written when the run ends.

Weaknesses
==========

- The delay buffer counts were set on global-route estimates, which read
  the flow's 1.0 tree 60 ps above its extraction.
- The core net and the branch nets carry no routing rule.
- The ECO rounds route the clock nets again (runs/trial-eco-reroute.rst).
