.. ============================================================================
.. trial-eco-keep.rst  Why the ECO round with kept wires failed, and a new try
.. ============================================================================

=====================================================
ECO round with kept wires: cause of the first failure
=====================================================

What was asked
==============

runs/trial-eco-reroute.rst records a variant of the ECO round that kept
the wires of the nets it did not change. Its detailed route read 877,912
violations at 30% of the die, and the cause was not found, so every round
of ``flow/eco.tcl`` still destroys every signal wire, the clock nets'
included. That variant ran the round's repair as the flow does, and the
flow's round begins with ``extract_parasitics`` in the same session
(``extract before``).

extract_parasitics and the wires
================================

``runs/trial-eco-keep/wire_shapes.tcl`` read every signal wire of
``5_4_eco2.odb`` of the run of 83a356b (routed, written before any
extraction), ran ``extract_parasitics`` with the platform's rules in the
same session, and read the wires again; it also wrote the DEF before and
after. It ran on 4 threads beside the release run's detailed route and
took 38 s.

.. code-block:: text

   wire_shapes: 43462 signal nets read
   wire_shapes: 7732 nets with other shapes after extract_parasitics; 0 of them lost geometry, 0 gained geometry
   before.def: 73154 RECT entries in NETS
   after.def: 0 RECT entries in NETS

The extraction re-encodes the wires in memory. On 7,732 nets it splits
path segments at junctions, without changing their geometry, but it drops
every one of the router's 73,154 patches (RECT entries: 47,433 on M2,
14,540 on M3, 7,095 on M4, 3,784 on M5, 295 on M6, 7 on M7), which the
router adds for minimum area and similar rules. ``flow/eco.tcl`` already
writes its database before its last extraction for this reason (without
that, the first routed ECO left 20,972 M2 minimum-area violations at
sign-off). Its first extraction, ahead of the repair, strips the patches
of every wire in the session, and a round that then keeps those wires
hands the router a slice that breaks the rules at every patch. That fits
the 877,912 violations of the earlier trial, which kept wires stripped in
this way. A public report of the same behaviour exists for another kit
(OpenROAD issue 11471, "extract_parasitics corrupts the routing it
measures").

The new try
===========

``runs/trial-eco-keep/eco_keep.tcl`` is the flow's round with three
changes: it reads its "before" parasitics from a SPEF extracted in another
session and extracts only after writing its database; it destroys only the
wires of nets whose pins changed or that touch a new, resized or moved
cell; and it compares every clock net's wire shapes before and after the
round. A dry run (``ECO_DRY=1``, stopped before detailed routing) as round
2 on ``5_4_eco.odb`` of the run of 83a356b, with that round's own
after-route SPEF, on 4 threads:

.. code-block:: text

   eco: before setup WNS   -28.3 ps TNS    -126.4 ps, hold WNS     8.1 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   eco_keep: 668 clock nets, 43440 signal nets before the round
   eco: repair setup WNS     5.0 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   eco_keep: 32 new or resized cells, 0 nets routed again, 43258 wires kept
   eco_keep: ECO_DRY set, stopped before detailed routing

The repair is the flow's round 2 exactly (+5.0 ps predicted, 32 cells).
"0 nets routed again" counted only the wires that the script itself
destroyed: the incremental global route had already taken the wires of the
nets that it routed again, so the script now counts the nets without a
wire as well.

First routed try
================

The same round, routed, on 8 threads once the release run had ended (a
first start beside the release run's ``--release`` step was killed by the
kernel for memory at 27.6 GB in its detailed route, and is not counted):

.. code-block:: text

   eco_keep: 32 new or resized cells; 204 nets without a wire, 0 more wires destroyed, 43258 wires kept
   [INFO DRT-0199]   Number of violations = 893.
   [INFO DRT-0267] cpu time = 01:51:30, elapsed time = 00:14:36, memory = 27000.67 (MB), peak = 29583.00 (MB)
   [INFO DRT-0199]   Number of violations = 323.
   [INFO DRT-0267] cpu time = 01:52:03, elapsed time = 00:14:40, memory = 27470.30 (MB), peak = 29975.80 (MB)
   [ERROR DRT-1231] Pin g_lane\[5\].u_lane.im_saved\[6\]$_DFF_P_/SI does not have access point
   Error: eco_keep.tcl, 275 DRT-1231

With the wires kept and no extraction ahead of the route, the router's
first iteration read 893 violations, against 877,912 in the earlier trial
and 14,521 in the flow's round 2 of the release run, which routes every
net again; the second read 323. The third iteration stopped on DRT-1231:
the scan input of ``g_lane[5].u_lane.im_saved[6]``, on net ``_02403_``,
whose wire was kept and whose cell is 14.8 um from the nearest cell that
the round changed. The router had given no access point to a pin of a net
that it took as routed, and needed one once it ripped that net up. Each of
the first two iterations took as long as the flow's first (about 15
minutes against 14.5 and 19.3), since each still visits the whole die.

