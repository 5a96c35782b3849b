.. ============================================================================
.. interface.rst  Ports, formats, registers and protocol rules
.. ============================================================================

===========================
bfc_slice interface
===========================

The slice combines the 64 antenna samples of each resource element into 16
beams. It takes samples from the FFT stage and weights from the weight engine,
and sends block floating point beams to the beam receiver. A byte-wide register
ring, clocked by ``ring_clk``, carries its configuration and counters. Each
slice receives up to 18 PRBs of samples per symbol, as many as its PRB_COUNT
register gives, and always 18 PRBs of weights per set. The last slice of a
carrier gets only the carrier's remaining PRBs (3 of a 273-PRB carrier), and
is idle for the rest of the symbol.

1. Ports
========

The following table lists every port. Directions are seen from the slice. The
ring ports, ``ring_rst_n``, ``scan_in[8]`` and ``scan_out[8]`` belong to
``ring_clk``, and every other port to ``clk``.

======================  =====  =====  ==========================================
Port                    Dir    Width  Function
======================  =====  =====  ==========================================
``clk``                 in     1      Core clock, 1.0625 GHz
``rst_n``               in     1      Reset of the ``clk`` domain, active low
``ring_clk``            in     1      Ring clock, 80 to 250 MHz, asynchronous to ``clk``
``ring_rst_n``          in     1      Reset of the ``ring_clk`` domain, active low
``test_mode``           in     1      Static; 1 bypasses the reset synchronizers
``scan_en``             in     1      Scan shift enable; SE of every clock gate
``scan_in``             in     9      Scan chain inputs (chain 8 is ``ring_clk``)
``scan_out``            out    9      Scan chain outputs
``smp_valid``           in     1      Sample beat valid
``smp_ready``           out    1      Sample beat ready
``smp_data``            in     96     Four subcarriers of one antenna
``smp_first``           in     1      First beat of a symbol
``wgt_valid``           in     1      Weight beat valid
``wgt_ready``           out    1      Weight beat ready
``wgt_data``            in     64     Four weights of one beam
``wgt_first``           in     1      First beat of a weight set
``wgt_swap``            in     1      Slot-boundary swap strobe, one cycle
``bm_valid``            out    1      Beam beat valid
``bm_ready``            in     1      Beam beat ready
``bm_data``             out    64     Beam record, one quarter
``bm_last``             out    1      Fourth beat of a beam record
``ring_in``             in     8      Ring byte in
``ring_in_valid``       in     1      Ring byte in valid
``ring_in_first``       in     1      First byte of a ring frame
``ring_out``            out    8      Ring byte out
``ring_out_valid``      out    1      Ring byte out valid
``ring_out_first``      out    1      First byte of a ring frame
======================  =====  =====  ==========================================

The three streams use valid/ready handshakes. A beat is transferred in a
cycle in which valid and ready are both high at the rising edge of ``clk``.
The FFT stage and the weight engine may lower ``smp_valid`` or ``wgt_valid``,
or change the beat, in any cycle before the beat is transferred. Once
``bm_valid`` is high, ``bm_data`` and ``bm_last`` hold until the beat is
transferred. The slice's ready outputs do not depend combinationally on its
valid inputs, and ``bm_valid``, ``bm_data`` and ``bm_last`` do not depend
combinationally on ``bm_ready``. ``wgt_swap`` is sampled in every cycle,
independent of ``wgt_valid`` and ``wgt_ready``.

2. Data formats
===============

Samples and weights are two's complement. I is in the low half of each field
and Q in the high half.

2.1 Sample beat
---------------

A sample beat carries antenna ``a`` and subcarriers ``4k`` to ``4k+3`` of one
PRB. Subcarrier ``4k+j`` is in bits ``24j+23:24j``, with I in bits
``24j+11:24j`` and Q in bits ``24j+23:24j+12``. A PRB is 192 beats, in the
order antenna 0 to 63, then ``k`` = 0 to 2 within each antenna. A symbol is
``N`` PRBs (``192 N`` beats), local PRB 0 first, where ``N`` is the symbol's PRB
count (section 5). At the reset value of PRB_COUNT a symbol is 18 PRBs (3,456
beats). ``smp_first`` is high on the first beat of a symbol and low on every
other beat.

