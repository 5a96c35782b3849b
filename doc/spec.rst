.. ============================================================================
.. spec.rst  Slice specification, floorplan and clocking
.. ============================================================================

=========================
bfc_slice specification
=========================

1. Design
=========

``bfc_slice`` is the uplink beam-combining slice of a 64T64R massive-MIMO
radio unit. For every resource element it multiplies the 64 antenna samples
by conjugate weights chosen per PRB and sums them into 16 beams. The results
are rounded to 16-bit I and Q and leave as block floating point records. The
chip carries 16 slices, each covering 18 PRBs, for a 273-PRB carrier of
100 MHz at 30 kHz subcarrier spacing. The slice is hardened once in ASAP7 and
placed 16 times, so its area is paid 16 times and the outline is set for high
utilization. The ports, formats, arithmetic and protocol rules are specified
in *bfc_slice interface*. The slice is a single level of about 50,000 cells
(estimate) and 19 SRAM macros, closed flat, because only one clock tree over
every flop and macro clock pin can hold the skew limit under the insertion cap.

The following table lists the design parameters. The interface assumes 8 lanes.

===================  ========  ================  ====================================
Parameter            Value     At 4 lanes        Derivation
===================  ========  ================  ====================================
``LANES``            8         4                 Set from the first synthesis count
``PRBS``             18        9                 Most PRBs per symbol per slice
Cycles per PRB       1,536     3,072             16 beams x 12 subcarriers x 64 / LANES
Cycles per symbol    27,648    27,648            PRBS x cycles per PRB, at most
Cycles per period    37,946    37,946            35.71 us symbol period at 1.0625 GHz
Load                 72.9%     72.9%             Cycles per symbol over cycles per period
===================  ========  ================  ====================================

The symbol period is the mean of a 0.5 ms slot of 14 symbols. Sixteen slices
of 18 PRBs give 288 PRBs. The ring register PRB_COUNT gives each slice its
PRBs per symbol (1 to 18), so the last slice of a 273-PRB carrier takes 3
PRBs and is idle for the rest of the symbol (change 1, section 11). With 4
lanes a slice covers 9 PRBs and the chip needs 32 slices. The idle 27% of
each full symbol absorbs gaps on the three streams.

2. Clocks, resets and modes
===========================

The slice has two clock domains, each with its own reset, and two modes. The
following table gives the clock and test signals in each mode.

================  ===============================  ================  ============
Signal            Function                         ``func``          ``shift``
================  ===============================  ================  ============
``clk``           Core clock                       941 ps            10 ns
``ring_clk``      Ring clock, asynchronous         4.0 ns            10 ns
``rst_n``         Reset of ``clk`` domain          synchronized      held high
``ring_rst_n``    Reset of ``ring_clk`` domain     synchronized      held high
``test_mode``     Bypass of reset synchronizers    0                 1
``scan_en``       Scan shift enable, ICG SE pin    0                 1
================  ===============================  ================  ============

Scan capture is timed in ``func``. Both resets are asynchronous inputs, each
synchronized to its own clock for assertion and for release by two flops.
The synchronized reset drives the synchronous reset of every control flop in
its domain, holds every clock gate of the domain open and gates
``smp_ready``, ``wgt_ready`` and ``bm_valid`` low after their flops. Data
flops have no reset. No other flop uses an asynchronous reset, because the
kit's scan flops have none. The minimum reset lengths and the effect of each
reset are given in *bfc_slice interface*, section 7.

Three crossings join the domains, and each is a 4-phase request and
acknowledge handshake that restarts when either side is reset. The
configuration bundle (gain shift, PRB offset and PRB count) crosses from ``ring_clk`` to
``clk``. The core's request for the current configuration after its own reset
crosses the other way, and the four counter values are mirrored from ``clk``
into ``ring_clk``.

No receiver completes a transfer that a reset of its sender has cut short.
The core holds the configuration acknowledge high through its own reset and
while ``ring_rst_n`` is low, which it samples through a synchronizer of its
own, so it takes only a bundle whose request rises after both. A ``clk``
reset drops the counter request, which the ring may still take up to four
``ring_clk`` cycles later, so the core loads no new counter word for 63
cycles after its reset.

3. Data path and pipeline
=========================

3.1 Units
---------

The RTL has one module per file. SRAMs, clock gates and synchronizers sit
behind wrappers. The following table lists the units.

