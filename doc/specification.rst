Specification
=============

Iserlohn-ROB is the egress reorder unit of one egress pipeline of a router
network processor. Packet engines finish packets out of order, and the unit
hands each ordering domain's descriptors to the traffic manager in sequence
order, one per cycle. It is built in ASAP7 at 1.0625 GHz (941 ps at the slow
corner, SS, 0.63 V, 100 C) as three levels: four copies of one hardened reorder
slice, one hardened release partition and the top logic that joins them.

=========  ===============  =====================  ==================  ==========================================
Level      Module           Instances              Cells (estimate)    SRAMs
=========  ===============  =====================  ==================  ==========================================
slice      ``rob_slice``    ``u_slice0`` to        22,000 each         8 x ``fakeregfile_128x64`` (descriptors)
                            ``u_slice3``
release    ``rob_release``  ``u_release``          18,000              2 x ``fakeregfile_128x64`` (staging),
                                                                       2 x ``fakeregfile_64x64`` (counters)
top        ``rob_top``                             10,000 of its own   none
=========  ===============  =====================  ==================  ==========================================

The four slices are identical. A slice has no index input and no parameter
override, so it works only with local domain numbers. The core clock is
``clk`` and the register clock ``reg_clk`` (5 ns, asynchronous). The resets
are ``rst_n`` and ``reg_rst_n``. The modes are ``func``, ``mbist`` and
``shift``. The ports, registers and the behaviour seen at them are given in the
interface specification, which this document does not repeat.

Data path
---------

A completion enters the top's input register at the west edge and is steered
by the low two bits of its domain into the feed register of its slice, which
sits in the spine beside that slice. The slice judges it against its domain's
window, writes the descriptor into a macro and marks the slot. The slice
reports to the release partition how many descriptors each domain has ready.
The release partition grants one domain per cycle, the slice reads the
descriptor and returns it, and the release partition stages it and sends it on
the credit link through the top's egress register at the east edge.

Every port of the slices and of the release partition comes straight from a
flop or goes straight into one, so each crossing of the top's wires gets one
whole cycle. The registers of a completion that fills the head of an idle
domain are listed below, with the edge at which each one is loaded, counted
from the top's input register.

========  ================================================
Edge      Register
========  ================================================
0         top input register
1         top feed register
2         slice arrival register
3         window check
4         state update, macro write, slot filled
5         run report register
6         release input register
7         release grant register
8         slice grant register, read address
9         pop in the state update, macro read
10        read capture flop
11        slice return register
12        release return register
13 to 15  staging write, read and capture, or bypass
16        release egress register
17        top egress output register
========  ================================================

The head latency is therefore 17 cycles against the bound of 20. Nothing
that counts events sits in this chain, so losses and register reads cannot
lengthen it.

Domains and rings
-----------------

Domain ``d`` belongs to slice ``d % 4`` with local number ``l = d / 4``, so
the global number is ``4l + s``. With ``DOMAINS_PER_SLICE`` = D, local numbers
of D or more are unowned. Their arrivals are dropped and counted as late, and
their run reports are 0. D may lie between 12 and 16. It is never raised
above 16, because four slices of more than 16 domains need more than the 64
domain numbers and more than the 1,024 words of eight macros. The first
synthesis of the slice gave 23,437 cells at D = 16, 22,363 at 15 and 20,841
at 14, against the estimate of 22,000, so D is 15. Local domain 15 of every
slice, which is global domains 60 to 63, is unowned. Throughput does not
depend on D.

Each domain is a ring of 64 slots indexed by ``seq[5:0]``. Slot state is two
bits in flops (0 empty, 1 filled, 2 skipped). Local domain ``l`` keeps its
descriptors in macro ``l % 8`` at word ``(l / 8) * 64 + seq[5:0]``, so every
macro is used at any D from 12 to 16.

Slice
-----

==========================  ========================================================
Unit                        Contents
==========================  ========================================================
``rob_slice_arrival``       input register, window check, macro write, arrival events
``rob_slot_state``          slot state, E, loss timers, ahead records, run report
``rob_slice_read``          grant register, read address, 8:1 read multiplexer,
                            return register
``rob_desc_bank``           one SRAM wrapper with its BIST collar, read capture flop
                            and fail flag (eight instances)