2.2 Weight beat
---------------

A weight set is 4,608 beats in the order PRB (0 to 17), beam (0 to 15),
antenna (0 to 63), with four antennas per beat. A set always holds 18 PRBs,
whatever the PRB count, and local PRB ``p`` of a symbol uses PRB ``p`` of the
active set. Beat ``n`` of a beam carries
antennas ``4n`` to ``4n+3``. Antenna ``4n+i`` is in bits ``16i+15:16i``, with
I in bits ``16i+7:16i`` and Q in bits ``16i+15:16i+8``. ``wgt_first`` is high on
the first beat of a set.

2.3 Beam record
---------------

Each beam of each PRB leaves as one 256-bit record in four beats. Beat ``j``
carries record bits ``64j+63:64j``, and ``bm_last`` is high on beat 3. Records
leave in the order in which the PRBs were received, beam 0 to 15 within a PRB.
The following table gives the record layout.

=============  ==============================================================
Bits           Content
=============  ==============================================================
``9m+8:9m``    Mantissa ``m`` (0 to 23), 9-bit two's complement; ``m = 2c+p``
               for subcarrier ``c`` (0 to 11) of the PRB, ``p`` = 0 for I and 1 for Q
``219:216``    Exponent ``E`` (0 to 7)
``223:220``    Zero
``227:224``    Beam index (0 to 15)
``239:228``    Zero
``248:240``    PRB index: (PRB offset + local PRB) modulo 512, local PRB 0 to ``N-1``
``255:249``    Zero
=============  ==============================================================

3. Arithmetic
=============

For beam ``b`` and subcarrier ``c`` of a PRB, with sample ``s[a]`` and weight
``w[a]`` of antenna ``a``, the slice computes the exact sum

   ``y = sum over a = 0..63 of conj(w[a]) * s[a]``

so that ``Re y = sum(wI*sI + wQ*sQ)`` and ``Im y = sum(wI*sQ - wQ*sI)``. Each
part fits 27 bits. With the gain shift ``g`` (0 to 15) each part ``x`` is
rounded half up and saturated to 16 bits:

   ``r = x`` for ``g`` = 0, else ``r = floor((x + 2^(g-1)) / 2^g)``,
   then ``r`` is limited to -32768 to 32767.

A result counts as saturated when either part was limited. The 24 values of a
beam record (12 subcarriers, I and Q) share one exponent. For each value
``v``, ``e(v)`` is the least ``e`` in 0 to 7 with
``-256 <= floor(v / 2^e) <= 255``. The record's exponent is the largest
``e(v)`` of its 24 values, and each mantissa is ``floor(v / 2^E)``.

4. Weight sets and the swap
===========================

4.1 Normal operation
--------------------

The slice holds two weight sets, the active set, which the combiner reads, and
the inactive set, which loads from the weight port. The inactive set is empty,
loading or complete. A beat with ``wgt_first`` restarts the inactive set as
loading with one beat, whatever its state. Other beats add to a loading set,
which becomes complete at its 4,608th beat. A beat without ``wgt_first`` is
discarded when the inactive set is empty or complete.

A ``wgt_swap`` strobe arms a swap when the inactive set is complete. Otherwise
the strobe is dropped and the dropped-swap counter counts it. ``wgt_ready``
is low from the cycle after an arming strobe until the swap is applied, and high
otherwise outside reset. An armed swap is applied at the start of the first
PRB of the first symbol whose ``smp_first`` beat is accepted after the strobe
cycle. An armed swap is also applied in any cycle in which the slice holds no
sample beats and no PRB is in progress, so a slot without samples does not
block the next set. With the strobe in cycle ``t`` on such a slice, the swap is applied
in cycle ``t+1``, so ``wgt_ready`` is low in cycle ``t+1`` and high from cycle
``t+2``. A strobe in the cycle of an accepted ``smp_first`` beat is a case of
section 4.3. When a swap is applied the sets exchange roles, and the new
inactive set is empty.

The symbol that an armed swap binds to carries it until its first PRB starts.
If that symbol's first PRB is discarded by a protocol error (section 5), the
symbol that the error beat starts carries the swap instead. This holds at
every PRB count, and at a count of 1 a misplaced ``smp_first`` anywhere in the
symbol leads to it.

