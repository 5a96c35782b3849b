.. ============================================================================
.. integration.rst  Notes for placing 16 slices on the chip
.. ============================================================================

=============================
bfc_slice integration notes
=============================

1. Slices and PRB offsets
=========================

The chip carries 16 identical slices. Slice ``k`` covers global PRBs ``18k``
to ``18k+17`` of the 273-PRB carrier, and its PRB offset register must hold
``18k`` before its first symbol. The offset is written over the ring, low
byte to OFFSET_LO first and then OFFSET_HI, which commits both. The following
table gives the values.

=====  ======  =========  =========  =====  ======  =========  =========
Slice  Offset  OFFSET_LO  OFFSET_HI  Slice  Offset  OFFSET_LO  OFFSET_HI
=====  ======  =========  =========  =====  ======  =========  =========
0      0       0x00       0          8      144     0x90       0
1      18      0x12       0          9      162     0xA2       0
2      36      0x24       0          10     180     0xB4       0
3      54      0x36       0          11     198     0xC6       0
4      72      0x48       0          12     216     0xD8       0
5      90      0x5A       0          13     234     0xEA       0
6      108     0x6C       0          14     252     0xFC       0
7      126     0x7E       0          15     270     0x0E       1
=====  ======  =========  =========  =====  ======  =========  =========

From release 1.2 each slice takes as many PRBs per symbol as its PRB_COUNT
register gives (reset value 18), and always 18 PRBs of weights per set. The
last slice of a carrier gets the carrier's remaining PRBs, and the slices
after it get no samples. The following table gives the last slice and its
PRB_COUNT for the 30 kHz carriers. Slices before the last keep 18.

=========  =====  ==========  =========  ==========================
Carrier    PRBs   Last slice  PRB_COUNT  Cycles per symbol, last
=========  =====  ==========  =========  ==========================
40 MHz     106    5           16         24,576
50 MHz     133    7           7          10,752
60 MHz     162    8           18         27,648
70 MHz     189    10          9          13,824
80 MHz     217    12          1          1,536
90 MHz     245    13          11         16,896
100 MHz    273    15          3          4,608
=========  =====  ==========  =========  ==========================

The FFT stage then sends the last slice symbols of ``192 N`` beats, and that
slice sends ``16 N`` records per symbol and is idle and gated for the rest
of it. With release 1.1, or while PRB_COUNT stays 18, every slice receives 18
PRBs, and the PRBs above the carrier are sent as zero samples. Zero samples
give records with zero mantissas and exponent 0, which the beam receiver
discards by their PRB index above the carrier's last.

2. Register ring
================

The ring is a daisy chain. The ring master drives ``ring_in`` of slice 0, the
``ring_out`` of slice ``k`` drives ``ring_in`` of slice ``k+1``, and
``ring_out`` of slice 15 returns to the master. A frame for slice ``k``
carries hop count ``k``. Each slice adds one ``ring_clk`` cycle, so a frame
returns 16 cycles after it entered, plus any gaps that the master left
between its bytes. The target sets the done bit and, on a read, replaces the
data byte. A frame that returns with done clear addressed no slice.

