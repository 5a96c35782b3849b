.. ============================================================================
.. crossing-1.rst  ECO 2, the reset mend of the crossings
.. ============================================================================

=====================================
ECO 2: reset mend of the crossings
=====================================

What ran
========

The working build folder started empty. ``make final`` on 8 threads rebuilt
the base of release 1.1 from synthesis (3 h 21 min), ``make crossing-final``
then ran the stages of ECO 1 on it and those of ECO 2 on the final database
of ECO 1, and ``make crossing-signoff`` wrote the views of ECO 2, ran
``signoff run signoff/bfc_slice_crossing.toml --record``, the abstract check,
the project's scripts and the crossing proof with its self-test. The flow and
sign-off files were those of commit 01b8bc0. It is not a release run: the
checkout was the working one, and documents changed during the run.

The fault
=========

Release 1.2 could keep a configuration that a ring reset had withdrawn
(specification, section 11.2, review finding F1). With ``ring_rst_n``
falling during ``rst_n`` so that the ring domain's internal reset started
about one ``ring_clk`` cycle before the ``clk`` domain's ended, the ring
side loaded a bundle as its reset started, or held one from power-up, and
its reset dropped the request unanswered. The core's request synchronizer
still showed the request when the core left reset, and the core took the
bundle. The new case ``rst_overlap`` fails on the RTL of 1.2
(``runs/crossing-1/bench_1.2.sh``):

.. code-block:: text

   fail run/test=rst_overlap,ring_edge=0,...,verilator+seed+9: BENCH FAIL rst_overlap: cycle 6670:
        PRB segment 0 beam 0 beat 1: expected 0f9c1dfe5c0d5fe2d (of 1 choices), seen 0f9c1dfedc0d5fe2d
   fail run/test=rst_overlap,ring_edge=1,...,verilator+seed+11: BENCH FAIL rst_overlap: cycle 6664:
        PRB segment 0 beam 0 beat 3: expected 10000000005be1f42 (of 1 choices), seen 10027000005be1f42

The first record carries offset 17 and a nonzero gain, the second offset 39,
where both must read 0 after the resets.

The mend
========

The configuration acknowledge of the core resets high and is held high while
``ring_rst_n`` is low, through a new two-flop ``clk`` synchronizer of the pin
(``u_cdc.u_ring_rst_sync``), so that the core takes only a request that rises
after both. A first version also held the counter request high through a
core reset. The crossing proof (below) then found that an acknowledge left
over from the previous word could close that request, after which the core
loaded a new word while the ring was about to capture. The counter sender
therefore keeps the handshake of 1.2 and waits 63 cycles after a core reset
instead of 15: the ring may take a request that the reset cut short up to
four ``ring_clk`` cycles after it rose, one of them for a metastable first
stage, which is 50 ns at 80 MHz.

Bench and proof
===============

On the mended RTL the sign-off command passed lock, design, bench (16 of 16
items), coverage (3 of 3), mutants (27 of 30 and 16 of 20, the survivors of
1.2 with their numbers moved by one) and faults (10 of 10). Over 30 seeds and
edges 0 to 3 (``runs/crossing-1/seed_sweep.sh``, outputs beside it), all 120
runs of ``rst_overlap`` fail on the RTL of 1.2 (12 of them in the power-up
part, seeds 9, 11, 14, 15, 20 and 30 at edges 0 and 1, the rest in the
in-operation part) and all 120 pass on the mend.

.. code-block:: text

   seed_sweep: 0 passed, 120 failed, 0 without a verdict, of 120      (RTL of 1.2)
   seed_sweep: 120 passed, 0 failed, 0 without a verdict, of 120      (mend)

``make crossing-proof`` on the mended RTL (280 s):