4.2 Swap window
---------------

The strobe for a slot must arrive after the last beat of the previous slot's
last symbol has been accepted, and before the cycle in which the ``smp_first``
beat of the slot's first symbol is accepted. The slot's first symbol then uses
the new set. A strobe outside the window is still acted on by the rules of
sections 4.1 and 4.3, and its symbol may then use either set. Where the sender
leaves a gap between the PRBs of a symbol, so that the slice holds no beats and
runs no PRB, the swap of such a strobe is applied in the gap, and the symbol's
earlier PRBs use the old set and its later PRBs the new one.

4.3 Requests that meet
----------------------

The following table gives the outcome wherever two requests meet in one cycle
or on one resource.

======================================  ==========================================
Case                                    Outcome
======================================  ==========================================
Strobe and a weight beat in one cycle   The strobe acts on the state before the
                                        beat. If the strobe arms a swap, the beat
                                        is held and is applied to the new inactive
                                        set after the swap. If the strobe is
                                        dropped, the beat is applied as usual.
Strobe with the set's 4,608th beat      The set is not yet complete, so the strobe
                                        is dropped and counted. The beat completes
                                        the set.
Strobe while a swap is armed            Dropped and counted; the armed swap stays.
Strobe and an accepted ``smp_first``    The strobe binds to the following symbol,
beat in one cycle                       also when the slice held nothing before
                                        the beat. With no set active, the beat's
                                        symbol is discarded.
``wgt_first`` while a set is complete   The complete set is restarted.
Weight read and write on bank 4         Bank 4 holds the end of set 0 and the
                                        start of set 1. Reads and writes use
                                        different cycles of a four-cycle frame,
                                        so both complete and the order is free.
Ring write during a configuration       The crossing carries the value before the
crossing                                write, and a second crossing follows with
                                        the new value.
Ring write near a symbol start          The symbol uses either the old or the new
                                        gain shift and offset, never a mixture.
PRB_COUNT change during a symbol        The symbol keeps the count that it took
                                        with its ``smp_first`` beat. The new
                                        count applies from the first
                                        ``smp_first`` beat accepted after the
                                        core's copy changes. That beat can be
                                        accepted while the symbol before it is
                                        still computed, and it then keeps the old
                                        count.
New configuration between a symbol's    The symbol keeps the PRB count of its
``smp_first`` beat and its first PRB    first beat and uses the new gain shift and
start                                   offset, which are taken at its first PRB
                                        start.
PRB_COUNT write of 0 or 19 to 255       Ignored, as a write to a read-only
                                        register. No configuration is sent.
Reset during a transfer                 See section 7.
======================================  ==========================================

5. Sample framing
=================

After reset the slice has no active weight set. Until a set is active it
accepts and discards every sample beat. Once a set is active, the first
accepted ``smp_first`` beat frames a symbol, and the slice counts its beats.
The symbol's PRB count ``N`` is the core's copy of PRB_COUNT in the cycle in
which its ``smp_first`` beat is accepted, and it holds for every beat of the
symbol. The symbol's positions are 0 to ``192 N - 1``, and the beat after its
last position is the first position of the next symbol.

While framed, a beat with ``smp_first`` at any position other than the first
beat of a symbol is a protocol error: the PRB in progress is discarded, and the
beat starts a new symbol with the PRB count of its own cycle. A beat at the
first position of a symbol without ``smp_first`` is also a protocol error. It
is discarded, as is every later beat until the next ``smp_first``. Each
protocol error increments the sample-error counter. Complete PRBs already held
are always processed.

The following table gives two cases in which the sender's symbol length
differs from the slice's PRB count.

=================================  ==============================================
Case                               Outcome
=================================  ==============================================
Sender 18 PRBs, ``N`` = 3          PRBs 0 to 2 are processed. Beat 576 is a
                                   protocol error, and beats 576 to 3,455 are
                                   discarded. One error per symbol.
Sender 3 PRBs, ``N`` = 18          PRBs 0 to 2 are processed. The next
                                   ``smp_first`` beat, at position 576, is a
                                   protocol error and starts the next symbol.
                                   One error per symbol.
