Whole sign-off runs
===================

Each level was run whole with ``signoff run signoff/LEVEL.toml --record``,
the partitions first, on the layouts of this round. The figures of each run
are in ``runs/signoff.csv``. No level reads SIGNOFF PASS.

========  =======  ===============  =====  =====  ========  ==========  ====================
Level     Commit   Layout (UTC)     Setup  Hold   Power     IR drop     Verdict
                                    (ps)   (ps)   (mW)      VDD / VSS
========  =======  ===============  =====  =====  ========  ==========  ====================
slice     edc9d6d  02:15            +11.8  +6.3   33.6      0.45% /     OPEN (mutants)
                                                            0.43%
release   5b681b1  06:34            +11.0  +6.7   23.6      0.88% /     FAIL (mutants, and
                                                            0.82%       a pending row that
                                                                        the run closed)
top       bace7fe  10:40            +101.3 +7.5   3.2 own   0.42% /     FAIL (mutants pass
                                                            0.40%       under a row that the
                                                                        run closed); levels
                                                                        open
========  =======  ===============  =====  =====  ========  ==========  ====================

The release partition's run was made with the bench of that time, and the
slice's and the top's with the bench that tests the mutant survivors. The
figures that rest on the register files' one-corner models, power and IR
drop among them, are estimates.

Excerpts
--------

Slice:

.. code-block:: text

  PASS  slack        54 of 54 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  OPEN  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught
  SIGNOFF OPEN rob_slice (not signed off): 26 passed; open: mutants

Release partition:

.. code-block:: text

  PASS  gatesim      24 of 24 items passed
  PASS  power        3 of 3 items passed   23.6 mW on the run test=workload
  FAIL  ir           2 of 3 items passed
          drop/VDD: 0.87757 % (at most 1)   drop/VSS: 0.82386 % (at most 1)
          fail pending/*: nothing fails under the pending row rob_release:ir
  OPEN  mutants      0 of 2 items passed
          fail all: 66.667 % (at least 85), 20 of 30 caught
          fail control: 65 % (at least 70), 13 of 20 caught

Top:

.. code-block:: text

  PASS  slack        54 of 54 items passed
  PASS  electrical   19 of 19 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed   0.41657 % VDD, 0.39714 % VSS
  FAIL  mutants      2 of 3 items passed
          86.667 % (at least 85), 26 of 30 caught; 90 % (at least 70), 18 of 20
          fail pending/*: nothing fails under the pending row rob_top:mutants
  OPEN  levels       0 of 2 items passed
          fail rob_slice: no run of its own has judged this GDS
  SIGNOFF FAIL rob_top (not signed off): 27 passed; failed: mutants; open: levels

The stale pending rows of these runs have been removed since.

What the top's run leaves out
-----------------------------

The partitions' GDS files were streamed again from the same routed DEF files
(equal checksums) when the top's grid changed, after the partitions' runs.
The top's run therefore found no partition run on the present GDS. Levels
stays open, and the top's power and IR drop count only the top's own 3.2 mW.
With the partitions' power given as their own runs' figures, a run of
``--only power,ir`` on the same grid read 1.78% on VDD and 1.95% on VSS
(run ``top_supply_mesh``), under the 2% limit. A whole run of each partition
on its present GDS, and then of the top, is still to be made.
