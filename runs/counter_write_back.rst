Counter write-back and the partitions' survivors
================================================

Release 1.0 left two things untested. No run took a pending count of the
release partition's counter pipelines above 2, so the urgent write-back that
bounds the counts (review finding R3) had never acted, and both partitions
sat at their mutant bars with survivors that were argued but not tested. The
RTL stayed frozen. Only the testbenches, proofs and documents changed.

Release partition bench
-----------------------

The top-level bench already has twelve runs, the most a bench may have, and
from the die ports the slot in which a loss or a register read meets a
release cannot be chosen. The release partition therefore got a bench of its
own, ``tb/rob_release_tb.sv``, in which the testbench plays the four slices,
the traffic manager and the top's counter reads at the partition's ports.
It follows the specification's port timing: returns exactly 4 cycles after
their grants, a loss only 3 cycles after the slice held the token, each
domain at most one loss in 64 cycles, one arrival event per cycle and at most
one counter read in 16 cycles. The sign-off configuration of the release
partition runs it as an extra bench, so it counts toward coverage and the
mutant draw of that level, though not at a release. The ``bench`` and
``gatesim`` checks run only the top-level bench. Its three runs were also run
by hand on the release partition's synthesized and routed netlists, three
seeds each, and passed.

===================  ==========================================================
Run                  What it does
===================  ==========================================================
``urgent_releases``  Five domains stream with a burst limit of 1. Every
                     release of domain 20 meets a loss of another domain at
                     the first macro's slot, and the other releases fill the
                     cycles between, so no slot is idle.
``urgent_skips``     Every 16th cycle a skip of domain 47 meets a counter read
                     of another word, and arrival events of other domains fill
                     the other cycles.
``loss_reset``       A loss meets a counter read in one slot, then a core
                     reset of 16 cycles follows 0 to 3 cycles later, for
                     domain 48 at each gap and for domains 13, 30 and 7. A
                     read in the first cycle after each reset returns 0.
===================  ==========================================================

The bench keeps its own count of what each counter has displaced, by the
specification's slot priority, and compares it with the last word written to
the macro (from the register file model), so the pending count is shown by
the run itself. Every egress word is checked against its domain's order and
descriptor, and every counter word of both macros, read through the port and
as last written, equals the model's count once the unit is quiet.

From the logs of the coverage run on commit ``762039d``::

  urgent_releases: domain 20 released 170 words, 170 displaced, 0 met no loss or read
  urgent_releases: count reached 128 at cycle 734, token withheld from cycle 737 to 739, written back at cycle 740
  FIGURE release_pending_max 129
  urgent_skips: domain 47 counted 147 skips, 147 displaced, 0 met no read
  urgent_skips: count reached 128 at cycle 2134, written back at cycle 2140
  FIGURE skip_pending_max 128
  loss_reset: 17132 cycles, 910 counter reads checked, 0 errors

In ``urgent_releases`` the loss token was withheld from every slice 3 cycles
after the count reached 128, as the urgent flag's register and the token's
register give, and returned in the cycle that the word was written back with
its whole count. The idle write-backs that followed took the pending words in
round-robin order (20, 40, 44, 52, 5). In ``urgent_skips`` the token was
never withheld. The urgent phase lasted 3 and 6 cycles, because the
write-back search already pointed at the urgent word, so the peaks of 129
and 128 lie far below the derived bound of 203.

Each new check was seen to fail on a faulted copy of the RTL in the build
folder: an urgent threshold of 64, a token that ignores the urgent flag, a
token that also waits for the second macro, 17 credits, a write-back that
leaves 2 counts behind and a clear of 32 words.

Write-back search fault
-----------------------

The proof of ``pending_room`` (``formal/``) runs the counter unit of the
release partition with both register files read as free data, under the
partition's port rules alone: one arrival event per cycle, a loss only 3
cycles after its slice held the token, a token that reset and ``loss_pause``
clear, and at most one counter read in 16 cycles. A separate proof on the
arbiter shows that its token keeps to that model (abc pdr, under a second).
At the real size (64 words, 8-bit counts, 2,302 latches) neither abc pdr nor
smtbmc with z3 decided within 30 minutes, nor did either at 8 words with 6-bit
counts (289 latches), the smallest size at which the derivation's
32 + 2 + 8 + 4 + 1 = 47 still fits below 63.

Reading the search for a case led to a real one. When no word has a pending
count, the search holds its last word with the valid flag low, and it leaves
the held word out of the next search. A word that is then alone in holding
pending counts is never chosen, so neither an idle slot nor the urgent rule
writes it back. Every 16 cycles a skip of domain 0 meets a counter read of
another word of the second macro, and nothing else happens. The prover, with
every port rule still assumed and the inputs tied to that pattern
(``formal/starved_word.sv``), fails ``pending_room`` at step 4,102 at the real
size and at step 1,030 at the small size, for skips and, at the small size,
for releases against reads of the first macro.

The release partition's bench got the same case as run ``starved_skips``,
which is held to the specification's idle write-back: a displaced count may
not outlast a run of idle slots longer than the write path. On release 1.0
it fails at the first displaced skip and then on the bound::

  BENCH FAIL at 103.620 ns (cycle 110): macro 1 word 0 kept 1 increments through 9 idle slots
  BENCH FAIL at 3154.758 ns (cycle 3349): macro 1 word 0 has 204 increments not written back, above 203
  ERROR: rtl/rob_counter_pipe.sv:332: [ProcAssertFail] concurrent assertion failed
  starved_skips: domain 0 counted 260 skips, 260 displaced, 0 met no read

