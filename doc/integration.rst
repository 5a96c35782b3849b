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

Every slice receives exactly 18 PRBs of samples per symbol and 18 PRBs of
weights per set, also beyond the carrier. For slice 15 the local PRBs 3 to 17
(global 273 to 287) lie above the carrier. The FFT stage sends them as zero
samples, and the weight engine sends 18 full PRBs of weights, preferably
zeros. Zero samples give records with zero mantissas and exponent 0, which
the slice still sends. The beam receiver discards every record whose PRB
index is above 272.

2. Register ring
================

The ring is a daisy chain. The ring master drives ``ring_in`` of slice 0, the
``ring_out`` of slice ``k`` drives ``ring_in`` of slice ``k+1``, and
``ring_out`` of slice 15 returns to the master. A frame for slice ``k``
carries hop count ``k``. Each slice adds one ``ring_clk`` cycle, so a frame
returns 16 cycles after it entered, plus any gaps that the master left
between its bytes. The target sets the done bit and, on a read, replaces the
data byte. A frame that returns with done clear addressed no slice.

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
cycles. After the ring is released the master writes OFFSET_LO, OFFSET_HI and
GAIN in every slice. After its own reset the core waits for the ring's
configuration and starts no PRB before it arrives, so ``ring_clk`` must run
and the ring must be out of reset. The weight engine then loads a full set
and strobes ``wgt_swap``. With no samples held, the swap is applied at once
and the set becomes active. The FFT stage starts at a symbol boundary with
``smp_first``. Sample beats sent before a set is active are accepted and
discarded.

A reset of ``clk`` alone clears both weight sets, the counters and the
samples held, so the same sequence follows it from the weight load on. A
reset of ``ring_clk`` alone returns the ring registers to zero while the core
keeps the configuration in use. Because the configuration crosses as one
bundle, a later write of one register would carry the zeros of the others to
the core. The master must therefore rewrite OFFSET_LO, OFFSET_HI and GAIN
after every ring reset.

4. Weight swap
==============

A set is 4,608 beats and takes at least 4,608 ``clk`` cycles (4.3 us) to
load. It must be complete before the strobe, or the strobe is dropped and the
DROPPED_SWAPS counter counts it. The strobe for a slot must arrive after the
last sample beat of the previous slot has been accepted and before the
``smp_first`` beat of the slot's first symbol. ``wgt_ready`` stays low from
the cycle after the strobe until the swap is applied. One strobe can serve all 16 slices only where their windows overlap,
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
