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
sign-off files were those of commit COMMIT_RUN. It is not a release run: the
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

ECO_RESULTS

What failed or went unchecked
=============================

UNCHECKED