====================  ===================================================  ============
Module                Function                                             Domain
====================  ===================================================  ============
``bfc_slice``         Top, wiring only                                     both
``bfc_ibuf``          Sample port, write rotation, 8 banks, read rotation  ``clk``
``bfc_wstore``        Weight port, gather, 9 banks, set swap, bank select  ``clk``
``bfc_seq``           Read sequencer, PRB start, swap point                ``clk``
``bfc_lane`` (x 8)    Operand registers, conjugate complex multiplier      ``clk``
``bfc_combine``       Adder tree, accumulators, gain shift, round          ``clk``
``bfc_comp``          Ping-pong banks, exponent, packer, beam port         ``clk``
``bfc_ring``          Ring node and registers                              ``ring_clk``
``bfc_cdc``           Handshakes between the domains                       both
Wrappers              ``bfc_sram_*``, ``bfc_clock_gate`` (ICGx1),          either
                      ``bfc_sync``, ``bfc_reset_sync``,
                      ``bfc_copy_reg`` (a register copy kept apart)
====================  ===================================================  ============

3.2 Schedule
------------

A PRB is computed in four nested loops. The outer loop runs over the six
subcarrier pairs ``q``, then over the 16 beams ``b``, then over the eight
antenna groups ``g`` (antennas ``8g`` to ``8g+7``), and the inner loop over
the two subcarriers ``2q`` and ``2q+1``. Each step is one cycle in which the
eight lanes form eight products. This gives 6 x 16 x 8 x 2 = 1,536 cycles.

A sample read returns one subcarrier pair of eight antennas and serves two
cycles. A weight read returns 16 weights of one beam (two antenna groups) and
serves four cycles. Weight reads use phase 0 of a four-cycle frame and weight
writes phase 2, so a single-port weight bank never sees both in one cycle.

3.3 Read paths
--------------

The sequencer drives the weight and sample addresses in the same cycle, and
both paths reach the lane operand registers exactly three cycles later. This
fixed and equal latency lets the set swap land on a PRB boundary without a
skid buffer. The following table gives the three cycles.

=====  ==================================  ==================================
Cycle  Weight path                         Sample path
=====  ==================================  ==================================
1      Address and one-hot bank enable     Address to the register beside
       to the register beside each bank    each input bank
2      Macro read                          Macro read
3      Gating at each bank, OR within      Read rotation, bank ``(l+q) mod 8``
       each group, final combine and       to lane ``l``, into the operand
       operand mux into the registers      registers
=====  ==================================  ==================================

The nine-way select in cycle 3 is an AND-OR. Each bank's outputs are gated by
its registered enable near its pins, the gated words are ORed within each
column of banks, and the group results are combined next to the lanes. Its
budget is in section 6.3.

3.4 Multiplier, adder tree and accumulators
-------------------------------------------

Each lane computes conj(w) x s with four 12 x 8 real products in two stages.
The first reduces the partial products to carry-save form, and the second
adds them and forms the real and imaginary parts. The adder tree sums the
eight lanes in three levels and is registered after every one or two levels.

Two interleaved complex accumulators follow the tree, one per subcarrier of
the pair. Each closes a 27-bit loop in one cycle and completes after eight
groups. Both complete on adjacent cycles at the end of every 16-cycle block,
so the stages after them accept two results on consecutive cycles and then
wait 14 cycles.

After the operand registers the planned pipeline has two multiplier stages,
two tree stages, the accumulator, a round stage and a compressor write stage.

3.5 Round, exponent and compressor
----------------------------------

The round stage applies the gain shift, rounds and saturates as given in
*bfc_slice interface*, section 3, and reports saturated results to the
counter. The write stage stores each result in the bank being filled and
updates that beam's exponent register. A beam's 12 subcarriers are spread
over the whole PRB, so its exponent is known only when the PRB ends, and the
compressor needs two banks of a full PRB each. The packer reads the other
bank, 12 words per beam, and sends each record in four beats. A PRB needs 192
reads and 64 beats, well inside its 1,536 cycles.

3.6 Flow control and configuration
----------------------------------