=================================  ==============================================

6. Throughput and timing
========================

A PRB takes exactly 1,536 cycles of the combiner, and it can start only in one
cycle of every four, set by the four-cycle weight frame. The slice starts a PRB
in the first such cycle once its 192 beats are held and the compressor bank
that it will fill is empty, so an idle slice waits up to three cycles. It
starts the next PRB in the cycle after the previous one ends, so PRBs held
back to back start exactly 1,536 cycles apart. On an idle slice with
``bm_ready`` high, the first beam beat of a PRB is presented 1,565 to 1,568
cycles after its last sample beat, depending on the frame phase. The first
beam beats of symbols sent one symbol period apart are therefore that period
apart within three cycles. A symbol of ``N`` PRBs sends ``16 N`` beam records.
At full rate the first beam beats of two consecutive symbols are ``1,536 N``
cycles apart.

The slice holds two PRBs of samples. Outside reset, ``smp_ready`` is low only
while two complete PRBs are held, until the first of them has finished its
1,536 cycles. The slice accepts one sample beat, one weight beat and sends one
beam beat per cycle at most.

The following table gives the symbol at a few PRB counts, against the symbol
period of 37,946 cycles. After its last PRB the slice is idle, with its
datapath clocks gated, until the next symbol's first PRB is held.

=========  ============  ============  ===============  ========
PRB count  Sample beats  Beam records  Cycles           Load
=========  ============  ============  ===============  ========
1          192           16            1,536            4.0%
3          576           48            4,608            12.1%
17         3,264         272           26,112           68.8%
18         3,456         288           27,648           72.9%
=========  ============  ============  ===============  ========

The gain shift and PRB offset in use are sampled when the first PRB of a
symbol starts and hold for the whole symbol. The PRB count is sampled with the
symbol's ``smp_first`` beat (section 5).

7. Resets
=========

Both resets are asynchronous inputs. Each is synchronized to its clock for
assertion and for release by two flip-flops, so the ports change only on a
clock edge. The internal reset of a domain starts at the second rising edge
of its clock after the reset input falls, and ends at the second rising edge
after it rises. Every clock gate is held open during reset. In ``test_mode``
the synchronizers are bypassed.

The following table gives the minimum reset lengths.

===============  ==========================  ==============================
Reset            Minimum length              Other clock
===============  ==========================  ==============================
``rst_n``        16 cycles of ``clk``        may stop, and runs again
                                             before ``rst_n`` rises
``ring_rst_n``   4 cycles of ``ring_clk``    may stop, and runs again
                                             before ``ring_rst_n`` rises
===============  ==========================  ==============================

The lower end of the ``ring_clk`` range comes from the counter crossing. A
``clk`` domain reset can cut short a counter request that the ring domain
takes up to four ``ring_clk`` cycles after it rose, and the core loads no new
counter word for 63 cycles after its reset, which covers four cycles at
80 MHz.

The following table says what each internal reset does.

=======================  ====================================================
Reset                    Effect
=======================  ====================================================
``clk`` domain           ``smp_ready``, ``wgt_ready`` and ``bm_valid`` are low.
                         Held samples, results and beams are discarded. Both
                         weight sets become empty and no set is active. The
                         counters clear, and the core's copy of the
                         configuration returns to the registers' reset
                         values. After reset the core requests the ring's
                         current configuration and starts no PRB before it
                         arrives.
``ring_clk`` domain      ``ring_out_valid`` is low and the frame in progress is
                         discarded. The ring registers return to their reset
                         values and the core's copy of the configuration is
                         unchanged. The core takes no configuration while
                         ``ring_rst_n`` is low. Counter copies refresh from
                         the core.
=======================  ====================================================

In the first cycle after the ``clk`` domain's internal reset ends,
``smp_ready`` and ``wgt_ready`` are high and a beat in that cycle is accepted.
A ring byte in the first ``ring_clk`` cycle after the ring domain's internal
reset ends is processed. A reset of one domain alone leaves the other domain
running. The first PRB after a ``clk`` domain reset needs the configuration
from the ring domain, so ``ring_clk`` must run and ``ring_rst_n`` must be
released by then.