The script therefore takes a file of such pins (``KEEP_ACCESS_FILE``) and
destroys their nets' wires too; a driver reruns the round with each pin
that DRT-1231 names added to the file.

Second routed try
=================

The round again, with that pin's net in the file (the driver was a scratch
copy of ``run_keep.sh`` with its folders written in), 8 threads, 21:46 to
22:26 UTC:

.. code-block:: text

   eco_keep: 32 new or resized cells; 204 nets without a wire, 1 more wires destroyed (1 for pins without access), 43257 wires kept
   [INFO DRT-0199]   Number of violations = 893.
   [INFO DRT-0199]   Number of violations = 323.
   [INFO DRT-0199]   Number of violations = 303.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 04:33:08, elapsed time = 00:36:07, memory = 27525.18 (MB), peak = 30169.79 (MB)
   eco_keep: 111 of 668 clock nets changed their wires
   eco: after  setup WNS    -3.0 ps TNS      -4.1 ps, hold WNS     9.4 ps TNS       0.0 ps, 0 slew and 0 capacitance misses

``scripts/check_clock.tcl`` on the round's database and its own
extraction:

.. code-block:: text

   check_clock: PASS  SS clk insertion 308 ps, skew 58 ps (3653 sinks); ring_clk insertion 74 ps, skew 7 ps (97 sinks), limits 350.0/80.0 ps
   check_clock: PASS  FF clk insertion 241 ps, skew 62 ps (3653 sinks); ring_clk insertion 51 ps, skew 7 ps (97 sinks), limits 350.0/80.0 ps

Against the flow's round 2 of the release run, which started from the same
database with the same repair:

=====================================  ========================  ========================
Figure                                 Flow (every net routed)   Trial (wires kept)
=====================================  ========================  ========================
Nets routed again                      43,258                    205
Router iterations, violations          14,521 to 0 in 6          893 to 0 in 5
Detailed route                         48 min 56 s, 30.5 GB      36 min 7 s, 30.2 GB
Setup after (predicted +5.0 ps)        -9.7 ps (TNS -16.3)       -3.0 ps (TNS -4.1)
Hold after                             +8.4 ps                   +9.4 ps
Clock, SS (round 1: 308 / 58 ps)       306 / 56 ps               308 / 58 ps
Clock, FF (round 1: 241 / 63 ps)       239 / 60 ps               241 / 62 ps
=====================================  ========================  ========================

The kept round routed clean, gave back 8.0 ps of setup against its
prediction where the full reroute gave back 14.7 ps, and left the clock
figures within 1 ps of the round before it, where the full reroute moved
them by 2 to 3 ps. It was not faster by much: its first two iterations
still visit the whole die. 111 of the 668 clock nets did change their
wires (compared shape by shape, from a dump of each database's clock
wires), but only locally: summed over their segments, the trunk net
``clkbuf_trunk_net`` has 209.4 against 209.5 um of wire,
``clkbuf_root_net`` 51.3 against 51.5 um, and the largest change is
1.8 um, on the leaf net of the ``west_c`` register tap (14.7 to 16.5 um). Those are the nets that
the router ripped up around its violations; the trial does not fix them.

Result
======

The cause of the earlier failure was the in-session extraction, not the
kept wires. A round that extracts only in another session and keeps the
untouched wires routes clean after one retry for a pin without access,
keeps the clock within 1 ps and gives back about half the setup. The flow
of release 1.1 does not use it: the trial ran once, as round 2 only, and
needed a retry loop that the flow does not have. Taking it into the flow
means a new release run. The trial database was not taken further (no Vt
stage, no sign-off).
