Partition mutants: register file activity and counter words
============================================================

The whole runs left both partitions short of the mutant bar. The slice caught
24 of 30 in its draw over all modules, and the release partition 20 of 30
(22 with the bench of that time) and 13 of 20 in control logic. Most
survivors changed no value at a port that the bench judged. They sat in the
BIST collar resets and enables, in the macro clock gates and in the counter
pipelines' write-back of pending counts.

Cause
-----

A collar enable stuck high, a read enable stuck high in functional mode or a
clock gate held open adds macro clock edges and reads, but every word still
arrives intact. The bench checked words and counters and never the macro
clocks, which the wrappers gate to save the power that the macro's Liberty
charges per edge. In the same way, a counter increment that is displaced and
never written back is still returned by a register read, which adds the
pending count, so only the counter word in the macro shows it.

Fix
---

The register file models count their clock edges and enabled edges, and keep
the last word written to each counter address. The bench finds each macro by
its instance path, with every character that is not a letter or digit
removed, so RTL and flattened netlists read alike. It checks:

* in every run, no read or write clock edge with the macro's enable low,
* in the runs without a core reset or march after start-up, one read of each
  descriptor macro per word sent from its domains and one write per
  completion stored in them,
* in the bist run, five reads and five writes per word of every macro during
  a march,
* at the end of the workload, polling, drops, losses, late and
  ``random_start`` runs, no macro clock edge in 200 or 100 idle cycles, and
  every counter word equal to the model's counts,
* in the losses run, 16 lost heads in each of 59 domains beside a stream of
  1,500 releases of domain 0 under counter polling, with the releases and
  timeouts of every domain read afterwards.

``random_start`` now starts from the simulator's random state
(``+verilator+rand+reset+2``), so a lost reset can show in it.

================  ===================  ===================  ==============
Draw              Before (whole runs)  After                Bar
================  ===================  ===================  ==============
slice, all        24 of 30             26 of 30             26 of 30
slice, control    17 of 20             20 of 20             14 of 20
release, all      20 of 30             26 of 30             26 of 30
release, control  13 of 20             16 of 20             14 of 20
top, all          26 of 30             27 of 30             26 of 30
top, control      18 of 20             19 of 20             14 of 20
================  ===================  ===================  ==============

The after figures are from ``signoff run signoff/LEVEL.toml -j 4 --only
mutants`` on commit ``06e38d4``. With that bench every level passes
``--only bench,gatesim`` (24 of 24 at the release partition and the top, the
slice on the commit before, which differed only by the scan window described
below).

Survivors
---------

None of these changes a port of the unit in a way that the bench can reach.
No proof of that at the unit's level was run.

=============  ===============================================================
Mutant         What it changes
=============  ===============================================================
slice 6        The test enable of one read clock gate is tied low, which shows
               only with ``scan_en`` high. Eight cycles of ``scan_en`` inside
               the first reset caught it, but in the top's routed netlist the
               shifted reset and credit registers let the release partition's
               RTL leave reset with a shifted state and fail its assertions,
               so the check was taken out.
slice 1        The compare delay of bank 1 resets to one, so a core reset can
               set the bank's fail flag when its capture flop holds a word.
               The top takes fail flags only at the end of a march, and each
               march clears them at its start.
slice 11, 13   The pop offset and the run passed by a pop differ only when a
               grant meets a skipped head. A skipped head is retired in the
               cycle after it appears, long before a grant for the run behind
               it can arrive.
release 12     The write-back search of the first counter macro sees the
               pending releases of another word in place of one word's own.
               Reads still add them, and the next update of the word takes
               them.
release 15     Losses from one slice never take the macro slot, so their
               counts wait as pending counts for the next idle slot.
release 23     Bit 7 of a pending skip count is lost, which needs 128 skips
               of one domain displaced by register reads in a row.
release 28     The order of the write-back search of the first counter macro.
release 98,    A pending timeout count of word 60 or 48 can take an increment
110            in the first cycle of a reset, which the next reset cycle
               clears.
release 99     The second counter macro takes pending counts during the
               clear, when no completion is taken.
release 100    The read word is loaded in every cycle, and the top holds it
               from a counter request to its answer.
=============  ===============================================================

Draw times
----------

``make ci-mutants`` runs the three draws one after another with
``MUTANT_JOBS`` threads (4 by default).

======  ==========  ==========
Draw    4 threads   6 threads
======  ==========  ==========
slice   136 s       117 s
release 260 s       221 s
top     465 s       335 s
total   861 s       673 s
======  ==========  ==========

Most of each draw is the check's own proofs over the mutant candidates, not
the bench. With 4 threads ``make ci`` grows from 12.7 to about 25 minutes,
past its aim of 20. The top's draw at 4 threads ran beside a 2-thread
gate-level run on the same machine.