The registers are those of *bfc_slice interface*, section 8.2. The ring
master writes OFFSET_LO and OFFSET_HI (the slice's first PRB, table above),
GAIN (the gain shift) and, from release 1.2, PRB_COUNT at address 7 (PRBs
per symbol, 1 to 18, reset value 18; a write of 0 or of 19 to 255 is
ignored). It reads SYMBOLS, SATURATED,
DROPPED_SWAPS and SMP_ERRORS as saturating counters. A slice of release
1.1 reads 0 at address 7.

A configuration write reaches the core within 48 ``ring_clk`` cycles, and
the core applies it at the next symbol's first PRB. The ring budgets of
1.6 ns at input and output each leave 2.4 ns of the 4 ns period inside a
slice, so together they do not close a path between two slices. That path is
timed at chip level from the two timing abstracts, with the wire and the
``ring_clk`` skew between the slices.

3. Reset sequencing
===================

At power-up both resets are asserted while both clocks run, ``rst_n`` for at
least 16 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk``
cycles, and ``rst_n`` rises at least two ``ring_clk`` cycles after
``ring_rst_n`` falls. The core then comes out with the reset values of the
ring registers, whatever the ring domain held before its reset. After the
ring is released the master writes OFFSET_LO, OFFSET_HI and
GAIN in every slice, and PRB_COUNT in the last slice of the carrier. After
its own reset the core waits for the ring's configuration and starts no PRB
before it arrives, so ``ring_clk`` must run and the ring must be out of
reset. The weight engine then loads a full set and strobes ``wgt_swap``. With
no samples held, the swap is applied in the cycle after the strobe and the
set becomes active. The FFT stage starts at a symbol boundary with
``smp_first``. Sample beats sent before a set is active are accepted and
discarded.

A reset of ``clk`` alone clears both weight sets, the counters and the
samples held, so the same sequence follows it from the weight load on. A
reset of ``ring_clk`` alone returns the ring registers to their reset values
while the core keeps the configuration in use. Because the configuration
crosses as one bundle, a later write of one register would carry the reset
values of the others to the core. The master must therefore rewrite
OFFSET_LO, OFFSET_HI and GAIN after every ring reset, between symbols, and
PRB_COUNT in the last slice. The core keeps its PRB count until PRB_COUNT is
written again, so the last slice goes on framing its short symbols while the
other registers are rewritten.

4. Weight swap
==============

A set is 4,608 beats and takes at least 4,608 ``clk`` cycles (4.3 us) to
load. It must be complete before the strobe, or the strobe is dropped and the
DROPPED_SWAPS counter counts it. The strobe for a slot must arrive after the
last sample beat of the previous slot has been accepted and before the cycle
in which the ``smp_first`` beat of the slot's first symbol is accepted.
``wgt_ready`` stays low from the cycle after the strobe until the swap is
applied. One strobe can serve all 16 slices only where their windows overlap,
that is after the last slice has accepted its last beat and before the first
slice accepts its next ``smp_first`` beat.

5. Clock balancing
==================

Each slice's own tree has an insertion delay of at most 350 ps and a skew of
at most 80 ps, both counting the latency inside its macros. All 16 slices are
the same layout, so their insertion delays are nearly equal and the chip tree
only has to deliver ``clk`` to the 16 slice pins with equal arrival. The port
budgets are taken against the slice's mean internal arrival, up to 350 ps
after its pin. The flops of the FFT stage, the weight engine and the beam
receiver that face a slice should be clocked near that internal arrival, and
their paths are timed at chip level from the Liberty abstract, which includes
the insertion. The slice's clock-tree report gives the arrival of every macro
clock pin and lane group at SS and FF, as estimates that rest on the kit's
abstract SRAM views.

6. Views
========

The chip takes the slice through the views that ``make views`` writes into
``build/views`` from the routed database. The LEF abstract and the three
Liberty files are also committed, and sign-off holds them equal to the ones
just built: those of release 1.1 under ``views/``, those of release 1.2
(change 1, made as an ECO) under ``eco/views/``, which ``make eco-signoff``
writes into ``build/eco/views`` from the ECO's final database, and those of
release 1.3 (the reset mend, ECO 2) under ``eco/crossing/views/``, which
``make crossing-signoff`` writes into ``build/crossing/views``. Release 1.3
is the slice to integrate; its views differ from those of 1.2 as section
6.5 gives. The ECO left
the ports, pins, pin order, outline and every cell of 1.1 where they were,
so the GDS, LEF, pin order and SDC are made the same way for both; the
netlists, parasitics, Liberty files and clock-tree reports differ. Every
figure of this section comes from the release run of 1.2
(runs/release-1.2.rst), one run from a clean checkout of commit 169ce50 that
built the base of 1.1, the ECO and its views, whose rebuilt views equal the
committed ones, unless it names release 1.1 (release run of commit 9c5f670,
runs/release-1.1.rst).

6.1 Contents
------------

The following table lists the views.

==========================  ===============================  =============================================
View                        File                             Content
==========================  ===============================  =============================================
GDS                         ``bfc_slice.gds``                The routed layout, a copy of the flow's
                                                             ``6_final.gds`` streamed with the kit's layer
                                                             map. The 19 SRAM macros are empty cells in
                                                             it, because the kit ships no layout for them.
LEF                         ``bfc_slice.lef``                Abstract with the signal pins, VDD and VSS on
                                                             their M8 and M9 straps, and M1 to M7 obstructed
Liberty                     ``bfc_slice_ss.lib``,            Timing abstract, one file for each corner,
                            ``bfc_slice_tt.lib``,            library and cell ``bfc_slice``
                            ``bfc_slice_ff.lib``
Netlist                     ``bfc_slice.v``                  Final netlist without supply pins, taps, fill
                                                             and decap, equal to the flow's ``6_final.v``
Netlist with supplies       ``bfc_slice.pg.v``               Final netlist of every cell with VDD and VSS,
                                                             for the chip's LVS
SPEF                        ``bfc_slice_ss.spef``,           Parasitics extracted by OpenRCX with the kit's
                            ``bfc_slice_tt.spef``,           rules
                            ``bfc_slice_ff.spef``
SDC                         ``bfc_slice.func.sdc``,          Copies of the signed-off constraints in
                            ``bfc_slice.shift.sdc``          ``constraints/``
Pin order                   ``bfc_slice.pins.cfg``           Every port bit in order along its edge, with
                                                             its layer and place, in the format of
                                                             ``flow/pin_order.cfg``
Clock-tree report           ``clock_tree_ss.rpt``,           Arrival at every macro clock pin and for each
                            ``clock_tree_ff.rpt``            lane group and unit, with insertion and skew
                                                             from the ``clk`` pin
==========================  ===============================  =============================================

The kit's extraction rules hold one process corner, so the three SPEF files
hold the same extraction, as in the sign-off run. Both SDC files source the
sign-off's ``sdc.tcl`` for their port budgets, so they read only where the
``signoff`` command is installed. The pin order file reads as the flow's
own, and gives the same order on every edge.

6.2 Build and check
-------------------

``make views`` builds every view from the flow's ``6_final.odb`` in about
3 minutes, each tool step in an OpenROAD session of its own (``VIEWS_ODB`` and
``VIEWS_DIR`` name another database and folder). The clock-tree report comes
from the project's clock check, which prints its verdict and fails while the
tree misses its limits. The report is written all the same, and the build
goes on. ``make views-update`` copies the LEF and the Liberty files into
``views/``, and must be run and committed whenever the routed database
changes. Rebuilt from the same database, they are equal to the byte.

``make check-abstract`` times every port arc of the Liberty view at SS and
FF against the slice's own timing from the views' netlist and parasitics,
with the same constraints, and fails when one of setup, hold and latest
clock-to-output differs by more than 2 ps. The view's figures are taken
from that same timing (section 6.4), so the check guards against a view
that is stale, of another corner or damaged, rather than against the
method. ``make views-selftest`` shows it failing on a copy of the SS view
with one setup figure moved by 10 ps.

6.3 Layout abstract
-------------------

OpenROAD's ``write_abstract_lef`` gives only the M9 straps as supply pins,
as the block grid defines them, and lays obstructions over the whole of M8
and M9, pins included. The view instead gives VDD and VSS as pins on every
strap of both layers (31 VDD and 32 VSS straps on M8, 51 of each on M9) and
no obstruction above M7, so that the chip grid and its bumps land on them.
M1 to M7 are obstructed whole, as the kit's SRAM abstracts are. The signal
pins lie at the die edge on M4 (west and east) and M5 (north and south).

6.4 Timing abstract
-------------------

Each Liberty file is written by ``write_timing_model`` in a session that
holds one corner only, with that corner's parasitics and the ``func``
constraints without ``set_driving_cell``. A driving cell on ``clk`` would
count into every arc. ``scan_en`` is free in these constraints, as in the
flow, so the view also holds the arcs of the scan inputs and of
``scan_en``. ``test_mode`` has no arc, because the constraints hold it at
0. Every arc counts from a sharp clock edge at the slice's pin.

``write_timing_model`` sets the constraints' derates aside, which left its
setup and hold up to 42 ps too small at SS. The view's setup and hold are
therefore taken again from paths timed with the derates (5%, and 10% on
the SRAMs), and need no derate at the chip. The clock-to-output tables
carry no derate, so that the chip's derate acts on them as on its own
cells. Each is moved to give, at the constraints' load of 4 fF, the latest
arrival of the slice's own timing, because the tool leaves out the
resistance of the port wires and can count the load twice. The arcs of
``rst_n`` and ``ring_rst_n``, which the constraints bound by
``set_max_delay``, and those of ``scan_en`` against ``ring_clk`` are kept
as the tool wrote them, without derate, as are the shortest and longest
tree paths that the ``clk`` and ``ring_clk`` pins carry.

A Liberty arc holds one table, so the view has no earliest clock-to-output.
With the chip's early derate, its latest arrival reads up to 160.5 ps later
than the slice's own earliest at SS and 113.5 ps at FF, both in the weight
group (1.1: 158.7 and 111.8 ps). Hold on paths from the slice's outputs must therefore be checked
against the earliest arrivals of section 6.5, not against the view.

6.5 Port arcs
-------------

Setup is the time an input must be stable before the clock edge at the
slice's pin, and hold the time after it. The outputs' figures are arrivals
after that edge with a load of 4 fF, the latest from the view and the
earliest from the slice's own timing. Each figure is the largest (the
earliest for the last column) over the group's bits and both transitions,
in ps. In the release run of 1.2, ``make check-abstract`` found the view's
setup, hold and latest arrival equal to the slice's within 0.01 ps on all
918 arcs at both corners (largest difference 0.00 ps). The following table
gives the figures of release 1.2 at SS.

