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
13        output queue (bypass)
14        release egress register
15        top egress output register
========  ================================================

The head latency is therefore 15 cycles against the bound of 20, and the
latency run of the testbench measures 15 (``head_latency_cycles``). Nothing
that counts events sits in this chain, so losses and register reads cannot
lengthen it.

Domains and rings
-----------------

Domain ``d`` belongs to slice ``d % 4`` with local number ``l = d / 4``, so
the global number is ``4l + s``. With ``DOMAINS_PER_SLICE`` = D, local numbers
of D or more are unowned. Their arrivals are dropped and counted as late, and
their run reports are 0. D may lie between 12 and 16. It is never raised
above 16, because four slices of more than 16 domains need more than the 64
domain numbers and more than the 1,024 words of eight macros. Trial synthesis
of the slice (run ``domains_per_slice``) gave 23,437 cells at D = 16, 22,363
at 15 and 20,841 at 14, against the estimate of 22,000, so D is 15. Local domain 15 of every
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
                    staging room, loss token
``rob_staging``     return merge, 128-entry staging buffer in two macros,
                    4-entry output queue in flops, bypass when empty
``rob_credit``      credit counter and egress register
``rob_counters``    per-domain counters in the two 64x64 macros, register reads
==================  ==========================================================

The arbiter grants at most once per cycle. It keeps a domain for up to
``BURST`` consecutive grants while the domain has descriptors available, then
moves to the next domain in round-robin order. In cycle c it decides the
grant presented in cycle c + 1 from the report in its input register, which
reflects the grants presented up to cycle c - 4. A domain is available while
that report exceeds its grants presented in cycles c - 3 to c, which the
arbiter counts per domain. The grant loop model shows that the window must be
exactly these four cycles, because a window of three over-grants a domain with
four filled slots.

A grant is first seen by the decision 4 cycles after it is presented, so 5
grants of one domain can stand against one report. The report must therefore
saturate at no less than 5 for a lone domain with a long run to be granted in
every cycle. With R = 4 such a domain gets 4 grants in 5 cycles, and the
design's R = 7 leaves 2 in hand. A low R never over-grants, because the
saturation only lowers the report.

Grants are issued only while fewer than 128 grants are outstanding, counting
each grant from its decision until its word is sent on egress. The count
includes the grants not yet written into the staging buffer (up to 6,
presented in cycles c - 5 to c). The model shows that a check on the occupied
entries alone overflows the buffer by up to those 6 grants when credits stop.
Words in the output queue are counted too, so the check leaves up to 4 entries
unused. Credits gate only the egress register, so the staging buffer absorbs a
credit pause.

Returns of the four slices never meet, because the arbiter grants once per
cycle and every slice returns exactly 4 cycles after its grant. A return goes
straight into the output queue when the macros hold nothing and no read is on
its way out of them, and otherwise into the staging macros. The low macro
holds the descriptor and the high one the global domain and sequence number.
The macros are read into the queue while it has room, and the egress register
takes the head of the queue while a credit is held.

While more than 109 grants are outstanding, so that fewer than 19 entries are
free, the partition raises ``cmp_hold`` and the top lowers ``cmp_ready``. The
19 entries cover the 14 stages from the completion port to the staging write,
3 cycles for the hold to reach ``cmp_ready`` and 2 entries of margin. In the
credits run ``cmp_ready`` fell 119 cycles into a credit pause with one domain
at full rate.

The credit counter is reset to ``EGRESS_CREDITS`` (C), which must equal the
traffic manager's buffer depth. The interface specification gives C for each
release (Egress port). The counter rises by one in each cycle in which the
credit returns and falls by one for each word sent. The credit loop, from the
launch of a word to the launch of the word that uses its returned credit,
passes the top credit register, the release credit register, the counter, the
release egress register and the top egress register. It is 6 cycles when the
traffic manager returns the credit in the cycle after it samples the word.
Full rate needs a loop of at most C cycles, so the traffic manager may return
each credit up to C - 6 cycles later than that, within C - 5 cycles of
sampling the word. The credits run keeps one word per cycle with every credit
4 cycles late.

Counters
~~~~~~~~

Counter word ``d`` of the first macro holds ``{timeouts, releases}`` of
domain ``d`` and word ``d`` of the second ``{lates, skips}``, each half 32
bits and wrapping. A release is counted when the word leaves the release
partition's egress register, one cycle before it appears on ``egr_valid``.

Every increment first enters a pending count in flops, one per counter and
``PENDING_WIDTH`` (8) bits wide. In each cycle one operation takes the slot of
each macro, in this order of priority: the clear after reset, a register read,
a loss (first macro only), an urgent write-back, the cycle's release (first
macro) or arrival event (second macro), and otherwise a write-back of a word
with pending counts, chosen round robin. The operation reads its word, adds
all of that word's pending counts, which it takes one cycle after the slot,
and writes the word back. Operations on one word forward their results to
each other, because the macro's read data come a cycle after the read and the
write follows three cycles later. A register read returns the updated word,
so it includes every pending count. After reset the 64 words are cleared in
64 cycles, during which ``cmp_hold`` is high and counter reads wait.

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
and a loss) and the second for one plus a read. A pending count grows only
while its word gets no slot. In ordinary traffic a slot comes within a few
cycles, since every loss of a domain also writes its release count and every
release writes its timeout count.

Under adversarial timing the worst case is unbounded. Sustained losses near
one per cycle from 63 domains leave about one cycle in 64 without a loss, and
a domain that streams descriptors in exactly the cycles taken by losses, while
another domain's words take the free cycles, has its release count displaced
at every release and never written. The same holds on the second macro for a
domain whose events always meet a register read while other events fill every
other slot. No width is enough without a rule that forces the write-back.

The design bounds it with a threshold. A pending count that reaches
2^(PENDING_WIDTH - 1) = 128 makes its macro urgent from the next cycle. While
the first macro is urgent, the release partition gives no loss token, and on
either macro the round-robin write-back takes the slot ahead of the cycle's
release or arrival event, whose increment waits in its own pending count. The
urgent word is reached within 64 write-backs. The losses whose token was
already given (at most 4) and the register reads in that time (at most 5) take
slots as well, and the urgent flag's register and the stage before the take
add 2 cycles. A counter gains at most one per cycle, so no pending count
exceeds 128 + 2 + 64 + 4 + 5 = 203, below the limit of 255. The assertion
``pending_room`` in each counter pipeline guards it.

