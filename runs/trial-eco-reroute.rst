.. ============================================================================
.. trial-eco-reroute.rst  ECO round that keeps the unchanged nets' wires
.. ============================================================================

==========================================
ECO round with the unchanged wires kept
==========================================

What was run
============

Each ECO round of ``flow/eco.tcl`` destroys every signal wire and routes
the slice again from the global routes, so the clock wires move with every
round (about 20 ps of clock insertion between the third closure run and the
release run). A variant of the round kept the wires of every net that the
round did not change. It destroyed only the wires of nets whose pins
changed, of new, resized or moved cells, and of the cells abutting them in
their row, and ran ``detailed_route`` on that database.

The variant ran as round 2 on the first round's database of the third
closure run (``5_4_eco.odb``, runs/closure3.rst), on 8 threads, in a
scratch folder. Its repair was that of the flow. It ran twice.

======================================  =================================================
Try                                     Router
======================================  =================================================
Changed nets' wires destroyed           2,488 of 45,259 nets rerouted; 0th iteration read
                                        877,912 violations at 30% of the die, 31 GB
Same, guides of the kept nets cleared   878,430 violations at 30%, 30 GB
======================================  =================================================

.. code-block:: text

   eco: 523 new or resized cells, 523 placed anew, 2488 nets routed again (changed)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       Completing 30% with 878430 violations.
       elapsed time = 00:03:53, memory = 30250.56 (MB).

Both tries were stopped there. Track assignment had handled only the
rerouted nets' wires (21,099 vertical and 16,261 horizontal), and clearing
the guides of the kept nets left the count unchanged, so the violations
come from the kept wires as the router reads them back from the database,
and not from rerouting them. The cause was not found. The same count was
seen in a first try of the first closure runs, which is why the rounds
destroy every wire.

Result
======

The ECO rounds still route every signal net again. The clock figures are
therefore measured on each round's own extraction (runs/tap-tree.rst). The
keeping of clock wires through the rounds stays open.