==========================  ========================================================

One state-update stage resolves, for all domains at once, the cycle's
arrival, pop, skipped-head retirement and loss. The arrival is judged against
E as it stood at the start of the cycle. An offset ``seq - E`` (mod 2^16) of
64 or more, a slot that is not empty, or an unowned domain drops the arrival as
late. Otherwise a drop notice marks the slot skipped and a descriptor marks it
filled. Because the judgement ignores the cycle's own pop, the slot that a pop
frees is written no earlier than the next cycle, and no macro word is read and
written at one edge.

The run report gives each domain a 3-bit count (``run_count[3l+2:3l]``): the
filled slots in the leading stretch of filled or skipped slots within 8 slots
of the head, saturated at 7. A grant pops the first filled slot of that
stretch. E moves past the popped slot and past the skipped slots directly
behind it, and the skipped slots in front of it are in the stretch and are
passed as well. A skipped head that no grant passes is retired by the slice,
up to 8 slots in one cycle.

The pop's read address is sampled by the macro at edge 9. Read data leaves
the macro 218 ps later and goes with its wire alone into a capture flop beside
the macro, and the 8:1 multiplexer behind the eight capture flops feeds the
return register. ``ret_valid`` is presented exactly 4 cycles after its
``gnt_valid``, every grant returns one descriptor, and one slice returns in
grant order.

Arrival events (skip or late, with the local domain) leave on ``evt_*``, at
most one per cycle because one completion enters the unit per cycle. Losses
are declared only with the loss token ``evt_loss_ready``, which the release
partition gives to one slice per cycle in turn. A slice that finds the token in
its input register at edge k may declare a loss at the state update of edge
k + 1 and presents ``evt_loss_valid`` after edge k + 2.

Release partition
-----------------

==================  ==========================================================
Unit                Contents
==================  ==========================================================
``rob_arbiter``     round robin over 64 domains, burst limit, grants in flight,
                    loss token
``rob_staging``     return merge, 128-entry staging buffer in two macros,
                    bypass when empty
``rob_credit``      credit counter and egress register
``rob_counters``    per-domain counters in the two 64x64 macros, register reads
==================  ==========================================================

The arbiter grants at most once per cycle. It keeps a domain for up to
``BURST`` consecutive grants while the domain has descriptors available, then
moves to the next domain in round-robin order. A domain's available count is
its last run report less its grants still in flight. The report presented in
cycle c reflects exactly the grants presented in cycles up to c - 3. The
arbiter decides the grant presented in cycle c + 2 from that report, so it
subtracts the domain's grants presented in cycles c - 2 to c + 1. With the
grant being decided, 5 grants can be outstanding against one report, and the
saturation at 7 covers them, so one domain with a long run is granted in every
cycle.

Grants are issued only while the staging buffer has a free entry for every
grant in flight plus one. Credits gate only the staging read and the egress
register, so the staging buffer absorbs a credit pause. The low staging macro
holds the descriptor and the high one the global domain and sequence number.
While fewer than 19 staging entries are free, the partition raises
``cmp_hold`` and the top lowers ``cmp_ready``. The 19 entries cover the 14
stages from the completion port to the staging write, 3 cycles for the hold to
reach ``cmp_ready`` and 2 entries of margin.

The credit counter is reset to ``EGRESS_CREDITS`` (16), which must equal the
traffic manager's buffer depth. It rises by one in each cycle in which the
credit returns and falls by one for each word sent. The credit loop, from the
launch of a word through the traffic manager's credit back to the launch of
the word that uses it, passes the top credit register, the release input
register, the counter, the staging read and capture, the release egress
register and the top egress register. With the traffic manager's own cycle it
is planned at about 12 cycles, so the 16 credits keep full rate.

Counters
~~~~~~~~

Counter word ``d`` of the first macro holds ``{timeouts, releases}`` of
domain ``d`` and word ``d`` of the second ``{lates, skips}``, each half 32
bits and wrapping. A release is counted when its word leaves on ``egr_valid``.
Each macro runs a read-modify-write pipeline of one update per cycle, and
forwards between updates to one word, because the macro's read data comes a
cycle after the read. A register read or a loss event takes the macro slot
before the cycle's other event. The increment that it displaces goes to a
pending count in flops, one per counter, which is added at the next update of
that word. A register read returns the word plus its pending counts. After
reset the 64 words are cleared in 64 cycles, during which ``cmp_hold`` is high
and counter reads wait.