Inside a PRB nothing stalls, so the data path carries a valid bit and has no
stall enable. The sequencer starts a PRB when a weight set is active, the
configuration has arrived since the last ``clk`` reset, the PRB's 192 sample
beats are held and the compressor bank that it will fill is empty. It starts
it only in frame phase 2, so that its weight reads fall in phase 0
(section 3.2), and an idle sequencer waits up to three cycles for that phase.
The next PRB starts in the cycle after the last cycle of the previous one,
which is in phase 2 again, to hold exactly 1,536 cycles per PRB. At a symbol's first PRB the sequencer samples
the gain shift and offset and applies an armed swap if the symbol's first beat
carries the swap tag, which the input buffer sets as given in *bfc_slice
interface*, section 4.1. The gain shift then travels with the valid bit to the
round stage, and the PRB offset and local PRB index travel with the compressor
bank to the packer. In this way a change never splits a PRB or a beam record.
Clock gates hold every register group that is idle between PRBs.

The PRB count is used only where a symbol is framed. The input buffer takes
the core's copy with the symbol's first beat into a register of its own and
numbers the symbol's PRBs 0 to ``N-1`` with it. The sequencer knows a
symbol's first PRB by its local index 0, as before, and the packer sends the
16 records of each PRB that it is given, so neither holds a count. A count
that changes during a symbol therefore cannot split it between units.

4. Memories
===========

4.1 Macros
----------

The slice uses three macros of the ASAP7 kit. The following table lists them.

======================  =====  ===============  =========  ============================
Macro                   Count  Size (um)        Area um2   Holds
======================  =====  ===============  =========  ============================
``fakeram7_256x256``    9      33.25 x 84.00    25,137     Two weight sets of 18 PRBs
``fakeregfile_128x64``  8      8.36 x 33.60     2,247      Two PRBs of samples
``fakeram7_256x32``     2      8.36 x 42.00     702        One PRB of results each
Total                   19                      28,086
======================  =====  ===============  =========  ============================

The weight and compressor banks are single-port with one ``clk`` pin, and
the input banks have ``rclk`` and ``wclk``, which gives 27 macro clock pins.
The kit's Liberty views are typical only (218 ps clock to output, 50 ps setup
and hold), so figures that rest on them are estimates. The kit's model of
``fakeregfile_128x64`` has the wrong ports and the ``fakeram7`` models OR new
data into old, so the wrappers are simulated with the project's own models.

4.2 Input buffer
----------------

A sample word holds subcarrier ``2q`` in bits 23:0 and ``2q+1`` in bits 47:24
of one antenna. Bits 63:48 are written as zero. Pair ``q`` of antenna ``a``
goes to bank ``(a+q) mod 8`` at word ``6(a div 8) + q`` of the PRB half being
filled. Half 0 starts at word 0 and half 1 at word 64, and each uses 48 words
per bank. A beat carries two pairs, so it writes two different banks. A read
of group ``g`` and pair ``q`` uses word ``6g + q`` in all eight banks at once.

4.3 Weight store
----------------

A weight word is beats ``4h`` to ``4h+3`` of one beam, beat ``4h+k`` in bits
``64k+63:64k``, so it holds antennas ``16h`` to ``16h+15`` of pair ``h``. Lane ``l`` takes
antennas ``16h+l`` and ``16h+8+l``. The 36 PRB slots are numbered
``i = 18s + p`` for set ``s`` and PRB ``p``. Slot ``i`` lives in bank
``i div 4`` at word ``64(i mod 4) + 4b + h``. Bank 4 holds slots 16 to 19,
the end of set 0 and the start of set 1, and it is the only bank in which a
read and a write can meet. The four-cycle frame keeps them apart.

4.4 Compressor
--------------

Result ``c`` (0 to 11) of beam ``b`` is stored at word ``12b + c`` with I in
bits 15:0 and Q in bits 31:16. Words 192 to 255 are not used.

5. Floorplan
============

5.1 Outline
-----------

The outline is computed from the cell area ``A_cell`` of the synthesized
netlist and the macro area of 28,086 um2 at 56% starting utilization. The die
is 1.6 times as wide as it is tall, and the core is inset by the same margin
``m`` on all four sides. The core area and the die height are

   ``A_core = (A_cell + 28,086) / 0.56``

   ``H_die = (5.2 m + sqrt(1.44 m^2 + 6.4 A_core)) / 3.2``,
   ``W_die = 1.6 H_die``

