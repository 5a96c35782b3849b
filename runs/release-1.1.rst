.. ============================================================================
.. release-1.1.rst  Clean-checkout release run of release 1.1
.. ============================================================================

======================================================
Release run of 1.1: make signoff from a clean checkout
======================================================

What was run
============

A fresh clone of commit 9c5f670, with an empty build folder, on 8 threads
(``NUM_CORES`` of ``flow/config.mk``), nothing changed in the clone during
the run:

- ``make signoff`` from 17:32:34 to 20:52:47 UTC (3 h 20 min), exit 0. It
  ran synthesis, floorplan, placement, the tree, global and detailed
  routing, the two ECO rounds, the Vt stage, the final stage, ``make
  views``, ``signoff run signoff/bfc_slice.toml --record``, the abstract
  check and its self-test, ``make checks`` and ``checks-selftest`` on the
  sign-off parasitics, the scan shift and the floorplan check, and printed
  ``signoff: every step passed``;
- then, at the same commit and in the same folder, ``signoff run
  signoff/bfc_slice.toml --release`` (20:55 to 21:05 UTC), SIGNOFF PASS;
- then ``make picture STAGE=6_final`` (runs/release-1.1.png).

The flow files of 9c5f670 are those of 83a356b, and its views those of
36b15c3, built by the run of 83a356b (runs/candidate-1.1.rst). The
recorded run's ``runs/signoff.csv`` is committed from the clone after the
run. runs/clock_tree_ss.rpt and runs/clock_tree_ff.rpt, committed from the
run of 83a356b, are equal to the ones that this run's clock check wrote
(``diff`` reads no difference). Every figure of this
run equals that of the run of 83a356b: the views, the abstract reports, the
netlist and the layout picture are byte for byte the same, the GDS differs
only in its header's date.

Stage times: synthesis 1 min, floorplan 1, global placement 5, placement
2, tree 2, global route 14, detailed route 49 (29.1 GB peak), ECO rounds
53 and 53 (30.2 and 30.5 GB peak in their detailed routes), Vt stage 1,
final stage 4, views 3, the recorded sign-off run and the project's checks
about 13.

Flow figures
============

.. code-block:: text

   [INFO RSZ-0032] Inserted 940 hold buffers.
   global route report_wns:  wns max -2.04     report_tns: tns max -9.52
   eco: before setup WNS   -21.7 ps TNS    -203.7 ps, hold WNS    -4.6 ps TNS      -4.6 ps, 61 slew and 0 capacitance misses
   eco: repair setup WNS     6.1 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps, 21 slew and 0 capacitance misses
   eco: 260 new or resized cells, 42778 nets routed again
   eco: after  setup WNS   -28.3 ps TNS    -126.4 ps, hold WNS     8.1 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   check_clock: PASS  SS clk insertion 308 ps, skew 58 ps (3653 sinks); ring_clk insertion 73 ps, skew 7 ps (97 sinks), limits 350.0/80.0 ps
   check_clock: PASS  FF clk insertion 241 ps, skew 63 ps (3653 sinks); ring_clk insertion 51 ps, skew 8 ps (97 sinks), limits 350.0/80.0 ps
   eco: repair setup WNS     5.0 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   eco: 32 new or resized cells, 43258 nets routed again
   eco: after  setup WNS    -9.7 ps TNS     -16.3 ps, hold WNS     8.4 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   check_clock: PASS  SS clk insertion 306 ps, skew 56 ps (3653 sinks); ring_clk insertion 73 ps, skew 7 ps (97 sinks), limits 350.0/80.0 ps
   check_clock: PASS  FF clk insertion 239 ps, skew 60 ps (3653 sinks); ring_clk insertion 50 ps, skew 7 ps (97 sinks), limits 350.0/80.0 ps
   eco_vt: hold   setup WNS    10.6 ps TNS       0.0 ps, hold WNS     8.4 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   eco_vt: 203 cells changed flavour, none changed size

The flow's setup figures time ``scan_en`` as a free input; the hold
figures are at FF. The ECO rounds' clock lines are on each round's own
extraction.

Sign-off
========

