.. ============================================================================
.. full-pass.rst  First full pass: scan, clock tree, routing, GDS, sign-off
.. ============================================================================

==================================================
Run: first full pass to GDS and a whole sign-off
==================================================

This record covers the slice taken from RTL through scan, the designed clock
tree, routing and GDS to one whole ``signoff run`` in both modes at SS, TT
and FF. Each section names the commit of the files that it ran.

Changes ahead of the run
========================

Four changes were made from the first routed slice (runs/first-route.rst)
and the trial clock trees (runs/trial-clock-tree.rst), each for a reason
that those runs gave:

* RTL: the operand selects ``op_odd`` and ``op_sub`` are copied once per
  lane (``bfc_copy_reg`` in ``bfc_seq``). The first routed slice missed
  setup by 81 ps on one register that drove the selects of all eight lanes.
* Floorplan: the upper weight banks are turned over (R180 west, MX east),
  the plan's fallback for a missed clock insertion budget. Their clock pins
  move from the north corners to the gap between the bank rows.
* Power grid: the M8 and M9 straps are 2 um wide every 6 um per rail, in
  place of 1.6 um every 10 um; the first routed slice dropped 3.03% on VDD.
* Repair: the repair after global routing aims 20% under the slew limits
  and 10% under the capacitance limits; the first routed slice left 80 slew
  pins over the limit at sign-off.

Clock tree trials
=================

Trial trees were built on the placed database of commit 1b67d1a with the
flow's ``flow/clock.tcl`` and ``flow/macro_clock.tcl`` (or the named copy),
the tree builder, and no timing repair, and measured with
``scripts/check_clock.tcl`` at SS and FF. The figures are insertion / skew
in ps, with clock wires estimated at the platform's 51 ohm/um.

=====  ==========================================================  =========  =========
Try    Change and reason                                           SS         FF
=====  ==========================================================  =========  =========
A      Macro trunk rebuilt for the turned-over banks: north trunk  438 / 239  318 / 160
       through the gap between the bank rows, south trunk from
       the root buffer, a last repeater beside each bank's pin.
       The lower banks arrived at 140 to 155 ps, 100 ps before
       the upper banks.
B      A, with the ungated registers of each quadrant split into   440 / 240  319 / 161
       tiles of about 40 um with a buffer each. No gain: the
       latest flops are on gated branches. Not kept.
A2     A, with the south trunk turned back from the register       431 / 179  312 / 126
       trunk's first repeater. Bank 8 was then the earliest sink
       (252 ps effective).
C0     A2, with one more repeater ahead of bank 8.                 431 / 160  312 / 126
C1     C0, with leaf clusters of 12 sinks within 30 um (the        420 / 149  304 / 118
       default leaf buffers drove up to 110 ps of wire). Kept.
C2     C0, with the tree builder's level balancing. No gain.       431 / 160  312 / 126
=====  ==========================================================  =========  =========

C1 is the tree of commit 19059bc. Its latest sinks are the sequencer's
pipeline registers (420 ps) and the weight store's write buffer (395 ps),
both on large gated branches; the lanes arrive at 283 to 355 ps. The
targets of 350 ps and 80 ps are still missed on these estimates.

A first whole flow with the C1 tree (commit 19059bc) was stopped in global
routing. Its timing repair there found 614 setup misses, the worst -199 ps
on the path from the lane copies of the operand selects into the lane
multipliers: the copies sat on the sequencer's pipeline clock gate, whose
tree spans the sequencer and all eight lanes, and were clocked about 130 ps
after the lane registers that they feed (423 ps against 293 ps at SS on
placement estimates). Commit a38f684 gives each lane's copies a clock gate
of their own with the same enable. The RTL is frozen there. The repair of
that first flow reached -31 ps; its hold repair then stalled at -116 ps on
one scan path, and the run was stopped.

The run
=======

The flow of commit a38f684 ran from synthesis to GDS with ``make final`` on
8 threads. The following table gives the flow's own figures by stage. Setup
is at SS and hold at FF, on the flow's parasitic estimates until routing.

==========================  ====================================================
Stage                       Figures
==========================  ====================================================
Synthesis                   34,704 cells, 4,447.2 um2 by LEF, 40 clock gates
Floorplan                   die 308.016 x 192.510 um, starting utilization
                            55.88%; the frozen outline
Placement (scan stitched)   chains 453 x 7, 452, 95; WNS -3.5 ps, TNS -3.5 ps
                            (ideal clocks)
Clock tree and repair       setup +1.9 ps, hold met with its 10 ps margin;
                            1,454 hold buffers (1.99% of cell area), SLVT 0.37%