and the core is ``W_die - 2m`` by ``H_die - 2m``, rounded to whole rows
(0.27 um) and sites (0.054 um). The inset ``m`` is 1.08 um, four rows. The
floorplan script computes the outline from the synthesized netlist at every
run.

The outline is frozen with the RTL. The following table gives it next to the
plan's estimate and the first synthesized netlist (run ``placement`` in
runs/). The frozen netlist is that of the RTL of commit a38f684
(runs/full-pass.rst); its outline equals the first netlist's, and the
project's floorplan check (``floorplan_frozen``) fails any other die.

=====================  ===================  ===================  ===================
Item                   Plan (estimate)      First netlist        Frozen
=====================  ===================  ===================  ===================
Cells                  7,000 um2            4,512.9 um2          4,447.2 um2
Cells plus macros      35,086 um2           32,599.3 um2         32,533.6 um2
Core area              62,654 um2           58,219.7 um2         58,219.7 um2
Starting utilization   56%                  55.99%               55.88%
Core                   317.9 x 197.1 um     305.856 x 190.350    305.856 x 190.350
Die                    322.2 x 201.4 um     308.016 x 192.510    308.016 x 192.510
Die area               64,900 um2           59,296.2 um2         59,296.2 um2
=====================  ===================  ===================  ===================

The core's own ratio is slightly above 1.6, because the same margin is taken
from both sides. Scan flops are swapped in after the outline is computed, so
they count against the free area and not the starting utilization.

5.2 Macro placement
-------------------

The weight banks form two columns at the west edge and two at the east edge,
each with a lower bank, a gap of about 29 um and an upper bank, and a ninth
bank at the south. Every bank's read data pins face the vertical centre of
the die or a channel. The following table gives the first placement, in core
coordinates.

=========================  ==============================================  ===========
Macros                     Place                                           Orientation
=========================  ==============================================  ===========
Weight banks 0, 1          West outer column at x 0, lower and upper       R180, R180
Weight banks 2, 3          West inner column at x 47.25                    R180, R180
Weight banks 4, 5          East inner column at x 237.4                    MX, MX
Weight banks 6, 7          East outer column, flush east at x 284.65       MX, MX
Weight bank 8              South, just east of the centre line, flush      MX
Input banks 0 to 7         Centre-west, two columns of four, pins east     MY
Compressor banks 0, 1      Centre-east, a channel above bank 8 or flush    R0
                           with the north edge, pins west
=========================  ==============================================  ===========

The lanes and the adder tree sit in the centre above weight bank 8. The
upper column banks are turned over (R180 west, MX east), the plan's fallback
for a missed clock insertion budget: the trial clock trees (runs/trial-clock-
tree.rst) reached those banks' clock pins at the north corners, up to about
311 um of clock path from the ``clk`` pin, too late for the budget. Turned
over, their clock pins sit at the gap between the rows, about 227 um from the
pin, and their read data lies about 47 um further out, within the weight
select's placed margin of at least +368 ps (runs/placement.rst). If the
weight select misses its budget at placement, the fallback is five banks
along the north edge and four along the south, with the lanes between.

5.3 Channels and keep-outs
--------------------------

A macro is placed flush with a core edge or at least 14 um from any other
macro, so that no short row loses its tap cells. The channels between outer
and inner columns are 14 um wide. Rows end 2 um from every macro on all
sides. The gaps between lower and upper banks hold
the sample port registers (west) and the beam port registers (east).

5.4 Pins
--------

The pin edges match the neighbours on the chip. The following table gives
each group of pins.

=======================  =====  =====  =====  ==========================================
Interface                Edge   Layer  Pins   Position
=======================  =====  =====  =====  ==========================================
Samples                  west   M4     99     In the gap of the west columns
Beams                    east   M4     67     In the gap of the east columns
Weights                  north  M5     68     Over the centre
Ring                     south  M5     20     South edge, beside the clocks
Clocks, resets, test     south  M5     24     ``clk`` at the centre line beside bank 8
=======================  =====  =====  =====  ==========================================

The ``clk`` pin is placed beside weight bank 8, not under it. The pin order
along each edge is kept in the flow's pin order file. Every port has its
register next to its pin, because the port budgets leave little of the cycle
inside the slice.

6. Clocking
===========

6.1 Tree
--------

One tree from the ``clk`` pin drives every ``clk`` flop, every clock gate and
the 27 macro clock pins. A root buffer beside the pin and one repeater (the
trunk buffer, at y 50) carry the clock north to a core buffer at y 98 in
the middle of the logic. Every clock buffer and gate is SLVT.