Pending-count width
~~~~~~~~~~~~~~~~~~~

The rates that load the counter macros are these:

* one completion per cycle, so at most one skip or late event per cycle on
  the second macro,
* at most one word per cycle, so at most one release per cycle on the first
  macro,
* at most one loss per cycle for the unit and one per four cycles for a slice,
  each domain at most once in every 64 cycles because the timeout is at least
  64 and the timer restarts at every new head,
* one register read outstanding, and an access takes at least 3 ``reg_clk``
  cycles (15 ns, 16 core cycles), so reads take at most one slot in 16.

The first macro can therefore be asked for two updates in a cycle (a release
and a loss) and the second for one plus a read. A displaced increment waits
only for the next update of its own word. In ordinary traffic that comes within
a few cycles, since every loss of a domain also writes its release count and
every release writes its timeout count. Counter polling at one read in 32
cycles during the sustained workload leaves at most 2 in any pending count.

Under adversarial timing the worst case is unbounded. Sustained losses near
one per cycle from 63 domains leave about one cycle in 64 without a loss, and
a domain that streams descriptors in exactly the cycles taken by losses, while
another domain's words take the free cycles, has its release count displaced
at every release and never written. The same holds on the second macro for a
domain whose events always meet a register read while other events fill every
other slot. No width is enough without a rule that forces the write-back.

The design bounds it with a threshold. A slot that no clear, register read,
loss or event takes writes back a word with pending counts, chosen round robin
among such words. A pending count that reaches 2^(PENDING_WIDTH - 1) = 128
makes its macro urgent. While it is urgent, the release partition gives no loss
token, and the round-robin write-back takes the slot ahead of the cycle's
release or arrival event, which goes to its own pending count. The urgent word
is reached within 64 write-backs. The losses whose token was already given (at
most 4) and the register reads in that time (at most 5) delay it a few cycles
more, and a counter gains at most one per cycle, so no pending count exceeds
128 + 64 + 4 + 5 = 201. With ``PENDING_WIDTH`` = 8 the limit is 255, and an
assertion in the release partition guards it. The rule costs nothing in
ordinary traffic, where no count comes near the threshold.

Top
---

================  =============================================================
Unit              Contents
================  =============================================================
``rob_ingress``   completion input register, steering, one feed register per
                  slice, ``cmp_ready``, timer freeze
``rob_egress``    egress output register, credit input register
``rob_regport``   ``reg_clk`` front end, request and acknowledge handshake
``rob_csr``       registers, counter read requests
``rob_mbist``     shared march controller, pass or fail of all 36 macros
``rob_reset``     reset synchronizers and distribution
================  =============================================================

The SRAMs, clock gates and synchronizers are reached only through the
wrappers ``rob_sram_128x64``, ``rob_sram_64x64``, ``rob_clock_gate`` (an
``ICGx1_ASAP7_75t_R``) and ``rob_sync`` (two flops). The slices never stall
their feed, so ``cmp_ready`` depends only on the core reset, ``cmp_hold`` and
the march, and a completion taken while ``cmp_ready`` was high is always passed
on. The top freezes the loss timers (``arr_paused``) while ``cmp_hold`` keeps
``cmp_ready`` low and for 8 cycles after it rises.

The register port crosses into ``clk`` by a four-phase handshake. The front
end raises a request level with the address and data held, the ``clk`` half
sees it through a synchronizer, performs the access and raises an acknowledge
level with the read data held, and the front end sees that through its own
synchronizer, pulses ``reg_ack`` and drops the request. The ``clk`` half drops
the acknowledge when it sees the request low. ``reg_rst_n`` resets the front
end and, through a synchronizer of its own into ``clk``, the ``clk`` half. After
either reset the front end ignores an acknowledge until it has seen it low.
The tracker of a counter read passed to the release partition belongs to the
core and is reset by ``rst_n``, because its partner is. ``TIMEOUT``, ``BURST``
and the march results are reset by ``reg_rst_n`` only, so they survive the core
reset that must follow a march.

