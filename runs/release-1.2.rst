.. ============================================================================
.. release-1.2.rst  Clean-checkout release run of release 1.2
.. ============================================================================

===========================================================
Release run of 1.2: make eco-signoff from a clean checkout
===========================================================

What was run
============

A fresh clone of commit 169ce50, with an empty build folder and the
specification's locked limits beside it, on 8 threads (``NUM_CORES`` of
``flow/config.mk``), nothing changed in the clone during the run:

- ``make eco-signoff`` from 21:06:05 to 02:20:43 UTC (5 h 15 min), exit
  0. It built the base of 1.1 (synthesis, floorplan, placement, the tree,
  global and detailed routing, the two ECO rounds of the base, the Vt
  stage, the final stage), then the ECO of change 1 (synthesis of the
  changed RTL, patch, route, repair, final stage and GDS), wrote the ECO's
  views and clock-tree reports, ran ``signoff run
  signoff/bfc_slice_eco.toml --record``, ``make check-abstract
  views-selftest`` on the ECO's views, ``make eco-checks`` (the four-state
  run of the changed RTL, the Vt, hold-buffer and clock checks on the
  sign-off parasitics, and ``checks-selftest``), the scan shift and the
  floorplan check, and printed ``eco-signoff: every step passed``;
- then, at the same commit and in the same folder, ``signoff run
  signoff/bfc_slice_eco.toml --release`` (02:20:43 to 02:35:53 UTC), SIGNOFF PASS;
- then ``make eco-picture`` (runs/release-1.2.png).

The files of 169ce50 outside ``runs/``, ``doc/`` and the README are those
of 0f30472, whose flow ran as run 7 in the working build folder
(runs/eco-3.rst); the ECO views under ``eco/views`` come from run 7. The
recorded run's ``runs/signoff.csv`` (the 15 rows of ``bfc_slice-eco``
added below those of 1.1) is committed from the clone after the run, and
so are the clock check's reports on the sign-off parasitics, as
runs/clock_tree_1.2_ss.rpt and runs/clock_tree_1.2_ff.rpt.

Stage times
===========

============================  ==========  ===============================
Stage                         Minutes     Release run of 1.1 (minutes)
============================  ==========  ===============================
ECO synthesis                 2           \-
Base synthesis                2           1
Floorplan                     2           1
Global placement, placement   12          7
Tree                          4           2
Global route                  25          14
Detailed route                69          49
Base ECO rounds 1 and 2       68, 76      53, 53
Vt stage, final stage         1, 4        1, 4
ECO patch                     2.5         \-
ECO route                     11          \-
ECO repair                    1.3         \-
ECO final stage and GDS       4           \-
============================  ==========  ===============================

The ECO's stages after synthesis took 1,130 s (18.8 minutes), against the
goal of under one hour; with synthesis, 20.9 minutes. The base took 4 h
24 min, against 3 h 5 min for the same stages in the release run of 1.1:
the same inputs ran slower on this machine, detailed route peaking at
29.3 GB and the base ECO rounds at 29.7 and 30.0 GB. The scratch route of
the ECO peaked at 9.3 GB.

Base and ECO figures
====================

The base's rounds read the figures of the release run of 1.1:

.. code-block:: text

   eco: after  setup WNS   -28.3 ps TNS    -126.4 ps, hold WNS     8.1 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   eco: after  setup WNS    -9.7 ps TNS     -16.3 ps, hold WNS     8.4 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   check_clock: PASS  SS clk insertion 306 ps, skew 56 ps (3653 sinks); ring_clk insertion 73 ps, skew 7 ps (97 sinks), limits 350.0/80.0 ps
   check_clock: PASS  FF clk insertion 239 ps, skew 60 ps (3653 sinks); ring_clk insertion 50 ps, skew 7 ps (97 sinks), limits 350.0/80.0 ps
   eco_vt: 203 cells changed flavour, none changed size

The ECO's stages:

.. code-block:: text

   eco_cones: 22 endpoints added, 14 changed, 157 cells copied, 35 base nets read in place of their cones, 11 through an inverter, 9 candidates not proved, 2 OR trees rebuilt
   eco_patch: 67 cells swept, 67 nets left without pins removed (91 unloaded cells of the base kept)
   eco_patch: chain lengths 455 455 455 455 455 453 453 453 107
   eco_patch: 227 new cells after repair
   eco_patch: 635750 held M1 and M2 shapes; 227 new cells in clean sites, 0 over held wires (), 711.4 um moved in all
   eco_patch: 344 nets to route, 13 of them only lost pins to the sweep
   eco_route_scratch: 344 nets to route (0 for pins in ECO_ACCESS, 0 next to new cells), 43278 nets held in 965397 special boxes
   [INFO DRT-0199]   Number of violations = 901.   (iteration 0; 171, 91, 5, 4, 4, 0 after)
   eco_route_scratch: 344 nets routed, 0 violations
   eco_route: 344 nets changed their wires, 0 of them outside the rerouted nets
   eco_route: 6 of 668 clock nets changed their wires, 0 of them outside the rerouted nets
   eco_size: before setup WNS   -40.7 ps TNS    -169.0 ps, hold WNS     8.4 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   eco_size: setup  setup WNS     1.5 ps TNS       0.0 ps, hold WNS     7.8 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   eco_size: 83 cells changed flavour, none changed size

(The DRT line is shortened: the router printed one line per iteration.)

Sign-off
========

