.. ============================================================================
.. interface-probe.rst  Port timing probe of ten interface rules
.. ============================================================================

================================================
Port timing of ten rules the interface left open
================================================

What was asked
==============

*bfc_slice interface* left ten port behaviours of release 1.2 unstated or
stated twice: a strobe in the cycle of an ``smp_first`` beat on an idle
slice, the cycle of a swap on an idle slice, when ``smp_ready`` is low, the
PRB start and the latency from samples to beams, the sender's hold rule,
the beam outputs against ``bm_ready``, a ring byte in the first cycle after
a ring reset, unused register bits, when a counter counts, and the range of
``ring_clk``. The documents now state each of them once. This record gives
the runs behind the figures. The RTL, the constraints and the flow did not
change.

What was run
============

Both probes are Icarus Verilog 13.0 simulations of the RTL of release 1.2
(``rtl/`` with ``eco/prb_count.patch``, written by ``make eco-src`` at
commit 7480f70) and the project's macro models. ``runs/interface-probe/run.sh``
builds and runs them in about one minute. They print figures and check
nothing, and they are not part of the testbench or of CI.

``interface_probe_tb.sv`` drives the whole slice at its ports with
``clk`` at 942 ps and ``ring_clk`` at 4.0 ns, with PRB_COUNT set to 1 so
that each symbol is one PRB, and reads two internal signals: the
sequencer's PRB start and the counters in the ``clk`` domain.

``cdc_reset_probe_tb.sv`` drives ``bfc_cdc`` alone. Each of its 2,000
trials resets the ``clk`` side for 16 cycles, 1 to 160 cycles after a
counter request rises, and records when the ring side answers the request
that the reset cut short and when the core reloads its held counter word
for its first new request. It ran at seven ``ring_clk`` periods.

Results
=======

The following lines are taken from the run of ``interface_probe_tb.sv``.

.. code-block:: text

   swap with first beat: strobe in cycle t with the first beat, no set active: wgt_ready t+1=0
   swap with first beat: wgt_ready t+2=1
   swap with first beat: records from that symbol 0
   swap with first beat: records from the next symbol 16
   idle swap: idle slice, strobe in cycle t: wgt_ready t+1=0
   idle swap: wgt_ready t+2=1
   latency: offset 0, last sample beat cycle 16337, first beam beat cycle 17904, latency 1567
   latency: offset 2, last sample beat cycle 24458, first beam beat cycle 26024, latency 1566
   latency: offset 3, last sample beat cycle 28519, first beam beat cycle 30084, latency 1565
   latency: offset 4, last sample beat cycle 32580, first beam beat cycle 34148, latency 1568
   samples: last beat of a PRB accepted in cycle 48832
   smp_ready: PRB start pulse in cycle 48836, first cycle of its run 48837
   samples: last beat of a PRB accepted in cycle 49024
   smp_ready: smp_ready low from cycle 49025
   smp_ready: PRB start pulse in cycle 50372, first cycle of its run 50373
   smp_ready: smp_ready low until cycle 50372
   counters: smp_first at position 5 accepted in cycle 56122, SMP_ERRORS counts in cycle 56124 (+2)
   counters: dropped strobe in cycle 58309, DROPPED_SWAPS counts in cycle 58311 (+2)
   unused bits: GAIN after a write of 0xFF reads 0x0f
   unused bits: OFFSET_HI after a write of 0xFF reads 0x01
   unused bits: PRB_COUNT reads 0x01
   unused bits: address 9 reads 0x00
   ring reset: command byte out 0xc2 (done bit 1)
   ring reset: GAIN reads 0x05

The eight latency trials, one cycle of start offset apart, read every value
from 1,565 to 1,568 cycles. The first PRB of a back-to-back run started
four cycles after its last beat, and the next three exactly 1,536 cycles
apart. ``smp_ready`` fell in the cycle after the second PRB was complete and
rose in the first cycle of the second PRB's run.

The following table gives the crossing probe. A ring answer within three
``clk`` cycles before the reload reaches the core too late to hold its new
request back, so the ring samples the counter word in the cycles in which
the core loads it.

============  =========================  =============  ===================  =================  ================
``ring_clk``  Answers before the reload  Least lead     Within 3 ``clk``     Cleared copy       Configuration
                                                        cycles of reload     after reset end    after reset end
============  =========================  =============  ===================  =================  ================
4.0 ns        797                        21,261 ps      0                    7.8 cycles         0.9 ns
12.5 ns       720                        14,385 ps      0                    5.9 cycles         25.4 ns
13.0 ns       745                        14,887 ps      0                    5.9 cycles         27.3 ns
16.0 ns       831                        65 ps          53                   6.1 cycles         35.8 ns
20.0 ns       487                        113 ps         47                   6.3 cycles         48.0 ns
25.0 ns       383                        819 ps         24                   6.4 cycles         63.1 ns
40.0 ns       383                        23 ps          26                   6.6 cycles         108.3 ns
============  =========================  =============  ===================  =================  ================

Cause and limit
===============

After a ``clk`` reset the core's counter sender waits 15 cycles before its
first request, so that a late answer to a request that the reset cut short
cannot meet a new one. Read from ``bfc_cdc``, the ring side answers such a
request at most two ``ring_clk`` cycles after the reset drops it, and the
answer must reach the core's synchronizer before cycle 29 of the 31 between
the drop and the reload (16 of reset and 15 of waiting). With ``clk`` at
941 ps this holds for a ``ring_clk`` period of up to 13.6 ns, and the
interface gives 80 MHz (12.5 ns, 2.3 ns of margin) as the lower end of the
range. Below that, a minimum-length ``clk`` reset can leave a counter copy
that mixes the values before and after the reset until the next refresh.
The configuration needs far less: it reached the core within 0.11 us of
the reset's end at 25 MHz, against the 4,608 cycles (4.3 us) before a set
can be active.

The same reading gives the rule in the reset table that a stopped clock
runs again before the other domain's reset input rises. A ``ring_clk`` that
restarts later can answer a cut-off counter request at any moment, and a
``clk`` that restarts later can take a configuration bundle while the ring
side changes it after a ring write.

What was not checked
====================

The probes are zero-delay RTL simulations. They show when the ring side
samples the counter word, not the mixed value that a real flop would take.
Stopped clocks were not simulated, and the rule for them rests on reading
``bfc_cdc`` alone. The project's testbench runs ``ring_clk`` at 4.0 ns only,
so no testbench run covers the lower end of the range.