.. code-block:: text

   crossing_proof: PASS C1 (pdr, unbounded, exact)
   crossing_proof: PASS C2 (pdr, unbounded, exact)
   crossing_proof: PASS K1 (bmc, bounded, 300 steps = 600 ticks, exact)
   crossing_proof: PASS C1 (pdr, unbounded, meta)
   crossing_proof: PASS C2 (pdr, unbounded, meta)
   crossing_proof: PASS K1 (bmc, bounded, 300 steps = 600 ticks, meta)
   crossing_proof: PASS COVER (every cover statement reached, exact)
   crossing_proof: OVERALL PASS

``make crossing-proof-selftest`` (669 s) found a counterexample for each
planted fault: the acknowledge reset low (C1 and C2, exact and metastable),
the acknowledge blind to ``ring_rst_n`` (C1 and C2, exact and metastable)
and the 15-cycle counter wait (K1 with the metastable first stage only). On
the RTL of 1.2, C1 and C2 fail and K1 fails with the metastable first stage.

ECO stages
==========

The base of 1.1 came out as in its release run: the flow's Vt stage read
+10.6 ps of setup and +8.4 ps of hold, as there. ECO 1 ran twice, the second
time because its patch scripts changed (the names below), and both times its
final netlist, DEF, routed-net list and scan chains were byte for byte the
same; its views, rebuilt with ``make eco-views``, equal those committed
under ``eco/views`` for release 1.2.

The first patch of ECO 2 stopped at once:

.. code-block:: text

   [ERROR ODB-0440] Attempt to connect iterm u_cdc.cnt_settle\[4\]$_SDFFE_PN0N_/QN to a null net

The database of ECO 1 already holds nets named ``eco_q_0`` to ``eco_q_21``,
and the patch names its new nets and cells the same way. Names of new cells
and nets now carry the ECO's name (``ECO_PREFIX``: ``eco`` for ECO 1,
``crossing`` for ECO 2). A dry run of ``flow/eco_cones.py`` before the base
was built had also shown that it could not map the second stage of the new
synchronizer, which the netlist names after the submodule's output port
(``u_cdc.u_ring_rst_sync.q``), nor find registers of its own module for its
clock; both are mended in the script (commit 189834d).

.. code-block:: text

   eco_cones: 4 endpoints added, 38 changed, 82 cells copied, 8 base nets read in place of their cones, 0 through an inverter, 0 candidates not proved, 0 OR trees rebuilt
   eco_patch: 86 cells added, 4 of them flops, 0 tie cells
   eco_patch: 77 cells swept, 77 nets left without pins removed (91 unloaded cells of the base kept)
   eco_patch: chain lengths 457 457 455 455 455 453 453 453 107
   eco_patch: 95 new cells after repair
   eco_patch: 641337 held M1 and M2 shapes; 95 new cells in clean sites, 0 over held wires (), 504.6 um moved in all
   eco_patch: 179 nets to route, 3 of them only lost pins to the sweep
   eco_route: 1 kept nets break design rules at new cells or rerouted nets, added to .../7_2_access.txt for the next scratch route: net11053
   eco_route: 180 nets changed their wires, 0 of them outside the rerouted nets
   eco_route: 1 of 668 clock nets changed their wires, 0 of them outside the rerouted nets
   eco_size: before setup WNS     2.2 ps TNS       0.0 ps, hold WNS     7.8 ps TNS       0.0 ps, 0 slew and 0 capacitance misses
   eco_size: 32 cells changed flavour, none changed size

