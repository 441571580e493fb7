Flat timing of the routed levels
================================

Sign-off times each level on its own and the top against the partitions'
timing views, so paths that cross a partition edge and the clock tree as a
whole are seen only when the levels are timed together. ``make check-flat``
runs ``flow/flat_timing.tcl`` once for each corner. It reads the routed
netlists of the top, the slice and the release partition, links ``rob_top``,
and reads the top's extracted parasitics and each partition's parasitics into
its instance (``u_slice0`` to ``u_slice3`` and ``u_release``). Each mode
(``func``, ``mbist``, ``shift``) is timed on a fresh link with the top's
constraints for that mode and propagated clocks. The partitions' constraints
give the register files a derate of 0.90 and 1.10 because their Liberty has a
typical view only. The top's constraints contain no such line, so the check
sets it too.

Clock insertion is read at every flop clock pin and at both clock pins
(``rclk``, ``wclk``) of all 36 register files, by clock and by level. The
limit of 595 ps is held against the late arrival, derate included, at each
pin. Skew is the spread of the mid-point arrivals (mean of early and late)
over every sink of one clock, register files included, which counts the
derate spread only once.

``make check-neighbour`` runs ``flow/check_neighbour_timing.tcl`` on the
routed top database with its extracted parasitics, at the slow corner and
then the fast one, which reads the slow arrivals of the same database.

Layouts
-------

Both checks were run at commit ``1075069`` on the results in ``build`` at
07:10 UTC.

=========== =================================== ================
Level       Netlist and parasitics              Written (UTC)
=========== =================================== ================
rob_top     ``6_final.v``, ``6_final_*.spef``   2026-12-24 06:39
rob_slice   ``6_final.v``, ``6_final_*.spef``   2026-12-24 02:15
rob_release ``6_final.v``, ``6_final_*.spef``   2026-12-24 06:34
=========== =================================== ================

The flat design holds 139,423 leaf cells, 20,694 flops and 36 register files.
Of all the drivers, 29 have no parasitics. They are the unused carry outputs
of full-adder cells and one spare tie cell, all inside the partitions, and
none of them has a load. No driver is annotated only in part.

Setup and hold
--------------

Every mode meets setup and hold at both corners, with no violating endpoint.
Slack is in ps.

====== ====== ===== ===== ==========================================================
Corner Mode   Setup Hold  Worst setup endpoint, worst hold endpoint
====== ====== ===== ===== ==========================================================
slow   func   27.2  28.0  ``u_slice0/u_slot_state...ahead_valid``,
                          ``u_release/u_counters.u_pipe1.older_data[1]`` (SI)
slow   mbist  27.2  28.0  as in ``func``
slow   shift  382.1 28.0  ``u_reset.u_core_sync.stage1``, as in ``func``
fast   func   250.9 7.8   ``egr_data[32]`` (port), ``u_regport.held_addr[11]``
fast   mbist  250.9 7.8   as in ``func``
fast   shift  636.9 7.8   ``u_reset.u_core_sync.stage1``, as in ``func``
====== ====== ===== ===== ==========================================================

The worst setup path lies inside slice 0. The slice's own run reports
11.5 ps from its ``cfg_timeout[3]`` input budget, and flat, with the real
wire from the top's register, the same endpoint keeps 343.4 ps. The worst
fast hold path, on a register port input, is the same as in the top's own
report (7.8 ps). The paths that cross a partition edge in ``func`` are:

============= ========== ========== ========= =========
Edge          Setup slow Setup fast Hold slow Hold fast
============= ========== ========== ========= =========
any slice     130.3      515.9      78.1      27.6
release       141.0      525.2      71.5      20.0
============= ========== ========== ========= =========

The worst setup path across a slice edge runs from a slice's fail flag to
``u_mbist.fail_vector``, and the worst one into the release from slice 0's
``ret_desc`` register to the staging return register. The worst hold paths
run from a die scan input to the first flop of a chain.

Paths to and from the register files rest on their one-corner Liberty and
are estimates. In ``func`` the worst of them are:

============================== ============ ============
Path (``func``)                Slow (ps)    Fast (ps)
============================== ============ ============
setup into a register file     38.1         389.1
setup from read data           540.9        611.6
hold into a register file      94.6         19.7
hold from read data            152.4        167.3
============================== ============ ============

The derate takes 10.9 ps from the setup and the hold slack of the read data
paths at both corners. Paths into the register files are checked against
their pins and do not change with it.

Clock insertion and skew
------------------------

The figures are the same in all three modes, because no mode changes a
delay in the clock network. Times are in ps, with early minimum, mid-point
minimum, mean and maximum, and late maximum. The rows of the register files
are estimates, since only their pin loads enter the clock tree.

