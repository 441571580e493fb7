Interface
=========

Iserlohn-ROB takes completions from the engine cluster at its west edge and
sends every ordering domain's descriptors to the traffic manager at its east
edge in sequence order. Registers, counters and the memory test are reached
through a request and acknowledge port on a separate clock at the south edge.
Everything that can be seen at these ports is specified here. Figures that
count cycles count rising edges of ``clk`` unless they name ``reg_clk``.

Ports
-----

Every port is sampled and launched on the rising edge of its clock. Budgets
count from the mean clock arrival at the unit's registers.

================  ====  =====  ===========  ==================  =====
Port              Dir   Width  Clock        Budget              Edge
================  ====  =====  ===========  ==================  =====
``clk``           in    1                                       south
``rst_n``         in    1      async                            south
``reg_clk``       in    1                                       south
``reg_rst_n``     in    1      async                            south
``cmp_valid``     in    1      ``clk``      input 376 ps        west
``cmp_data``      in    128    ``clk``      input 376 ps        west
``cmp_ready``     out   1      ``clk``      output 376 ps       west
``egr_valid``     out   1      ``clk``      output 470 ps       east
``egr_data``      out   128    ``clk``      output 470 ps       east
``egr_credit``    in    1      ``clk``      input 470 ps        east
``reg_req``       in    1      ``reg_clk``  input 2.25 ns       south
``reg_we``        in    1      ``reg_clk``  input 2.25 ns       south
``reg_addr``      in    16     ``reg_clk``  input 2.25 ns       south
``reg_wdata``     in    32     ``reg_clk``  input 2.25 ns       south
``reg_ack``       out   1      ``reg_clk``  output 2.25 ns      south
``reg_rdata``     out   32     ``reg_clk``  output 2.25 ns      south
``scan_en``       in    1      shift        input 2.25 ns       south
``test_mode``     in    1      shift        input 2.25 ns       south
``scan_in``       in    98     shift        input 2.25 ns       south
``scan_out``      out   98     shift        output 2.25 ns      south
================  ====  =====  ===========  ==================  =====

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded
with 5 fF in the constraints. ``clk`` runs at 941 ps and ``reg_clk`` at 5 ns.
The two clocks are asynchronous to each other. Traffic does not depend on
``reg_clk``, which may stop while no register access is outstanding and
``reg_rst_n`` is high.

The unit has three modes, set by the pins below. Functional traffic runs only
in ``func``.

=========  ===========  =============  =====================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  =====================================
``func``   0            0              ``clk`` 941 ps, ``reg_clk`` 5 ns
``mbist``  0            0              as ``func``, while a march runs
``shift``  1            1              ``clk`` and ``reg_clk`` at 10 ns
=========  ===========  =============  =====================================

Completion port
---------------

A completion is transferred at every rising edge of ``clk`` at which
``cmp_valid`` and ``cmp_ready`` are both high. The unit places no rule on
``cmp_valid`` and ignores ``cmp_data`` at every other edge, so an offer may
be withdrawn or changed while ``cmp_ready`` is low. ``cmp_ready`` comes
straight from a register. Every transferred completion is processed, and the
outcome is one of those given under Ordering.

=========  ==================================================================
Bits       Field
=========  ==================================================================
63:0       descriptor (buffer handle, length, egress queue, flags)
79:64      sequence number
85:80      ordering domain
86         drop notice (1: the sequence is given up, the descriptor is
           ignored)
127:87     reserved, ignored
=========  ==================================================================

``cmp_ready`` is low for these causes only:

* the core reset and the counter clear after it (see Resets),
* back-pressure, while more than 109 descriptors are granted and not yet
  sent,
* a memory test, from its start until the end of the next core reset.

While credits are returned at full rate, no backlog is left from a credit
pause and no memory test runs, ``cmp_ready`` stays high, and the unit takes
one completion in every cycle.

Back-pressure begins only in a credit pause, when the granted descriptors
fill the staging buffer in front of egress. Every word sent after the pause
makes room for another grant, so back-pressure lasts until the descriptors
ready in the rings have been granted and the count has fallen to 109. While
credits return at full rate, egress sends one word in every cycle in that
time.