Special cases
-------------

Drop notices in runs
~~~~~~~~~~~~~~~~~~~~

If the run report counted only consecutive filled slots, a drop notice inside
a run would stop the arbiter until the slice had retired the skipped slot and
reported again, about 5 idle cycles per notice. The report counts filled slots
across skipped ones and a pop passes the skipped slots behind it, so a drop
notice costs no egress cycle. One domain with a notice in place of every 8th
completion sends 7 words per 8 cycles, and alternating filled and skipped slots
send one per 2 cycles.

Lost completions
~~~~~~~~~~~~~~~~

The loss timer restarts at every new head and counts while the head is
empty, some other slot of the ring is filled or skipped or the ahead record is
valid, and ``arr_paused`` is low. At ``TIMEOUT`` (at least 64) the slice
declares the loss when it holds the token. If the ring holds a filled or
skipped slot, the head is retired. If the ring is empty, E jumps past the
record. A loss and an arrival to the same head never both take effect: an
arrival that fills the head in the loss cycle wins, and a jump waits for a
cycle without an arrival for its domain.

The ahead record is needed because one lost completion could otherwise block
a domain until its sequence wraps. With a timeout of 2,000 cycles and one
completion every 8 cycles, completion 100 is lost. Completions 101 to 163 fill
the ring while the timer runs, and 164 to 350 arrive out of the window and are
dropped. At the timeout, 100 is retired and 101 to 163 are released, and the
ring is empty at E = 164. Every later arrival is ahead of the window, and with
an empty ring the timer would never start. The record keeps the newest
sequence dropped ahead of the window (offset 64 to 32,767), the timer runs on
an empty ring with a valid record, and at expiry E moves to the recorded
sequence plus one and one timeout is counted.

The timers are frozen while the unit itself holds off completions. Without
the freeze, a credit pause longer than the timeout with a gap at a domain's
head would declare the head lost while its completion waited at the port for
``cmp_ready``. The freeze lasts 8 cycles after ``cmp_ready`` rises, which covers
the 4 cycles from the port to the state update, with margin for the registers
that carry ``arr_paused`` to the slices.

Credit pauses
~~~~~~~~~~~~~

If credits gated the grants, the staging buffer would hold only the ten or so
descriptors in flight, and a 150-cycle pause with one domain at full rate
would freeze E and drop about 86 completions as late. Grants are gated by
staging room instead, so a pause up to the staging depth loses nothing. A
longer pause fills the staging buffer at about 128 cycles, and ``cmp_hold``
then stops the engines before any in-order completion is dropped.

Resets
~~~~~~

Every flop that needs a reset has a synchronous one, because no ASAP7 scan
flop has an asynchronous reset. Each reset pin goes through a two-flop
synchronizer into its clock, and the core reset is registered once more in
``rob_reset`` for each partition and once again inside it before its fanout
tree, at the same depth for all five partitions.

The core reset reaches every flop within 6 cycles of the pin: 2 for the
synchronizer and 1 for its first flop going metastable, 1 in ``rob_reset``, 1
at the partition's input and 1 in its distribution. It must then stay long
enough for the two registered stages of the BIST command bus to carry the
dropped collar select to the macros, and for the equal-depth resets of the
slices and the release partition to overlap so that no return or event in
flight survives. That is 8 cycles, and the minimum length of ``rst_n`` is
twice that, 16 cycles. ``cmp_ready`` rises when the counter clear ends: at most
6 cycles for the reset to leave the release partition, 64 for the clear and 3
for ``cmp_hold`` to reach ``cmp_ready``, 73 cycles after ``rst_n`` rises, within
the stated 80.

The register reset must clear both halves of the handshake. The front end
takes 2 ``reg_clk`` edges to see it and clears the request level at the
third. The ``clk`` half sees it 2 core cycles after the pin and leaves it 2 core
cycles after the pin rises, and it must then see the cleared request, which
crossed into ``clk`` within 2 core cycles after the third edge. Four
``reg_clk`` cycles (20 ns) cover the three edges with one to spare, so the
minimum length of ``reg_rst_n`` is 4 ``reg_clk`` cycles, with ``clk`` running. A
counter read already in the release partition outlives the register reset and
is discarded by the core's tracker.

