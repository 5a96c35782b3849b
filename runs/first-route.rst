.. ============================================================================
.. first-route.rst  First routed slice and its sign-off groups
.. ============================================================================

==================================
Run: first route and sign-off
==================================

The slice was taken to GDS once, with the flow of commit 85f440e and the M5
clock wire setting only: no scan and the tree builder's own clock tree (the
first column of runs/trial-clock-tree.rst). The flow has moved on since
(scan, the designed clock tree), so this run judges the floorplan, grid,
routing and decks rather than the current netlist. The sign-off command was
run on it by group (``--only timing``, ``layout``, ``decks`` and ``logic``),
not whole, so it gives no verdict and ``runs/signoff.csv`` is not written.

.. image:: first-route.png
   :width: 600

The following table gives the flow's own figures.

============================  ===========================================
Figure                        Value
============================  ===========================================
Global route overflow         0 (24% of the routing resources used)
Hold buffers (clock tree)     3,657 at the tree, 1,517 more at global route
Detailed route                91 minutes on 4 threads, 1 violation left
Wire length                   769,014 um, most on M6 (197,628 um)
Setup at SS, final report     WNS -81.0 ps, TNS -8,456 ps
Hold, final report            -19.7 ps
============================  ===========================================

Sign-off groups
===============

The following lines are the command's own.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   3 of 13 items passed
           fail slew/func/SS: 80 pins over; worst _37971_/A2 0.4085 ns (at most 0.32)
           fail capacitance/func/FF: 1 pins over; worst _47884_/Y 23.91 fF (at most 23.04)
   PASS  corners      11 of 11 items passed
   FAIL  slack        31 of 36 items passed
           fail setup/func/SS: -0.080986 ns (at least 0), u_seq.op_odd$_DFF_P_/QN to g_lane[5].u_lane.re_saved[10]$_DFF_P_/D; 319 of 6716 endpoints miss
           fail hold/func/FF: -0.015986 ns (at least 0), smp_data[35] to u_ibuf.write_data[35]$_DFFE_PP_/D; 80 of 6707 endpoints miss
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk: 0.050091 ns (at most 0.04705), u_wstore.swap_armed$_SDFF_PN0_/CLK at 0.4381, mean 0.388
           fail slew/func/TT: 160.99 ps (at most 60), u_seq.op_pair[0]$_DFF_P_/CLK; 19 of 3708 pins over
   PASS  sdc          23 of 23 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.0327 % (at most 3), 21.2 mV at u_ibuf.g_bank[2].u_bank.u_macro (99.76, 113.184)
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 1 ... inst:u_comp.g_bank[0].u_bank.u_macro and u_comp.g_bank[1].u_bank.rdata[0] at 204.088 149.448 um
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
           fail unread_input: 9 unread inputs ...: scan_in[0], scan_in[1], ...
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   figures: power_mw=165.17 ir_drop_pct=3.0327 (VDD), 2.4314 (VSS)

The function group (gate simulation) was not run on this database.

Diagnosis
=========

- Setup: the worst paths start at ``u_seq.op_odd`` and ``op_sub``, each of
  which fans out to about 160 operand-select inputs across the eight lanes in
  the tightest lane stage. The fix is a copy of each flop per lane, an RTL
  change that this report justifies.
- Hold: sample-port inputs with a zero minimum input delay miss by up to
  16 ps at FF into the port registers. The flow's hold margin of 10 ps was
  met on its own estimate, so the margin or the port buffering must grow.
- Electrical: 80 pins exceed the 320 ps slew limit at SS after routing; no
  repair of slew ran after detailed routing.
- Clocks: the stock tree's slow clock edges (161 ps at TT on 19 pins) and
  port registers 50 ps from the mean (47 ps allowed) both belong to the old
  tree, which the designed tree replaces.
- Routing: the two compressor banks abut, and one M4 spacing marker sits on
  their shared edge. Since commit c0ada4e they stand side by side 14 um
  apart, a channel above weight bank 8; the floorplan check and CI pass on
  that placement, which has not been routed yet.
- IR: VDD drops 3.03% at the input banks, just over the 3% limit, with the
  assumed bumps of signoff/bfc_slice.power.toml and 165 mW. VSS drops 2.43%.
- Structure: the scan ports are unread here because this run predates scan.
