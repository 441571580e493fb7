Release 1.0
===========

``signoff run signoff/LEVEL.toml --release -j 12`` ran at each level in turn
on the build of the clean ``make signoff`` at commit ``b380ac4``
(``closing_signoff``), partitions first, with ``signoff/pending`` empty. The
release bars allow no open item. Every level passed.

======  ===========  =========================================================
Level   Run time     Verdict
======  ===========  =========================================================
slice   6 m 52 s     SIGNOFF PASS rob_slice: 29 passed; not applicable:
                     frozen, antenna, rebuilt, levels, faults
release 7 m 43 s     SIGNOFF PASS rob_release: 29 passed; not applicable:
                     frozen, antenna, rebuilt, levels, faults
top     22 m 18 s    SIGNOFF PASS rob_top: 30 passed; not applicable:
                     frozen, antenna, rebuilt, faults
======  ===========  =========================================================

The figures equal those of the clean run, and each run's ``record`` check
held them to ``signoff.csv``. The top's ``levels`` check found each
partition's own whole run on the same GDS and RTL.

The checks that stand as not applicable have nothing to judge here. The kit
has no antenna rules, the configuration freezes no layout and lists no
committed view to rebuild or planted fault, and a partition has no hardened
block inside it.
