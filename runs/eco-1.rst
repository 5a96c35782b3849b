.. ============================================================================
.. eco-1.rst  First runs of the ECO of change 1 on the routed base
.. ============================================================================

=====================================
ECO of change 1: first runs
=====================================

What ran
========

The ECO stages of ``flow/eco.mk`` ran on the working build folder, whose
base is the release run of 1.1 (the same files and stamps as
runs/release-1.1.rst, so ``make final`` kept every stage of the base). Each
run started from ``make eco-final`` on 8 threads. Runs 1 and 2 were stopped
or failed at a stage; runs 1b and 3 reached the final stage, and the
sign-off command judged them (every group but DRC, LVS and the views,
which have no committed ECO views yet).

Changed registers
=================

A first ``flow/eco_cones.py`` compared the two synthesised netlists
endpoint by endpoint, and found 1,417 changed endpoints, most of them in
the lanes and the combiner, which the RTL change does not touch. ABC maps
the whole flat netlist again, and identical RTL comes out as different
gates. The script now compares the flattened word-level RTL that Yosys
writes after ``proc``, ``flatten`` and ``memory_map``, where unchanged
logic is identical. It finds 36 register bits: the 22 new flops and the
14 whose next state changed (``u_ibuf.prb[4:0]``, ``u_ring.ring_out[7:0]``
and ``u_ring.cfg_changed``).

.. code-block:: text

   eco_cones: 22 endpoints added, 14 changed, 256 cells copied

Run 1: new nets without global routes
=====================================

The patch added 278 cells (22 flops), swept 131 gates and changed the pins
of 428 nets. The core copies of the count took the clock net of the
nearest flop of their group, up to 43.8 um away, so the flops were then
moved beside that flop. The routing stage started the incremental global
route in its own session and took each listed net off one pin and back.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Error: eco_route.tcl, 106 eco_route: the design has unrouted nets
   eco_route: 2567 s

A probe session on the patched database found the 278 new nets without a
global route. Started in a session after the edits, the incremental
global route sees no change, and the 150 base nets had kept their old
guides. The patch stage now starts the incremental global route before
its first edit and ends it after the last, and every listed net then has
its guides.

Run 1b: routed, and judged
==========================

The same patch with the global route in its session routed in 2,806 s
(detailed route from 2,118 violations after its first pass to 0). The
router changed the wires of 122 of the 668 clock nets, by local moves
around the new wires. The repair stage swapped 41 cells from LVT to SLVT.

.. code-block:: text

   eco_size: before setup WNS  -130.5 ps TNS    -901.8 ps, hold WNS     8.3 ps ...
   eco_size: setup  setup WNS   -35.9 ps TNS     -36.0 ps, hold WNS     8.3 ps ...

The sign-off command passed 19 groups, among them equivalence to the new
netlist, the RTL check, gate-level simulation, crossings, clocks, routing,
power, IR drop and ``frozen`` (no base cell moved, the clock tree of the
base with the 22 new flops as its only new sinks). Three failed:

- slack: -36.8 ps at SS, ``smp_valid`` to ``u_ibuf.prb[4]``. The copied cone
  came from synthesis without timing repair and took ten gates from
  ``smp_valid``, which arrives 376 ps into the cycle.
- electrical: 19 pins over the 320 ps slew limit, the worst
  ``u_ibuf.symbol_last[2]/SI`` at 492 ps. The new flops had been spread
  one to a core chain, in front of the nearest flop of each chain, which
  for the flops of the input buffer lay across the die.
- goals: ``nets_rerouted`` 849 against at most 430. The figure counts the
  131 nets removed with the swept gates, the 278 new nets, the 150 listed
  base nets and 291 base nets whose wires the router changed around the
  new ones.

Run 2: sizing on estimates
==========================

The patch stage now sizes the new cells on placement estimates, with every
base cell and net held, and stitches each new flop where it lengthens its
chain least, at most two to a core chain (specification, section 8). The
first tries stopped in the resizer:

