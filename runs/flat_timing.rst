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

Both checks were run at commit ``1b7c18b`` on the results in ``build`` at
07:19 UTC. A first run at 07:10 on the top's layout of 06:39 also passed
every check. Its skew is given below.

=========== =================================== ================
Level       Netlist and parasitics              Written (UTC)
=========== =================================== ================
rob_top     ``6_final.v``, ``6_final_*.spef``   2026-12-24 07:14
rob_slice   ``6_final.v``, ``6_final_*.spef``   2026-12-24 02:15
rob_release ``6_final.v``, ``6_final_*.spef``   2026-12-24 06:34
=========== =================================== ================

The flat design holds 139,253 leaf cells, 20,768 flops (74 of them on
``reg_clk``) and 36 register files. Of all the drivers, 29 have no
parasitics. They are the unused carry outputs of full-adder cells and one
spare tie cell, all inside the partitions, and none of them has a load. No
driver is annotated only in part.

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
slow   shift  382.9 28.0  ``u_reset.u_core_sync.stage1``, as in ``func``
fast   func   255.3 8.7   ``egr_data[58]`` (port), ``u_regport.held_wdata[3]``
fast   mbist  255.3 8.7   as in ``func``
fast   shift  638.1 8.7   ``u_reset.u_core_sync.stage1``, as in ``func``
====== ====== ===== ===== ==========================================================

The worst setup path lies inside slice 0. The slice's own run reports
11.5 ps from its ``cfg_timeout[3]`` input budget, and flat, with the real
wire from the top's register, the same endpoint keeps 284.4 ps. The worst
fast hold path, on a register port input, is the same as in the top's own
report (8.7 ps). The paths that cross a partition edge in ``func`` are:

============= ========== ========== ========= =========
Edge          Setup slow Setup fast Hold slow Hold fast
============= ========== ========== ========= =========
any slice     136.2      508.0      126.1     45.5
release       137.6      506.4      69.9      19.1
============= ========== ========== ========= =========

The worst setup path across a slice edge runs from a slice's fail flag to
``u_mbist.fail_vector``. Across the release edge it runs from slice 0's
``ret_desc`` register to the staging return register at the slow corner,
and from ``cmp_hold`` to the top's ``cmp_ready`` register at the fast one.
The worst hold paths run from a die scan input to the first flop of a
chain.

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
slow   top flops      749   415.5 447.1 464.3 485.5 521.2
slow   each slice     3854  424.5 459.2 465.2 470.1 504.4
slow   release        4529  430.0 464.9 468.1 472.5 506.2
slow   register files 72    429.4 465.4 470.5 474.7 512.1
slow   ``reg_clk``    74    52.5  57.8  59.0  59.4  65.2
fast   top flops      749   226.5 242.9 253.8 264.1 283.0
fast   each slice     3854  229.0 246.6 253.4 259.7 278.5
fast   release        4529  236.7 255.4 258.9 262.5 281.1
fast   register files 72    233.2 252.3 255.6 258.3 278.5
fast   ``reg_clk``    74    26.8  29.4  30.3  30.8  33.5
====== ============== ===== ===== ===== ===== ===== =====

The slice rows span the four instances, whose means differ by at most
1.0 ps at the slow corner and 2.3 ps at the fast one. The latest late
arrival is 521.2 ps, at a feed register of the top
(``u_ingress.gen_feed[1].feed_desc[8]``), 73.8 ps under the limit of 595 ps.
The top's flops sit at a mean of 464.3 ps against the plan's 460 ps, and
the partitions' flops at 464.7 to 468.1 ps.

====== =========== ===== ===== =========================================================
Corner Clock       Skew  Limit Earliest and latest sink
====== =========== ===== ===== =========================================================
slow   ``clk``     38.4  100   ``u_egress.release_credit`` 447.1, ``feed_desc[8]`` 485.5
fast   ``clk``     21.2  100   ``u_csr.access_rdata[12]`` 242.9, ``feed_desc[49]`` 264.1
slow   ``reg_clk`` 1.6   100   register port flops
fast   ``reg_clk`` 1.4   100   register port flops
====== =========== ===== ===== =========================================================

Both ends of the skew lie among the top's own flops, whose spread grew from
26.0 ps to 38.4 ps at the slow corner between the two layouts of the top.
On the earlier layout the slow skew was 28.8 ps and ended at a register file
pin. The partitions' flops and the register files all lie within the top's
spread.

Die ports against the neighbours' clock
----------------------------------------

The routed top passes at both corners. The top's flops have a mean
insertion of 464.3 ps (slow) and 253.8 ps (fast), and the fast-to-slow ratio
at its flops is 0.535 to 0.563.

========== ========== ========== ========= =========
Ports      Setup slow Setup fast Hold slow Hold fast
========== ========== ========== ========= =========
completion 153.0      339.6      238.8     103.6
credit     72.1       240.6      246.0     111.6
cmp_ready  302.1      427.1      99.7      25.5
egress     187.5      325.8      90.9      20.6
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
flat_insertion_limit         ``clk insertion 521.2 ps at ..., over 400.0 ps``
flat_skew_limit              ``clk skew 38.4 ps, over 10.0 ps``
flat_setup_uncertainty       ``func setup: worst slack -44.8 ps, ...``
flat_clock_slew              ``23124 clock pins over their slew limit``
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