During a credit pause with in-order traffic, ``cmp_ready`` falls before the
number of completions transferred since the pause began exceeds the words sent
in it by more than 192 (the 128 staging entries, the completions in flight and
a margin). Once the credits return at full rate, it rises within 40 cycles. A
pause that begins with every credit held lets at most C words out (see Egress
port), so at most 192 + C completions are taken in it: 208 with 16 credits,
204 with release 1.3.1's 12. In-order traffic loses nothing during a pause of
any length. The bound holds for in-order traffic only. A completion that waits
behind a gap in its ring does not count toward the hold, so with reordered
traffic ``cmp_ready`` may stay high during a pause, and an arrival beyond its
ring's window is dropped as late.

Ordering
--------

Domain ``d`` (0 to 63) is held by slice ``d % 4`` as local domain ``d / 4``.
With ``DOMAINS_PER_SLICE`` = D, a domain whose local number is D or more is
unowned. D is 15 in this design, so domains 60 to 63 are unowned. Their
completions are dropped and counted as late, and no descriptor of theirs is
ever sent.

Each domain has an expected sequence number E (16 bits, 0 after a core reset)
and a ring of 64 slots. The slot of sequence ``q`` is ``q[5:0]``, and the head
slot is that of E. A slot is empty, filled or skipped.

Judging an arrival
~~~~~~~~~~~~~~~~~~

A completion transferred at edge t is judged at the state-update stage at
edge t + 4, against E as it stands at the start of that cycle, before the
cycle's own pop, retirement or loss takes effect. Its offset is
``(seq - E) mod 65536``.

===========================================  ==================================
Condition (first match)                      Outcome
===========================================  ==================================
domain unowned                               dropped, counted late
offset 64 to 32,767 (ahead of the window)    dropped, counted late, recorded
                                             as ahead (see Lost completions)
offset 32,768 to 65,535 (behind E)           dropped, counted late
slot already filled or skipped               dropped, counted late. The slot
                                             keeps its content
drop notice, offset 0 to 63                  slot becomes skipped, counted as
                                             a skip
descriptor, offset 0 to 63                   slot becomes filled, descriptor
                                             stored
===========================================  ==================================

Release order
~~~~~~~~~~~~~

A filled slot leaves the ring only by a grant of the release partition. A
grant pops the first filled slot at or after the head, and E moves past it and
past any skipped slots directly behind it. A skipped head that no grant passes
is retired by its slice, up to 8 slots per cycle, and E moves with it. The
skipped slots therefore cost no egress cycle.

For every domain, the words on egress carry the sequence numbers of its
filled slots in increasing order from E, each with exactly the descriptor that
filled the slot. No word is sent twice. Between core resets, every
transferred completion is released once, counted as a skip or counted as late,
and every sequence number that E passes is released, skipped or counted as a
timeout. The one exception is a jump (see Lost completions), which passes many
sequence numbers and counts one timeout.

The release partition grants at most once per cycle. It serves the ready
domains in round-robin order of domain number and keeps a domain for up to
``BURST`` consecutive grants while it has descriptors ready. A lone ready
domain is granted in every cycle. A descriptor counts as ready from the 3rd
cycle after the state update that stores it. The arbiter sees at most 7
descriptors of a domain at a time, and its own grants 4 cycles late, so a
domain with fewer than ``BURST`` + 8 descriptors ready may end its burst
early. While every waiting domain has at least ``BURST`` + 8 and the staging
buffer has room, every burst is exactly ``BURST`` grants, and the bursts
follow round-robin order. The interleaving of domains on egress follows from
this rule and from cycle timing, and a testbench that checks each domain's own
order need not predict it.

Lost completions
~~~~~~~~~~~~~~~~

Each domain has a loss timer. It restarts at 0 whenever E changes. From the
cycle after the state update that starts it, it counts one per cycle while
all of these hold:

* the head slot is empty,
* another slot of the ring is filled or skipped, or the ahead record is valid,
* timers are not frozen.

