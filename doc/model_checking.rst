Model checking
==============

The ordering rules of a domain and the grant loop between the slices and the
release partition are checked in two Murphi models before their RTL is
written. ``model/murphi/ordering.m`` follows one domain message by message,
and ``model/murphi/grant_loop.m`` follows the arbiter, the slices and the
staging buffer cycle by cycle with the register stages of the specification.
Both are checked exhaustively by Rumur at the smallest sizes at which
requests meet. ``make model`` runs ``model/murphi/run.sh``, which builds every
model and variant in ``build/murphi``, runs each with 4 threads and a limit of
5 minutes, prints the states explored and fails if any result differs from the
one expected. It needs the Debian package ``rumur``.

Ordering model
--------------

The model holds one domain of a slice: its ring, E and the ahead record,
together with the engines that send its completions and the grants of the
release partition. Every rule is one message or one action of the slice.

=================  ==========================================================
Rule               Action
=================  ==========================================================
issue              the engines give out the next sequence number, as a
                   descriptor or a drop notice, and its completion is sent
arrive             one copy of a sent completion reaches the state update and
                   is judged against E
lose               one sent completion disappears (once per run)
duplicate          a completion in flight is sent a second time (once per run)
grant              the release partition grants while the run report exceeds
                   the grants outstanding
pop                a grant reaches the slot state and pops the first filled
                   slot of the leading stretch
retire             a skipped head is retired
loss               the loss timer expires, which may happen in any state in
                   which its counting condition holds
engines go quiet   no further number is given out
=================  ==========================================================

An arrival is judged exactly as the interface specification states, ahead
record included, and is either stored or dropped as late. A grant that finds
an empty slot before a filled one is an error, because the slice does not
expect it. Every sequence number carries bookkeeping that the slice does not
see: whether it was sent, how many copies are in flight, whether it was
stored and whether E has passed it.

============================  =======  ======  ============================
Size                          Model    RTL     Reason
============================  =======  ======  ============================
slots in the ring             4        64      a full ring and a wrap of the
                                               slot index
sequence numbers              16       65,536  smallest power of two above
                                               twice the ring
window ahead of E             4        64
ahead-record offsets          4 to 7   64 to
                                       32,767
run report window, limit      3, 2     8, 7    limit below the window
grants outstanding            2        5
completions in flight         4        any     every order of a ring's worth
lost completions              1
duplicate completions         1
============================  =======  ======  ============================

The engines give out a number only while every number still in the model lies
less than 8 below it, so each offset has the class that it would have with
16-bit numbers. The span of 8 is also what lets a domain empty its ring at E
while every later completion lies outside the window, which needs twice the
ring.

These properties are checked in every state:

* a slot holds at most one sequence number, which lies in the window and maps
  to that slot,
* a stored completion stays in its slot until E passes it,
* a popped descriptor is the one that arrived for the popped number, no number
  is released twice, and no earlier number is still open when a later one is
  released,
* E passes each number once, as released (stored descriptor), skipped
  (stored notice) or lost (timeout or jump, never with a stored completion),
* no number is stored twice, and a completion for a number that E has passed
  is dropped,
* the grants outstanding never exceed the filled slots of the leading
  stretch, so a grant never meets an empty head and a loss is never declared
  for a domain with a grant outstanding,
* a valid ahead record lies 1 to 7 ahead of E.

Progress is checked after the engines go quiet. From every state of that
phase the domain must reach one that is resolved, or the state has no enabled
rule and is reported as a deadlock. A resolved domain has no grant or
completion in flight and an empty ring, and the next number to be given out
lies less than a ring ahead of E, so its completion lands in the window and
starts the timer.

After every move of the head, all numbers are renamed down by E and the slots
are rotated with them. The rules do not change under this renaming, so states
that differ only by it are stored once.

Grant loop model
----------------

The model holds two slices with one domain each, so grants of the two
domains compete in every cycle, and one rule firing is one core cycle. The
inputs of a cycle are chosen freely: at most one arrival over all slices, a
credit or none, and in the loss configuration at most one loss timer
expiring. Each domain's slot state is reduced to the number of filled slots in
its leading stretch, which only a pop lowers and which an arrival, a retired
skipped head or a loss can raise.

The register stages are those of the specification. A grant presented after
edge k is taken by the slice grant register at k + 1 and popped at the state
update of k + 2. The run report register at k + 3 reflects the pop, and the
release input register takes it at k + 4. The slice presents the return after
edge k + 4, the release return register takes it at k + 5 and the staging
buffer is written at k + 6. The arbiter keeps its own history of the last 6
grants.