The bank columns block M1 to M4, and the tree builder does not see them, so
the levels above the leaves are placed by script (``flow/clock.tcl``). The
die is cut into sides that never span a column: west of the first input
bank column, the channel between the input bank columns, the strip south
of the columns, the two sides of the compressor banks, and the main area.
Every clock gate is cloned into one ``ICGx4`` gate per group of at most 12
registers of one side within 30 um, placed at the group's centre. Gates and
ungated registers hang on taps (``BUFx16f``) of their own, each at the centre
of its sinks and never across two sides. The tree builder builds only below
the taps, with leaf clusters of at most 12 registers or 8 gates within
30 um, and the gate clones drive their registers directly. A gated register
is therefore one gate delay behind its tap, and 0 to 4 delay buffers
(about 17 ps each at SS) ahead of a register tap stand in for it and even
out the branches.

Two gate taps of the main area, ``main_nw`` and ``main_se``, carry one delay
buffer more than the balance asks for (useful skew). Their registers capture
the lane operand paths from the weight select copies of ``bfc_seq``, which
the placer puts beside the sequencer, up to 77 um from the lane registers
that they feed, and whose gates hang on the tap ``main_sw_n``. The later
capture clock gives those paths the time of that wire; the registers of the
two taps launch into paths with more slack than they give up. The figures
are in runs/tap-tree.rst (trial k).

Eight branch buffers (``BUFx24``) feed the taps. The following table gives
their feeds. A feed never runs through the 14 um gap between weight bank 8
and the compressor banks, where M6 is nearly full and an east feed at y 92
was routed 58 ps late in a trial tree. Horizontal feeds over a column run
on M6, the only free horizontal layer there.

==============  ============  ==============  =============================================
Branch          Fed from      Place (um)      Path and taps
==============  ============  ==============  =============================================
``north``       core          160, 118        Main area north: 3 gate and 2 register taps
``south``       core          146, 45         Main area south-west: 2 gate and 2 register taps
``east_feed``   trunk         172, 118        North through the main area to y 118
``east``        east_feed     197, 118        M6 over compressor bank 0: both compressor
                                              sides and the main area east, 2 gate and 3
                                              register taps
``east_south``  trunk         200, 80         M6 over weight bank 8: main area south-east
                                              and south-east strip, 1 gate and 2 register
                                              taps
``far``         east_south    245, 95         East inner column gap: the beam port gates
``feed``        trunk         125, 18         Strip south of the columns, 1 register tap
``west``        feed          89, 90          North between the weight and input columns:
                                              1 gate and 4 register taps
``channel``     feed          111, 60         North in the input channel: 1 gate and 1
                                              register tap
==============  ============  ==============  =============================================

A macro's internal clock lags its pin by its internal latency, assumed to be
60 ps for a 256x256, 40 ps for a 128x64 and 30 ps for a 256x32 (estimates).
Each macro pin is therefore clocked early, so that its pin arrival plus its
latency falls among the flops' arrivals. Insertion is at most 350 ps and
skew at most 80 ps, both counting the latency inside the macros, at SS and
at FF.

The macro pins hang on a trunk of their own (``flow/macro_clock.tcl``) that
branches off at the trunk buffer. The upper column banks are turned over,
so their clock pins face the gap between the bank rows, where a north trunk
runs west and east; the lower banks' pins face the south edge and hang on a
south trunk. Every bank has its last repeater beside its pin, and bank 8, a
few um from the ``clk`` pin, gets its depth from a chain of six repeaters.
The root, trunk, core, branch and macro trunk nets are routed with double
spacing,
because without a rule the north trunk routed about 110 ps slower than its
estimate. ``ring_clk`` has a small tree of its own from its south pin and
meets the same limits.

The ECO rounds on the routed slice route every signal net again, the clock
nets included, from their global routes. The clock arrivals are measured
again on each round's extraction.

6.2 Arrival budget
------------------

The following table gives the arrival budget in ps, from the ``clk`` pin,
for each class of sink, on the global routes' estimates. The effective
arrival of a macro is its pin arrival plus its latency. The budget keeps
10 ps of the 80 ps skew for the difference between the estimate and the
extraction, so every class lies within a 70 ps window at each corner. The
extraction of the routed tree reads every class about 20 to 25 ps earlier
than the estimate, which leaves the skew as it is. The figures of the
flow's tree against the budget are given in runs/tap-tree.rst.