When the timer has reached ``TIMEOUT`` the head is declared lost. A slice
declares at most one loss in every four cycles, because the loss token turns
round the four slices, so the unit declares at most one per cycle. The first
loss of a slice takes effect at a state update 1 to 4 cycles after its timer
reaches ``TIMEOUT``, and each further domain of the same slice whose timer has
also reached ``TIMEOUT`` waits 4 cycles more. The token is also held back
while a counter write-back is urgent (see the specification), which ordinary
traffic never causes. In an otherwise idle unit, a completion stored directly
behind an empty head is therefore launched on egress ``TIMEOUT`` + 16 to
``TIMEOUT`` + 19 cycles after its transfer. A loss counts one timeout and
then takes one of two forms:

* if the ring holds a filled or skipped slot, the head is retired (E + 1),
* if the ring is empty and the ahead record is valid, E jumps to the recorded
  sequence plus 1 and the record is cleared.

The ahead record keeps, for each domain, the newest sequence that was dropped
ahead of the window (offset 64 to 32,767). A new drop replaces the record when
its offset is larger. The record is cleared at a jump and whenever E reaches
or passes it (its offset from E is then outside 1 to 32,767). The record lets a domain
recover from a lost completion whose followers were dropped ahead of the
window, which would otherwise block it until its sequence numbers wrap.

For back-pressure the timers are frozen in step with the completions. A timer
counts at the first 3 edges after the edge that lowers ``cmp_ready``, while
the completions already transferred reach the state update. It then does not
count from the 4th edge after that fall up to and including the 11th edge
after the edge that raises ``cmp_ready``. A completion that the engines held
back and offer again as ``cmp_ready`` rises therefore meets its timer no
further on than it would have with ``cmp_ready`` high, so the hold causes no
loss of its own. A loss whose timer had already reached ``TIMEOUT`` before the
freeze may or may not be declared during it.

Egress port
-----------

The unit sends one word in every cycle in which ``egr_valid`` is high.
``egr_data`` is not specified while ``egr_valid`` is low.

=========  ===============================================
Bits       Field
=========  ===============================================
63:0       descriptor
79:64      sequence number
85:80      ordering domain
127:86     0
=========  ===============================================

The traffic manager returns one credit in every cycle in which ``egr_credit``
is high. At the end of a core reset the unit holds C = ``EGRESS_CREDITS``
credits, the traffic manager's buffer depth:

=============================  ====  ==================================  ===========================
Release                        C     Full rate with each credit          Words sent in a credit
                                     returned within, after sampling     pause, at most
                                     the word
=============================  ====  ==================================  ===========================
1.0.1, 1.1, 1.2, 1.3           16    11 cycles                           16
1.3.1                          12    7 cycles                            12
=============================  ====  ==================================  ===========================

It sends a word only while it holds a credit, so the words sent since the end
of the last core reset never exceed C plus the credits returned in that time.
The traffic manager must not return more credits than it has received words
since its own reset, which is the core reset (see the integration notes).

The unit never holds more than C credits. A word is launched at the edge that
raises ``egr_valid`` for it. A credit sampled at edge ``t`` is judged at edge
``t + 2`` against the credits held then, which are C plus the credits taken
from edges before ``t`` less the words launched at edges up to ``t + 2``. If
fewer than C are held, the credit is taken, whether or not a word is launched
in that cycle. If C are held, the credit is excess. It is discarded even when
a word is launched at the next edge, because that word cannot yet have reached
the traffic manager, and ``STATUS`` bit 2 (credit overrun) is set at edge
``t + 3``. A read shows no credit sampled after the edge that raises its
``reg_ack``. In release 1.3.1 the 13th word after a core reset waits for a
returned credit and is launched 4 edges after that credit is sampled, and a
credit that finds 12 held is excess, with a launch in its cycle or without.

The rule cannot catch every faulty credit. An early credit, returned while
fewer than C are held, cannot be told from a correct one, so it is taken
without a flag, and the traffic manager's buffer can still be over-run by the
word that it lets out. The count then runs one ahead of the traffic manager,
and the next credit that finds C held, which can be a correct one, is
discarded and sets bit 2.