======================================  ============  ======  ======  ======  ========
Ports                                   Clock         Setup   Hold    Latest  Earliest
======================================  ============  ======  ======  ======  ========
Samples (``smp_*``)                     ``clk``       205.0   221.5   677.6   456.9
Weights (``wgt_*``)                     ``clk``       42.2    192.6   649.3   424.3
Beams (``bm_*``)                        ``clk``       106.2   133.8   717.4   332.4
Scan chains 0 to 7, ``scan_en``         ``clk``       287.0   196.5   568.5   382.6
Ring (``ring_in*``, ``ring_out*``)      ``ring_clk``  353.6   12.9    371.5   146.6
Scan chain 8                            ``ring_clk``  50.5    -1.0    252.8   214.9
======================================  ============  ======  ======  ======  ========

The following table gives the same figures at FF.

======================================  ============  ======  ======  ======  ========
Ports                                   Clock         Setup   Hold    Latest  Earliest
======================================  ============  ======  ======  ======  ========
Samples (``smp_*``)                     ``clk``       85.3    170.6   457.5   292.0
Weights (``wgt_*``)                     ``clk``       24.9    158.6   442.9   272.4
Beams (``bm_*``)                        ``clk``       26.1    125.4   471.7   226.3
Scan chains 0 to 7, ``scan_en``         ``clk``       209.6   157.6   375.9   249.3
Ring (``ring_in*``, ``ring_out*``)      ``ring_clk``  167.7   22.1    207.3   86.8
Scan chain 8                            ``ring_clk``  15.2    14.5    144.9   125.1
======================================  ============  ======  ======  ======  ========