The recorded run (``--record``) inside ``make eco-signoff``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  slack        36 of 36 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  frozen       7 of 7 items passed, 199 s
   PASS  clocks       16 of 16 items passed, 296 s
   PASS  lvs          7 of 7 items passed, 351 s
   PASS  gatesim      24 of 24 items passed, 712 s
   PASS  ir           2 of 2 items passed, 728 s
   PASS  routing      6 of 6 items passed, 872 s
   PASS  drc          3 of 3 items passed, 912 s
   PASS  mutants      2 of 2 items passed, 954 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 96 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_symbol_cycles=27648 bench_short_symbol_cycles=4608 synth_cells=34575 die_area_um2=59296 core_area_um2=58220 cell_area_um2=5548.6 wire_length_um=8.31e+05 power_mw=166.07 period_ns=0.941 setup_slack_ns=0.000273 hold_slack_ns=0.007819 timed_endpoints=21834 exceptions=15 excepted_endpoints=228 max_delays_ns=0.941
   SIGNOFF PASS bfc_slice-eco: 31 passed; not applicable: antenna, levels, record

(Excerpt: the other 18 groups passed, each on one line.) The release run
(``--release``) after it:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 137 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 90 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfc_slice-eco: 32 passed; not applicable: antenna, levels

(Excerpt: the other 26 groups passed as in the recorded run.)

From the release run's report: setup +0.273 ps at SS (``smp_valid`` to
``u_ibuf.prb[4]``) and hold +7.8 ps at FF in ``func``, setup +476.9 ps
and hold +7.8 ps in ``shift``; static IR drop 2.535% on VDD and 1.946% on
VSS (3% limit), both at sample bank 2; port register skew 18.4 ps at SS
against 47.05 ps (``u_ibuf.write_pair_row[1]``, 0 of 314 port registers
over); clock slew 30.1 ps at TT against 60 ps; the command's own clock
skew 52.0 ps and mean ``clk`` arrival 269.7 ps at SS; power 166.07 mW at
TT on the bench workload, of which 143.11 mW in the macros, 7.79 mW clock
and 2.54 mW leakage; 0 router and 0 deck violations; ``[frozen]``: ports,
pins, pin order, outline, placement and clock tree unchanged but for the
67 swept cells and 22 new sinks listed under ``except``; goals:
``nets_rerouted`` 411 (at most 430) and ``cells_added`` 227 (at most
400).

The project's scripts
=====================

.. code-block:: text

   check_abstract: PASS  SS 918 arcs within 2 ps of the slice, largest 0.00 ps (smp_ready late fall against clk: abstract 674.6, slice 674.6 ps)
   check_abstract: PASS  FF 918 arcs within 2 ps of the slice, largest 0.00 ps (bm_data[20] late fall against clk: abstract 265.9, slice 265.9 ps)
   views-selftest: PASS  check_abstract failed on the abstract with a moved setup figure
   fourstate: PASS  0 of 9720 control output samples unknown after reset (build/eco/src/rtl)
   check_vt: PASS  SLVT 3.27% (1327 of 40642 cells), limit 28%
   check_hold_buffers: PASS  hold buffers 1.69% of cell area (1289 cells, 94.0 of 5548.6 um2), limit under 10%
   check_clock: PASS  SS clk insertion 306 ps, skew 56 ps (3663 sinks); ring_clk insertion 78 ps, skew 11 ps (109 sinks), limits 350.0/80.0 ps
   check_clock: PASS  FF clk insertion 239 ps, skew 60 ps (3663 sinks); ring_clk insertion 55 ps, skew 11 ps (109 sinks), limits 350.0/80.0 ps
   checks-selftest: PASS  every check failed on its bad input
   SCAN SHIFT PASS: 9 chains
   PASS     floorplan_utilization  starting 55.87% (cells 4439.4 um2, macros 28086.4 um2, core 58219.7 um2), placed 91.91%, logic and macros 57.77% (cells 5548.6 um2)
   PASS     floorplan_scan  chain lengths 455 455 455 455 455 453 453 453 107
   FLOORPLAN CHECK PASSED, 0 pending
   eco-signoff: every step passed

The clock check's figures are on the sign-off command's parasitics and
count the specification's macro latencies, which are estimates
(doc/integration.rst, section 6.6).

Against run 7
=============

The run's base final netlist and DEF equal those of the working build's
base, which is the release run of 1.1, and the ECO's final netlist and
DEF, its scan chains, the views' netlist, the abstract reports and the
clock-tree reports of the views equal those of run 7 (runs/eco-3.rst),
each compared with ``cmp``. The sign-off command's ``rebuilt`` group found
the LEF and the three Liberty views equal to the committed ones under
``eco/views``. Every figure above equals run 7's.

Picture
=======

runs/release-1.2.png is the ECO's final database of this run (``make
eco-picture``): the new cells and the rerouted nets drawn over the placed
cells of 1.1.

Result
======

One run from a clean checkout of 169ce50 with an empty build folder
passed every step of ``make eco-signoff``, and ``--record`` and
``--release`` at that commit read SIGNOFF PASS on the ECO's configuration
(31 and 32 groups), with the locked limits compared and the ``[frozen]``
checks against the final database of 1.1 passing; every project script
passed. Release 1.2 is signed off at commit 169ce50
(doc/release-1.2.rst).

Weaknesses
==========

- Setup at SS is met by +0.27 ps (``setup_slack_ns=0.000273``) on the
  framing path from ``smp_valid`` into ``u_ibuf.prb[4]``, whose data path
  and capturing register are all SLVT after the repair stage.
- The base of 1.1 is built again in every release run (4 h 24 min of this
  one), because the build folder starts empty.
- The weaknesses of run 7 (runs/eco-3.rst) and of release 1.1
  (runs/release-1.1.rst) stand.