The credit loop, from a word's launch to the launch of the word sent on its
returned credit, is 6 cycles when the traffic manager asserts ``egr_credit`` in
the cycle after it samples the word, and one cycle longer for each cycle that
the return comes later. Full rate needs the loop to be no longer than C
cycles, so a traffic manager that returns each credit within C - 5 cycles of
sampling the word (11 cycles with 16 credits, 7 with 12) keeps one word per
cycle. One cycle later the loop carries C words in C + 1 cycles.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A completion that fills the head of an empty domain while no other domain is
ready, with credits held and the staging buffer empty, is launched on egress
15 cycles after the edge at which it was transferred (the edge that launches
``egr_valid`` is 15 edges after the transfer, and the traffic manager samples
the word one edge later). The bound is 20 cycles. It holds also while losses
are declared in other domains and register reads run, because counting never
takes a grant or an input cycle. With the staging buffer bypassed, a word is
popped from its ring exactly 6 cycles before it is launched on egress.

With credits returned at full rate, the unit sustains one completion in and
one word out per cycle over all 64 domains. A drop notice in a run costs no
egress cycle. With a drop notice in place of every 8th completion of a domain,
the unit sends 7 words per 8 cycles, and with filled and skipped slots
alternating it sends 1 word per 2 cycles.

Register port
-------------

Protocol
~~~~~~~~

The port uses byte addresses and 32-bit words. A request is a pulse of
``reg_req`` for one ``reg_clk`` cycle, with ``reg_we``, ``reg_addr`` and
``reg_wdata`` valid in that cycle. The answer is a pulse of ``reg_ack`` for one
cycle, with the read data on ``reg_rdata`` for a read and 0 for a write.
``reg_rdata`` is not specified while ``reg_ack`` is low.

Only one request is outstanding at a time. A request is outstanding from the
edge that samples it up to and including the edge that launches its
acknowledge, so the next request may be sampled at the edge that samples
``reg_ack``. A request while another is outstanding is ignored and gets no
acknowledge. Requests during the register reset are covered under Resets.

``reg_ack`` follows a request within 24 ``reg_clk`` cycles while the core is
out of reset. The counter clear after a core reset delays only counter reads.
An access that arrives while the core is in reset waits, and is acknowledged
within 24 ``reg_clk`` cycles of the edge at which ``rst_n`` is sampled high.
A counter read made during the reset or the clear is acknowledged within 40
``reg_clk`` cycles of that edge. Addresses must be word aligned, and the
outcome of an access with ``reg_addr[1:0]`` other than 0 is not specified.

Register map
~~~~~~~~~~~~

Writes to read-only or unmapped addresses are ignored and acknowledged. Reads
of unmapped addresses, of a write-only register, and of unused bits return 0.

=======  ===============  ======  ============  ==============  ==========================================
Address  Name             Access  Reset value   Reset by        Contents
=======  ===============  ======  ============  ==============  ==========================================
0x0000   ``ID``           RO      0x524F4201,                   constant: 0x524F4201 up to release
                                  0x524F4202                    1.3, 0x524F4202 from release 1.3.1
0x0004   ``TIMEOUT``      RW      1024          ``reg_rst_n``   [15:0] loss timeout in core cycles.
                                                                A write below 64 is stored as 64
0x0008   ``BURST``        RW      8             ``reg_rst_n``   [4:0] burst limit. A write of 0 is
                                                                stored as 1, of 17 to 31 as 16
0x000C   ``STATUS``       R/W1C   0             see below       [0] completions held off (counter clear
                                                                or back-pressure), [1] march running,
                                                                [2] credit overrun
0x0010   ``BIST_CTRL``    WO                                    a write with [0] = 1 starts a march
0x0014   ``BIST_STATUS``  RO      0             see below       [0] running, [1] done, [2] any fail
0x0018   ``BIST_FAIL0``   RO      0             ``reg_rst_n``   [31:0] slice macros, bit 8s + m for
                                                                macro m of slice s