Memory test
~~~~~~~~~~~

March C- performs 10 operations on every address: up (w0), up (r0, w1), up
(r1, w0), down (r0, w1), down (r1, w0) and up (r0) are 1 + 2 + 2 + 2 + 2 + 1.
Over 128 addresses that is 1,280 operations, one per cycle, because a read and
a write of one word must not meet at one edge. A read's result passes the
partition's command register, the collar register, the macro, the read capture
flop, the compare, the sticky fail flag and the fail output register, about 7
cycles, before the controller may declare the march done. Allowing the
controller a few cycles at each of the six element turns, the march takes about
1,300 to 1,600 cycles, against the bound of 12,000.

The controller drives a registered command bus to the five partitions at
equal depth. In each partition one 2:1 multiplexer sits on the address, data,
mask and enable pins of each macro, fed by collar registers, and the compare
reads the functional read capture flop, so no test logic lies between read
data and its first flop. The 64-word macros take part only at addresses below
64. Fail bit ``8s + m`` of the status belongs to macro ``m`` of slice ``s`` and
bits 32 to 35 to the release partition's staging low, staging high, counter 0
and counter 1.

Test
----

Scan is full. The clock gates take ``scan_en`` as their test enable, and
``test_mode`` holds the internal resets inactive while shifting. Chains hold at
most 250 flops, use one clock each, and start and end at their own partition's
scan ports, so the chain count of a level is its flop count over 250, rounded
up, with a few chains in hand. The first synthesis set the counts in the package.

=========  ======================  ================  ==========
Level      Flops (synthesis)       Chains            Capacity
=========  ======================  ================  ==========
slice      4,036                   18                4,500
release    4,561                   20                5,000
top        about 820               6                 1,500
=========  ======================  ================  ==========

The slice estimate counts 2,048 slot-state flops, 768 for E, timers and ahead
records, 512 read capture flops and about 570 of pipeline, report and collar.
The release estimate counts 2,048 pending-count flops (256 counters of 8 bits).
The margins of the partitions are small, and the synthesized flop counts decide.

Floorplan
---------

Sizes
~~~~~

The partitions are sized for 53% starting utilization, counting standard
cells and SRAMs over the core. The standard-cell area is the slice's 3,100 um2
for 22,000 cells, or 0.141 um2 per cell, applied to the other levels.

=========  ==============  ===================  ==========  ==========  ================
Level      Cells           SRAM area            Cell area   Core at     First outline
                                                            53%
=========  ==============  ===================  ==========  ==========  ================
slice      22,000          8 x 280.9 = 2,247    3,100       10,090      126 x 80 um
                           um2                  um2         um2         (10,080 um2)
release    18,000          2 x 280.9 + 2 x      2,540       6,730       52 x 128 um
                           234.1 = 1,030 um2    um2         um2         (6,656 um2)
top        10,000          none                 1,410       2,660
                                                um2         um2
=========  ==============  ===================  ==========  ==========  ================

The 128x64 macro is 8.36 x 33.6 um and the 64x64 macro 8.36 x 28.0 um. The
release outline gives 53.6%. The top's cells are spread over strips, the spine
and the south-east region, whose sizes are set by wires and edges. These
outlines are replaced by the first synthesis.

Placement
~~~~~~~~~

Data flows from west to east. The slices form a 2 x 2 block in the west with
the top's spine between their rows. Slices 0 and 1 are in the north row in
orientation R0 and slices 2 and 3 in the south row mirrored (MX), so every
slice's ports face the spine. The release partition stands east of the slices
with its slice ports on its west edge and its egress and credit ports on its
east edge. The top's south-east region below it holds the register port, the
registers, the march controller and the reset logic, with their pins on the
south edge. Thin top strips at the west and east edges hold the input and
egress registers.

=====================  ===============  ===============
Region                 x (um)           y (um)
=====================  ===============  ===============
die                    0 to 368         0 to 184
west strip             2 to 12          2 to 182
slice 2 (MX)           12 to 138        2 to 82
slice 3 (MX)           150 to 276       2 to 82
spine                  12 to 288        82 to 102
slice 0 (R0)           12 to 138        102 to 182
slice 1 (R0)           150 to 276       102 to 182
release partition      288 to 340       28 to 156
south-east region      288 to 366       2 to 28
east strip             352 to 366       28 to 182
=====================  ===============  ===============