The 38 changed registers are the acknowledge, the four low bits of the wait
and the 32 bits of the held counter word, whose load enable reads the wider
wait. The four new flops (the synchronizer and the wait's two new bits) hang
on the leaf net of the crossing's ``clk`` flops. The route needed a second
try for one kept net beside a new cell, as the stage provides. The stages
took 176 s (patch), 734 s (route, two tries), 71 s (repair) and 229 s
(final), 20.2 minutes after a synthesis of 91 s.

A second make command that ran the proof's targets beside the sign-off
steps wrote the ECO's sources into the same folder at the same time, and
the synthesis of ECO 2 started again on a half-written copy and lost its
netlist. Both commands were stopped, ``make crossing-final`` synthesised
again (101 s) and kept every later stage, and the proof then ran on a copy
of the sources, outside make.

Sign-off
========

The steps of ``make crossing-signoff`` ran as two commands side by side:
``make eco-signoff`` with the variables of ECO 2 (views, recorded sign-off
run, abstract check, the project's checks, scan shift and floorplan check),
and the steps of ``crossing-proof`` and ``crossing-proof-selftest`` on a copy
of ``build/crossing/src``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 175 s
           note: placement: frozen.except allows 77 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 145 s
   figures: ... power_mw=166.08 period_ns=0.941 setup_slack_ns=0.000524 hold_slack_ns=0.007815 ...
   SIGNOFF PASS bfc_slice-crossing: 31 passed; not applicable: antenna, levels, record
   check_clock: PASS  SS clk insertion 306 ps, skew 56 ps (3667 sinks); ring_clk insertion 78 ps, skew 11 ps (109 sinks), limits 350.0/80.0 ps
   check_clock: PASS  FF clk insertion 239 ps, skew 60 ps (3667 sinks); ring_clk insertion 55 ps, skew 11 ps (109 sinks), limits 350.0/80.0 ps
   check_abstract: PASS  SS 918 arcs within 2 ps of the slice, largest 0.00 ps
   check_abstract: PASS  FF 918 arcs within 2 ps of the slice, largest 0.00 ps
   fourstate: PASS  0 of 9720 control output samples unknown after reset (build/crossing/src/rtl)
   check_vt: PASS  SLVT 3.35% (1361 of 40660 cells), limit 28%
   check_hold_buffers: PASS  hold buffers 1.69% of cell area (1289 cells, 94.0 of 5551.3 um2), limit under 10%
   SCAN SHIFT PASS: 9 chains
   PASS     floorplan_scan  chain lengths 457 457 455 455 455 453 453 453 107
   checks-selftest: PASS  every check failed on its bad input
   eco-signoff: every step passed
   crossing_proof: OVERALL PASS   (422 s)
   crossing-proof-selftest: the proof failed ack_reset, as it must
   crossing-proof-selftest: the proof failed ring_reset_ignored, as it must
   crossing-proof-selftest: the proof failed short_settle, as it must

The goals read 257 nets rerouted (180 routed, 77 swept) and 95 cells added,
against 430 and 400. The worst setup path is the framing path of 1.2, from
``smp_valid`` into ``u_ibuf.prb[4]``, at +0.52 ps where 1.2 read +0.27 ps.

===========================  ==============  ==============
Figure                       Release 1.2     Run crossing-1
===========================  ==============  ==============
Setup, SS                    +0.27 ps        +0.52 ps
Hold, FF                     +7.8 ps         +7.8 ps
Cells added, swept           227, 67         95, 77
Nets rerouted                411             257
Clock nets with new wires    6 of 668        1 of 668
``clk`` sinks                3,663           3,667
SLVT share                   3.27%           3.35%
Power (bench workload)       166.07 mW       166.08 mW
===========================  ==============  ==============

In the abstract reports of ``make check-abstract``, the setup and hold
figures of the port groups moved by at most 1.9 ps against 1.2, but the
latest output arrivals grew: samples by 1.6 ps at SS and 5.5 ps at FF,
weights by 4.2 and 5.5 ps, the ring by 2.4 and 1.3 ps, and the beams by
13.4 ps (717.4 to 730.8 ps) at SS and 17.2 ps (471.7 to 488.9 ps) at FF.
The paths behind them were not read. The sign-off's port budgets pass with
them (output setup at SS +21.2 ps, on ``wgt_ready``).

What failed or went unchecked
=============================

- No release run from a clean checkout, and no ``--release`` run of the
  sign-off command, was made; documents changed during the run.
- K1 of the proof is bounded at 600 ticks (doc/verification.rst, 6.2).
- The paths behind the later output arrivals (beams +13.4 ps at SS) were
  not read.
- The proof's targets did not run through make in this run, because of the
  clash above; the same script and files ran on a copy of the sources.