0x001C   ``BIST_FAIL1``   RO      0             ``reg_rst_n``   [3:0] release macros: staging low,
                                                                staging high, counter 0, counter 1
0x0020   ``BIST_CYCLES``  RO      0             ``reg_rst_n``   [15:0] core cycles of the last march
0x1000   releases         RO      0             ``rst_n``       word 0x1000 + 8d: releases of domain d
0x1004   timeouts         RO      0             ``rst_n``       word 0x1004 + 8d: timeouts of domain d
0x1200   skips            RO      0             ``rst_n``       word 0x1200 + 8d: skips of domain d
0x1204   lates            RO      0             ``rst_n``       word 0x1204 + 8d: late arrivals of d
=======  ===============  ======  ============  ==============  ==========================================

A write of ``TIMEOUT`` or ``BURST`` takes effect before the edge that launches
its ``reg_ack``. A new ``TIMEOUT`` applies to running timers, so a timer that
is already past a lowered value expires at its next token. A new ``BURST``
applies from the next grant and never reorders or loses a word.

``STATUS`` bit 2 is set by every discarded credit (see Egress port) and is
cleared by a write with bit 2 at 1 and by ``reg_rst_n``. It is kept through
core resets, like the march results. Bits 0 and 1 show the unit at one core
cycle between the request and the acknowledge, and writes to them are ignored.
Bit 0 is 1 in the cycle before each cycle in which ``cmp_ready`` is low for
the counter clear or back-pressure. A write that clears bit 2 in the cycle in
which a discarded credit sets it leaves the bit set. At the ports this means
that a discarded credit sampled at least 4 cycles before the ``reg_clk`` edge
that samples the clearing request is cleared by it, one sampled after the edge
that raises the write's ``reg_ack`` leaves bit 2 set, and for one in between
the order is free. A read whose request is sampled at least 4 cycles after a
discarded credit returns bit 2 set unless a clear has taken effect since.

``BIST_STATUS`` bit 0 follows the march controller, which the core reset
clears. A march start clears ``BIST_STATUS`` bits 1 and 2, ``BIST_FAIL0``,
``BIST_FAIL1`` and ``BIST_CYCLES``, so they read 0 until the march is done,
and they stay 0 after a march that a core reset aborted. When the march is
done they hold its result, and they keep it through the core reset that must
follow, until the next march starts or ``reg_rst_n`` is applied.

Counters
~~~~~~~~

There are four 32-bit counters for each of the 64 domains. They wrap. Each
counts at the point in the table.

=========  =================================================================
Counter    Counts one when
=========  =================================================================
releases   a word of the domain is launched on egress
timeouts   a loss is declared for the domain (a head retirement or a jump)
skips      a drop notice of the domain is stored as a skipped slot
lates      an arrival of the domain is dropped for any reason
=========  =================================================================

A read returns the exact count at one instant between request and
acknowledge. It includes every event whose cause at the ports (the launch of
the word, or the transfer of the completion) came at least 32 core cycles
before the ``reg_clk`` edge that sampled the request, and no event whose cause
came after the edge that launched the acknowledge. Counting never takes a
grant or an input cycle, and no event is lost.

Memory test
-----------

A write of 1 to bit 0 of ``BIST_CTRL`` starts a March C- test over addresses
0 to 127 of all 36 macros in parallel. The 64-word macros take part only at
addresses below 64. The elements are: up (w0), up (r0, w1), up (r1, w0),
down (r0, w1), down (r1, w0), up (r0). The test takes 1,290 cycles, against
the bound of 12,000. A start while a march runs is ignored.

When the march ends, ``BIST_STATUS`` reads done with the fail bit, and
``BIST_FAIL0`` and ``BIST_FAIL1`` give one bit for each macro, set if any
compare of that macro failed. ``BIST_CYCLES`` counts the core cycles from the
edge at which the starting write is performed to the edge at which done is
set.

