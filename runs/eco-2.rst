.. ============================================================================
.. eco-2.rst  ECO of change 1 with held wires and buffered reads
.. ============================================================================

=====================================
ECO of change 1: run 6
=====================================

What ran
========

Run 6 is the ECO of change 1 with the fixes that run 5 (runs/eco-1.rst)
called for. It ran ``make eco-final`` on 8 threads in the working build
folder, whose base is the release run of 1.1, and the sign-off command
then judged the final database with an output folder of its own. It is
not a release run.

Patch
=====

Run 5 missed setup by 121.5 ps on the framing paths from ``smp_valid``.
A path report of its patched database before routing showed the cause.
The cone read the base net of a NAND2x1 that then drove ten loads at
340 ps of slew, and the copied framing logic ran the late condition
through four OR gates in a row, since synthesis knows nothing of the input
delay of ``smp_valid``. Three changes to the patch stage followed.

- A base net that the patch reads at three gate inputs or more, or at two
  on a path under 150 ps of slack, gets one new buffer beside its driver,
  which takes the new loads (27 nets). The new cells and their own nets
  are then repaired with buffering and sizing, with every base cell and
  net held.
- ``flow/eco_cones.py`` rebuilds trees of copied OR gates so that their
  latest input enters the last gate (two trees, the framing condition
  among them).
- A scan link of a new flop longer than 40 um gets a buffer halfway (six
  links), because the base flop at its other end may not be resized.

The exhaustive proof of reused nets now takes up to 24 leaves. The read
data of ``u_ring.ring_out[7:5]`` depends on 24, so with 20 the whole read
multiplexer had been copied and the base's swept. The copied cells fell
from 175 to 157 and the swept ones from 88 to 67.

.. code-block:: text

   eco_cones: 22 endpoints added, 14 changed, 157 cells copied, 35 base nets read in place of their cones, 11 through an inverter, 9 candidates not proved, 2 OR trees rebuilt
   eco_patch: 67 cells swept, 67 nets left without pins removed (91 unloaded cells of the base kept)
   eco_patch: 6 scan links buffered
   eco_patch: 27 base nets read through a new buffer
   eco_patch: 227 new cells after repair
   eco_patch: 331 nets to route, 13 nets that only lost pins keep their wires

On placement estimates after the patch's repair, the worst slack fell
from -114.9 ps in run 5 to -17.7 ps on the worst path through a new cell
(``smp_valid`` to ``u_ibuf.symbol_last[1]``), and no pin was over the slew
limit. The patched database passed the sign-off command's equivalence
check before routing.
A base net that only lost pins to the sweep keeps its wire, and the sites
of the swept cells are blocked while the new cells are legalised, so that
the ends of those wires stay clear of new pins.

Route with held wires
=====================

The router of run 5 moved the wires of about 300 nets that the patch never
touched, 119 clock nets among them, and took 54 minutes. The routing stage
now runs in two sessions, as the tool notes of the sign-off command
describe for held wires.

- ``flow/eco_route_scratch.tcl`` reads a DEF of the patched database,
  turns every net that keeps its wire into a special net whose shapes
  stand as special wires, and routes the rest. Read from the ``.odb``, the
  held nets kept their old guides and the router stopped (DRT-0218).
- ``flow/eco_route.tcl`` opens the routed scratch design as a second
  database and copies each routed net's wire into the patched database,
  then checks that no other net's wire changed.

The router reports no violation between a held wire and a cell, and the
new scan flops have pins and blockages on M2. A held net with a shape
closer to a new cell than the layer's spacing is therefore routed too, as
is any held net that the router names in a violation, or that the
splice's rule check finds against a new cell. Each such session adds those
nets and fails, and the stage runs the pair again.

Run 6 needed four tries of the pair. The first try's scratch session
released 42 held nets that lay too close to the new cells and stopped at
its eighth iteration on 24 more in the way (30 violations). The make stage
was stopped in the second try, whose router had worked past its 25th
iteration on two shorts between rerouted nets. The scratch script then
got its last step (the held nets around violations that the router cannot
mend are routed too, and the second step ends at iteration 24), and tries
2 to 4 were run by hand with the same commands as the stage, keeping
the nets that try 1 had added. Try 2 added one
net, the splice of try 3 found three held nets against new cells, and try
4 routed and spliced clean.

.. code-block:: text

   eco_route_scratch: 401 nets to route (70 for pins in ECO_ACCESS, 0 next to new cells), 43221 nets held in 962009 special boxes
   eco_route_scratch: 401 nets routed, 0 violations
   eco_route: 400 nets changed their wires, 0 of them outside the rerouted nets
   eco_route: 10 of 668 clock nets changed their wires, 0 of them outside the rerouted nets

Each scratch session took 8 to 19 minutes and peaked at 11 GB, against 54
minutes and 30 GB for the whole-die route of run 5. The four tries took
54 minutes with their splices (76 with the stopped try), so the ECO is
still over the hour asked. The repair stage (extraction and Vt swaps of five cells) and the
final stage followed by hand as well, with the commands of their stages.