=============================  =====  =======  ============  ============
Sinks                          Pins   Inside   SS effective  FF effective
=============================  =====  =======  ============  ============
Ungated flops                  723    0        265 to 330    195 to 250
Gated flops                    2903   0        265 to 330    195 to 250
Weight banks 0, 2, 4, 6, 8     5      60       285 to 330    225 to 250
Weight banks 1, 3, 5, 7        4      60       300 to 335    235 to 265
Input banks, ``rclk/wclk``     16     40       300 to 330    230 to 250
Compressor banks, ``clk``      2      30       295 to 330    225 to 250
Insertion, latest sink                         340           265
Skew, all sinks                                70            70
=============================  =====  =======  ============  ============

The upper column banks (1, 3, 5, 7) are the farthest macros from the
``clk`` pin, about 227 um of clock path, and sit at the late end of the
window. The macro pins lead the flops' mean by 0 to 60 ps at SS, which
helps the read paths. The 50 ps hold of the macro inputs at FF is met by
the hold buffers of the repair, about two ``HB1xp67`` (0.058 um2) per macro
input. For 3,630 macro inputs that is about 420 um2, or 6% of the estimated
cell area against the 10% limit.

6.3 Weight-select budget
------------------------

The last cycle of the weight path runs from the weight banks' outputs through
the nine-way select into the operand registers. The farthest read data pin
(bank 0) is about 280 um from the far side of the lane area. The following
table gives the budget at SS, using the arrivals of section 6.2.

==============================================================  ========
Item                                                            ps
==============================================================  ========
Period                                                          941
Setup uncertainty                                               -28
Macro clock to output, 218 ps with a 10% derate for TT views    -240
Bank 0 clock pin at 250 ps at most, operand flops from 270 ps   +20
Operand flop setup (``SDFHx1`` at SS)                           -25
5% OCV on about 500 ps of clock path past the common point      -25
Left for the select                                             643
Wire of about 280 um with repeaters, 0.84 ps/um                 -235
Gating, group OR, final combine and operand mux                 -170
Margin                                                          238
==============================================================  ========

The margin is an estimate until placed timing of the select is reported per
bank.

7. Power grid and IR drop
=========================

The block grid has rails on M1 and M2 along the rows and straps on M5, M6
and M7. The M5 straps also cross the macros, where they reach the macros' M4
supply pins. M8 and M9 carry the chip grid, and signals use M1 to M7. The
slice draws the chip's M8 and M9 straps over itself, so that the static IR
analysis sees the whole path from bump to cell. The M8 and M9 straps are
2 um wide, one per rail every 6 um (``flow/pdn.tcl``); with 1.6 um straps
every 10 um the first routed slice dropped 3.03% on VDD, and with the wider
straps the routed slice of runs/full-pass.rst drops 2.53% on VDD and 1.94%
on VSS. The following table gives the assumptions of that analysis, none of
which is measured.

===============================  ==================================================
Assumption                       Value
===============================  ==================================================
Bumps                            One per rail every 50 um, about 24 per rail
Bump pads                        16 um square on the M9 straps
``fakeram7_256x256``             5 mW each, 45 mW for nine
``fakeregfile_128x64``           2 mW each, 16 mW for eight
``fakeram7_256x32``              1 mW each, 2 mW for two
Cells                            From the workload run's activity
===============================  ==================================================

The static drop must be at most 3% of the supply on each rail, the chip's
supply budget. The bumps sit directly over the slice, so the slice takes the
whole budget and no other level adds a drop to it.

8. Test
=======

The slice has full scan with clock gating, shifted at 100 MHz. Scan flops
are ``SDFH`` cells, which have only a ``QN`` output, so every chain inverts at
each flop. Clock gates are ``ICGx1`` with ``SE`` on ``scan_en``. In ``shift``
the resets are held inactive and ``test_mode`` bypasses the reset
synchronizers. The flow leaves ``scan_en`` and ``test_mode`` free, and each
mode's constraints fix them by case analysis. The following table gives the
chains.