A march overwrites the descriptors, the staging buffer and the counters, so a
core reset must follow it before traffic. From the edge that launches the
acknowledge of the starting write until the end of that core reset,
``cmp_ready`` is low and ``egr_valid`` is low. Counters must not be read in
that time, because their values are not specified. A core reset during a march
aborts it, and done stays 0. A start that is performed just before a core
reset (see Requests that meet) leaves no march running after that reset and
needs no further one. ``cmp_ready`` then rises at the end of the reset's
counter clear, as after any core reset, so it can be high when the
acknowledge is launched.

Scan
----

In ``shift`` mode ``test_mode`` holds every internal reset inactive, because
it forces the inputs of the reset distribution registers and the register
port's reset, and ``scan_en`` opens every clock gate. The chains are allocated to the scan pins
as follows.

=================  ======  ==========================
Bits               Chains  Partition
=================  ======  ==========================
18s to 18s + 17    18      slice s (s = 0 to 3)
72 to 91           20      release partition
92 to 97           6       top logic
=================  ======  ==========================

Each chain holds at most 250 flops of one clock and starts and ends at its
own partition's scan ports. The scan description written by the flow gives
every chain's length and polarity, because a chain may invert the shifted
data.

Resets
------

Both resets are active low and asynchronous at the pins, and both are
synchronized inside the unit. ``clk`` must run during either reset. No port
accepts a transfer while the logic behind it is in reset. From power-up until
a reset has acted, the outputs are not specified. ``cmp_ready`` and
``egr_valid`` are low from 8 cycles after ``rst_n`` goes low, and ``reg_ack``
is low from 3 ``reg_clk`` cycles after ``reg_rst_n`` goes low. Completions and
words that pass the ports in those first cycles are discarded by the reset.

========================  ====================================  ====================================
Effect                    ``rst_n`` (core)                      ``reg_rst_n`` (register port)
========================  ====================================  ====================================
minimum length            16 ``clk`` cycles                     4 ``reg_clk`` cycles, ``clk``
                                                                running
clears                    rings, E (0), timers, ahead records,  ``TIMEOUT`` (1024), ``BURST`` (8),
                          every pipeline, staging buffer,       ``BIST_STATUS`` bits 1 and 2,
                          arbiter, credits (to C), counters     ``BIST_FAIL0``, ``BIST_FAIL1``,
                          (0, by the clear), march controller   ``BIST_CYCLES``, ``STATUS`` bit 2,
                                                                both halves of the register handshake
keeps                     ``TIMEOUT``, ``BURST``, march         traffic, counters, a running march
                          results, ``STATUS`` bit 2, the
                          register handshake
completion port           ``cmp_ready`` low, rises 64 to 80     not affected
                          cycles after ``rst_n`` is high
egress port               ``egr_valid`` low until the first     not affected
                          word after the reset. Credits during
                          the reset are ignored
register port             requests are taken and wait for the   requests ignored during the reset
                          end of the reset (see Requests that   and at the first 2 ``reg_clk`` edges
                          meet)                                 after ``reg_rst_n`` rises. At the 3rd
                                                                edge a request is ignored or
                                                                performed, and from the 4th it is
                                                                performed
========================  ====================================  ====================================

After a core reset every domain expects sequence 0. The counter clear takes
64 cycles after the reset has reached the release partition, and every
counter reads 0 when it ends. A counter read made in the first cycle after
``rst_n`` rises waits for the clear and returns 0.

A register access cut off by ``reg_rst_n`` is abandoned. Its acknowledge
either comes before the reset has acted or never. A write that is cut off may
or may not have taken effect, but ``TIMEOUT`` and ``BURST`` hold their reset
values after the reset in either case. A counter read that was already passed
to the core runs to its end there and its result is discarded. An access made
after the reset then waits up to 64 core cycles longer. A counter read that
the core reset cuts off in the release partition is made again after the
clear and returns the count after the reset.

The two resets together act as each does alone. The register port accepts
requests from the 4th ``reg_clk`` edge after ``reg_rst_n`` is high, and they
wait for the end of the core reset.

Requests that meet
------------------

Where two requests meet on one slot, head, word or resource, the outcome is
as in this table. Where the table says the order is free, either outcome is
correct.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
arrival for the slot that a pop frees in   judged against E before the pop, so an arrival at
the same state-update cycle                offset 64 is late. The same arrival one cycle later
                                           is stored and released intact (with staging bypassed: late if
                                           transferred 10 or more cycles before the popped word
                                           is launched, stored if 9 or fewer)