The channels between slice columns (x 138 to 150) and between the slices and
the release partition (x 276 to 288) are 12 um, the largest allowed. ``clk``
enters the south edge in the channel between slices 2 and 3. The release
partition is centred on the spine, so its west-edge ports lie within 64 um
above and below it.

In a slice the eight macros stand along the edge away from the spine, as four
mirrored pairs whose pin edges face a shared channel, where the collar
multiplexers and read capture flops are placed. Each macro is 8.36 um along the
edge and 33.6 um deep, so the four pairs with 6 um channels and the gaps
between them take about 115 of the 126 um, and 46 um of depth remain for the
slot state and the ports along the spine edge. Macros are R0 or MY only,
because their pins are on M4 on one side.

Spine
~~~~~

M7 is vertical, so the top's wires cross partitions only from north to
south, and all east-west traffic between the slices and the release partition
runs in the spine. Its east end carries the nets of all four slices.

=========================  ===============  =============
Nets per slice             Width            Four slices
=========================  ===============  =============
returns (``ret_*``)        85               340
run report                 48               192
grants                     5                20
arrival and loss events    11               44
loss token                 1                4
BIST fail flags            8                32
subtotal                                    632
BIST command, timeout,     about 33         33
reset, scan enable
(shared)
total                                       about 665
=========================  ===============  =============

The spine is top area, so it routes on the top's horizontal layers M2, M4
and M6. At ASAP7 pitches M4 gives 20.8 tracks per um (48 nm) and M6 15.6
(64 nm). M2 gives 25.9 (seven tracks in a 270 nm row), and half of it is
counted because followpins and the pins of the feed registers take the rest.
That is 49.4 tracks per um. Keeping the spine's nets to 80% of its tracks
needs 665 / (0.8 x 49.4) = 16.8 um, and the spine is made 20 um tall, which
gives 988 tracks and 67% use. The die is then 184 um tall (two slice rows of
80 um, the spine and 2 um at each edge) and, for the 2:1 outline, 368 um wide.
The check is a global route of the top with no overflow in the spine.

Layers and power
~~~~~~~~~~~~~~~~

The partitions route on M1 to M6 and have their supply pins on M6. The top
routes signals on M1 to M7 and its grid on M8 and M9, fed from bumps at a
40 um pitch for each rail. The static IR drop limit of 3% per rail is shared
as 2% for the top and 1% for each partition, because the two levels' drops add.
SRAM power is taken as 3 mW per 128x64 macro and 2 mW per 64x64 macro, 106 mW
for the 36 macros. These are estimates, as are all figures here that rest on
the SRAMs' typical-only models. Each SRAM wrapper gates the read and write
clocks with their enables, because the macro's Liberty charges 1.345 pJ on
every edge of each clock, which with free-running clocks would add about
5.7 mW per macro. SLVT cells are at most 32% of the cells.

Clocking
--------

``clk`` enters at the south edge in the channel between slices 2 and 3, and
the top's tree rises through that channel to the spine. The SRAM clock pins are
on the register tree behind the wrappers' clock gates. ``reg_clk`` clocks only
the register front end in the top. Insertion is budgeted as windows at the slow
corner with derates.

============================  ====================  ===============
Tree                          From, to              Window
============================  ====================  ===============
partition tree                partition clock pin   250 +- 20 ps
                              to its flops and
                              SRAM clock pins
top tree                      die port (with its    210 +- 15 ps
                              driver) to the five
                              partition clock pins
top's own flops               die port to flop      460 +- 30 ps
============================  ====================  ===============

A partition's flops see 210 + 250 = 460 ps with a spread of 15 + 20 = 35 ps,
so every flop of the unit lies between 425 and 495 ps. The insertion stays
100 ps under the limit of 595 ps, and the skew between any two flops is at most
70 ps against the limit of 100 ps. Both are measured flat at the slow and fast
corners. The top's own flops are balanced to the partitions' flops, and each
partition's timing views carry its internal latency, so the top's tree builder
balances to it. Uncertainty is 28 ps for setup and 10 ps for hold.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

