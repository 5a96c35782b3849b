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