The recorded run (``--record``) inside ``make signoff``:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        36 of 36 items passed, 71 s
   PASS  clocks       16 of 16 items passed, 169 s
   PASS  lvs          7 of 7 items passed, 172 s
   PASS  ir           2 of 2 items passed, 411 s
   PASS  routing      6 of 6 items passed, 444 s
   PASS  drc          3 of 3 items passed, 538 s
   figures: bench_symbol_cycles=27648 synth_cells=34685 die_area_um2=59296 core_area_um2=58220 cell_area_um2=5527.4 wire_length_um=8.2612e+05 power_mw=165.84 period_ns=0.941 setup_slack_ns=0.010581 hold_slack_ns=0.008418 timed_endpoints=21746 exceptions=15 excepted_endpoints=208 max_delays_ns=0.941
   SIGNOFF PASS bfc_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The release run (``--release``) after it:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bfc_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

From the release run's report: static IR drop 2.53% on VDD and 1.95% on
VSS (3% limit), both at sample bank 2; port register skew 18.1 ps at SS
against 47.05 ps (``u_ibuf.write_pair_row[1]``, 0 of 309 port registers
over); clock slew 30.1 ps at TT against 60 ps; the command's own clock
skew 51.8 ps and mean ``clk`` arrival 269.2 ps at SS; power 165.84 mW at
TT on the bench workload, of which 143.08 mW in the macros, 7.76 mW clock
and 2.54 mW leakage; 0 router and 0 deck violations.

The project's checks in ``make signoff``:

.. code-block:: text

   check_abstract: PASS  SS 918 arcs within 2 ps of the slice, largest 0.00 ps (bm_data[12] late fall against clk: abstract 387.1, slice 387.1 ps)
   check_abstract: PASS  FF 918 arcs within 2 ps of the slice, largest 0.00 ps (smp_ready late fall against clk: abstract 455.5, slice 455.5 ps)
   views-selftest: PASS  check_abstract failed on the abstract with a moved setup figure
   fourstate: PASS  0 of 9720 control output samples unknown after reset (rtl)
   check_vt: PASS  SLVT 3.01% (1217 of 40482 cells), limit 28%
   check_hold_buffers: PASS  hold buffers 1.70% of cell area (1289 cells, 94.0 of 5527.4 um2), limit under 10% in build/flow/results/asap7/bfc_slice/base/6_final.odb
   check_clock: PASS  SS clk insertion 306 ps, skew 56 ps (3653 sinks); ring_clk insertion 73 ps, skew 7 ps (97 sinks), limits 350.0/80.0 ps, report build/checks/clock/clock_tree_ss.rpt
   check_clock: PASS  FF clk insertion 239 ps, skew 60 ps (3653 sinks); ring_clk insertion 50 ps, skew 7 ps (97 sinks), limits 350.0/80.0 ps, report build/checks/clock/clock_tree_ff.rpt
   checks-selftest: PASS  every check failed on its bad input
   SCAN SHIFT PASS: 9 chains
   PASS     floorplan_utilization  starting 55.88% (cells 4447.2 um2, macros 28086.4 um2, core 58219.7 um2), placed 91.91%, logic and macros 57.74% (cells 5527.4 um2)
   FLOORPLAN CHECK PASSED, 0 pending
   signoff: every step passed

The clock check's figures are on the sign-off command's parasitics and
count the specification's macro latencies, which are estimates
(doc/integration.rst, section 6.6).

Picture
=======

runs/release-1.1.png is the final database of this run (``make picture
STAGE=6_final``). It is byte for byte the picture of the run of 83a356b
(runs/candidate-1.1.png), since the database is the same: clock buffers
and gates, branch buffers (first highlight colour) and tap buffers
(second) over the placed cells, with the clock wires.

Result
======

One ``make signoff`` from a clean checkout of 9c5f670 with an empty build
folder passed every step, and ``--record`` and ``--release`` at that
commit read SIGNOFF PASS (28 and 29 groups). Release 1.1 is signed off at
commit 9c5f670 (doc/release-1.1.rst).

Weaknesses
==========

- A trial beside this run's ``--release`` step (runs/trial-eco-keep.rst)
  was killed by the kernel for memory at 27.6 GB, in its detailed route;
  the release run's processes were not touched, and its ``--release``
  passed.
- The weaknesses of the run of 83a356b stand, since this run repeats it:
  the ECO rounds route every net again, the tap delays were set on
  global-route estimates, the select copies are placed beside the
  sequencer, and the flow's ECO and Vt figures time ``scan_en`` free
  (runs/candidate-1.1.rst).
