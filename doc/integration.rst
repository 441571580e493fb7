Integration notes
=================

Iserlohn-ROB sits in one egress pipeline between the engine cluster, which
adjoins its west edge, and the traffic manager, which sits across a channel on
its east edge. The network processor has four such units, one per egress
pipeline, and every copy is the same hardened block. These notes give what the
chip team needs to place, clock, reset and connect it. The ports and registers
are specified in the interface specification.

Placement and pins
------------------

The outline is 387.18 x 193.59 um, a 2:1 rectangle. The unit routes signals
up to M7 and its supply grid on M8 and M9.

=======  ==================================================  =====
Edge     Pins                                                Count
=======  ==================================================  =====
west     ``cmp_valid``, ``cmp_data``, ``cmp_ready``          130
east     ``egr_valid``, ``egr_data``, ``egr_credit``         130
south    ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``,     285
         register port (83), ``scan_en``, ``test_mode``,
         ``scan_in`` and ``scan_out`` (98 each)
=======  ==================================================  =====

``clk`` enters the south edge at x = 156.2 um, in the channel between the two
southern slices. The supply is fed from bumps with each rail on a 40 um pitch.

Clocks
------

================  ============  ==========================================
Clock             Period        Use
================  ============  ==========================================
``clk``           941 ps        core, all functional traffic and the
                                memory test
``reg_clk``       5 ns          register port front end, asynchronous to
                                ``clk``
both              10 ns         scan shift
================  ============  ==========================================

The unit's own insertion delay is budgeted between 425 and 495 ps at the slow
corner with derates, under the limit of 595 ps, with a skew within 100 ps. The
routed levels add up to 452 to 481 ps, which is not yet a flat measurement. The
neighbours are balanced to 595 ps. The unit's timing views carry its internal
latency, so the chip's tree builder can balance to it.

The port budgets count from the mean clock arrival at the unit's registers.
Every input is assumed driven by ``BUFx4_ASAP7_75t_R`` and every output loaded
with 5 fF.

=====================================  ==========================  ==========
Ports                                  Budget                      Clock
=====================================  ==========================  ==========
``cmp_valid``, ``cmp_data``            input delay 376 ps          ``clk``
``cmp_ready``                          output delay 376 ps         ``clk``
``egr_valid``, ``egr_data``            output delay 470 ps         ``clk``
``egr_credit``                         input delay 470 ps          ``clk``
register port                          2.25 ns in and out          ``reg_clk``
scan ports                             2.25 ns in and out          shift
=====================================  ==========================  ==========

Because the neighbours' flops are clocked later than the unit's port
registers, every core-clock port is also timed against an external clock at
the neighbours' latency at both corners, and hold delay is added behind the
core-clock outputs where that check needs it. The delay is not yet built into
the routed unit, whose egress outputs are expected to miss hold against the
neighbours by up to about 36 ps without it. The chip's flat timing should
check these ports with the real trees on both sides.

Resets
------

``rst_n`` resets the egress link as a whole. The traffic manager's receive
side, its buffer and its credit return, must be reset with the same
``rst_n``. After the reset the unit holds 16 credits and sends up to 16 words
without waiting, so the traffic manager must then have 16 free entries and owe
no credit for a word received before the reset. The engine cluster must restart
the sequence numbers of every domain at 0 after ``rst_n``, because every
domain then expects sequence 0.

``reg_rst_n`` resets only the register port and the registers on its side
(``TIMEOUT``, ``BURST`` and the memory-test results). Traffic runs on through
it, with ``TIMEOUT`` and ``BURST`` back at 1024 and 8, so software must write
them again. The two resets may be applied in either order and together.

===============  ==================  ========================================
Reset            Minimum length      Condition
===============  ==================  ========================================
``rst_n``        16 ``clk`` cycles   ``clk`` running
``reg_rst_n``    4 ``reg_clk``       ``reg_clk`` and ``clk`` running
                 cycles (20 ns)
