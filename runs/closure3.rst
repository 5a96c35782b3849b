.. ============================================================================
.. closure3.rst  Third closure run: clock splits, two ECO rounds, Vt swaps
.. ============================================================================

=====================================================
Closure run 3: clock splits, two ECO rounds, Vt swaps
=====================================================

What was run
============

The route of the second closure run (runs/closure2.rst: flow of commit
4bc108e up to the filled route, 5_3_fillcell.odb, unchanged since) with the
routed-database stages of this commit:

- ECO round 1 (flow/eco.tcl, ECO_ROUND=1): extraction, clock splits
  (flow/clock_split.tcl), removal of the hold buffers on paths that then
  miss setup, repair of slew, capacitance, setup and hold, legalization of
  the changed cells, every signal wire destroyed and routed again from the
  guides, fill, extraction.
- ECO round 2 (ECO_ROUND=2): the same on round 1's database, with the
  tighter split limits of the second round.
- Threshold-voltage swaps (flow/eco_vt.tcl): LVT to SLVT on the paths
  below the setup margin, SLVT back to LVT on hold paths where setup
  leaves room, on round 2's extraction, with no wire changed.
- Final stage, ``make views``, ``make views-update``, one whole
  ``signoff run signoff/bfc_slice.toml --record``, ``make check-abstract
  views-selftest``, ``make checks``, ``make checks-selftest``, ``make
  scan-shift``, the floorplan check and ``make picture STAGE=6_final``
  (runs/closure3.png).

All on 8 threads. This was not a clean-checkout ``make signoff``: the
stages through detailed routing are those of the second closure run, kept
by their content stamps; the stages from the ECO on were run in a work
folder of their own and then put in the build folder.

ECO rounds (their own OpenRCX figures; setup at SS, hold at FF)
===============================================================