The rule costs nothing in ordinary traffic. A probe on the pending counts
during the bench runs ``workload``, ``latency``, ``drops``, ``losses``,
``late``, ``credits`` and ``polling`` saw at most 2 (in ``polling``, with counter reads during
the sustained workload). The release partition's own bench takes a count
through the threshold on each macro. In ``urgent_releases`` every release of
one domain meets a loss, the count reaches 129, the loss token is withheld
3 cycles after the count reaches 128 and returns as the word is written back.
In ``urgent_skips`` every skip of one domain meets a counter read, and the
count reaches 128 and is written back 6 cycles later without a pause of the
token.

The derivation holds only while the round-robin search can reach the word.
In release 1.0 the search leaves out the word that it holds, and a search that
finds no pending word holds word 0 with its valid flag low (the encoder of an
empty vector gives 0). Word 0 is then left out of every later search, so when
it alone holds pending counts it is never written back, neither in an idle
slot nor by the urgent rule. Its count grows at every
increment that a counter read displaces, up to one in 16 cycles, and wraps
after 255, so 256 events are lost. On the first macro the urgent flag also
stays high, and the loss token is withheld until another word of that macro
is updated or the word is read, as the RTL reads (not simulated). The release partition's run
``starved_skips`` shows the fault, and the proof of ``pending_room`` replays
it at the real size (see Verification). Release 1.1 mends it (see Release 1.1
ECO): a search that finds no other word sets the valid flag when word 0 is
pending, so word 0 becomes the live candidate. The assertion
``held_word_zero`` states that the held word is 0 whenever the valid flag is
low, which the fix relies on.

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
``ICGx1_ASAP7_75t_R``) and ``rob_sync`` (two flops).

The ingress has no skid buffer. ``cmp_ready`` comes from a flop, so it falls
one cycle after its cause, and a completion offered at the edge where it falls
is still transferred. No stage behind the input register can stall, because
the slices never stall their feed, so that completion always flows on. Each
cause of a fall allows for it. The hold leaves 19 staging entries, a core
reset discards whatever is in flight, and a march stops traffic until the next
core reset. ``cmp_ready`` therefore depends only on the core reset,
``cmp_hold`` and the march. The top also drives the loss-timer freeze
(``arr_paused``, see Special cases, Lost completions).

The register port crosses into ``clk`` by a four-phase handshake. The front
end raises a request level with the address and data held, the ``clk`` half
sees it through a synchronizer, performs the access and raises an acknowledge
level with the read data held, and the front end sees that through its own
synchronizer, pulses ``reg_ack`` and drops the request. The ``clk`` half drops
the acknowledge when it sees the request low. From the edge after the one that
pulses ``reg_ack``, the front end takes a new request and holds it until it
has seen the acknowledge low, and after either reset it likewise ignores an
acknowledge until it has seen it low. The handshake is not reset by ``rst_n``,
so an access that the ``clk`` half performs in the cycles before the core
reset reaches the register block keeps its effect, and its acknowledge crosses
back at its usual time. The tracker of a counter read passed to the release
partition belongs to the core and is reset by ``rst_n``, because its partner
is, and a read that it drops is made again after the clear. ``TIMEOUT``,
``BURST`` and the march results are reset by ``reg_rst_n`` only, so they
survive the core reset that must follow a march.

``reg_rst_n`` is synchronized into ``reg_clk`` for the front end, and the
output of that synchronizer is synchronized again into ``clk`` for the ``clk``
half and the registers on its side. The pin is not taken into ``clk``
directly, because it carries the register port's 2.25 ns budget, and a path
from it into the core clock could never meet the crossing bound of 941 ps (it
missed by 1,366 ps in run ``top_first_placement``). ``test_mode`` is applied
at the inputs of the reset distribution registers and to the front end's
reset, so in ``shift`` every internal reset is held inactive and scan capture
never resets the logic behind it. The synchronizers themselves still follow
the pins.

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

A grant never finds a skipped slot at the head of its domain, although the
slice would handle one. The arbiter grants only against filled slots that a
report counted, and a report counts a slot only while every slot from the head
to it is filled or skipped. While a grant is on its way the head is therefore
never empty, so no drop notice can make it skipped. A counted slot lies within
8 slots of the head that its report saw, so the pop of the filled slot before
it passes the skipped slots up to it and stops there. A head becomes skipped
only with no counted slot behind it: by a drop notice for an empty head (also
one that lands as a pop frees the slot), by a pop or retirement that stops at
its limit of 8 slots, or by a loss. The slice retires that head in the next
cycle, and a report that counts the slots behind it reaches the state update
no earlier than 4 cycles later. A grant's pop offset is therefore always 0,
and no port sequence exercises a grant on a skipped head.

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
``cmp_ready``. The hold reaches the timers through four registers
(``held_off`` and ``in_paused`` in ``rob_ingress``, the feed register's
``arr_paused`` and ``paused`` in ``rob_slot_state``), and ``in_paused`` stays
high 8 cycles longer than ``held_off``. A timer therefore still counts at
the 3 edges after the edge that lowers ``cmp_ready`` and stops from the 4th
edge after it up to and including the 11th edge after the edge that raises
``cmp_ready``. The state update lags the port by 4 cycles, so the freeze is in
step with the completions. It starts at the state update of the last
completion transferred before ``cmp_ready`` falls, and a completion that was
held back and is offered again as ``cmp_ready`` rises meets its timer no
further on than it would have with ``cmp_ready`` high.

Credit pauses
~~~~~~~~~~~~~

If credits gated the grants, the staging buffer would hold only the ten or so
descriptors in flight, and a 150-cycle pause with one domain at full rate
would freeze E and drop about 86 completions as late. Grants are gated by
staging room instead, so a pause up to the staging depth loses nothing. A
longer pause fills the staging buffer at about 128 cycles, and ``cmp_hold``
then stops the engines before any in-order completion is dropped. In the
credits run a pause of 10,000 cycles ended with no late arrival and no
timeout.

This bound holds for in-order traffic only. The hold counts grants, and a
completion that waits behind a gap in its ring is not granted, so reordered
traffic can go on filling rings during a pause without raising ``cmp_hold``,
and an arrival beyond a ring's window is then dropped as late, as it would be
outside a pause.

The hold does not end when the credits return. Each word sent then makes
room for another grant from the rings, so the grants outstanding stay above
109 until the descriptors ready in the rings have been granted. With
in-order traffic the rings hold few of them and ``cmp_ready`` rises soon
after the return, but a backlog of reordered completions in many domains
keeps it low until that backlog has gone. The engines are held in that time,
because completions taken while it drains could overrun the window of an
in-order domain that the round robin serves rarely.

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
third. The ``clk`` half takes its reset from the front end's synchronizer
through a second synchronizer and a distribution register, so it enters and
leaves the reset 3 core cycles after the front end does, and the cleared
request reaches it through its own synchronizer within 2 core cycles. Four
``reg_clk`` cycles (20 ns) cover the three edges with one to spare and hold
both halves in reset together, so the minimum length of ``reg_rst_n`` is 4
``reg_clk`` cycles, with ``clk`` running. A counter read already in the
release partition outlives the register reset and is discarded by the core's
tracker. After the rise the front end first takes a request at the 3rd
``reg_clk`` edge, or at the 4th when the synchronizer's first flop goes
metastable. The ``clk`` half, 3 core cycles behind it, is then out of reset
before such a request can reach it.