Clock tree (own script)     SS 434 ps insertion, 163 ps skew; FF 316 / 131 ps
                            (clock wires estimated at 51 ohm/um)
Global route                no overflow after 18 extra iterations, 25.4% of
                            the resources; 963 buffers on 596 nets for 606
                            slew and 17 capacitance misses (with margins);
                            setup -179.5 ps before repair, -20.7 ps after
                            (44 endpoints, TNS -714 ps); hold met with its
                            10 ps margin after 401 more hold buffers; 39
                            minutes for the stage
Detailed route              65 minutes on 8 threads (30 GB peak), 0
                            violations after the router's own iterations;
                            835,074 um of wire
Final report (own RCX)      setup -37.5 ps at SS, hold -34.0 ps at FF (both
                            corners loaded in one session)
==========================  ====================================================

.. image:: full-pass.png
   :width: 600

The picture (``make picture STAGE=6_final``) shows the routed die: weight
banks in four columns with the upper banks turned over, bank 8 at the south
centre, the sample banks centre-west and the compressor banks centre-east.

Own scripts on the routed database
==================================

The following lines are the project's scripts on ``6_final.odb``; the clock
check reads the parasitics that the sign-off run extracted (SS.spef and
FF.spef). Its reports, with the arrival of every macro clock pin and lane
group, are committed as runs/clock_tree_ss.rpt and runs/clock_tree_ff.rpt
(generated by ``scripts/check_clock.tcl``).

.. code-block:: text

   check_clock: FAIL  SS clk insertion 473 ps, skew 215 ps (3653 sinks); ring_clk insertion 82 ps, skew 5 ps (97 sinks)
   check_clock: FAIL  FF clk insertion 341 ps, skew 164 ps (3653 sinks); ring_clk insertion 52 ps, skew 5 ps (97 sinks)
   check_vt: PASS  SLVT 0.77% (322 of 42074 cells), limit 28%
   check_hold_buffers: PASS  hold buffers 3.91% of cell area (3032 cells, 221.1 of 5657.6 um2), limit under 10%
   SCAN SHIFT PASS: 9 chains            (scripts/scan_shift.sh on 6_final.odb)
   fourstate: PASS  0 of 9720 control output samples unknown after reset (rtl)
   checks-selftest: PASS  every check failed on its bad input

Extracted, the clock tree reads later than its estimates: at SS the lower
banks (south trunk) arrive at 198 to 212 ps, while the upper banks and the
sample banks (north trunk) arrive at 314 to 325 ps; the flops spread from
283 ps (the lane copies of the selects) to 473 ps (the weight store's write
buffer). Insertion and skew miss 350 / 80 ps at both corners.

Sign-off
========

``signoff run signoff/bfc_slice.toml --record`` ran whole on the GDS of this
run, in both modes (``func``, ``shift``) at SS, TT and FF, in about 9
minutes. It wrote runs/signoff.csv. The following lines are the command's
own, passed groups shortened to their first line.

.. code-block:: text

   PASS  lock, placement, size, structure, design, bench, crossings, grid,
         equiv, coverage, macros, parasitics, corners, constrained,
         exceptions, sdc, gatesim (24 of 24), routing (0 violations, 0 opens,
         0 shorts), ir, rtl (3774 of 3774 next states proved), drc, lvs,
         power, mutants (27 of 30, 16 of 20), goals
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 57 pins over; worst load_slew15759/A 0.5517 ns (at most 0.32)
           fail slew/func/TT: 37 pins over; worst load_slew15759/A 0.3605 ns (at most 0.32)
           fail slew/func/FF: 39 pins over; worst clkbuf_leaf_22_u_wstore.buffer_clock/A 0.3612 ns (at most 0.32)
           fail slew/shift/SS, TT, FF: as in func
           fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[2], scan_in[5], scan_out[1], scan_out[2], scan_out[5] and 1 more
   FAIL  slack        31 of 36 items passed
           fail setup/func/SS: -0.03753 ns (at least 0), u_seq.g_select[5].u_copy.q[1]$_DFF_P_/QN to g_lane[5].u_lane.re_saved[13]$_DFF_P_/D; 26 of 10458 endpoints miss, by 0.3946 ns in all
           fail hold/func/TT: -0.002287 ns (at least 0), smp_data[71] to u_ibuf.write_data[71]$_DFFE_PP_/D; 1 of 10449 endpoints miss
           fail hold/func/FF: -0.029234 ns (at least 0), u_wstore.buffer_data[213]$_DFF_P_/QN to u_wstore.g_bank[3].u_bank.u_macro/wd_in[213]; 102 of 10449 endpoints miss, by 0.5616 ns in all
           fail hold/shift/TT, hold/shift/FF: as in func
   FAIL  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk: 0.077664 ns (at most 0.04705), u_ibuf.write_data[32]$_DFFE_PP_/CLK at 0.4186, mean 0.341; 119 of 309 port registers over
           fail port_skew/func/TT/clk: 0.073613 ns (at most 0.04705); 119 of 309 port registers over
           fail port_skew/func/FF/clk: 0.072129 ns (at most 0.04705); 118 of 309 port registers over
           fail slew/func/TT: 95.791 ps (at most 60), g_lane[1].u_lane.im_saved[34]$_DFF_P_/CLK; 7 of 3723 pins over
           fail slew/shift/TT: as in func
   N/A   rebuilt, frozen, antenna, levels, faults, record
   figures: bench_symbol_cycles=27648 synth_cells=34685 die_area_um2=59296 core_area_um2=58220
            cell_area_um2=5657.6 wire_length_um=8.3507e+05 power_mw=165.67 period_ns=0.941
            setup_slack_ns=-0.03753 hold_slack_ns=-0.029234 timed_endpoints=21086
   SIGNOFF FAIL bfc_slice (not signed off): 25 passed; failed: slack, clocks, electrical