Change 1 moved four figures by more than 3 ps. The longest paths behind
three of them were read with ``report_checks`` on the views of both releases
at SS. The samples' setup grew from 174.0 to 205.0 ps at SS (59.4 to 85.3 ps
at FF): its longest path, from ``smp_valid``, now ends at
``u_ibuf.symbol_last[1]`` through cells that the ECO copied from the new
netlist, where that of 1.1 ended at ``u_ibuf.ready``. The ring's setup grew
from 298.9 to 353.6 ps at SS (153.2 to 167.7 ps at FF): the longest path,
from ``ring_in[2]``, now ends at ``u_ring.cfg_changed`` through copied
cells, where that of 1.1 ended at ``u_ring.ring_out[2]``. The latest arrival
of scan chain 8 grew from 233.5 to 252.8 ps at SS (133.6 to 144.9 ps at FF):
its last flop, ``u_ring.position[1]``, drives five loads where it drove
four, and its output slew rose from 140 to 167 ps. The chain's earliest
arrival moved from 200.0 to 214.9 ps at SS (115.7 to 125.1 ps at FF); its
path was not read. The other figures moved by 2.8 ps at most. The sign-off
command's timing of the port budgets passes with them
(runs/release-1.2.rst).

Release 1.3 moved the setup and hold figures of the groups by at most
1.9 ps, but the latest output arrivals grew, those of the beams by 13.4 ps
at SS (730.8 ps) and 17.2 ps at FF (488.9 ps), and those of the samples and
weights by 1.6 to 5.5 ps (runs/crossing-1.rst). The paths behind them were
not read. The sign-off command's timing of the port budgets passes with
them. ``ring_rst_n`` now also reaches a ``clk`` synchronizer, inside the
same ``set_max_delay`` of 941 ps.

The hold figures of the ``clk`` ports are large because the slice's own
insertion lies between its pin and its port registers. This is why the
facing flops should be clocked near the slice's mean internal arrival, as
section 5 asks.

