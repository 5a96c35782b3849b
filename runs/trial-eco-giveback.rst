.. ============================================================================
.. trial-eco-giveback.rst  Where the ECO rounds' setup give-back comes from
.. ============================================================================

=====================================================
Setup given back by the ECO rounds' reroute, by cause
=====================================================

What was asked
==============

Each ECO round of ``flow/eco.tcl`` predicts its setup slack after its
repair, before routing, and the next extraction reads less. In the run of
83a356b (runs/candidate-1.1.rst) round 1 predicted +6.1 ps and its
extraction read -28.3 ps; round 2 predicted +5.0 ps and read -9.7 ps. Two
causes were possible: the round destroys every signal wire and routes the
whole slice again, so nets that it did not touch get new wires; and the
round times the nets that it changed or created on their pins alone, since
they carry no parasitics until they are routed. This trial splits the
give-back between the two.

What was run
============

Only files of the run of 83a356b were read (its build folder, kept intact
after the run): the databases ``5_4_eco.odb`` and ``5_4_eco2.odb`` and the
extractions that each round wrote before its repair and after its route
(``5_4_eco_before.spef``, ``5_4_eco_after.spef``, and the same for
``eco2``). Nothing was routed. ``runs/trial-eco-giveback/spef_nets.py``
compares two extractions net by net and writes two mixed SPEF files for
each round:

- "kept": the after-route extraction, with every net whose pins did not
  change taken from the before-repair extraction. This is the slice as it
  would read had only the changed and new nets been routed again, with the
  wires that the full reroute gave them.
- "unrouted": the same, with the changed and new nets left out, so that
  they are timed on their pins, as the round's prediction times them.

``runs/trial-eco-giveback/sta.tcl`` then timed each round's database on its
after-route extraction and on both mixed files, with the flow's corners and
constraints and ``scan_en`` free, as the rounds' own figures are timed. It
ran through the ORFS Makefile's generic target on 4 threads, beside the
release run's placement, in a scratch folder.

Results
=======

.. code-block:: text

   spef_nets: 43075 nets before, 43312 after; 42836 keep their pins, 239 changed, 237 new
   spef_nets: unchanged nets, capacitance moved by -0.0079 fF on average; |change| median 0.019, 90% 0.232, 99% 1.639, largest 7.989 fF; 2.0% of them by more than 1 fF
   spef_nets: 43312 nets before, 43334 after; 43284 keep their pins, 28 changed, 22 new
   spef_nets: unchanged nets, capacitance moved by +0.0005 fF on average; |change| median 0.017, 90% 0.174, 99% 0.906, largest 9.531 fF; 0.9% of them by more than 1 fF
   sta: 5_4_eco_after.spef         setup WNS   -28.3 ps TNS   -126.4 ps, hold WNS    8.1 ps
   sta: eco_kept.spef              setup WNS   -22.3 ps TNS   -105.0 ps, hold WNS    7.8 ps
   sta: eco_unrouted.spef          setup WNS     4.5 ps TNS      0.0 ps, hold WNS   -5.7 ps
   sta: 5_4_eco2_after.spef        setup WNS    -9.7 ps TNS    -16.3 ps, hold WNS    8.4 ps
   sta: eco2_kept.spef             setup WNS   -10.7 ps TNS    -20.1 ps, hold WNS   10.0 ps
   sta: eco2_unrouted.spef         setup WNS     2.5 ps TNS      0.0 ps, hold WNS    7.6 ps

=====  =====================  ==========  ==========  ===========  ================  ==================
Round  Changed / new nets     Predicted   Unrouted    Kept         After full route  Give-back by cause
=====  =====================  ==========  ==========  ===========  ================  ==================
1      239 / 237              +6.1 ps     +4.5 ps     -22.3 ps     -28.3 ps          26.8 ps changed
                                                                                     nets' wires, 6.0 ps
                                                                                     reroute of the rest
2      28 / 22                +5.0 ps     +2.5 ps     -10.7 ps     -9.7 ps           13.2 ps changed
                                                                                     nets' wires, -1.0 ps
                                                                                     reroute of the rest
=====  =====================  ==========  ==========  ===========  ================  ==================

The "unrouted" figures come within 1.6 and 2.5 ps of each round's own
prediction (the rest is the round's detailed placement of resized cells
and its in-session parasitics), so the mixed files stand for the
prediction. Most of the give-back, 26.8 of 34.4 ps in round 1 and all of
it in round 2, is the wire that the changed and new nets get when routed,
which the round never timed. Routing the untouched nets again cost 6.0 ps
in round 1 and gained 1.0 ps in round 2: their capacitance moved by less
than 0.02 fF at the median, but by more than 1 fF on 2.0% of them in round
1.

The worst path after round 2 runs from ``u_seq.g_select[1].u_copy.q[1]``
into ``g_lane[1].u_lane.re_saved[13]``, through the round's new buffers
``load_slew15305`` (7.4 fF routed) and ``wire15304`` (21.0 fF routed): the
select copies stand beside the sequencer, far from the lanes that they
feed (README, open items), so a new buffer on that path gets a long wire.

A placement estimate of the whole slice (``estimate_parasitics
-placement``) read -40.9 ps setup and -28.2 ps hold on both rounds'
databases, far from either extraction, so timing every net on the
platform's estimate is no better predictor. The ``-spef_file`` option of
that command wrote no file here; the cause was not looked into.

Result
======

Keeping the untouched nets' wires through the rounds (runs/trial-eco-reroute.rst,
still open) would save at most the 6 ps of round 1 and would keep the
clock wires in place. The larger part of the give-back needs the round to
time its changed and new nets on an estimate of their wires, for instance
from their global routes in the round's incremental global route, with the
rest of the slice on its extraction. The flow of release 1.1 does neither;
its Vt stage wins the last round's give-back back. This is recorded as an
open item in the README.
