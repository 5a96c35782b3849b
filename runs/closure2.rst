.. ============================================================================
.. closure2.rst  Second closure run: ECO stage with the database written first
.. ============================================================================

==========================================
Closure run 2: 4bc108e flow with fixed ECO
==========================================

What was run
============

The flow of commit 4bc108e (cloned-gate SLVT tree, gate clusters of 8
within 30 um, trunk nets on the double-spacing rule set by the flow), with
the ECO stage of flow/eco.tcl as committed with this record (database
written before the last extraction). Stages on 8 threads: detailed route
75 min (29.7 GB peak), ECO stage 79 min (its detailed route 74 min, 30.3 GB
peak; trial trees ran beside it on 4 threads), final stage. Then ``make
views``, ``make views-update``, ``signoff run signoff/bfc_slice.toml
--record``, ``make check-abstract views-selftest``, ``make checks``,
``make checks-selftest``, ``make scan-shift``, the floorplan check and
``make picture STAGE=6_final`` (runs/closure2.png). This was not a
clean-checkout ``make signoff``: the stages through global routing came from
the build folder of 4bc108e, kept by their content stamps.

ECO stage (its own OpenRCX figures, setup at SS, hold at FF)
============================================================

======================  ==========  ===========  =========  ===========  ============
Point                   Setup WNS   Setup TNS    Hold WNS   Hold TNS     Slew misses
======================  ==========  ===========  =========  ===========  ============
before (first route)    -65.6       -3,014.3     -35.9      -426.3       47
after repair            +5.2        0.0          +5.0       0.0          24
after rerouting all     -28.5       -387.2       +3.7       0.0          24
======================  ==========  ===========  =========  ===========  ============

496 cells new or resized; 44,323 nets routed again, clock nets included;
the router ended with 0 violations.

Sign-off (signoff run --record, runs/signoff.csv)
=================================================