arrival for the slot that a skipped-head   as above: judged against E before the retirement
retirement frees in the same cycle
arrival (completion or drop notice) that   the arrival takes effect and no loss is declared. The
fills the head in the cycle a loss would   timer restarts when E next changes
be declared
arrival stored into the empty ring of a    the jump waits, and the next loss is an ordinary
domain in the cycle a jump would be        head retirement
declared
arrival dropped ahead of the window in     order free: the jump may use the record before or
the cycle of a jump                        after the arrival updates it
two completions with one sequence number   the first is stored, the second is late
drop notice for a filled slot              late. The descriptor stays and is released
arrival and grant for one domain           both take effect. The arrival is judged against E
                                           before the pop
loss timer at ``TIMEOUT`` while timers     order free: declared now or after the freeze
are frozen
losses of several slices at once           taken one per cycle by the token. All are counted
counter read and update of the same word   the read returns the word with every increment that
                                           is still pending. The order of the read and an update
                                           in flight is free within the bounds under Counters
counter read during the clear after a      waits for the clear, returns 0 plus events after it
core reset
``TIMEOUT`` or ``BURST`` write during      takes effect before its ``reg_ack`` is launched,
traffic                                    nothing lost or reordered
march start during traffic                 words launched before the acknowledge of the start
                                           are correct words in domain order. After it egress
                                           and completions stop until a core reset. The words
                                           still in the unit are lost and not counted
march start while a march runs             ignored, acknowledged
march start while the core is in reset     waits, then starts when the reset ends
credit returned in the 8 cycles after      order free: judged as in traffic (taken, or
``rst_n`` falls                            discarded with ``STATUS`` bit 2 set) or ignored
credit returned while ``rst_n`` is low      ignored, ``STATUS`` bit 2 unchanged. The unit holds
(after those 8 cycles)                     C credits after the reset
credit returned in the 8 cycles after      order free: ignored, or discarded with ``STATUS``
``rst_n`` rises                            bit 2 set. The traffic manager must not return one,
                                           because it has received no word
credit returned in a cycle with a word     taken if fewer than C are held, and the credits
sent                                       held do not change. Discarded with ``STATUS`` bit 2
                                           set if C are held
credit returned during a march             judged as in traffic. Words that the unit launched
                                           inside after the start still took credits although
                                           egress holds them back, so the count can be lower
                                           than the traffic manager's and an excess credit can
                                           be taken. With the unit empty at the start, an
                                           excess credit is discarded and sets ``STATUS`` bit
                                           2, which the core reset after the march keeps
discarded credit and a write that clears   the bit stays set. At the ports, as under Register
``STATUS`` bit 2 in the same cycle         map
discarded credit while ``reg_rst_n`` is    order free: bit 2 set or clear after the reset. A
low or before the 4th ``reg_clk`` edge     discarded credit after that sets it
after it rises
write to ``STATUS`` during a core reset    waits, like every access, and takes effect after the
                                           reset
register request while one is outstanding  ignored, no acknowledge
request while ``reg_rst_n`` is low or      ignored with no acknowledge, except that one at the
before the 4th ``reg_clk`` edge after it   3rd edge may be performed instead (see Resets). The
rises                                      master must not make it
``reg_rst_n`` during an access             as under Resets
``rst_n`` falling from 3 cycles before     order free. The access is either performed before
the ``reg_clk`` edge that samples a        the reset or waits and is performed after it.
request up to the edge that samples its    Performed before, a read returns the value before
``reg_ack``                                the reset, and a march start leaves no march running
                                           after the reset (see Memory test), with the march
                                           results cleared, or unchanged if the reset stops the
                                           start before the march controller. Performed after,
                                           a counter read returns the count after the clear,
                                           and a march starts when the reset ends
request made while ``rst_n`` has been low  waits and is performed after the reset. A counter
for longer                                 read returns the count after the clear
=========================================  ====================================================