=======  ============  ===================================  ========================
Chain    Domain        Ports                                Length
=======  ============  ===================================  ========================
0 to 7   ``clk``       ``scan_in[7:0]``, ``scan_out[7:0]``  Balanced within two flops
8        ``ring_clk``  ``scan_in[8]``, ``scan_out[8]``      Every ``ring_clk`` flop
=======  ============  ===================================  ========================

A reset synchronizer flop or a synchronizer first stage never ends a chain,
to avoid a scan output that can go metastable in ``func``. Release 1.1
balanced the core chains within one flop (453 each). Change 1 adds ten
``clk`` flops, which join the chains that pass nearest to them, at most two
to a chain.

9. Verification
===============

9.1 Model and testbench
-----------------------

A bit-exact reference model in Python is written with this specification,
before the RTL, and follows *bfc_slice interface*. Its generator writes the
test inputs into ``tests/cases/``. The self-checking top-level testbench is
written from the specifications by an engineer other than the RTL's author.
It checks every beam beat, counter and register read against the model. The
following table gives its twelve runs, which take about 10 s together in
Verilator.

=========================  ===============================================================
Run                        Content
=========================  ===============================================================
workload                   Weight load and swap, then two symbols at full rate while the
                           next set loads. Prints ``FIGURE symbol_cycles N``, the cycles
                           between the first beam beats of the two symbols.
stalls                     Gaps on the sample, weight and beam streams, starved samples
                           and a long ``bm_ready`` stall.
swap                       Strobes in the window, at both of its edges and just outside
                           it, an incomplete set, a late set, a strobe with a
                           ``wgt_first`` beat and with the 4,608th beat, a strobe while
                           armed, a slot without samples, the dropped-swap counter at 255.
ring                       Accesses during traffic, cut frames and stray bytes, the offset
                           across 255, configuration changes in every phase of a PRB start
                           and of a crossing, a ring reset released at every byte of a frame.
rst_core                   ``rst_n`` alone for 16 cycles in mid-traffic, in each cycle of
                           the weight gather and of the crossings, from a random start, with
                           beats in the first cycle after it.
rst_ring                   ``ring_rst_n`` alone during a symbol and in each cycle of a
                           configuration crossing; the core keeps its traffic.
rst_both                   Both resets together, and a ring reset during the core's
                           configuration request, from a random start.
saturate                   Full-scale PRBs at every gain shift, the saturation counter at 255.
saturate with test_mode    The same with the reset synchronizers bypassed.
random (two seeds)         Random configuration, gaps and swap timing.
protocol                   Samples with no active set, beats before the first
                           ``smp_first``, misplaced and missing first beats, counters at 255.
=========================  ===============================================================

From change 1 on, each run then resets both domains and plays a second case
of the PRB count, and the workload's second case prints ``FIGURE
short_symbol_cycles``, the cycles between the first beam beats of two
3-PRB symbols (4,608).

9.2 Sign-off and the project's scripts
--------------------------------------

The installed ``signoff`` command, configured in ``signoff/``, is the
sign-off. It runs the testbench on the RTL and both netlists, and checks
equivalence, crossings, timing in both modes at SS and FF, electrical limits,
layout, static IR, DRC and LVS. The project's own scripts measure the targets
that the command does not. The following table lists them.

============================  ==================================================
Script                        Measures
============================  ==================================================
scan shift simulation         A pattern through every chain, with its inversion
four-state simulation         No control output unknown after reset (Icarus)
clock script                  Insertion (350 ps) and skew (80 ps) with macro
                              latencies, at SS and FF
hold-buffer script            Hold-buffer area, under 10% of cell area
floorplan check               Utilization, outline, keep-outs, pin sides, macro
                              orientation, chains and routing layers
threshold-voltage count       SLVT share of cells, at most 28%
============================  ==================================================

The slice is one level, so no flat timing across a hierarchy is needed. CI
runs the command's lock, design and bench groups, the flow through global
placement, the early run on the placed database and the floorplan check.

10. Hand-off views
==================

The Makefile builds the views from the routed database. The following table
lists them. Figures that rest on the kit's abstract SRAM views are marked as
estimates in every view that carries them.

=====================  ===========================================================
View                   Content
=====================  ===========================================================
GDS                    Routed layout
LEF                    Abstract with pins, obstructions and supply pins
Liberty                Timing abstract per corner, SS and FF
Netlist                Final Verilog netlist
SPEF                   Extracted parasitics per corner
SDC                    Constraints for ``func`` and ``shift``
Pin order              The pin order file read by the floorplan
Clock-tree report      Arrivals per macro clock pin and per lane group, SS and FF
=====================  ===========================================================