=========================  =======  ========  ================================
Size                       Model    RTL       Note
=========================  =======  ========  ================================
slices, domains per slice  2, 1     4, 16     2, 2 checked for 12 cycles only
run report limit R         5        7         7 also checked
filled slots per domain    0 to 6   0 to 8    R + 1
arbiter in-flight window   4        4         grants presented in c - 3 to c
staging entries            8        128
staging in-flight count    6        6         grants presented in c - 5 to c
burst limit                2        1 to 16
=========================  =======  ========  ================================

The arbiter decides in cycle c the grant presented in cycle c + 1. A domain is
available while its report in the release input register exceeds its grants
presented in cycles c - 3 to c. The arbiter keeps the last domain while it is
available and its burst is below the limit, and otherwise takes the next
available domain in round-robin order, the last domain coming last. It grants
only while the free staging entries are at least the grants presented in
cycles c - 5 to c plus one.

These properties are checked in every cycle:

* a pop never finds its domain without a filled slot (no over-grant),
* the staging buffer is never written while full,
* at most one slice presents a return, and every return comes exactly 4
  cycles after its grant,
* while there is staging room and some domain's report is saturated at R, a
  grant is issued, which is the rule that a lone domain with a long run is
  granted in every cycle,
* at most one loss event reaches the release partition per cycle, and an
  expired timer waits at most as many cycles as there are slices,
* from every state the loop can drain, with no filled slot, grant in flight or
  staged descriptor left, once arrivals stop and credits flow.

The loss token touches nothing in the grant loop, so it is checked in a
configuration of its own (``LOSSES``) without arrivals.

Results
-------

The figures below come from ``model/murphi/run.sh`` on the project machine with
4 threads. Variants with a fault that the design avoids must fail, and they
show that the checks can see it.

=========================  ==================================  ===========  =======  ======================================
Run                        Setting                             States       Time     Result
=========================  ==================================  ===========  =======  ======================================
ordering                   as above                            3,486,872    66 s     pass
ordering_no_record         no ahead record                                  13 s     deadlock, as expected
grant_loop                 R = 5                               298,133      21 s     pass
grant_loop_run7            R = 7                               464,061      31 s     pass
grant_loop_losses          loss token only                     50           0 s      pass
grant_loop_two_domains     2 domains per slice, 12 cycles,     7.9 million  107 s    pass
                           no drain check
grant_loop_run4            R = 4                                            0 s      saturated report without a grant, as
                                                                                     expected
grant_loop_window3         in-flight window of 3 cycles                     0 s      over-grant, as expected
grant_loop_room            room counts occupied entries only                1 s      staging overflow, as expected
grant_loop_token_wait      wait bound of slices - 1                         0 s      waits too long, as expected
=========================  ==================================  ===========  =======  ======================================

State counts of the failing runs and of the bounded run vary from run to run,
because the threads share the search. With renaming only by multiples of the
ring size, the ordering model with 3 completions in flight had passed 44
million states after 10 minutes and was stopped.

Six faults were also put by hand into the ordering model with 3 completions in
flight, one at a time, and each was caught: a loss on a filled head (discarded
descriptor), a run report that ignores empty slots (grant with no filled
slot), a window of 5 slots (slot ownership), a store over an occupied slot
(number stored twice), a jump with a busy ring (discarded descriptor) and a
record kept at offset 0 (record position). With R of 3 or 4 and the throughput
check removed, the grant loop still passes every other check, so a low R only
loses throughput.

Findings
--------

The ahead record is needed. Without it, the model reaches a domain whose ring
is empty while every later completion lies outside the window, and neither an
arrival nor the loss timer can move E again. With 16-bit numbers the domain
would stay blocked until its sequence numbers wrap. With the record every
property holds.

The arbiter must subtract exactly the grants presented in the four cycles up
to and including the one in its grant register. A window of three cycles
over-grants a domain with four filled slots.

R must be at least the loop depth of 5 cycles, from a grant to the first
decision that sees it in a report. With R = 4 a lone domain with a long run
gets 4 grants in every 5 cycles. A low R never over-grants, because the
saturation only lowers the report. The RTL value of 7 passes.

The staging room check must count every grant not yet written into the
staging buffer, which is the 6 grants presented in cycles c - 5 to c. If it
counts only the occupied entries, the buffer overflows by up to those 6
grants when credits stop.