Static IR drop passes with the assumed bumps: VDD 2.528% and VSS 1.943% at
input bank 2, against 3%, at 165.7 mW on the ``workload`` run at TT (the
macros' power is the locked estimate). DRC ran the deck on 124 of the die's
620 windows, as the command draws them, and did not judge 117,299 markers in
18 rules that stock blocks break too; the SRAMs are black boxes taken as
their LEF pins. The command's equivalence and RTL proofs compare with
``scan_en`` at 0 and leave the scan outputs out; the scan chains are
flushed by the project's own shift simulation instead.

Every failing item stands in ``signoff/pending`` with its figure and cause.
A second run of the ``clocks`` group with those rows in place read OPEN.

Diagnosis and next steps
========================

- Setup (-37.5 ps, 26 endpoints): the select copies feed the operand mux and
  the multiplier within one cycle. Global-route repair left -20.7 ps and
  routing took the rest. Next: a scripted ECO stage on the routed database
  (repair_timing, incremental global and detailed route), as the flow has
  none yet.

  A first ECO script was tried on this run's routed database and is not
  part of the flow. It read the parasitics of OpenRCX (the platform's
  rules; -37.5 ps setup and -34.0 ps hold, close to sign-off's figures) or
  the sign-off run's SPEF files, removed the fillers, and ran repair_design
  with 10% margins, repair_timing for setup (5 ps margin) and for hold (5 ps
  margin), and detailed placement. Before rerouting, setup read +0.8 ps and
  hold +5.0 ps on those parasitics. Rerouting failed three times: with the wires
  of new and resized cells' nets destroyed, the detailed router stopped in
  its first pass with DRT-1231 (no access point on the SE pin of a flop
  that detailed placement had moved); with the nets of moved cells
  destroyed too (2,459 nets), the router's first pass held 917,572
  violations at 30% and was stopped. A third try locked every unchanged
  cell around detailed placement, so that only new and resized cells moved
  (1,196 nets destroyed); the router's first pass again held 935,697
  violations at 30% and was stopped. Its log shows track assignment over
  about 410,000 wires, that is every net: in a session of its own the
  router routes the whole design again from the guides, over the wires
  already there. The next try should either destroy every wire and keep the
  guides, or route only the changed nets with the others held.
- Hold into the weight banks (-29.2 ps, 102 endpoints at FF): routed, the
  north macro trunk is about 110 ps slower than the south trunk, though the
  estimates put them within 20 ps. The net from the centre repeater to the
  west and east repeaters (about 100 um with two loads) reads 213 ps of slew
  at FF in the flow's own final report. Next: shorter trunk hops with a repeater every 40 um, a routing rule
  on the trunk, and hold repair on extracted parasitics in the ECO stage.
- Port skew (77.7 ps against 47 ps): 119 port registers lie off the mean,
  the sample port's at 419 ps against 341 ps. Next: hang the port
  registers on branches of their own at the mean depth.
- Clock slew (95.8 ps at TT on 7 pins) and signal slew (57 pins at SS):
  leaf and signal wires that grew in routing. Next: repair_design with
  margins in the ECO stage.
- Port buffers: the chains are stitched after the flow buffers the ports,
  so 6 scan ports meet a flop directly. Next: a buffer on each scan port in
  ``flow/scan_stitch.tcl``.
- Clock insertion and skew (own script): 473 / 215 ps at SS and 341 /
  164 ps at FF, extracted. The far sinks are the weight store's write buffer
  and the sequencer on large gated branches, and the north macro trunk.