When the ring domain's internal reset starts before the ``clk`` domain's
internal reset ends, the core comes out of both with the ring registers' reset
values and its own PRB count of 18, and keeps them until the ring master
writes. No configuration that the ring domain loaded before its reset is
taken. At power-up ``rst_n`` must therefore rise at least two
``ring_clk`` cycles after ``ring_rst_n`` falls.

After a ring-only reset the ring registers read their reset values while the
core keeps its copy. The next GAIN write, committed OFFSET_HI write or accepted
PRB_COUNT write sends the whole configuration, so the ring master rewrites
OFFSET_LO, OFFSET_HI and GAIN after a ring reset. The PRB count is sent only
once PRB_COUNT has been written after the ring reset: until then each
configuration sent leaves the core's PRB count as it is, so a slice that runs
short symbols keeps framing them. The ring master then rewrites PRB_COUNT too.
Until GAIN and OFFSET_HI are both rewritten, a symbol can use the rewritten
value of one of them with the reset value of the other.

A symbol framed after a ``clk`` domain reset and before the requested
configuration arrives takes the reset value of 18 PRBs. No set is active for
at least 4,608 cycles after that reset, so this happens only while the ring
domain is held in reset for longer.

8. Register ring
================

8.1 Frames
----------

The ring passes each byte from ``ring_in`` to ``ring_out`` one ``ring_clk``
cycle later, with its valid and first flags. A frame is three bytes, hop count,
command and data, and its first byte has ``ring_in_first`` high. Gaps of
invalid cycles may fall between the bytes of a frame. The command byte holds
write (bit 7), done (bit 6), two reserved bits that are passed unchanged and
the register address (bits 3:0).

Each slice passes a non-zero hop count on decremented and a zero hop count
unchanged. The hop byte leaves before the command byte arrives, so this holds
whatever the done bit. The slice that receives a zero hop count with the done
bit clear performs the access. It sets the done bit, and on a read it replaces
the data byte with the register's value. A write changes the register when the
data byte is received. A frame that has been performed carries a zero hop count
and a set done bit, so it passes every later slice unchanged.

A first-marked byte received before the third byte of an open frame discards
that frame, and no access is made. A valid byte that belongs to no open frame
is passed with ``ring_out_valid`` low. So is the rest of a frame that a reset
cut short, and framing recovers at the next first-marked byte.

8.2 Registers
-------------

The following table lists the ring registers. Reserved addresses read as zero
and ignore writes, and bits that a register does not use read as zero.
Counters saturate at 255, ignore writes and clear only on a ``clk`` domain
reset. They count in the ``clk`` domain, a protocol error or a dropped strobe
within two cycles of it, and a read returns a copy at most 16 ``ring_clk``
cycles old. While the ``clk`` domain is in reset the copy holds its last
value, and it shows the cleared counters within 20 ``ring_clk`` cycles after
that reset ends.

=======  ==============  ======  =====  =========================================
Addr     Name            Access  Reset  Function
=======  ==============  ======  =====  =========================================
0        OFFSET_LO       RW      0      Write stages bits 7:0 of the PRB offset;
                                        read gives the committed bits 7:0
1        OFFSET_HI       RW      0      Write commits bit 8 (data bit 0) with the
                                        staged low byte; read gives bit 8 in bit 0
2        GAIN            RW      0      Gain shift ``g`` in bits 3:0
3        SYMBOLS         RO      0      Symbols started, counted as each
                                        symbol's first PRB starts
4        SATURATED       RO      0      Saturated results
5        DROPPED_SWAPS   RO      0      Dropped swap strobes
6        SMP_ERRORS      RO      0      Sample-port protocol errors
7        PRB_COUNT       RW      18     PRBs per symbol ``N``, 1 to 18, in bits
                                        4:0. A write of 0 or 19 to 255 is ignored
8 to 15  reserved        RO      0
=======  ==============  ======  =====  =========================================

A committed write to OFFSET_HI, a write to GAIN or an accepted write to
PRB_COUNT sends the whole configuration (offset, gain shift and PRB count),
which reaches the core's copy within 48 ``ring_clk`` cycles of its data byte.
