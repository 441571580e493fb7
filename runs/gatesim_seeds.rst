Gate-level runs from random starts
==================================

Each level's gate-level simulation puts that level's routed netlist
in place of its RTL and runs the top bench around it. At the slice level all
four slice instances are the netlist, and at the top level the top's netlist
binds the slices and the release partition as RTL. The sign-off starts every
run from seeds 1 to 3 and from all ones. ``make gatesim-seeds`` starts every
run of the bench on each level's final netlist from seeds 1 to 20
(``SEEDS``), and also runs the release partition's own bench on the release
netlist.

Set-up
------

The netlists are written from the final DEF files by
``scripts/write_netlist.tcl`` and simulated with the ASAP7 cell models of
``scripts/cell_models.py`` and the register file models in ``model/sram``.
The RTL and the benches come from the same sources as the layouts. The bench
is built with the sign-off's Verilator options (``--timing --x-initial
unique --x-assign unique``), and each run gets its own plusargs, then
``+period_ns=0.941`` and ``+verilator+rand+reset+2 +verilator+seed+N``, so
that the registers, latches and memory words start from values drawn from N.
The draws are the simulator's own, so seed N here is not the start state of
the sign-off's seed N.

The layouts are read from ``GATESIM_BUILD`` (``build`` unless given), where
release 1.1 stands as ``rob_slice/final.def`` and the ECO copy's
``eco/build/rob_release/final.def`` and ``eco/build/rob_top/final.def``, and
the sources from its ``eco/src``. ``GATESIM_DEF_rob_slice`` (and the like for
the other levels), ``GATESIM_PARTITION_LEFS`` and ``GATESIM_SRC`` point the
target at another build. The target builds no layout.

A run passes on exit 0 with ``BENCH PASS`` as its last verdict and no error
or assertion message. A time-out (900 s), a missing netlist, a failed build
or a run that leaves no result counts as a failure. The table lists each run
with the first failing line of its log.

Runs
----

The layouts were release 1.1's, from the clean build of commit ``c19b35c``:
the slice's ``final.def``, which the ECO leaves as built, and the ECO'd
``final.def`` of the release partition and the top, read with the release
partition's new abstract. The sources were the patched copy of that build.
The command was

.. code-block:: text

   make gatesim-seeds BUILD_DIR=WORK GATESIM_BUILD=CLONE/build GATESIM_JOBS=6

with ``CLONE`` the clean clone and ``WORK`` an empty folder for the results.
The 800 runs took 32 minutes 54 seconds, six at a time beside other jobs on
the machine. An earlier run of the same command, before the last changes to
the table's checks, gave the same rows in 26 minutes 45 seconds.

.. code-block:: text

   ok   gatesim build rob_slice rob_tb: 29 files, netlist rob_slice.v
   ok   gatesim build rob_release rob_tb: 29 files, netlist rob_release.v
   ok   gatesim build rob_top rob_tb: 29 files, netlist rob_top.v
   ok   gatesim build rob_release rob_release_tb: 15 files, netlist rob_release.v
   gatesim seeds: 800 runs, seeds 1 to 20, 6 at a time
   rob_release rob_release_tb: 80 of 80 passed
   rob_release rob_tb: 240 of 240 passed
   rob_slice rob_tb: 240 of 240 passed
   rob_top rob_tb: 240 of 240 passed
   PASS gatesim seeds: 800 runs

Seeds passed of 20, by run and level:

==========================================  =========  ===========  =======
Run                                         Slice      Release      Top
==========================================  =========  ===========  =======
``workload``                                20         20           20
``latency``                                 20         20           20
``drops``                                   20         20           20
``losses``                                  20         20           20
``late``                                    20         20           20
``credits``                                 20         20           20
``polling``                                 20         20           20
``bist``                                    20         20           20
``bist_fault``, slice 1 macro 1             20         20           20
``bist_fault``, counter pipeline 1          20         20           20
``resets``                                  20         20           20
``random_start``                            20         20           20
release bench ``urgent_releases``                      20
release bench ``urgent_skips``                         20
release bench ``loss_reset``                           20
release bench ``starved_skips``                        20
==========================================  =========  ===========  =======