===============  ==================  ========================================

After ``rst_n`` rises, ``cmp_ready`` stays low for 64 to 80 cycles while the
counters are cleared. After ``reg_rst_n`` rises, the first register request
may be made at the 4th ``reg_clk`` edge.

Credits
-------

``EGRESS_CREDITS`` is 16 and must equal the traffic manager's buffer depth.
The traffic manager returns one credit in each cycle in which ``egr_credit``
is high, one for each entry it frees, and never more than it has received
words. The credit loop is 6 cycles when the traffic manager returns a credit
in the cycle after it samples the word, so it may take up to 11 cycles and
still keep one word per cycle. A slower return lowers the rate to 16 words per
loop. With in-order traffic a credit pause of any length loses nothing,
because the unit stages up to 128 descriptors and then lowers ``cmp_ready``.
Completions that wait behind a gap in their domain's ring do not lower it.

Latencies
---------

======================================================  ==========================
Path                                                    Cycles
======================================================  ==========================
completion at an idle head to its launch on egress      15 (bound 20)
credit loop                                             6 (16 credits)
register access                                         at most 24 ``reg_clk``
counter read after a core reset                         at most 40 ``reg_clk``
``cmp_ready`` low after ``rst_n`` rises                 64 to 80
memory test                                             1,290 (bound 12,000)
======================================================  ==========================

Programming
-----------

``TIMEOUT`` sets the loss timeout in core cycles (at least 64, 1024 after
``reg_rst_n``). It should exceed the longest time a completion can lag behind
its successors in the engine cluster, because a head slot left empty that long
is declared lost and its completion is dropped as late when it comes.
``BURST`` sets how many consecutive descriptors one domain may send while
others wait (1 to 16, 8 after ``reg_rst_n``).

The memory test runs from the register port:

1. Stop the engine cluster. The test stops traffic and destroys the
   descriptors in flight.
2. Write 1 to bit 0 of ``BIST_CTRL``.
3. Read ``BIST_STATUS`` until bit 1 (done) is set.
4. Read bit 2 of ``BIST_STATUS``, ``BIST_FAIL0`` and ``BIST_FAIL1`` for the
   failing macros and ``BIST_CYCLES`` for the duration.
5. Apply ``rst_n`` for at least 16 cycles, with the traffic manager's receive
   side, before traffic starts again. The results survive this reset.

Test
----

Scan is full, with 98 chains of at most 250 flops: 18 for each slice, 20 for
the release partition and 6 for the top logic, allocated to the scan pins as
the interface specification gives. ``shift`` mode sets ``scan_en`` and
``test_mode`` to 1 and runs both clocks at 10 ns. In ``func`` and ``mbist`` both
pins must be 0. The scan description written by the flow gives every chain's
length and polarity.

Power
-----

The SRAM power is taken as 3 mW for each of the 34 macros of 128 x 64 bits
and 2 mW for each of the 2 macros of 64 x 64 bits, 106 mW in all, on top of the
clock and logic power from the workload's activity. These figures are
estimates, because the SRAM models are typical only. The static IR drop is
held to 2% in the top and 1% in each partition, 3% per rail for the unit.
The routed top's own analysis reads 0.57% at worst. The drop with the bump
sources and the workload's activity has not yet been analysed at any level.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

=========  ==================================================================
View       Contents
=========  ==================================================================
GDS        each partition and the top, and the merged unit
LEF        abstract of each partition and of the unit
Liberty    timing views of each partition and of the unit at the slow and
           fast corners, with the internal clock latency
netlist    Verilog of each level after routing, with scan stitched
SPEF       extracted parasitics of each level
SDC        constraints of each level, for ``func``, ``mbist`` and ``shift``
=========  ==================================================================

The unit's flat timing uses the netlists and parasitics of both levels
together. The memory-test and scan description for the test team is given by
this document, the interface specification and the flow's scan description.