Returns never meet, because the arbiter grants once per cycle and every slice
returns exactly 4 cycles after the grant. The loss token in turn over the
slices lets through at most one loss event per cycle, and an expired timer
waits at most one turn of the token.

The counting rules of the interface specification hold in the model. Every
completion is stored or counted late exactly once, and E passes every number
once as released, skipped or lost. A completion dropped ahead of the window
counts as late, and its number is later passed by a timeout or inside a jump,
so one number can appear in both counts. A jump passes several numbers and
counts one timeout.

A domain whose head is missing while its ring is empty and no record is valid
does not count a timeout and waits for the next completion, which starts the
timer. This is the case for a lost completion with no later completion yet,
and for a domain whose E has just reached the number of its record, which
clears the record.

Decisions
---------

The loss timer is not modelled as a count. Its expiry may happen in any state
in which its counting condition holds, which covers every timeout value. The
freeze while ``arr_paused`` is high only withholds an expiry that is already
optional, so it adds no state, and the model leaves it out.

The ordering model takes one message at a time. An arrival and a pop or loss
in one state-update cycle are covered by the order in which the arrival comes
first, which is the rule that an arrival is judged against E at the start of
the cycle. The retirement of up to 8 skipped heads in one cycle is covered by
single retirements in a row.

A domain is counted as making progress if it gets to a resolved state once
the engines are quiet. A plain liveness property over the whole ordering
model was tried, and Rumur's liveness search did not finish within the time
limit. The grant loop model uses a liveness property, which finishes.

In the grant loop, the staging read is one entry per credit with no read
latency, and the bypass is not modelled, because neither changes the
occupancy seen by the room check. The burst limit is 2.

Limits
------

Neither model contains the datapath, the macros, the counters, the register
port, resets or memory test. The ordering model has one domain, so it does not
cover the sharing of one state-update stage by the domains of a slice or the
choice among several expired timers. The grant loop model with two domains
per slice is explored only for the first 12 cycles after reset and without
the drain check, because the full run passes 48 million states in 10 minutes.
The wait bound of the loss token was checked with two slices only.

Directed tests
--------------

Each failing variant gives one test for the top-level testbench. Domain 0 is
local domain 0 of slice 0, and the egress credits are returned at once unless
a test says otherwise.

Lost head with followers beyond the window (no ahead record)
   ``TIMEOUT`` is 1024. Completions for domain 0 are sent with sequence numbers
   1 to 62, then 64 to 127, then 0. Number 63 is never sent. Completions 64 to
   127 are counted late as they arrive. Words 0 to 62 then leave in order. After
   about 1,024 cycles with no egress for domain 0, one timeout is counted and E
   moves to 128. Completions 128 to 191 sent after that leave in order. The
   final counts are 127 releases, 1 timeout, 64 late and 0 skips. Without the
   record, 128 to 191 would all be counted late. The shortest trace of the
   model is this case scaled to a ring of 4 (0 to 2 stored, 3 lost, 4 to 6
   dropped ahead before the head is popped).

Short run into an idle domain (in-flight window of 3 cycles)
   With every other domain idle, k completions for domain 0, numbered on from
   its E, are sent in order on consecutive cycles, for k from 1 to 8, and again with gaps of 1 and 2 cycles
   between completions. Exactly k words leave for each run, in order, and no
   further word for domain 0 appears in the next 64 cycles. The releases
   counter rises by exactly k. The model's trace over-grants with k = 4 on
   consecutive cycles.

Long run into one domain (R below the loop depth)
   256 completions for domain 0 are sent in order on consecutive cycles with
   every other domain idle. From the first word for domain 0 to the last,
   ``egr_valid`` is high in 256 consecutive cycles. With R = 4 one cycle in 5
   would be idle.

Long run during a credit stop (room check without grants in flight)
   The traffic manager returns no credit after the first 16 words. 400
   completions for domain 0 are offered in order at one per cycle, and credits
   then return in every cycle. Every descriptor leaves exactly once and in
   order, the late count stays 0, and ``cmp_ready`` is low while fewer than
   19 staging entries are free. The model's trace fills the staging buffer
   with a long run while no credit returns.

Losses in all slices at once (token wait)
   ``TIMEOUT`` is 64. Domains 0, 1, 2 and 3 (one per slice) each receive number 1
   and never number 0, on consecutive cycles, and then run on with numbers 2 to
   9. Four timeouts are counted, no timeout is lost, and every word 1 to 9 of the
   four domains leaves in order.
