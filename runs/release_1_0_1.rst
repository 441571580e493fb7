Release 1.0.1
=============

Release 1.0.1 is the frozen design of release 1.0 with the testbenches and
proofs of ``counter_write_back``. It is not signed off, because the proof of
the pending-count bound found a fault in the frozen RTL (review finding F1),
and the two checks that show it fail.

Clean make signoff
------------------

``make signoff`` ran on a fresh clone of commit ``07da1ad`` with an empty
``build/``, at 12 sign-off threads and 4 layout threads, in a folder without the
locked copies of the limits and RTL, so the sign-off command's ``lock`` check had
nothing to judge there.
It rebuilt every level from RTL to GDS, ran the sign-off command whole at each
level and then the own checks. It ended with status 2 after 56 minutes
41 seconds, because ``check-write-back`` and ``proof-pending`` failed, as
``signoff/pending`` lists.

=============  ==========  ==============================================================
Step           Time        Result
=============  ==========  ==============================================================
flow           6 m 23 s    every level to GDS
rob_slice      8 m 17 s    SIGNOFF PASS rob_slice: 28 passed
rob_release    9 m 19 s    SIGNOFF PASS rob_release: 28 passed
rob_top        20 m 49 s   SIGNOFF PASS rob_top: 29 passed, ``levels`` among them
own checks     11 m 53 s   every one passes but ``check-write-back`` and ``proof-pending``
=============  ==========  ==============================================================

Every figure equals that of release 1.0 (``closing_signoff``), and each
level's ``record`` check held it to ``signoff.csv``. Setup slack is +11.8 ps
at the slice, +11.0 ps at the release partition and +101.3 ps at the top, and
hold +6.3, +6.7 and +7.5 ps. Flat timing gives +27.2 ps setup at the slow
corner and +7.3 ps hold at the fast one, latest clock arrival 523.0 ps. The mutant draws in
the whole runs gave the slice 27 of 30 and 20 of 20, the release partition
30 of 30 and 16 of 20 with its own bench, and the top 27 of 30 and 19 of 20.

From the own checks::

  PASS scan shift: 98 chains, longest 227 flops
  PASS march flat: 3 runs, march 1290 cycles of 12000
  PASS handoff: 40 views match manifest.txt
  BENCH FAIL at 103.620 ns (cycle 110): macro 1 word 0 kept 1 increments through 9 idle slots
  FAIL check-write-back
  loss_token               PASS     0
  small_pdr                TIMEOUT  -
  small_kind               TIMEOUT  -
  starved_skips_full       FAIL     129
  pending_room: NOT PROVED
  FAIL proof-pending

``make proof-mutants`` joined the own checks after this run and was run on
its own on the working build.

Release runs
------------

``signoff run signoff/LEVEL.toml --release -j 12`` then ran at each level in
turn on the same build, from a checkout of ``07da1ad`` with the locked copies at
hand, so ``lock`` was judged too. Every level passed. The release
bars count the top-level bench alone for mutants, which gives the release
partition 26 of 30 and 16 of 20, and the project's own rows
in ``signoff/pending`` did not stop them, so F1 does not show in them.

=======  ===========  =========================================================
Level    Run time     Verdict
=======  ===========  =========================================================
slice    7 m 35 s     SIGNOFF PASS rob_slice: 29 passed; not applicable:
                      frozen, antenna, rebuilt, levels, faults
release  7 m 58 s     SIGNOFF PASS rob_release: 29 passed; not applicable:
                      frozen, antenna, rebuilt, levels, faults
top      22 m 11 s    SIGNOFF PASS rob_top: 30 passed; not applicable:
                      frozen, antenna, rebuilt, faults
=======  ===========  =========================================================

These passes do not sign off release 1.0.1, because the project's own checks
``check-write-back`` and ``proof-pending`` fail on finding F1.