A copy of the pipeline in the build folder whose search also takes the held
word while its valid flag is low passed ``starved_skips`` (largest displaced
count 1) and the other three runs, with the same figures as the frozen RTL
in those. The RTL is frozen, so the fault stays in release 1.0.1 as review
finding F1. ``make check-write-back`` and ``make proof-pending`` are among
``make signoff``'s own checks, fail on release 1.0.1 and stand in
``signoff/pending``. ``starved_skips`` is not among the extra bench's runs,
because a run that fails without a mutant would void the mutant check.

Survivors
---------

Each survivor of the partitions' draws at release 1.0 now has a run that
catches it, a proof that it changes no port, or the reason why neither was
found. The proofs are in ``formal/mutants`` (``make proof-mutants``), which
gives each one's assumptions with their sources, its failing case and its
cover. A clean run of all 30 tasks took 6.4 minutes with three provers.

===========  ===========================================================  ===============
Mutant       What it changes, and the answer                              Result
===========  ===========================================================  ===============
slice 6      A read clock gate loses its test enable. The ``bist`` run    caught
             now counts every macro's clock edges over 3 cycles of
             ``scan_en`` inside its first reset, which then lasts its
             minimum length.
slice 1      A bank's compare delay resets to one, so a core reset sets   weakness
             the bank's fail flag 3 cycles after it. The ``bist`` run
             now resets the core in the middle of a march and then runs
             a whole march, but a core reset always ends the march, the
             next march's clear follows the spurious flag through the
             same delay, and the controller reads the flags only when a
             march ends, so no port shows it.
slice 13     Changes the slots passed by a pop on a skipped head. Proved  proved
             with the grant rule (itself proved on the arbiter) that
             every grant finds its head filled, so nothing changes.
slice 11     Changes the pop offset when a skipped head meets a grant     weakness
             address. Reachable only while ``gnt_valid`` is low, when it
             changes the slice's ``ret_seq`` with ``ret_valid`` low.
             Proved that the staging ignores a slice's return fields
             while ``ret_valid`` is low, so no port of the unit shows
             it, and the specification gives no value to those fields.
release 12   The idle write-back search reads another word's count.       caught
             ``loss_reset`` finds word 38 never written back.
release 15   Losses of one slice never take the first macro's slot.       caught
             ``urgent_releases`` finds word 20 written back with no slot
             of its own.
release 23   Bit 7 of a pending skip count is lost. ``urgent_skips``      caught
             finds the urgent write-back short by 128.
release 28   The order of the idle write-back search.                     caught
             ``urgent_releases`` finds word 44 written back ahead of
             word 40.
release 98   The pending timeout count of word 60 (an unowned domain)     proved
             keeps its value in the first reset cycle. Proved equal to
             the original at every output and register file pin.
release 110  The same for word 48. The second reset cycle clears it       proved
             before anything reads it.
release 99   The second macro takes word 63's pending counts during the   proved
             clear. No event reaches the partition until 8 cycles after
             the clear, proved from the ingress, slice and reset timing.
release 10   0 The read word register loads in every cycle. Proved that   proved
             a read waiting out the clear finds the same word, since the
             top holds the counter address while a read is outstanding.
===========  ===========================================================  ===============

The scan window of slice 6 depends on the layout. On the routed top the
reset distribution and credit registers shift with their chains while the
partitions' RTL around them does not. Windows of 1 to 3 cycles passed
``gatesim`` at every level from all ones and from seeds 1 to 20 of the top's
netlist. Windows of 4 and 8 cycles failed from all ones on the release
partition's ``credit_bound``, because the partition left reset for two cycles
with a shifted credit in front of it. A new layout can change that margin.
Separately, seeds 6, 8 and 13 of the top's netlist and 15 and 19 of the
slice's fail 3 ns into the run, before any stimulus that changed here, when a
partition's RTL assertion fires from the random start. The sign-off uses
seeds 1 to 3 and all ones, which pass.

Draws
-----

``signoff run signoff/LEVEL.toml -j 4 --only mutants`` with the default seed,
the three levels side by side, before on ``85399ec`` and after on
``aa7764a``. The bars are unchanged. The release partition's extra bench
counts in the after draw but not at a release, where the top-level bench
alone gives the figures in brackets.

================  ==========  ======================  ======  ==========
Draw              Before      After                   Bar     Seconds
================  ==========  ======================  ======  ==========
slice, all        26 of 30    27 of 30                26      152, 125
slice, control    20 of 20    20 of 20                14
release, all      26 of 30    30 of 30 (26)           26      272, 211
release, control  16 of 20    16 of 20 (16)           14
top, all          27 of 30    27 of 30                26      470, 394
top, control      19 of 20    19 of 20                14
================  ==========  ======================  ======  ==========

The release partition's control survivors after are 98, 99, 100 and 110, all
proved above. The top's draw keeps its survivors 2, 21, 29 and 95 in the
release partition's counters (the urgent flag and the write-back search of
the counter pipelines, and two register file enables), which the top-level
bench does not reach. The release partition's bench does not count toward the
top's draw, and whether it would catch them was not tried.