.. code-block:: text

   SIGNOFF FAIL bfc_slice (not signed off): 23 passed; failed: routing, drc, lvs;
   open: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record
   fail pending/*: nothing fails under the pending row bfc_slice:routing:*: remove the row
   fail pending/*: nothing fails under the pending row bfc_slice:drc:*: remove the row
   fail pending/gds/wires: nothing fails under the pending row bfc_slice:lvs:gds/wires: remove the row
   fail setup/func/SS: -0.028528 ns, u_seq.g_select[3].u_copy.q[1]$_DFF_P_/QN to
        g_lane[3].u_lane.re_saved[11]$_DFF_P_/D; 23 of 10805 endpoints miss, by 0.2299 ns in all
   fail hold/func/FF: -0.018342 ns, wgt_valid to u_wstore.beat_data[25]$_DFFE_PP_/D;
        16 of 10796 endpoints miss, by 0.1217 ns in all
   fail port_skew/func/SS/clk: 0.12123 ns (at most 0.04705), u_ibuf.write_data[92] at 0.4098, mean 0.2886
   fail slew/func/TT: 406.08 ps (at most 60), u_ibuf.rotate_stage1[2]/CLK; 4 of 3723 pins over
   fail slew/func/SS: 23 pins over; worst clkbuf_leaf_19_clkbuf_core_net_regs/A 0.4433 ns (at most 0.32)

Routing, DRC and LVS now pass: they failed only because their pending rows
of the first closure run no longer had anything to hold, and those rows are
removed with this record. The database written ahead of the extraction
keeps the router's patches.

Project scripts on the same database: SLVT 2.70% (PASS), hold buffers 4.28%
of cell area (PASS), scan shift through 9 chains (PASS), floorplan (PASS),
four-state (PASS), abstract check and every self-test (PASS); clock check
FAIL: 410 / 160 ps at SS and 331 / 160 ps at FF (runs/clock_tree_ss.rpt,
runs/clock_tree_ff.rpt), against 350 / 80 ps. Power 164.83 mW.

Compared with the first closure run (3b7f9b7 with the rule by hand): setup
-43.3 -> -28.5 ps; hold at FF -16.6 -> -18.3 ps; port skew 104.6 -> 121.2
ps; clock slew 397 -> 406 ps; signal slew 14 -> 23 pins; routing, DRC and
LVS fail -> pass.

Cause of the clock misses, read from the routed database
========================================================

A stage-by-stage trace of the latest register (u_ibuf.write_data[92], SS,
sign-off parasitics of the pre-ECO route of the first closure run) shows
the whole late tail in one net. The tree builder's leaf-level net
clknet_3_3__leaf_clkbuf_core_net_regs, driven by a BUFx24 in the channel
between the input bank columns at (106, 112), has ten loads: seven leaf
buffers west of the first column (x 78 to 92 um), one leaf buffer and one
register east of the second column (x 130 and 140 um). Its routed wire runs
north round the columns' end to y 175 um, 311 um in all (M3 83, M4 57, M5
94, M7 56 um), and its sinks see 397 to 409 ps of slew; the arrival rises
from 244 to 420 ps over that one net. The tree builder clusters by
distance and does not see the columns.

The same was found in the main tree at global routing: a level-2 net
(clknet_2_1_0) reaches from (198, 50) to leaf buffers at x 136 to 140 um,
across the weight bank south of the centre, and reads 464 ps of slew.

Fourth tree design: region roots (trials, not in the flow)
==========================================================

flow/trials/clock_regions.tcl splits the sinks at the centres of the two
input bank columns into a west region (373 sinks), a channel region (51)
and the rest. Gate clone groups never span two regions. The west and
channel regions get roots of their own (BUFx24 SLVT), fed from the trunk by
a buffer south of the columns, so that no clock net of those regions
crosses a column. The tree builder then builds one tree per root.

Each trial runs flow/trials/trial_tree.sh: the tree on the flow's placed
database without timing repair, global routing with the functional
constraints loaded (the router then knows the 585 clock nets), and
scripts/check_clock.tcl with parasitics from the global routes
(CLOCK_PARASITICS=global_routing, added for this; on the placed database,
which has no global routes, it fails with EST-0005, as it must). Baseline B0 is the same
procedure on the flow's own clock-tree database.

=========================================  ===============  ===============
Trial (global-route estimates)             SS ins./skew     FF ins./skew
=========================================  ===============  ===============
B0 flow tree (4bc108e)                     481 / 221        382 / 200
T4 region roots                            396 / 158        322 / 151
B0, clock nets on M5 to M7                 441 / 186        352 / 176
T4, clock nets on M5 to M7                 413 / 179        333 / 166
=========================================  ===============  ===============

At placement estimates T4 read 376 / 108 ps at SS (G0 of the flow: 342 /
95). Two further trials ran global routing without the constraints (clock
nets routed as signals), so they compare only with each other: T4 390 / 151
SS; T5 (T4 with the core buffer at the main region's centre and
-distance_between_buffers 40) 520 / 275, because the core buffer's trunk net
grew to 90 um and read 344 ps of slew; T6 (flow tree with the same two
changes) 397 / 141. Moving the minimum clock layer from M4 to M5 made B0
better and T4 worse; it is not taken.

T4 takes 85 ps of insertion and 63 ps of skew off the baseline at SS, but
still misses 350 / 80 ps: its latest sinks (u_ibuf.read_row, 419 ps) hang
on the main tree's level-2 net across the weight bank south of the centre.
The tree builder's upper levels are the remaining cause. The fifth design
is to place the upper levels by script, as a tree of taps standing off the
macros with the trunk rule, and give the tree builder only the leaf level
of each tap (-clk_nets of the tap nets), then route it through. T4 has not
been routed in detail.

Next steps
==========

1. Fifth tree design as above, judged with flow/trials/trial_tree.sh at
   global routing, then routed and extracted.
2. A second ECO round: rerouting every net, clock nets included, took
   33.7 ps of setup this time (48.6 ps in the first closure run).
3. A clean-checkout ``make signoff``, then release 1.0.