Memory test
~~~~~~~~~~~

March C- performs 10 operations on every address: up (w0), up (r0, w1), up
(r1, w0), down (r0, w1), down (r1, w0) and up (r0) are 1 + 2 + 2 + 2 + 2 + 1.
Over 128 addresses that is 1,280 operations, one per cycle, because a read and
a write of one word must not meet at one edge. A read's result passes the
partition's command register, the collar register, the macro, the read capture
flop, the compare, the sticky fail flag and the fail output register, about 7
cycles, before the controller may declare the march done. Allowing the
controller a few cycles at each of the six element turns, the march was
planned at 1,300 to 1,600 cycles. The bist run measures 1,290
(``march_cycles``) against the bound of 12,000.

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
up, with a few chains in hand. The counts in the package come from the first
synthesis (run ``first_synthesis``), and the chain lengths below are those
stitched at placement with D = 15.

=========  ======  ======  ===========================================
Level      Flops   Chains  Flops per chain
=========  ======  ======  ===========================================
slice      3,854   18      214 to 215
release    4,529   20      226 to 227
top        823     6       148 to 151, one chain of 74 on ``reg_clk``
=========  ======  ======  ===========================================

Release 1.1's ECO adds one flop to a release chain (226 to 227) and one to a
top chain (150 to 151), as the test manual gives.

The unit has 98 chains. Most of the flops are the 2,048 slot-state flops of
a slice and the 2,048 pending-count flops of the release partition (256
counters of 8 bits).

Floorplan
---------

Sizes
~~~~~

The partitions are sized for 53% starting utilization, counting standard
cells and SRAMs over the core after the scan swap. The first outlines came
from the estimate of 22,000 cells per slice and were replaced by those below
after the first synthesis. The 128x64 macro is 8.36 x 33.6 um and the 64x64
macro 8.36 x 28.0 um.

=========  ==================  ===================  =====================================
Level      Outline (um)        Core (um)            Basis
=========  ==================  ===================  =====================================
slice      133.056 x 84.51     130.896 x 82.35      four macro pairs, each two macros
                                                    and a 16 um pin channel (2,424
                                                    sites), 305 rows for 53%
release    61.992 x 136.89     59.832 x 134.73      the width that the slices, channels
                                                    and strips leave (1,108 sites),
                                                    499 rows for 53%
top        387.18 x 193.59     382.86 x 189.27      two slice rows and the spine (701
                                                    rows), 2:1
=========  ==================  ===================  =====================================

After routing, the slice stands at 54% and the release partition at 57%
(run ``partition_routing``). The release partition is above the starting
target because its width is set by the top and its height by the slice rows.
These outlines are final since the RTL freeze.

Placement
~~~~~~~~~

Data flows from west to east. The slices form a 2 x 2 block in the west with
the top's spine between their rows. Slices 0 and 1 are in the north row in
orientation R0 and slices 2 and 3 in the south row mirrored (MX), so every
slice's ports face the spine. The release partition stands east of the slices,
flush with the north edge of the core, with its slice ports on its west edge
and its egress and credit ports on its east edge. The top's south-east region
below it holds the register port, the registers, the march controller and the
reset logic, with their pins on the south edge. Strips of the top at the west
and east edges hold the input and egress registers. The regions below are
those of the routed top.

=====================  ==================  ==================
Region                 x (um)              y (um)
=====================  ==================  ==================
die                    0 to 387.18         0 to 193.59
west strip             2.16 to 17.57       2.16 to 191.43
slice 2 (MX)           17.57 to 150.62     2.16 to 86.67
slice 3 (MX)           162.62 to 295.68    2.16 to 86.67
spine                  17.57 to 307.68     86.67 to 106.92
slice 0 (R0)           17.57 to 150.62     106.92 to 191.43
slice 1 (R0)           162.62 to 295.68    106.92 to 191.43
release partition      307.68 to 369.67    54.53 to 191.42
south-east region      307.68 to 385.02    2.16 to 54.53
east strip             369.67 to 385.02    54.53 to 191.43
=====================  ==================  ==================

The channels between slice columns and between the slices and the release
partition are 12 um, the largest allowed. With 8 um channels the top's global
route failed with 1,279 nets across 932 tracks east of the slices, and at
12 um it closed (run ``top_routing``). ``clk`` enters the south edge at
x = 156.2 um, in the channel between slices 2 and 3. The registers that face a
die pin or a partition pin (608 of them) are placed beside that pin before
global placement.

In a slice the eight macros stand along the edge away from the spine, as four
mirrored pairs whose pin edges face a shared 16 um channel, where the collar
multiplexers and read capture flops are placed. Neighbouring pairs abut, and
each macro is moved by less than one M5 pitch so that its pins lie between two
M5 tracks, which removed the router's violations at the macro pins. The macros
take 33.6 of the 82.35 um of core depth, and the rest holds the slot state and
the ports along the spine edge. Macros are R0 or MY only, because their pins
are on M4 on one side.

Spare cells
~~~~~~~~~~~

From release 1.3 every grade level carries groups of spare cells in its base
layers, so that a fix of a few gates can be made in metal only. A group is
twelve RVT cells abutting in one row, named ``spare_gNNN_ROLE``:

======  ========================  =====================================
Role    Cell                      Use
======  ========================  =====================================
nand2   ``NAND2x1_ASAP7_75t_R``   inverting gate of two inputs
nor2    ``NOR2x1_ASAP7_75t_R``    inverting gate of two inputs
and2    ``AND2x2_ASAP7_75t_R``    non-inverting gate of two inputs
or2     ``OR2x2_ASAP7_75t_R``     non-inverting gate of two inputs
aoi21   ``AOI21x1_ASAP7_75t_R``   and-or-invert
oai21   ``OAI21x1_ASAP7_75t_R``   or-and-invert
xor2    ``XOR2x1_ASAP7_75t_R``    exclusive-or
inv     ``INVx1_ASAP7_75t_R``     inverter
buf     ``BUFx2_ASAP7_75t_R``     buffer, or a hold delay
dff     ``DFFHQNx1_ASAP7_75t_R``  flop without scan
tiehi   ``TIEHIx1_ASAP7_75t_R``   constant one for a fix
tielo   ``TIELOx1_ASAP7_75t_R``   the group's tie
======  ========================  =====================================