=========================================  ==========  ===========  =========  ===========  ======
Point                                      Setup WNS   Setup TNS    Hold WNS   Hold TNS     Slew
=========================================  ==========  ===========  =========  ===========  ======
round 1 before (closure2's first route)    -65.6       -3,014.3     -35.9      -426.3       47
round 1 after splits and hold-buffer cut   -75.9       -950.0       -26.7      -683.0       24
round 1 after repair                       +5.2        0.0          +10.0      0.0          20
round 1 after routing every net again      -22.2       -706.2       -63.2      -1,998.7     14
round 2 before (round 1's database)        -17.9       -85.2        -63.2      -2,258.7     14
round 2 after splits and hold-buffer cut   -17.9       -49.1        -50.0      -2,181.0     14
round 2 after repair                       +5.1        0.0          +10.0      0.0          14
round 2 after routing every net again      -23.6       -31.0        +0.2       0.0          14
Vt swaps (eco_vt.tcl, 199 cells to SLVT)   +12.1       0.0          +4.6       0.0          14
=========================================  ==========  ===========  =========  ===========  ======

(The Vt stage reads round 2's last SPEF in a session of its own and read
+4.6 ps of hold where round 2's own session read +0.2 ps; both are the
same extraction, the difference was not traced.)

Round 1 split six tree nets (limit 40 ps of crossing wire, tree builder's
nets only): clknet_3_3__leaf_clkbuf_core_net_regs twice (7 loads west of
the first column, 153 ps of wire; 2 loads east of the second, 139 ps),
clknet_3_1__leaf_clkbuf_core_net_regs (1 load, 42 ps), and the gated
tree's level-2 nets clknet_2_1_0_clkbuf_core_net twice (2 loads each side,
104 and 107 ps) and clknet_2_0_0_clkbuf_core_net (2 loads, 83 ps). The
registers behind the first net were then clocked up to 150 ps earlier, and
717 hold buffers that had padded paths into them against the late clock
(the sample port's path into u_ibuf.antenna[2] carried 16) stood on paths
that missed setup: they were taken out, and hold repair put 284 back where
the new clock needs them. A first try without the cut read -183 ps of
setup on that path. Round 1's repair timed the split nets on their old
parasitics (new nets none), and after routing hold read -63.2 ps at FF on
u_wstore.beat_data into u_wstore.g_gather: the launch was now early on the
split net and the capture still late on the gated tree's long level-2
net. Sign-off of round 1's database (slack, clocks, electrical, power,
routing, DRC, LVS) read setup +11.1 ps after Vt swaps, hold -63.2 ps at FF,
port skew and the clock slew limit met but for 3 pins at 68.8 ps at TT,
and 384 / 135 ps of insertion and skew at SS.

Round 2 (limits 25 ps of wire or 60 ps of slew, clock gates' nets too, and
buffers of round 1 not split again) split a gate clone with 83 ps of slew
on 3 crossing loads (the TT clock slew pins) and the leaf net
clknet_leaf_15_clkbuf_core_net, routed round the north end of the columns
with 101 ps of slew on its two crossing gates. A first try of round 2 also
put a second buffer in front of round 1's buffers and was stopped before
routing. Round 2 repaired hold on the routed clock and added 462 hold
buffers.

Each round's detailed route took 51 and 45 min (30.4 GB peak), each round
about 60 min in all, the Vt stage 4 min. The round-1 session ran with the
script versions before the round parameters were added (same limits, no
gate or slew test, no exclusion of split buffers, which did not exist
yet). The committed scripts' round 1 has the same limits and tests; it
has not been run as committed, which the clean-checkout run will do.


Threshold-voltage swaps alone (trial on the second closure run's database)
==========================================================================

flow/eco_vt.tcl was first tried on the second closure run's ECO database,
whose sign-off read -28.5 ps of setup. It swapped 843 cells from LVT to
SLVT in two passes, and the flow's extraction read -6.1 ps. Sign-off of
that database (slack, clocks, electrical and power only) read +11.0 ps of
setup at SS and 164.88 mW, but hold at FF went from -18.3 to -24.0 ps on
the port paths behind the late clock net, while the flow's extraction read
+3.7 ps there. The clock had to be mended first; the hold margin of the
stage (VT_HOLD_MARGIN, 20 ps) comes from this difference.
repair_timing with -sequence vt_swap stopped with a segmentation fault on
this database, so the swap is the stage's own loop.

Sign-off (signoff run --record, runs/signoff.csv)
=================================================

.. code-block:: text

   SIGNOFF FAIL bfc_slice (not signed off): 26 passed; failed: slack, clocks;
   open: electrical; not applicable: frozen, antenna, levels, faults, record
   fail pending/setup/func/SS: nothing fails under the pending row bfc_slice:slack:setup/func/SS: remove the row
   fail pending/hold/func/FF: nothing fails under the pending row bfc_slice:slack:hold/func/FF: remove the row
   fail pending/hold/shift/FF: nothing fails under the pending row bfc_slice:slack:hold/shift/FF: remove the row
   fail pending/port_skew/*: nothing fails under the pending row bfc_slice:clocks:port_skew/*: remove the row
   fail pending/slew/*: nothing fails under the pending row bfc_slice:clocks:slew/*: remove the row
   fail slew/func/SS: 14 pins over; worst _37424_/B1 0.3998 ns (at most 0.32), _37639_/D 0.3741 ns (at most 0.32)
   figures: cell_area_um2=5607.1 power_mw=164.45 setup_slack_ns=0.012132 hold_slack_ns=0.005124

Slack and clocks failed only on their pending rows of the second closure
run, which had nothing left to hold: setup at SS is +12.1 ps, hold at FF
+5.1 ps, port register skew and the clock slew limit pass. Those rows are
removed with this record; a run of the slack, clocks and electrical groups
with the new rows read slack PASS, clocks PASS (16 of 16) and electrical OPEN (``--only slack,clocks,electrical``, no record). Electrical stays open with one row:
14 signal pins over 0.32 ns, worst 0.400 ns at _37424_/B1 (a one-load net
from the repair buffer wire15425); repair_design in both rounds reported
RSZ-0075 (makeBufferedNet failed) on such drivers and left 14 slew misses
on the flow's own extraction.

Project scripts on the same database: SLVT 3.06% (PASS), hold buffers
4.12% of cell area, 3,142 cells (PASS), scan shift through 9 chains
(PASS), floorplan (PASS), four-state (PASS), abstract check 918 arcs within
0.00 ps at SS and FF and every self-test (PASS); clock check FAIL: 373 /
126 ps at SS and 280 / 109 ps at FF (runs/clock_tree_ss.rpt,
runs/clock_tree_ff.rpt) against 350 / 80 ps. Power 164.45 mW. Routing, DRC
and LVS pass.

Compared with the second closure run: setup -28.5 -> +12.1 ps; hold at FF
-18.3 -> +5.1 ps; port skew 121.2 ps -> met (47.05); clock slew at TT
406 ps -> met (60); signal slew 23 pins, 0.443 ns -> 14 pins, 0.400 ns;
clock insertion / skew at SS 410 / 160 -> 373 / 126 ps, at FF 331 / 160 ->
280 / 109 ps; SLVT 2.70 -> 3.06%; hold buffers 4.28 -> 4.12%.

What still limits the clock
===========================

The latest registers at SS are the gated tree's west and channel branches
(u_wstore to 373 ps, lanes 1 and 3 to 360 ps); the earliest are at 247 ps
(u_wstore's own registers on the register tree). The gated tree's level-2
net clknet_2_1_0_clkbuf_core_net still spans x 91 to 166 um with 14 loads;
its far loads, the two round-1 split buffers, see about 70 ps of wire and
215 ps of slew at SS. Splitting at the columns cannot shorten it, because
the split buffers themselves sit at its far end. This is the tree
builder's upper level, which the fifth tree design (upper levels placed by
script as taps, the tree builder only at the leaf level) is meant to
replace. That design is not made yet. Five designs are recorded for the
clock limits (quadrant level, F1, G2, region roots T4, and this one's
splits on the routed tree); the clock items of the own check stay open
with the figures above.


Next steps
==========

1. A clean-checkout ``make signoff`` of this commit (about 4.5 hours:
   placement 15 min, tree 3, global route 40, detailed route 75, two ECO
   rounds about 60 each, Vt stage 4, final 5, sign-off and scripts 30),
   then release 1.0.
2. The signal slew misses: a repair of the 14 pins that does not rely on
   makeBufferedNet (a buffer placed on the wire by script), in an ECO round.
3. The fifth tree design, for insertion and skew at SS and skew at FF.