No seed failed, so there is no miss to list. A run took 36.0 s on average at
the slice level (longest 120 s, ``losses`` from seed 15), 8.2 s at the
release partition, 2.1 s at the top and 5.3 s with the release partition's
own bench.

Two trials showed that the draws reach the registers. Before the first clock
edge, the slice netlist's output ports on the slice level's build, and the
RTL slices' outputs and register file words on the release level's build,
read differently from seeds 1 and 2 and alike from seed 1 twice. A copy of
the bench with its design assertions on from power-up, built on the top's
netlist, failed in 1 of 20 seeds of ``latency``, and in none on the slice's
netlist:

.. code-block:: text

   rob_top      rob_tb          latency                                16  FAIL  [3294] %Error: rob_slot_state.sv:320: Assertion failed in rob_tb.dut.u_slice1.u_slot_state: 'assert' failed.

From seed 16 the top's reset registers start with slice 1's reset low and
the release partition's high. Slice 1 arms its checkers and leaves reset at
the second clock edge, while the release partition grants from its random
state. The pin's reset, low from time 0, reaches both through the
synchronizer and the distribution registers only at the fourth edge
(3.294 ns), where ``grant_valid`` is 1 and ``pop_valid`` 0 in slice 1. This
is the power-up case of the Release 1.1 ECO record, before any reset has
reached the partitions, for which the design's assertions are checked only
from the 8th cycle (specification, Verification). The trial copies are not
kept.

Grade netlists
--------------

``make gatesim-seeds-1125`` points the same target at the grade's copy: the
final DEF files of ``build/grade_1125/build``, the copy's sources with the
grade's test patch, ``+period_ns=0.888``, and the release partition's bench
from ``signoff/rob_release_1125.toml``. The layouts were those of the
development build at commit ``301b2c9``, which the clean run rebuilt to the
same pin tables (Speed grade 1.125 GHz, Pin budgets against the final top),
and the ``polling`` run carried the counter pipelines' phases
(``+test=polling +counter_pipes``). The 800 runs ran five at a time beside
the clean run's sign-off.

.. code-block:: text

   gatesim seeds: 800 runs, seeds 1 to 20, 5 at a time
   rob_release rob_release_tb: 80 of 80 passed
   rob_release rob_tb: 240 of 240 passed
   rob_slice rob_tb: 240 of 240 passed
   rob_top rob_tb: 240 of 240 passed
   PASS gatesim seeds: 800 runs, see .../grade_1125/gatesim_seeds/results.txt

Every run passed from every seed at every level, so there is no miss to
list. On the slice's netlist the combined ``polling`` run from seed 1 took
47,853 cycles and checked 933 register reads.

Self-test
---------

``make selftest-gatesim-seeds`` runs in about 6 seconds and needs no layout:

.. code-block:: text

   caught gatesim_missing_layout: rob_slice    rob_tb          workload                                1  FAIL  no bench built: FAIL g
   caught gatesim_missing_netlist: FAIL gatesim build rob_slice: no file .../selftest-gatesim-seeds/missing.v
   passed gatesim_good_run: rob_release  rob_tb          bist_fault:u_slice1-g_bank1-u_bank      1  PASS
   caught gatesim_wrong_flag: rob_release  rob_tb          bist_fault:u_slice1-g_bank1-u_bank      1  FAIL  BENCH FAIL at 1443.837
   caught gatesim_timeout: rob_release  rob_tb          workload                                2  FAIL  timed out after 0.2 s
   caught gatesim_no_result: rob_release  rob_tb          latency                                 3  FAIL  no result: the run did
   PASS selftest gatesim seeds: every case failed with its own message, and the good run passed

The first case runs the whole target on a build folder without layouts, in
which every run of every level must fail. The forced failure and its good
twin are a ``bist_fault`` run on the RTL that expects the flag of the wrong
macro and of the right one.

Not run
-------

- The all-ones start and seeds above 20.
- The netlists of all levels together from random starts. ``make
  check-march-flat`` runs only the march on them, in four states.
- The synthesized netlists.
- Delays. No delays are annotated and the cells' timing checks are not
  simulated, so the runs test function from each start, and timing rests on
  the sign-off's timing checks.