11. Changes
===========

11.1 Change 1: PRBs per symbol
------------------------------

Release 1.1 framed every symbol as 18 PRBs. The last slice of a carrier then
computed zeros for the PRBs above the carrier, for the whole 27,648 cycles of
a symbol, and sent 240 records of them per symbol on a 273-PRB carrier, which
the receiver discarded (review finding S5). The same held for the last slice
of the narrower carriers at 30 kHz whose PRBs are not a multiple of 18: 106,
133, 189, 217 and 245 PRBs, whose last slices carry 16, 7, 9, 1 and 11 PRBs.
Change 1 adds the ring register PRB_COUNT (address 7, reset value 18), so that
the FFT stage sends a slice only its real PRBs and the slice stays idle and
gated for the rest of the symbol.

The following table lists what the change touches. While PRB_COUNT has never
been written, the slice behaves as release 1.1 in every cycle on its three
streams and on every ring address but 7, which release 1.1 read as zero.

=====================  ============================================================
Unit                   Change
=====================  ============================================================
``bfc_ring``           PRB_COUNT register, its read, its write check (1 to 18)
                       and a flag of a write since the ring reset
``bfc_cdc``            PRB count and its flag in the configuration bundle, in
                       both domains
``bfc_ibuf``           Symbol's PRB count taken with its first beat, PRB wrap at it
*bfc_slice interface*  Sections 2.1, 2.2, 2.3, 4.3, 5, 6, 7 and 8.2
=====================  ============================================================

The change is made as an engineering change on the routed database of release
1.1, without a new placement or clock tree. It adds 22 flops: 12 in the
``ring_clk`` domain (the register, its flag and their held copies) and 10 in
the ``clk`` domain (the core's copy and the input buffer's count). The new
``clk`` flops lie beside the configuration crossing and the input buffer, and
one to each core chain would have drawn scan wires across the die, whose
slew broke the 320 ps limit in the first routed ECO. The core chains are
therefore balanced within two flops from change 1 on (section 8), which
lengthens the shift by at most two cycles in 455.

11.2 Reset mend of the crossings
--------------------------------

In release 1.2 the core could keep a configuration that a ring reset had
withdrawn. When ``ring_rst_n`` fell during ``rst_n`` so that the ring
domain's internal reset started within about one ``ring_clk`` cycle before
the ``clk`` domain's ended, the ring side loaded a bundle in the cycle its
reset started, or held one from power-up, and its reset then dropped the
request unanswered. The core's request synchronizer still showed the request
when the core left reset, so the core took the bundle. At power-up that
bundle held the ring registers' power-up contents, and a PRB count outside 1
to 18 could reach the core. Nothing in the documented sequence wrote
PRB_COUNT in a slice that is not the last of its carrier, so the count stayed
until the next ``clk`` reset.

The same pattern stood in the counter crossing. A ``clk`` reset drops the
counter request unanswered, and the ring side may still take it. The core
waited 15 cycles after its reset before loading the next word, which is not
enough at 80 MHz once a synchronizer's first stage may resolve a cycle late,
so the ring could take a word while it changed. The mend makes the
configuration receiver refuse a transfer that a reset of its sender cut
short, and makes the counter sender wait until the ring has closed such a
transfer (section 2). The following table lists what it touches.

=====================  ============================================================
Unit                   Change
=====================  ============================================================
``bfc_cdc``            Configuration acknowledge high in the core's reset and
                       while ``ring_rst_n`` is low, a ``clk`` synchronizer of
                       ``ring_rst_n``, the counter sender's wait after a core
                       reset from 15 to 63 cycles
``bfc_slice``          ``ring_rst_n`` pin to ``bfc_cdc``
*bfc_slice interface*  Section 7
=====================  ============================================================

The mend is made as a second engineering change, on the routed database of
release 1.2, without a new placement or clock tree. It adds four ``clk``
flops beside the crossing: the synchronizer and two bits of the wait. While both
resets do not overlap, the slice behaves as release 1.2 on its three streams
and on every ring address, except that after a ``clk`` reset the core takes
its configuration, and the counter copies refresh, a few ``ring_clk``
cycles later.