====== ============== ===== ===== ===== ===== ===== =====
Corner Sinks          Pins  Early Min   Mean  Max   Late
====== ============== ===== ===== ===== ===== ===== =====
slow   top flops      749   416.8 447.2 463.1 473.2 508.3
slow   each slice     3854  425.5 460.5 466.5 471.4 505.9
slow   release        4529  427.0 461.8 465.0 469.4 503.2
slow   register files 72    426.4 462.3 471.3 476.0 513.6
slow   ``reg_clk``    74    51.8  57.8  59.5  60.5  66.9
fast   top flops      749   230.6 247.2 254.1 260.4 279.1
fast   each slice     3854  229.9 247.7 254.6 261.0 280.1
fast   release        4529  236.6 255.5 259.0 262.6 281.3
fast   register files 72    234.1 253.4 256.6 259.6 280.1
fast   ``reg_clk``    74    26.6  29.3  30.3  31.3  34.2
====== ============== ===== ===== ===== ===== ===== =====

The slice rows span the four instances, whose means differ by at most
0.9 ps at the slow corner and 2.4 ps at the fast one. The latest late
arrival is 513.6 ps at a register file clock pin, 81.4 ps under the limit of
595 ps. Among the flops the latest is 508.3 ps, at a top flop. The top's
flops sit at a mean of 463.1 ps against the plan's 460 ps, and the
partitions' flops at 465 to 467 ps.

====== ========= ===== ===== =========================================================
Corner Clock     Skew  Limit Earliest and latest sink
====== ========= ===== ===== =========================================================
slow   ``clk``   28.8  100   ``u_egress.egr_valid`` 447.2, slice 2 bank 2 ``wclk`` 476.0
fast   ``clk``   15.4  100   ``u_egress.egr_valid`` 247.2, a release counter flop 262.6
slow   reg_clk   2.7   100   register port and reset synchronizers
fast   reg_clk   2.0   100   register port and reset synchronizers
====== ========= ===== ===== =========================================================

The slow skew ends at a register file pin, so it is an estimate. Among the
flops alone it is 26.0 ps, from the same top flop to a top flop at 473.2 ps.

Die ports against the neighbours' clock
----------------------------------------

The routed top passes at both corners. The top's flops have a mean
insertion of 463.1 ps (slow) and 254.1 ps (fast), and the fast-to-slow ratio
at its flops is 0.533 to 0.565.

========== ========== ========== ========= =========
Ports      Setup slow Setup fast Hold slow Hold fast
========== ========== ========== ========= =========
completion 126.0      328.3      247.2     103.4
credit     76.1       244.8      240.8     104.9
cmp_ready  311.2      425.3      92.0      24.1
egress     176.3      319.4      94.3      20.8
========== ========== ========== ========= =========

The 83 ports without a register behind them (the unused completion bits and
the constant egress bits) are listed as not timed.

Self-test
---------

``make selftest-checks`` has seven new cases, and each failed with its own
message:

============================ =====================================================
Case                         Message
============================ =====================================================
flat_missing_spef            ``cannot read .../flat_slice/6_final_slow.spef``
flat_insertion_limit         ``clk insertion 508.3 ps at ..., over 400.0 ps``
flat_skew_limit              ``clk skew 28.8 ps, over 10.0 ps``
flat_setup_uncertainty       ``func setup: worst slack -44.8 ps, ...``
flat_clock_slew              ``23174 clock pins over their slew limit``
neighbour_missing_database   ``cannot read .../missing.odb``
neighbour_stale_arrivals     ``... was written for another layout``
============================ =====================================================

The limits are tightened through ``INSERTION_LIMIT`` and ``SKEW_LIMIT``.
``tests/cases/flat_setup_uncertainty.sdc`` reads the top's constraints and
raises the setup uncertainty of ``clk`` to 100 ps, and
``tests/cases/flat_clock_slew.sdc`` adds a clock-path slew limit of 5 ps.
``tests/cases/neighbour_stale_arrivals.txt`` holds slow arrivals of another
database. The five cases that need routed layouts are reported as not run
where ``build`` has none, as in CI.

Each corner of the flat check took 11 to 15 s and 1.3 GB with four threads,
and both corners of the port check took 2 s together.

Not checked
-----------

- The constraints set no clock-path slew limit, so the slew on the clock
  tree is not checked by either script. This is not a pass. The check
  measures it at every clock pin once such a limit is set, as the
  ``flat_clock_slew`` case shows.
- ``func`` and ``mbist`` give the same figures. The collar select is
  registered inside each partition, so the constant at the partition pin
  reaches no collar multiplexer, and both modes time the multiplexers in both
  positions. The partitions' own runs do the same.
- The port budgets count from the mean arrival of all registers of the flat
  design, about 3 ps later than the mean of the top's own flops that the
  top's own run uses.
- Coupling capacitance is taken as ground, and no crosstalk delay is
  computed.
- Every figure that involves a register file rests on its one-corner
  Liberty and is an estimate, as marked in the check's own tables.
- The typical corner was not timed.