Every input of the group, the flop's clock and data included, is on the net
``spare_gNNN_lo`` from the group's TIELO. The TIEHI's output and every other
output are left open. The spare flop is a plain flop, so it is on no scan
chain, and with its clock tied low it is in no clock tree. A fix that uses it
moves its clock pin to a leaf net of the tree and its data pin to the new
logic. No spare is SLVT.

A fix that takes a cell from a group at 30 um adds up to 60 um of wire, out
and back. With the flow's signal-wire figures (0.173 fF and 32 ohm per um)
that is 10.4 fF and 1.9 kohm. At the slow corner a ``BUFx2`` with a 20 ps
input slew takes 29.9 ps into 1.44 fF and 63.5 ps into 11.52 fF, and the
wire's own delay is about 10 ps, so the detour costs about 40 ps, 4.5% of
the 888 ps cycle. A second group at 50 um costs about 80 ps. The reach is
therefore 30 um to one complete group and 50 um to a second, from every
standard-cell site of every level, the slice's pin channels and the top's
strips, spine and south-east region included.

On a checkerboard of pitch a (groups at every other point of a square grid
of side a), no point lies farther than a from the nearest group, measured
Manhattan, nor farther than 2a from the second, so the two reaches allow
a = 25 um. The flow plans the groups on a checkerboard of 22 um, which
leaves room to move each group to the nearest free row segment, and then adds
a group at the free place nearest to each site that still lies beyond 28 um
of one group or 48 um of a second. The count follows from that: one group
for every 968 um2 of open rows, and more along the edges and in the narrow
strips, which is why the top's share of spares is largest. A group's place is
the centre of its cells, and a site's is its centre.

