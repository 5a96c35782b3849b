.. ============================================================================
.. eco-3.rst  ECO of change 1 with new cells in clean sites
.. ============================================================================

=====================================
ECO of change 1: run 7
=====================================

What ran
========

Run 7 is the ECO of change 1 with the two fixes that run 6
(runs/eco-2.rst) called for. It ran ``make eco-final`` on 8 threads in the
working build folder, whose base is the release run of 1.1, with the flow
files of commit 0f30472 (the header comment of ``flow/eco_patch.tcl`` and
the comment above ``eco-route`` were reworded after the run). Synthesis of
the changed RTL was kept from run 6, whose inputs had not changed; patch,
route, repair and final stages ran in one make command, each once. The
sign-off command then judged the final database with every group and an
output folder of its own, and the project's scripts ran on it. It is not a
release run.

Fixes
=====

Run 6 failed DRC, routing rules and LVS on the 13 base nets that only lost
pins to the sweep, whose old wires kept dead ends at the swept cells' pins
under the new fill. It also routed 70 held nets that lay in the way of, or
too close to, the new cells. A probe of run 6's patched database found an
M2 shape of a held net over a new cell for 57 of those 70 nets, and 190 of
the 227 new cells under some held M2 shape; 52% of the die's free sites had
none within M2 spacing.

- ``flow/eco_patch.tcl`` now routes every net whose pins changed, those
  that only lost pins included (13 nets).
- It places the new cells with a legaliser of its own in place of
  ``detailed_placement``: a free site is clean when no M1 or M2 shape of a
  net that keeps its wire lies within the layer's spacing of it, and each
  new cell, flops first, goes to the nearest run of clean free sites of the
  row grid with the row's orientation. A cell with no clean run within
  40 um would take the nearest free one and be listed; none did.
  ``check_placement`` then passed.
- ``flow/eco_size.tcl`` also swaps the register that captures a path below
  the margin to its SLVT twin (same footprint), since the data path of the
  worst endpoint in run 6 had no LVT cell left.

.. code-block:: text

   eco_cones: 22 endpoints added, 14 changed, 157 cells copied, 35 base nets read in place of their cones, 11 through an inverter, 9 candidates not proved, 2 OR trees rebuilt
   eco_patch: 67 cells swept, 67 nets left without pins removed (91 unloaded cells of the base kept)
   eco_patch: 6 scan links buffered
   eco_patch: 27 base nets read through a new buffer
   eco_patch: 227 new cells after repair
   eco_patch: 635750 held M1 and M2 shapes; 227 new cells in clean sites, 0 over held wires (), 711.4 um moved in all
   eco_patch: 344 nets to route, 13 of them only lost pins to the sweep

The new cells moved 3.1 um on average from their repaired places. On
placement estimates the worst path through a new cell read -19.1 ps
(``smp_valid`` to ``u_ibuf.symbol_last[1]``), against -17.7 ps in run 6.

Route
=====

The scratch session released no held net (run 6: 42 too close to new
cells in its first try and 28 more later) and routed in its first try:

.. code-block:: text

   eco_route_scratch: 256 new cells, 0 kept nets too close to them:
   eco_route_scratch: 344 nets to route (0 for pins in ECO_ACCESS, 0 next to new cells), 43278 nets held in 965397 special boxes
   [INFO DRT-0199]   Number of violations = 901.     (iteration 0; 171, 91, 5, 4, 4 after)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 6)
   eco_route_scratch: 344 nets routed, 0 violations
   eco_route: 344 nets changed their wires, 0 of them outside the rerouted nets
   eco_route: 6 of 668 clock nets changed their wires, 0 of them outside the rerouted nets

The splice's own rule check around the new cells counted 14 violations
among rerouted nets and new cells alone and 4 among held nets alone,
which it only counts (its comment gives the reason: the checker flags
single-net and corner cases where the router reports none); none was
between a held net and a new cell. The sign-off command's DRC and routing
rules found none (below). The scratch session peaked at 9.5 GB.

Stage times: patch 184 s, route 680 s (one try, scratch and splice),
repair 67 s (extraction and Vt swaps), final and GDS 200 s, so 19 minutes
for the stages after synthesis (run 6: about 63 minutes).

Repair
======

.. code-block:: text

   eco_size: before setup WNS   -40.7 ps TNS    -169.0 ps, hold WNS     8.4 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   eco_size: setup pass 1, 14 endpoints below the margin, 81 cells from LVT to SLVT
   eco_size: setup pass 2, 2 endpoints below the margin, 2 cells from LVT to SLVT
   eco_size: setup  setup WNS     1.5 ps TNS       0.0 ps, hold WNS     7.8 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   eco_size: 83 cells changed flavour, none changed size

Among the 83 are the five ``u_ibuf.prb`` registers, now SDFHx1 in SLVT.

Sign-off
========

``signoff run signoff/bfc_slice_eco.toml`` with every group: 25 groups
passed, and every group that failed failed only on its pending row of run
6, under which nothing failed any more (slack, drc, routing, lvs,
goals). ``rebuilt`` and ``record`` were open, since no ECO views were
committed and no recorded run made.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed     (placement: 67 excepted, clock_tree: 22 excepted)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       9 of 9 items passed
   slack  setup/func/SS: 0.000273 ns (at least 0), smp_valid to u_ibuf.prb[4]$_SDFFE_PP0P_/D
   slack  hold/func/FF: 0.007819 ns (at least 0), u_ibuf.prb[3]$_SDFFE_PP0P_/QN to u_ibuf.smp_prb[3]$_DFFE_PP_/SI
   drc    deck: ran 258 rules (0 violations)
   routing rules: 0 violations; shorts: 0 shorts; opens: 0 of 43622 signal nets open
   lvs    shorts: 0 shorts; opens: 0 of 43624 nets open
   goals  nets_rerouted: 411 (at most 430); cells_added: 227 (at most 400)
   figures: power_mw=166.07 ir_drop_pct=2.535 clock_skew_ns=0.052 port_skew_ns=0.018