6.6 Estimates
-------------

The kit's SRAM views are abstract and typical only. No port arc passes
through an SRAM, but their 27 clock pins load the ``clk`` tree, so every
figure that counts that tree is an estimate. These are all the arcs of the
``clk`` ports in the Liberty view and in section 6.5, and the tree's
insertion in the view. The ``ring_clk`` ports' figures do not rest on the
SRAM views. The clock-tree report adds to each macro pin an internal latency
of 60 ps (``fakeram7_256x256``), 40 ps (``fakeregfile_128x64``) and 30 ps
(``fakeram7_256x32``), which are estimates too, as are the insertion and
skew that count them. That report counts from the ``clk`` port driven by the
constraints' driving cell, as sign-off does, and the Liberty view from a
sharp edge. On the sign-off parasitics of the release run of 1.2
(runs/clock_tree_1.2_ss.rpt and runs/clock_tree_1.2_ff.rpt), with the 22
flops that the ECO hung on the leaf nets of their groups (3,663 ``clk``
sinks in all), the insertion and skew of ``clk`` are 306 ps and 56 ps at
SS and 239 ps and 60 ps at FF, against the limits of 350 ps and 80 ps,
and those of ``ring_clk`` 78 ps and 11 ps at SS. Release 1.1
(runs/clock_tree_ss.rpt and runs/clock_tree_ff.rpt) read the same for
``clk`` and 73 ps and 7 ps for ``ring_clk``. Release 1.0's tree read 393 ps
and 143 ps at SS and 297 ps and 124 ps at FF.

7. Pins and port budgets
========================

The signal pins lie at the die edge, on M4 on the west and east edges and
on M5 on the north and south edges, with 99, 67, 68 and 44 ports on the
west, east, north and south edges. Their order is the committed
``flow/pin_order.cfg``, which ``make views`` writes out again as
``bfc_slice.pins.cfg``. The port budgets by interface and mode are the
constraints of ``constraints/``, and the bfc_slice specification gives
their derivation in section 6. The budgets count from the slice's mean
internal clock arrival, so a chip that balances its facing flops to that
arrival meets them (section 5).

8. Power
========

The chip grid lands on the slice's M8 and M9 straps, 2 um wide, one per
rail every 6 um (bfc_slice specification, section 7). With one bump per
rail every 50 um, each on a 16 um pad over the M9 straps, the static drop of
the release run of 1.2 is 2.54% on VDD and 1.95% on VSS, against 3% per
rail (1.1: 2.53% and 1.95%). The slice takes the whole budget, since the
bumps sit over it.

The release run of 1.2 gives 166.07 mW at TT on the bench's workload (a
169.6 us run of the changed bench), of which 143.11 mW are the macros as
the sign-off counts them from their abstract views and the specification's
per-macro figures, 7.79 mW the clock and 2.54 mW leakage (1.1: 165.84,
143.08, 7.76 and 2.54 mW on a 60.3 us run). The power of a last slice that
idles for part of each symbol at fewer than 18 PRBs was not computed. The macro figures and the macro latencies of section 6.6
are estimates, because the kit's SRAM views are abstract.

9. Open items
=============

Release 1.3 (doc/release-1.3.rst) is release 1.2 with the reset mend of
the crossings, made as a second ECO. It passed the sign-off command and
every project script in run crossing-1 (runs/crossing-1.rst), the clock
check included (306 / 56 ps at SS, 239 / 60 ps at FF, against 350 / 80
ps), but that run was made in the working build folder, and no release run
from a clean checkout has been made. None of the specification's limits is
open. Release 1.2 (commit 169ce50, doc/release-1.2.rst) was signed off by
its release run and holds fault F1, which 1.3 mends: after overlapping
resets it could keep a configuration that the ring reset had withdrawn.
Release 1.1 (commit 9c5f670, doc/release-1.1.rst) stays signed off as the
base of both. Release 1.0 (commit fc2325e) missed the clock check and was
not signed off. The weaknesses that stand are listed in the release notes
of 1.3, 1.2 and 1.1, sections 6, 6 and 5. The lower end of the ``ring_clk``
range, 80 MHz, comes from the counter crossing's wait after a ``clk`` reset
(*bfc_slice interface*, section 7); no bench run uses a ``ring_clk`` slower
than 4.0 ns.