Spares are placed by a stage of their own (``spares-LEVEL``) after global
placement, fixed (``FIXED`` in the DEF) and marked dont-touch, with their tie
nets, so that repair, buffering, the tree builder and legalization leave
them. ``make check-spares`` reads the spare stage's own DEF and the placed and
final DEF of each level, and fails where a group is incomplete or missing, a
site lies beyond either reach, a spare input is off its group's tie net, a
spare output is connected, a spare is on a scan chain or a functional net, or
a spare differs from the spare stage's place or cell. The project's checks
that count flops (scan chains, the flat clock arrivals, the constraints'
unclocked registers) leave out the spares by their name and state how many.
Spares are not function and are never counted toward the mission's cell
estimate.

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
needs 665 / (0.8 x 49.4) = 16.8 um, and the spine is made 75 rows (20.25 um)
tall, which gives 1,000 tracks and 67% use. The die is then 193.59 um tall
(two slice rows of 84.51 um, the spine and 2.16 um at each edge) and, for the
2:1 outline, 387.18 um wide. The routed top's global route ended with 38 gcell
edges over the derated capacity, each with free tracks, and detailed routing
with no violation (run ``top_routing``).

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
5.7 mW per macro. SLVT cells are at most 32% of the cells, and the routed
levels hold 17.3% (slice), 1.2% (release) and 12.8% (top's own cells), 14.0%
of the unit's 139,409 cells.

Sign-off's drop analysis with the bump sources and the workload's activity
reads 0.45% on VDD and 0.43% on VSS in a slice, 0.84% and 0.78% in the
release partition, and 1.77% and 1.94% at the top with every partition's
power, 160.6 mW for the unit (run ``closing_signoff``). The worst partition's
drop added to the top's worst gives 2.61% on VDD and 2.72% on VSS, under the
3% per rail, although the top's worst points lie over slices 2 and 3. These are estimates, since they include the SRAM power.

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
70 ps against the limit of 100 ps. Both are to be measured flat at the slow and
fast corners. The top's own flops are balanced to the partitions' flops, and
each partition's timing views carry its internal latency, so the top's tree
builder balances to it. Uncertainty is 28 ps for setup and 10 ps for hold.

Each partition's tree is padded at its root until the mean arrival at its
flops reaches 250 ps, and the top's tree is built with no skew target so that
timing repair leaves its balance alone. The routed levels give the figures
below, at the slow corner with derates, as the mid-point of each pin's early
and late arrival on extracted parasitics. The register file figures rest on
the macros' typical-only models and are estimates.

=================================  ==============  ====================  ======================
Pins                               Window (ps)     Measured (ps)         Run
=================================  ==============  ====================  ======================
slice flops                        250 +- 20       252.1 to 262.0        ``partition_routing``
slice register file pins           250 +- 20       259.6 to 266.7        ``partition_routing``
release flops                      250 +- 20       244.6 to 255.2        ``partition_routing``
release register file pins         250 +- 20       246.8 to 250.1        ``partition_routing``
partition clock pins (top tree)    210 +- 15       207.8 to 214.0        ``top_routing``
top's own flops                    460 +- 30       453.9 to 481.0        ``top_routing``
=================================  ==============  ====================  ======================

Timed flat across the levels on extracted wires (run ``flat_timing``), the
latest arrival at any flop or register file pin is 521.2 ps at the slow
corner, 73.8 ps under the limit, and 283.0 ps at the fast one. The skew of
``clk`` over every sink is 38.4 ps (slow) and 21.2 ps (fast), and both ends
lie among the top's own flops. Setup and hold are met flat in every mode at
both corners.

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
are short. Against these budgets the routed slice keeps a setup slack of
11.5 ps and the release partition 1.3 ps at the slow corner, and the routed
top 125.3 ps. The partitions' figures include paths through the macros and
are estimates.

Die ports and the neighbours' clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die budgets (376 ps on the completion port, 470 ps on egress and credit)
count from the mean clock arrival at the unit's own registers. The engine
cluster and the traffic manager are balanced to 595 ps, later than the top's
flops, so every core-clock port is also timed for setup and hold at both
corners against a clock at the neighbours' latency, by the project's own
check ``flow/check_neighbour_timing.tcl``. At the fast corner the neighbours'
latency is 595 ps scaled by the fast-to-slow insertion ratio of the top's
flops, taken at whichever end of its range is worse for the check.

The check was run on clock-tree databases of the top with the partitions'
placed views and estimated wires (run ``neighbour_timing``). The figures below
are from layout B, whose flops have a mean insertion of 519.6 ps (slow) and
297.6 ps (fast). The rows marked planned move the whole core clock so that the
top's flops sit at 460 ps (253 ps at the fast corner). Worst slack in ps:

=========================  ======  ==========  ======  ======  =========
Layout                     Corner  Completion  Egress  Egress  cmp_ready
                                   setup       setup   hold    hold
=========================  ======  ==========  ======  ======  =========
B                          slow    173.7       188.7   33.9    106.9
B                          fast    335.9       301.5   -2.6    30.8
B with hold delay          slow    173.7       188.7   81.3    106.9
B with hold delay          fast    335.9       301.5   20.0    30.8
B, planned                 slow    114.1       248.3   -25.7   47.3
B, planned                 fast    303.1       331.7   -35.5   -2.1
=========================  ======  ==========  ======  ======  =========

The inputs keep their margin, and the credit input's hold slack is at least
75 ps. The egress word changes too early for the traffic manager, by 2.6 ps at
the fast corner on layout B and by 26 to 36 ps with the top's flops at the
planned 460 ps. The top's port registers cannot be moved later to meet the
neighbours, because the skew limit of 100 ps to the partitions' flops leaves
too little room. Hold delay is therefore added behind the core-clock outputs
after the tree. ``flow/neighbour_hold.tcl`` measures the top's insertion at
each corner, and puts one ``BUFx2_ASAP7_75t_R`` at a time in front of every
output whose hold slack against the neighbours is below 20 ps, unless its setup
slack against its budget would fall under 60 ps. The stages are marked so that
later repair keeps them. Sized at one corner alone, the delay left the other
short, so it is sized at both. On layout B it added 29 cells on 21 outputs in
three rounds and brought the worst egress hold to 81.3 ps (slow) and 20.0 ps
(fast), with the egress setup slack against the budget unchanged at 108.2 ps.

The top's flow calls the script in its clock-tree hook, after the root delay
and before timing repair, and again in its routing hook on the extracted
wires (run ``constant_ports_and_hold``). With the top's flops near the planned
centre it puts 609 delay cells on the core-clock outputs. The routed top then
meets the neighbours' clock at both corners, with a worst egress hold of
20.6 ps (fast) and a worst egress setup of 187.5 ps (slow) (run
``flat_timing``). Only the functional mode is checked, and the neighbours'
own skew is not modelled.

Verification
------------

A SystemVerilog reference model and a self-checking top-level testbench are
written from this specification and the interface specification by engineers
other than the RTL's authors. The testbench checks every egress word and every
counter against the model in twelve runs: ``workload``, ``latency``,
``drops``, ``losses``, ``late``, ``credits``, ``polling``, ``bist``, two
``bist_fault`` runs with a stuck bit in a slice macro and in a counter macro,
``resets`` and ``random_start``. The partitions are tested where they stand,
by the top-level testbench.

The release partition also has a testbench of its own, in which the testbench
plays the four slices, the traffic manager and the top's counter reads at the
partition's ports, so that it can choose the slot in which a loss or a
counter read meets a release or an event. Its runs ``urgent_releases``,
``urgent_skips`` and ``loss_reset`` take the counter pipelines through the
urgent write-back and through core resets just after a displaced loss. The
sign-off runs them with the top-level testbench for the release partition's
coverage and mutants. Its fourth run, ``starved_skips``, fails on release 1.0
(see Pending-count width) and is run by ``make check-write-back``. Release
1.1's sign-off runs it with the other three.

In release 1.1 the testbench's model judges every returned credit against the
16 that the unit can hold, two edges after it is sampled, and checks
``STATUS`` bit 2 on every read outside the windows in which the interface
specification leaves the order free. The ``credits`` run ends with the cases
of the change: excess credits in a quiet unit, an excess credit beside the
first launch of a stream, an early credit with 12 held, credits around core
resets and during a march, clearing writes against excess credits, and
``reg_rst_n`` at both phases of ``reg_clk``. The sign-off allows 12 runs, so
these cases extend an existing run instead of adding one. The design's
assertions are checked from the 8th cycle after power-up, once the first core
reset has reached every level, because a netlist's reset registers can pulse a
slice's reset in the first cycles and arm its checkers while the release
partition still grants from an arbitrary state.

The 1.125 GHz grade's copy adds the counter pipelines' own cases to the top
bench (``grade_1125/tests/counter_pipes.patch``). For the same reason they
are phases that follow ``polling`` in its run (``+test=polling
+counter_pipes``), and ``+test=counter_pipes`` runs them alone. They drive the unit only at its
ports. The bench first finds, from the register clock's edges, the core cycle
in which a counter read takes the macro's slot, and then places completions
so that reads meet chosen events. The phases make 128 skips of one domain
meet a read each, so that its count turns urgent, hold seven words pending
at once and let the round robin write them back, leave word 0 alone with a
pending count while other words keep the write-back busy (finding F1), let
the write-back of a word meet a second event to the same word, and let
losses fall due in all four slices within a few cycles, beside release
streams. Every counter of every domain is then read through the register
port and compared with the model. A last phase fills every slot of the
first macro with releases, parks three words with pending counts, makes a
fourth urgent with 128 aimed reads and keeps the parked words busy, so that
a search that loses sight of the urgent word lets its count wrap. The
register files' words are compared with the model whenever the unit is
quiet. The loss token admits one slice's losses per cycle, so losses of
several slices in one cycle cannot be driven at the top. The run takes
47,870 cycles (1.3 s on the RTL).

From release 1.3 a second test patch of the grade
(``grade_1125/tests/loss_priority.patch``) adds the phase ``loss_priority``
after those phases (``+test=polling +counter_pipes +loss_priority``, or
``+test=loss_priority`` alone). A release stream takes every free slot of
the first counter macro, one head is lost in each other domain of slices 2
and 3, and 128 heads of one domain of slice 3 are lost in a row. Five more
losses then fall due, and each must be declared within the token's bound of
4 cycles, so their heads, which arrive 12 cycles after the timeout, must be
counted late. A design in which slices 2 and 3 lose the macro slot to the
release stream keeps their timeouts pending, turns the first macro urgent
and withholds the token long enough to store those heads. The combined run
then takes 58,597 cycles (1.4 to 1.8 s on the RTL).

The bound on the pending counts is also checked by a proof of
``pending_room`` in both counter pipelines, on the counter unit with its
register files read as free data, under the partition's port rules only: one
arrival event per cycle, a loss only 3 cycles after its slice held the token,
and at most one counter read in 16 cycles. A separate proof shows that the
arbiter gives the token as those rules assume. The prover finds the failing
case of ``starved_skips`` at the real size (``make proof-pending``), so the
property is not proved for release 1.0.

For release 1.1 ``pending_room`` and ``held_word_zero`` are proved by
one-step induction at 8 words with 6-bit counts, together with invariants
that are proved with them (``formal/pending_invariants.sv``): the pending
counts against ``nonzero_q`` and the urgent flag, the counts during the clear
and a waiting read, and a potential that bounds each count above the
threshold by the search's distance to it, the losses still due and the wait
for the next read. A lemma that the next candidate is never further from a
pending word than the present one is proved at both sizes and assumed by the
induction. The potential gives 50 against the limit of 63 at that size, and
205 against 255 at the real size on paper. The induction at 64 words ended
undecided after 10 minutes, so the real size rests on the same invariants
without a machine proof. The replays of the 1.0 failing case pass, and the
same replay on a copy with the unfixed line must fail, which it does at step
4,102.

==========================  =========  ========  ============
Figure                      Run        Target    Measured
==========================  =========  ========  ============
``completions_per_kcycle``  workload   1,000     1,000
``descriptors_per_kcycle``  workload   1,000     1,000
``head_latency_cycles``     latency    20 max    15
``march_cycles``            bist       12,000    1,290
                                       max
==========================  =========  ========  ============

The workload run offers a completion every cycle over the 60 owned domains
with bounded reordering and measures over at least 4,000 steady-state cycles.
The ordering rules and the grant loop were model-checked in Murphi before
their RTL was written, and their findings are part of this specification (the
ahead record, the arbiter's window of four cycles, R of at least 5 and the
staging room check). The model-checking record gives the models, their sizes
and what they leave out.

RTL freeze
----------

The RTL is frozen at commit ``d1d6a6a``, after every level had been routed to
GDS and run through the whole sign-off. The outlines in the table of sizes
are final, and the partitions' port lists and the register map are fixed with
it. After the freeze an RTL change needs a reason from a sign-off or run
report, a review finding or a failing test, and its commit names that reason.
The testbench, the constraints and the layout scripts are not frozen.

Release 1.1 ECO
---------------

Release 1.1 changes the function of release 1.0.1 by an ECO on its routed
databases. The frozen RTL and scripts still build release 1.0.1, and the
change is a patch in ``eco/`` that the build applies to a copy of the
checkout (``tools/eco.mk``). The slices keep their function, and an ECO of
their own moves in metal the one scan enable that takes ``scan_en`` straight
from the pin onto the pin's tree, so that the pin meets buffers alone when
``scan_en`` is timed in ``shift`` (test manual, Scan). The release partition's
ECO makes the same move.

======================  ============================================================
Unit                    Change
======================  ============================================================
``rob_credit``          A credit that finds 16 held is discarded, and the new
                        register ``overrun`` pulses for one cycle
``rob_release``         New output port ``credit_overrun``, the ``overrun`` register
``rob_top``             ``credit_overrun`` wired to the register block
``rob_csr``             ``STATUS`` bit 2, the register ``overrun_flag``: set by
                        ``credit_overrun``, cleared by a write of 1 and by the
                        configuration reset, kept through core resets
``rob_counter_pipe``    Word 0 becomes the write-back candidate when it alone is
                        pending (finding F1), in both counter pipelines
======================  ============================================================

The edits are made on the routed databases by ``flow/eco_rob_release.tcl``
and ``flow/eco_rob_top.tcl``, which find every register and net that they
join by query. The release partition gains 12 cells: the compare of the
count with 16, the gate into the adder's credit input, the ``overrun`` scan
flop with its inverter and port buffer, and two gates in each counter
pipeline. ``credit_overrun`` stands on the south edge, on M5 and its track
grid like the neighbouring configuration pins, and the ``overrun`` flop sits
beside the counter block's acknowledge register, whose port is on the same
edge, so that the long wire is the flop's input with a whole cycle. The top
gains 16 cells: the decode of a ``STATUS`` access, the flag's scan flop with
its set, clear and reset gates, and a gate that ORs the flag into bit 2 of
the read data register. Six buffers between the ``scan_en`` pin and its tree
bring the top to 22 cells, so that ``scan_en`` meets hold in ``shift`` at the
scan enables that the pin reaches first (test manual, Scan). Each new flop is
a scan flop, joins the chain of its neighbour and takes that neighbour's clock
leaf and scan enable. Existing
cells are locked while the new ones are placed in free sites, and only the
nets that the edits join are routed again, apart from two neighbouring nets
of the top that the router moved (see the run record).

The ECO'd netlists are proved equal to the patched RTL by the sign-off
command's equivalence check and by the equivalence tool, with scan held off.
Each changed level is signed off in its own configuration
(``signoff/rob_release_eco.toml``, ``signoff/rob_top_eco.toml``) with the same
locked limits, a frozen table against the 1.0.1 layout (placement, pins and
their order, outline and clock tree, with the new pin and flop listed) and
goals for cells added and moved, nets rerouted, and setup and hold at most
5 ps below release 1.0.1's.


Release 1.3.1 metal-only ECO
----------------------------

Release 1.3.1 gives the egress link 12 credits in place of 16, since the
traffic manager holds 12 words per link, and makes ``ID`` read 0x524F4202.
Nothing else changes at the ports or registers. The base layers of release
1.3 are fixed, so the change is made in metal from release 1.3's spare cells
(Floorplan, Spare cells). The RTL patch (``eco_1_3_1/rtl.patch``) changes
``EGRESS_CREDITS`` and ``ID_VALUE`` in ``rob_pkg`` and nothing else, and the
test patch (``eco_1_3_1/tests.patch``) states 12 and 0x524F4202 in the bench
as the specification's figures, fails when the package differs from them, and
adds the phases of the change. The build applies both to a copy after release
1.1's two patches and the grade's test patches (``tools/metal.mk``). The slices
keep their function and gain only the scan enable move in the table below.

==================  ================================================================
Level               Edit
==================  ================================================================
``rob_credit``      The gate that gives credits == 16 (an AND of one literal of
                    each count bit, found by its truth table over the five count
                    registers) has its inputs of bits 4, 3 and 2 moved to the
                    other polarity of their bit, so that it gives credits == 12
                    and the credit taken and the discarded credit follow it; bit
                    3's true polarity comes from a spare inverter. The reset
                    value becomes 12: after the gate that merges the reset into
                    a count bit (checked to give release 1.3's value), a spare
                    AND2 with ``reset_n`` (bit 4) or OR2 with its complement
                    (bits 3 and 2) drives the register. 4 spares.
``rob_csr``         When a read of address 0 is performed, ``access_rdata`` bit 0
                    takes 0 and bit 1 takes 1. The condition is the AND of nets
                    that the design already has (address decodes and the
                    state's), found by their truth tables, and ``core_rst_n``,
                    from three spare gates and an inverter. Bit 0 gets a spare
                    AND2 before its register, fed from the logic ahead of the
                    two hold buffers that it replaces in the path; bit 1 gets a
                    spare OR2 on the shallowest input of the OR gate that forms
                    its read value. 7 spares.
``scan_en``         At the top, the buffers of the four spare groups nearest the
                    ``scan_en`` pin, each the nearest to the last, stand between
                    the pin and its tree, so that ``scan_en`` meets hold in
                    ``shift`` at the scan enables that the pin reaches first.
                    4 spares. In the slice and the release partition, the one
                    scan enable that takes ``scan_en`` straight from the pin
                    moves to the nearest net of the pin's tree that lies on no
                    narrow pin's path (below), so that the pin meets buffers
                    alone. No spare.
==================  ================================================================

The edits run on each level's final DEF in sessions of their own
(``flow/metal_eco.tcl``): first the credit and ``ID`` edits
(``flow/metal_rob_release.tcl``, ``flow/metal_rob_top.tcl``), then the scan
enable edits (``flow/metal_rob_slice_scan_enable.tcl``,
``flow/metal_rob_release_scan_enable.tcl``,
``flow/metal_rob_top_scan_enable.tcl``) on the DEF that the first session
left. They find every register by name and every net and spare by query, and
they connect only release 1.3's spare cells and nets: no cell is added,
removed, moved, resized or swapped, and the fill stays. In each session every
net that its edits do not join is made a special net, its wires copied as
special wires, so the router holds it, and only the joined nets are routed
again, two tracks clear of every clock wire (of the leaf nets from M4 up).
``scripts/metal_splice.py`` puts each session's routing into the DEF before it
and stops if any cell, pin, supply net or held net changed. The partition
pins, the die pins, the power grid and the clock tree stay as they are.

Before any edit the build compares the rebuilt release 1.3 with its declared
manifest (``make check-base-1.3``) and lists the partition pins that meet
their budgets by under 1 ps, the narrow pins, and the nets of the worst setup
and hold paths through each of them in every mode at both corners, with every
other net of the cells on those paths. The scan enable sessions may join none
of these nets, and keep their new wires two tracks clear of their wires on the
same layer and one track clear on the layers above and below, from M2 up,
except on M2 within 1 um of a cell that the session's nets reach. A session
stops if the router leaves a fault that is not against one of the session's
own blockages. Each ECO level is signed off in its own configuration
(``signoff/rob_slice_metal.toml``, ``signoff/rob_release_metal.toml``,
``signoff/rob_top_metal.toml``) with the grade's locked limits, a frozen table
against release 1.3's final DEF (base layers, pins, pin order, outline and
clock tree), and goals: no cell added, removed, moved or resized, no more nets
rerouted than the edits join, and setup and hold at most 5 ps below release
1.3's records. The slice, whose one edit is its scan enable move, is signed
off from the ECO's copy too, which compiles the changed package. The ECO'd
netlists are proved equal to the patched RTL by the sign-off command and by
the project's equivalence run with scan and test mode held off; the copy given
to the equivalence tool carries the reference's names for the three count
registers, whose reset value changed under their layout names. The partitions'
new timing views serve the top, and their LEFs equal release 1.3's but for the
order of their pin blocks. The GDS layers that differ between release 1.3's
and 1.3.1's merged unit are the masks to be made (``make
check-metal-layers``), and the check fails if any layer below the first
routing via (V1) differs.


Speed grade 1.125 GHz
---------------------

The 1.125 GHz grade is release 1.1's function built whole from synthesis at
a core period of 0.888 ns, so that the 1.125 GHz product (0.88889 ns) is
covered. The outline, the die pins, the bump grid, the 36 macros, the three
modes, scan, clock gating, the march and the collar rules are those of
release 1.1, and so is every mission figure other than the period. The
register clock stays at 5 ns and scan shift at 10 ns, with the same
uncertainty. The completion and egress budgets keep their share of the cycle
(355 and 444 ps), and the macro power estimates scale with the clock (3.18 mW
for a 128 x 64 macro, 2.12 mW for a 64 x 64 macro).

The grade is built in a copy of the checkout (``build/grade_1125/src``),
which takes both release 1.1 patches from ``eco/``, then the grade's own
RTL patches by name from ``grade_1125/patches`` and test patches from
``grade_1125/tests``, and the grade's settings file and
constraints from ``grade_1125/flow`` over ``flow/`` (``tools/grade.mk``).
Every flow script exists once, in ``flow/``, and reads what differs between
the builds (the neighbours' period and budgets, the top's M8 straps, the top's
pin script and the spares) from the build's settings file. The
grade needed no RTL change, so ``grade_1125/patches`` holds none, and
release 1.1's copy still takes exactly its two patches. Its levels are
signed off as ``rob_slice_1125``, ``rob_release_1125`` and ``rob_top_1125``.

Partition budgets
~~~~~~~~~~~~~~~~~

At 941 ps every partition port had one budget, 713 ps for setup and 0 ps for
hold against the mean clock arrival at the partition's registers. The top's
wires and launching flops put every real arrival well after that mean, so the
0 ps hold budget made the partition add hold buffers at its inputs, which the
setup side then paid for: the worst paths of both partitions were input port
paths behind two or three hold buffers.

The grade gives every partition pin a budget of its own, derived from the
top's measured arrivals at the grade's period. The routed levels are timed
flat in every mode at the slow and fast corners. For an input, the arrival at
the cells behind the pin, less the mean clock arrival at that partition's
registers, is the outside figure. For an output it is what the outside needs:
the period plus the mean arrival, less the setup uncertainty and the latest
required time at the pin's driver for the maximum, and the mean arrival plus
the hold uncertainty, less the earliest hold requirement, for the minimum.
In shift each maximum gains the difference between the shift and core
periods, so the inside of each path keeps its share. A pin that no core-clock
path crosses keeps 888 - 28 - 200 = 660 ps and 0 ps.

The partitions are laid out against the layout budgets, taken from the first
888 ps layout with 10 ps added to each maximum and taken from each minimum
(``rob_slice_layout_budgets.tcl`` and ``rob_release_layout_budgets.tcl``
beside the grade's constraints). The layout moves every arrival at the
boundary, and the final top put 2,920 pin rows outside these budgets: up to
241.7 ps beyond a maximum (``run_count`` into the release partition) and
91.1 ps before a minimum (``ret_desc``). The published budgets are therefore
the layout budgets, widened on every pin where the final top needs more to
its figure and 5 ps (251 slice pins and 727 release pins, ``make
derive-budgets-1125``). The constraints time every named mode against the
published budgets, so that the sign-off holds each partition to them, and
the layout's own merged mode against the layout budgets, so that the layout
is rebuilt as signed off. ``make check-pin-budgets`` times the routed top
flat and fails where a pin's outside figure lies beyond its published
budget, in every mode at both corners. The published budgets stand in
``rob_slice_budgets.tcl`` and ``rob_release_budgets.tcl``, and the limits'
port entries of each level in ``signoff/LEVEL_1125.budgets.toml``. The
integration notes give the ranges by port group.

A budget that follows this top's arrivals leaves each end of a path between
the partitions the slack that its own side has, so the two ends of such a
path can together take more than its slack. Budgets that split each path's
slack, two thirds outside and one third inside, avoid that, and were tried:
laid out against them, the slice's setup fell to +2.2 ps and the routes
between the partitions moved by up to 0.8 of their slack from one build to
the next, so each of three rounds left one or two pins outside. The split
also failed the partitions as laid out on hold at every corner, because one
minimum serves all three corners.

Clock tree and clock-path slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees, windows and insertion limit are those of release 1.1. The
constraints of every level also limit the slew on clock paths to 80 ps
(``set_max_transition -clock_path``). The clock buffers' inputs, the clock
gate's clock pin and the flops' clock pins all allow 320 ps in the slow
corner's Liberty, and their tables are characterized at 5, 10, 20, 40, 80,
160 and 320 ps. 80 ps is the largest table point within 10% of the period
(88.8 ps), so every clock pin is timed inside the dense part of its tables.
A scan flop's clock to output grows from 90.9 ps at a 40 ps clock slew to
101.5 ps at 80 ps and 116.5 ps at 160 ps, so the limit also bounds what a
slow edge costs a path. A ``BUFx16f`` drives about 73 fF and a ``BUFx12f``
about 58 fF within 80 ps.
The project's own check reads the slew at every pin of each clock tree
(buffers, clock gates, muxes and clock pins) of each level at the slow and
fast corners in every mode, and ``make signoff`` fails where one is over
(``make check-clock-slew``).

Supply grid
~~~~~~~~~~~

At 1.0625 GHz the top's drop reached 1.77% on VDD and 1.94% on VSS of its 2%
share, and scaled with the clock the VSS figure would pass 2%. The worst
points lay at the slices' supply pins midway between two bump columns of the
rail (VSS at x = 229 um over slices 1 and 3, VDD at x = 84 um over slices 0
and 2), so the drop was mostly the horizontal run on M8 from the nearest
column across the slice. Two VSS bump rows more or an eleventh column do not
fit the die (a fifth row would stand at y = 196.8 um and an eleventh column at
x = 411.96 um), so the bump grid stays as published. The grade's M8 carries a
2 um strap of each rail every 6 um instead of every 10 um, with the 1 um
spacing that the technology asks between wide straps, which raises each
rail's M8 share from 20% to 33% of the width and cuts the horizontal
resistance by 40%. The M9 straps, their vias and the feed points under the
bumps are those of release 1.1. A third M9 strap of each rail under every
bump was tried, and the grid generator did not build it (run record
``grade_1125``). The split of the drop between the levels is unchanged.

Sign-off's drop analysis with the bump sources and every partition's power at
the grade's clock reads 0.47% on VDD and 0.46% on VSS in a slice, 0.88% and
0.82% in the release partition, and 1.49% and 1.61% at the top, 167.0 mW for
the unit. The worst partition's drop added to the top's gives 2.37% and
2.43%, under the 3% per rail. These are estimates, since they include the
SRAM power.

Release 1.3
~~~~~~~~~~~

Release 1.3 is the grade with spare cells in the base layers of every level
(Floorplan, Spare cells). Its function, RTL, outlines, pins, macros and
limits are release 1.2's. The spares move the partitions' and the top's
cells, so the published budgets were derived again from release 1.3's
routed top, with a cushion of 5 ps on widened maxima and 3 ps on widened
minima (5 ps left the slice 0.8 ps short of hold at ``scan_in[0]``).

The die budgets launch from the mean clock arrival over every flop of the
unit, which at the fast corner lies 15 ps before the mean over the top's own
flops that the top's layout takes. Timed flat, the first release 1.3 top
missed hold by 2.4 ps on ``egr_credit``. The layout's merged mode therefore
repairs hold on ``cmp_valid``, ``cmp_data`` and ``egr_credit`` from 15 ps
before the budget's launch, and it times the credit's setup from about the
traffic manager's own launch, 70 ps after the reference flop's latest
arrival at the slow corner, instead of 130 ps. Release 1.2 keeps its own top
constraints and published budgets (``grade_1125/release_1.2``) and rebuilds
as released (``make release-1.2``).

=============  ======  =====  =====================  =====================
Level          Groups  Spare  Cells without spares   Cells with spares
                       cells
=============  ======  =====  =====================  =====================
slice, each    18      216    25,895                 26,111
release        14      168    23,726                 23,894
top            59      708    11,111                 11,819
unit           145     1,740  138,417                140,157
=============  ======  =====  =====================  =====================

The counts are placed logic cells without physical cells. The spares are
0.8% of a slice's cells, 0.7% of the release partition's and 6.0% of the
top's, whose standard-cell area is narrow strips.

Results
~~~~~~~

The grade's figures come from its sign-off runs from the copy, the clean run
of ``301b2c9`` for release 1.2 and of ``b8d74f4`` for release 1.3 (run
records ``grade_1125`` and ``release_1_3``), and the project's own checks on
the same layouts. Figures through the register files rest on their
typical-only models and are estimates.

==================================  ========  =====================  =====================
Item                                Limit     Release 1.2            Release 1.3
==================================  ========  =====================  =====================
setup at SS, sign-off               0 ps      +29.0 slice, +46.2     +34.7 slice, +39.8
                                              release, +78.6 top     release, +107.7 top
hold at FF, sign-off                0 ps      +2.8 slice, +3.4       +10.9 slice, +8.3
                                              release (against the   release (against the
                                              published pin          published pin
                                              budgets), +8.2 top     budgets), +8.2 top
flat setup (slow) and hold (fast)   0 ps      +23.4 and +8.3         +23.6 and +8.1
latest clock arrival, flat          595 ps    520.5 slow, 288.9      536.0 slow, 293.1
                                              fast                   fast
clock skew, flat                    100 ps    28.5 slow, 29.5 fast   32.4 slow, 26.3 fast
clock-path slew, own check          80 ps     66.7 top, 63.0         63.1 top, 68.2
                                              slice, 59.0 release    slice, 63.3 release
die ports against the neighbours    0 ps      +72.5 setup (credit,   +38.5 setup (credit,
                                              slow), +20.4 hold      slow), +20.0 hold
                                              (egress, fast)         (egress, fast)
SLVT share                          32%       10.7% of 137,561       13.4% of 138,417
                                              cells                  cells, spares left
                                                                     out
partition pins against the          0 ps      0.1 (maximum) and 0.0  0.1 (maximum) and 0.0
published budgets, own check                  (minimum) least        (minimum) least
                                              margin                 margin
spare reach, own check              30 and    none                   27.1 and 47.1 um
                                    50 um
mutants by the top bench alone      85% and   slice 90% and 100%,    slice 90% and 100%,
                                    70%       release 96.7% and      release 100% and
                                              80%, top 93.3% and     80%, top 93.3% and
                                              95%                    95%
==================================  ========  =====================  =====================