Setup at SS is met by 0.27 ps on one path, the framing path from
``smp_valid`` whose data path is all SLVT now. The margin is thin; the
flow's own extraction read +1.5 ps after the repair stage.

The project's scripts on the same database (``make eco-checks`` with the
sign-off parasitics of this run, the scan shift, the floorplan check and
``make check-abstract views-selftest`` on the ECO's views), each self-test
failing on its bad input:

.. code-block:: text

   check_clock: PASS  SS clk insertion 306 ps, skew 56 ps (3663 sinks); ring_clk insertion 78 ps, skew 11 ps (109 sinks), limits 350.0/80.0 ps
   check_clock: PASS  FF clk insertion 239 ps, skew 60 ps (3663 sinks); ring_clk insertion 55 ps, skew 11 ps (109 sinks), limits 350.0/80.0 ps
   check_vt: PASS  SLVT 3.27% (1327 of 40642 cells), limit 28%
   check_hold_buffers: PASS  hold buffers 1.69% of cell area (1289 cells, 94.0 of 5548.6 um2), limit under 10%
   fourstate: PASS  0 of 9720 control output samples unknown after reset (build/eco/src/rtl)
   checks-selftest: PASS  every check failed on its bad input
   SCAN SHIFT PASS: 9 chains
   FLOORPLAN CHECK PASSED, 0 pending
   check_abstract: PASS  SS 918 arcs within 2 ps of the slice, largest 0.00 ps

The ring ports' setup in the view moved from 298.9 ps (1.1) to 353.6 ps
at SS, and the sample ports' from 174.0 to 205.0 ps, through the new
framing and register logic.

=========================  ==============  ==============  ==============
Figure                     Release 1.1     Run 6           Run 7
=========================  ==============  ==============  ==============
Cells added / swept        \-              227 / 67        227 / 67
Nets rerouted (goal 430)   \-              467             411
Held nets released         \-              70              0
Clock nets with new wires  \-              10              6
Setup at SS                +10.6 ps        -1.7 ps         +0.27 ps
Hold at FF                 +8.4 ps         +8.4 ps         +7.8 ps
DRC, routing rules, LVS    pass            fail (13 nets)  pass
Clock SS / FF (own)        306/56, 239/60  306/56, 239/60  306/56, 239/60
Route stage                \-              54 min (4)      11 min (1)
=========================  ==============  ==============  ==============

The picture (runs/eco-3.png, ``make eco-picture``) shows the 344 rerouted
nets in yellow over the placed cells, at the crossing in the south-west
corner of the logic and beside the input buffer.

What was not run
================

Run 7 was made in the working build folder, not from a clean checkout, so
it is not a release run. Its views were written (``make eco-views``) and
committed under eco/views, for the release run to compare; nothing was
recorded.

Clean-checkout run of 0f30472, not completed
============================================

A fresh clone of commit 0f30472 with an empty build folder started
``make eco-signoff`` on 8 threads at 15:43 UTC, to be followed by
``signoff run signoff/bfc_slice_eco.toml --release`` and ``make
eco-picture``, as the release run of 1.2. It was stopped by the end of
the working session after its recorded sign-off run, so it is no release
run. What it had done by then:

- The base of 1.1 took 4 h 4 min to its final stage (15:44 to 19:50),
  against about 3 h 5 min for the same stages in the release run of 1.1:
  global route 18 min (14), detailed route 63 (49), ECO rounds 76 and 70
  (53 and 53), the other stages as then. Its two ECO rounds read the same
  figures as that run (``eco: after setup WNS -28.3 ps`` and ``-9.7 ps``,
  hold +8.1 and +8.4 ps). Its final netlist and DEF equal those of the
  working build's base, which is the release run of 1.1, byte for byte;
  the SPEF differs in its date line only.
- The ECO's synthesis gave the same netlist as run 7's but for the source
  paths in its attributes (the working build folder is a link). The cones,
  the lists of new cells, swept cells, nets to route and scan chains of the
  patch stage equal run 7's; its SDC lists two derate lines of the
  register file in another order.
- The scratch route routed the same 344 nets with 0 violations in one
  try, as in run 7, the Vt swaps changed the same 83 cells, and the ECO's
  final netlist and DEF equal run 7's byte for byte.
- The ECO's stages took 21.6 minutes: synthesis 87 s, patch 177 s, route
  644 s, repair 93 s, final and GDS 298 s.
- ``make eco-views`` then wrote the LEF and the three Liberty views, which
  equal the ones committed under eco/views from run 7 (``cmp``), so the
  sign-off command's ``rebuilt`` group would compare equal files.

- Its recorded sign-off run (``signoff run signoff/bfc_slice_eco.toml
  --record``, inside ``make eco-signoff``) ended
  ``SIGNOFF PASS bfc_slice-eco: 30 passed; not applicable: lock, antenna,
  levels, record``. The ``lock`` group read that it found no source of
  the locked limits beside the clone, so nothing was compared: the clone
  lay in a folder without the specification's lock beside it, so the locked limits were not compared
  with their source, and the run cannot stand as the release run.

The run was stopped after that step, before the abstract check, the
project's scripts and the ``--release`` run. A release
run of the same flow from a clean checkout needs about 4 h 5 min for the
base at this run's pace, 22 minutes for the ECO and about 30 for the
ECO's sign-off steps, then the ``--release`` run.