A crossing between partitions runs from a flop in one partition through its
output pin, the top's wires and the other partition's input pin to a flop,
within one cycle. At the slow corner the cycle less the setup uncertainty
leaves 913 ps, and the worst skew between the two flops takes 70 ps. Each
partition keeps 200 ps for itself at each end (clock to output of about 90 ps
and its pin path at the launching end, the pin path and setup at the capturing
end). The longest top wire, from slice 0 along the spine to the release
partition, is about 300 um, and at an assumed 1 ps per um for a buffered wire
it takes 300 ps. That leaves 913 - 70 - 200 - 300 - 200 = 143 ps of margin.

Each partition's constraints therefore set, against the mean clock arrival at
its own flops, an input and output delay of 941 - 28 - 200 = 713 ps for setup
and 0 ps for hold, on every functional port. The same figures hold for the
release partition's egress and credit ports, whose top wires to the east strip
are short.

Die ports and the neighbours' clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die budgets (376 ps on the completion port, 470 ps on egress and credit)
count from the mean clock arrival at the unit's own registers. The engine
cluster and the traffic manager are balanced to 595 ps, 135 ps later than the
top's flops at 460 ps, so every core-clock port is also timed for setup and
hold at both corners against an external clock at the neighbours' latency, by
the project's own check. At the fast corner the neighbours' trees scale with
the unit's own, so the external latency there is 595 ps times the ratio of the
unit's fast and slow insertion. The figures below assume a clock to output of
90 ps at the slow corner and 40 ps at the fast one, a setup time of 30 ps, 20 ps
(10 ps) between pin and register, 5% derates, and a fast-to-slow ratio of
0.55. They are estimates until the layout is timed.

Completion setup, slow corner. The data reach the pin at 595 + 376 = 971 ps
and the input register in 20 ps more. The register's earliest clock is
(460 - 30) x 0.95 = 408.5 ps, so the data must arrive by 408.5 + 941 - 28 - 30 =
1,291.5 ps. The slack is 300 ps, against 436 ps when the external clock is
taken at 460 ps. The input path keeps its margin.

Egress hold, slow corner. The earliest launch is 408.5 ps, and the data
change at the pin at 408.5 + 0.95 x (90 + 20) = 513 ps. The traffic manager
holds them until 595 + 10 = 605 ps, so the slack is -92 ps, against +43 ps with
the external clock at 460 ps. At the fast corner the launch is
(253 - 16.5) x 0.95 = 225 ps and the change 272 ps, against 0.55 x 595 + 10 =
337 ps, a slack of -65 ps. ``cmp_ready`` has the same hold figures.

The top's port registers cannot be moved later to meet the neighbours.
Moving them 135 ps later would put them 170 ps from the earliest partition
flop, outside the 100 ps skew limit, and the 30 ps that the limit leaves is
not enough. A hold delay of about 140 ps at the slow corner (77 ps at the fast
one) is therefore added behind each of the 130 core-clock outputs
(``egr_valid``, ``egr_data`` and ``cmp_ready``), which brings the hold slack to
about +41 ps at the slow corner and +8 ps at the fast one. Their setup stays
positive. The latest launch is (460 + 30) x 1.05 = 514.5 ps and the data reach
the pin at 514.5 + 1.05 x (90 + 20 + 140) = 777 ps, against
595 + 941 - 470 - 28 = 1,038 ps for egress (slack 261 ps) and 903 ps with the
external clock at 460 ps (slack 126 ps). The inputs need nothing. The credit
input has a setup slack of about 205 ps at the neighbours' latency, and the
input holds gain 135 ps from it.

Verification
------------

A SystemVerilog reference model and a self-checking top-level testbench are
written from this specification and the interface specification by engineers
other than the RTL's authors. The testbench checks every egress word and every
counter against the model in at most twelve runs. The workload run offers a
completion every cycle over all 64 domains with bounded reordering and reports
``completions_per_kcycle`` and ``descriptors_per_kcycle`` over at least 4,000
steady-state cycles, against a target of 1,000 each. The latency run reports
``head_latency_cycles`` (bound 20) and the memory-test run ``march_cycles``
(bound 12,000). The partitions are tested where they stand, by the top-level
testbench. The ordering rules and the grant loop are model-checked in Murphi
before their RTL is written.
