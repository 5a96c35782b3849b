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
j      h, one delay buffer more on the comp_mid and main_e   333 / 66      255 / 65
       register taps, core and branch nets on the trunk's
       double-spacing rule
k      j, one delay buffer more on the main_nw and main_se   332 / 60      260 / 66
       gate taps (flow stages with repair, 4 threads)
=====  ====================================================  ============  ============

Trial h is the tree of the flow run below. Trial j, made after it on the
review's findings T1 and T3, was the flow's tree at commit 131cd6f; its
clean-checkout run was stopped in the first ECO round for trial k
(runs/candidate-1.1.rst). Trial k, the flow's tree from commit 83a356b on,
ran the flow's own tree and global-route stages (timing repair included)
on 4 threads, where trials a to j ran the trial driver without repair;
runs/candidate-1.1.rst gives its reason and its setup figures.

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

The flow ran from the tree stage in the working build folder, on 8
threads, from the placed database of the release 1.0 run (same inputs up
to placement). The tree, global route and detailed route ran with the flow
files of commit 3c1134d. The first ECO round stopped with GRT-0703 in the
setup repair's buffer removal and ran again with the files of fd79915
(``-skip_buffer_removal``). The second round stopped with EST-0104 in
``repair_design`` and ran with the files of 8df3f01, which drop the
placement estimates again. The stamp of the first round was set by hand to
the hash of the 8df3f01 files, so that ``make`` kept that round and did
not run it again, since it had run with the estimates. This is not a
clean-checkout run of one commit. The tree stage added 981 hold buffers. The
following table gives the clock check at each step.

===============================  ============  ============
Step                             SS ins./skew  FF ins./skew
===============================  ============  ============
Global route (5_1_grt.odb)       332 / 54      260 / 60
Detailed route, extracted        307 / 52      240 / 56
ECO round 1, extracted           307 / 53      240 / 56
===============================  ============  ============

At global route the latest sinks are weight banks 1 and 3 at 331.9 and
325.6 ps effective at SS (259.9 and 253.9 ps at FF), and the flops arrive
at 277.4 to 309.9 ps at SS and 199.9 to 229.5 ps at FF. Every class is
inside its row of spec 6.2.

.. code-block:: text

   check_clock: PASS  SS clk insertion 332 ps, skew 54 ps (3653 sinks); ring_clk insertion 84 ps, skew 8 ps (97 sinks), limits 350.0/80.0 ps
   check_clock: PASS  FF clk insertion 260 ps, skew 60 ps (3653 sinks); ring_clk insertion 57 ps, skew 8 ps (97 sinks), limits 350.0/80.0 ps

Extracted after detailed routing (5_3_fillcell.odb with the first ECO
round's extraction of it), the tree reads 25 ps less insertion at SS than
its global-route estimate, and about the same skew.

The first ECO round routed all 42,640 signal nets again, and the clock
figures moved by at most 1 ps.

The global-route report reads a worst setup slack of -85.5 ps and a TNS of
-2,634 ps at SS, against -24.8 ps and -110.6 ps in the release 1.0 run.
The worst path runs from the weight select copy ``u_seq.g_select[5]`` to
lane 5 through a net with 211.7 ps of slew at its load. The ECO rounds
repair on the extracted wires.

ECO rounds
==========

The first round gave the nets that its repair made or changed a placement
estimate, where the rounds of release 1.0 timed them as bare pins. The
following table compares what each round predicted after its repair with
what its own extraction read after routing. The flow's figures time
``scan_en`` as a free input, so its worst setup endpoints are the scan
enable pins of the lane registers, which sign-off's ``func`` mode holds at
0.

=====  ====================  ======================  ====================
Round  Predicted setup/hold  Extracted setup/hold    Setup, scan_en at 0
=====  ====================  ======================  ====================
1      +4.6 / +10.1 ps       -51.2 / +9.6 ps         -18.6 ps, 34 ends
2      -9.9 / +10.0 ps       not made                not made
=====  ====================  ======================  ====================

The estimates did not remove the loss of the reroute, since round 1 lost
56 ps of setup on the flow's own figure, and with them round 2 stopped in
``repair_design`` (EST-0104, inconsistent parasitics state). They were
taken out again. With ``scan_en`` held at 0, the worst path after round 1
runs from the weight select copy ``u_seq.g_select[5].u_copy`` (clock at
297.1 ps) to lane 5 (clock at 242.2 ps), through a wire buffer that reads
125.9 ps. The skew between the main area south-west and lane 5 costs 55 ps
on that path.

The second round repaired 101 cells and routed 43,155 nets again. Its
detailed route stood at 9 violations in its sixth iteration when the
kernel killed it for memory (27.1 GB resident), because a CI run had been
started on the same machine beside it. The Vt stage, the final stage, the
sign-off run and the clock check on the sign-off parasitics of this tree
have therefore not been made.

.. code-block:: text

   eco: repair setup WNS    -9.9 ps TNS     -24.8 ps, hold WNS    10.0 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   eco: 101 new or resized cells, 43155 nets routed again
   Out of memory: Killed process 12830 (openroad.bin) total-vm:27983012kB, anon-rss:27117912kB

Weaknesses
==========

- The delay buffer counts were set on global-route estimates, which read
  the flow's 1.0 tree 60 ps above its extraction.
- The core net and the branch nets of the flow run carried no routing rule
  (trial j gives them the trunk's rule).
- The ECO rounds route the clock nets again (runs/trial-eco-reroute.rst).
  On this tree the first round moved the clock figures by at most 1 ps.
- ``flow/clock_split.tcl`` added no buffer in either round of this run
  (``clock_split: 0 buffers added`` in both logs), because no tap and no
  gate group spans a column. It is taken out of the rounds after this run
  (the script stays in the history at commit 8df3f01), so the next run's
  rounds differ from this one's by that step.
- The run is not one clean-checkout ``make signoff`` of one commit, and it
  stopped in the second ECO round.

Picture
=======

runs/tap-tree.png is the database of the first ECO round. Tap buffers are
drawn in the second highlight colour, and the clock wires over the placed
cells, with the east feed crossing the compressor banks on M6 at y 118.