.. code-block:: text

   eco_size: before setup WNS   -36.9 ps TNS    -173.5 ps, hold WNS     8.4 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   eco_size: setup  setup WNS    -0.7 ps TNS      -0.7 ps, hold WNS     8.4 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   eco_size: 5 cells changed flavour, none changed size

The sign-off command judged the final database with every group
(``--out`` of its own, no record). It passed 24 groups, among them
equivalence to the new netlist, the RTL check, gate-level simulation,
crossings, ``frozen``, clocks, power, IR drop, mutants (90% and 80%) and
the nine faults, and signal slew is now clean. It failed these:

.. code-block:: text

   fail setup/func/SS: -0.001703 ns (at least 0), smp_valid to u_ibuf.prb[4]$_SDFFE_PP0P_/D; 1 of 10832 endpoints miss, by 0.001703 ns in all
   fail rule/M1.A.1: 28 of 'Min. area of M1 : 504nm2' at (93.07, 9.33) in bfc_slice, (91.67, 9.60) in bfc_slice, (90.05, 8.45) in bfc_slice and 25 more
   fail rules/Short/M1: 7 in .../routing/violations.txt: _13904_ and inst:FILLER_330_1465 at 80.649 90.231 um, ...
   fail shorts: 3 shorts: net13365 to the inside of FILLER_26_1744 ..., net13366 to the inside of FILLER_29_1755, _13904_ to the inside of FILLER_330_1465
   fail nets_rerouted: 467 (at most 430)

The DRC, routing-rule and LVS failures share one cause. The 13 base nets
that only lost pins to the sweep kept their wires, whose ends still reach
the pins of the swept cells, and the fill that the patch stage places
after legalising the new cells covers those sites. Every one of the 52
routing-rule misses lies on those 13 nets. Such a net must lose its dead
ends or be routed again, which the next run will do. The electrical group
failed only on its pending row of run 5, which no longer fails.

The setup miss is one path of 1.7 ps, which the flow's extraction read at
-0.7 ps after the repair stage. Hold at FF is +8.4 ps. The project's
scripts all passed on the same database, each self-test failing on its
bad input:

.. code-block:: text

   check_clock: PASS  SS clk insertion 306 ps, skew 56 ps (3663 sinks); ring_clk insertion 77 ps, skew 10 ps (109 sinks), limits 350.0/80.0 ps
   check_clock: PASS  FF clk insertion 239 ps, skew 60 ps (3663 sinks); ring_clk insertion 54 ps, skew 10 ps (109 sinks), limits 350.0/80.0 ps
   check_vt: PASS  SLVT 3.07% (1249 of 40642 cells), limit 28%
   check_hold_buffers: PASS  hold buffers 1.69% of cell area (1289 cells, 94.0 of 5548.6 um2), limit under 10%
   fourstate: PASS  0 of 9720 control output samples unknown after reset (build/eco/src/rtl)
   SCAN SHIFT PASS: 9 chains
   FLOORPLAN CHECK PASSED, 0 pending

The following table sets run 6 beside run 5 and the release run of 1.1.

=========================  ==============  ==============  ==============
Figure                     Release 1.1     Run 5           Run 6
=========================  ==============  ==============  ==============
Cells added / swept        \-              208 / 88        227 / 67
Nets rerouted (goal 430)   \-              730             467
Clock nets with new wires  \-              119             10
Setup at SS                +10.6 ps        -121.5 ps       -1.7 ps
Hold at FF                 +8.4 ps         +8.3 ps         +8.4 ps
Slew misses at SS          0               14              0
DRC, routing rules, LVS    pass            not run         fail (13 nets)
Clock SS / FF (own)        306/56, 239/60  306/56, 239/59  306/56, 239/60
Route stage                \-              54 min          54 min (4 tries)
=========================  ==============  ==============  ==============

The picture (runs/eco-2.png, ``make eco-picture``) shows the 400 rerouted
nets in yellow over the placed cells. The rerouted nets now include the
held nets released near the new cells, which lie beside the crossing at
the south-west corner of the logic and beside the input buffer.

Remaining causes
================

The 70 held nets released for the route are wires that already lay over
the sites where the new cells were legalised. The new scan flops have
pins and blockages on M2, where the base's signal wires run. The patch
stage should therefore legalise the new cells, and the flops first, in
sites that no held M1 or M2 shape crosses, which would leave those 70
nets and about 40 minutes of the route out. This is the next fix.

What was not run
================

Run 6 was made in the working build folder, not from a clean checkout,
and its route, repair and final stages ran by hand with their stages'
commands, so it is not a release run. No views of the ECO were written or
compared, and nothing was recorded. The DRC and LVS of run 6 were run by
the sign-off command; runs 1b to 5 had none.