.. code-block:: text

   [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_q_15
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net _00882_

The resizer wanted a buffer in front of a held base pin (the scan input
that a new flop drives), and then a pin swap onto a held net. It now only
sizes (VT swap and size-up). The run was stopped in its detailed route for
run 3.

Run 3: cones that read the base's nets
======================================

``flow/eco_cones.py`` now simulates the base's final netlist and the new
netlist on the same 16,384 random values of their register outputs, ports
and macro outputs, and stops a cone at any net whose function a base net
already has (38 nets), or has inverted (10 nets, each read through a new
inverter). The patch shrank from 278 to 166 cells, the sweep from 131 to 50
gates, and the changed nets from 428 to 266.

.. code-block:: text

   eco_cones: 22 endpoints added, 14 changed, 134 cells copied, 38 base nets read in place of their cones, 10 through an inverter
   eco_patch: 166 cells added, 22 of them flops, 0 tie cells
   eco_patch: 50 cells swept, 50 nets left without pins removed (91 unloaded cells of the base kept)
   eco_patch: chain lengths 455 455 455 453 453 455 455 453 107
   eco_patch: 266 nets changed their pins

Run 3 routed in 3,440 s (1,733 violations after the first pass, 0 after
the eighth), and the router changed the wires of 119 of the 668 clock
nets. The repair stage swapped 59 cells (setup -76.7 to -10.1 ps, hold
-7.3 ps on the flow's extraction); the final stage took 306 s. The sign-off command then failed on equivalence:

.. code-block:: text

   fail registers: 5 of 3745 registers' next states differ from the synthesised netlist: u_ibuf.prb[0], ...
   fail output_setup/func/SS: -0.008652 ns (at least 0), u_rst_sync.stage2$_DFF_P_/QN to wgt_ready
   fail hold/func/FF: -0.006774 ns (at least 0), scan_in[6] to u_ibuf.symbol_last[4]$_SDFFE_PN1P_/SI
   fail nets_rerouted: 636 (at most 430)

- The random values had matched the new D input of ``u_ibuf.prb`` to the
  base's, which differ only where the old wrap at 17 and the new wrap at
  the symbol's count part, a corner that 16,384 random values missed. The
  gate-level bench failed on the same cause. Each candidate is now proved
  on every value of its leaves (at most 20), and 16 candidates fail that
  proof or depend on more leaves.
- The path to ``wgt_ready``, 3.9 ps inside its budget in the base, lost
  12.5 ps when ten new gates read the net ``_13660_`` on it.
  ``flow/eco_slack.tcl`` now lists the nets of base paths under 40 ps of
  slack on the base's final parasitics (1,090 nets on 118 paths), and the
  cones never read them.
- A new flop inserted next to ``scan_in[6]`` took the chain head's scan
  input without its hold buffers. New flops now go only between two flops,
  and a neighbour on another clock net counts as extra length.

Run 4 stopped after its patch stage for these fixes.

Run 5: proved reuse
===================

.. code-block:: text

   eco_cones: 22 endpoints added, 14 changed, 175 cells copied, 38 base nets read in place of their cones, 11 through an inverter, 16 candidates not proved
   eco_patch: 208 cells added, 22 of them flops, 0 tie cells
   eco_patch: 88 cells swept, 88 nets left without pins removed (91 unloaded cells of the base kept)
   eco_patch: chain lengths 455 455 455 455 455 453 453 453 107
   eco_patch: 340 nets changed their pins

The patched database passed the sign-off command's equivalence check
before routing (``--only equiv`` on ``7_1_patch.odb``, 21 s).

A metal-only form
=================

The base holds no spare cells, so every layer changes. A metal-only form of
the same change would need spare cells placed in the block's next full run,
tied off and left unconnected, in three groups beside the logic that the
change joins:

===========================  =========  ====================================
Group                        Flops      Beside
===========================  =========  ====================================
Ring node, ring side of the  12 SDFHx1  ``u_ring`` and the configuration
crossing                                crossing's held bundle (chain 8)
Core side of the crossing    5 SDFHx1   ``u_cdc``'s core copy of the bundle
Input buffer framing         5 SDFHx1   ``u_ibuf.prb`` and its counters
===========================  =========  ====================================

Run 5 added 186 gates to those flops: 21 NAND2, 19 OR3, 18 OA211, 14 each
of AND2, AO21 and INV (with the 11 inverters of reused nets, 25), 11 OA21,
10 AOI21, 8 AND3, 8 XOR2, 5 each of NOR2, OA22 and OAI21, 4 each of OR2,
OR5 and OAI22, 3 AO32, 2 each of AND4 and XNOR2, and one each of AO221,
OA222, OA33 and OR4. That count comes from cones copied out of a new
synthesis and is an upper bound; the same change mapped by hand onto the
base's logic needs a few dozen gates (a 5-bit compare and decrement, a
read-mux leg and the write check). About 60 spare gates of the common kinds
(NAND2, NOR2, INV, AO21, OA211, AOI22, XNOR2, AND4) in each group, with the
22 flops, would have served. This is an open item for the block's next full
run.

Run 5 routed in 3,255 s (2,253 violations after the first pass, 0 after
the sixth), and the router again changed the wires of 119 clock nets. The
repair stage swapped 27 cells:

.. code-block:: text

   eco_size: before setup WNS  -189.1 ps TNS   -2981.8 ps, hold WNS     8.3 ps TNS       0.0 ps, 14 slew and 0 capacitance misses
   eco_size: setup  setup WNS  -120.6 ps TNS    -872.8 ps, hold WNS     8.3 ps TNS       0.0 ps, 14 slew and 0 capacitance misses

The sign-off command (``--out`` of its own, every group but DRC, LVS, the
views and the record) passed equivalence, the RTL check, gate-level
simulation on both netlists, crossings, ``frozen``, clocks, routing, power
and IR drop, and failed three groups:

.. code-block:: text

   fail setup/func/SS: -0.12153 ns (at least 0), smp_valid to u_ibuf.symbol_last[3]$_SDFFE_PN0P_/D; 12 of 10832 endpoints miss, by 0.8835 ns in all
   fail slew/func/SS: 14 pins over; worst eco_cell_78/C 0.3823 ns (at most 0.32), eco_cell_34/A1 0.3819 ns (at most 0.32)
   fail nets_rerouted: 730 (at most 430)

The twelve misses all start at ``smp_valid`` and end at ``u_ibuf.prb`` or
``u_ibuf.symbol_last``. The base computes the framing conditions from
``smp_valid`` on paths under 40 ps of slack, so the patch may not read
those nets and copies the framing logic from the new synthesis instead,
unrepaired and drawn between the crossing's core copy at the south and the
input buffer (picture). The patch stage only sizes its cells, which was
not enough, and does not buffer its nets, which leaves 14 pins over the
slew limit at SS. Reading those base nets through one new buffer each, so
that a critical base net gets one light load, and buffering the new nets
where no base pin is in the way, are the next fixes.

The project's scripts on the same database (``make eco-checks`` with the
sign-off run's parasitics, the scan shift and the floorplan check) all
passed, each self-test failing on its bad input:

.. code-block:: text

   check_clock: PASS  SS clk insertion 306 ps, skew 56 ps (3663 sinks); ring_clk insertion 79 ps, skew 12 ps (109 sinks), limits 350.0/80.0 ps
   check_clock: PASS  FF clk insertion 239 ps, skew 59 ps (3663 sinks); ring_clk insertion 56 ps, skew 13 ps (109 sinks), limits 350.0/80.0 ps
   check_vt: PASS  SLVT 3.13% (1269 of 40602 cells), limit 28%
   check_hold_buffers: PASS  hold buffers 1.69% of cell area (1289 cells, 94.0 of 5545.0 um2), limit under 10%
   fourstate: PASS  0 of 9720 control output samples unknown after reset (build/eco/src/rtl)
   SCAN SHIFT PASS: 9 chains
   FLOORPLAN CHECK PASSED, 0 pending

The following table sets the runs beside the release run of 1.1.

=========================  ==============  ==============  ==============  ==============
Figure                     Release 1.1     Run 1b          Run 3           Run 5
=========================  ==============  ==============  ==============  ==============
Cells added / swept        \-              278 / 131       166 / 50        208 / 88
Nets rerouted (goal 430)   \-              849             636             730
Setup at SS                +10.6 ps        -36.8 ps        -8.7 ps         -121.5 ps
Hold at FF                 +8.4 ps         +8.3 ps         -6.8 ps         +8.3 ps
Slew misses at SS          0               19              0               14
Equivalence                passes          passes          fails           passes
Clock SS / FF (own)        306/56, 239/60  not run         not run         306/56, 239/59
Detailed route             \-              2,806 s         3,440 s         3,255 s
=========================  ==============  ==============  ==============  ==============

The picture (runs/eco-1.png, ``make eco-picture``) shows run 5's rerouted
nets in yellow over the placed cells, with the new cells among them: the
ring node and crossing at the south-west corner of the logic, the input
buffer's framing beside the input banks, and the long wires between them
that carry the framing misses.

What was not run: DRC and LVS of any ECO run, the ECO's views and their
abstract check, ``--record`` and ``--release``. Runs 1b, 3 and 5 were made
in the working build folder, not from a clean checkout, so none of them is
a release run. The ECO's stages took about 65 minutes on 8 threads in run
5 (synthesis 1.5, patch 2, detailed route 54, repair 1, final 5), over the
hour that the ECO should take.
