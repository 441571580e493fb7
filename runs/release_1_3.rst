Release 1.3: spare cells
========================

Release 1.3 is the 1.125 GHz grade of release 1.2 with groups of spare cells
in the base layers of every level, so that later fixes can be made in metal
only. The function, the RTL and its patches, the outlines, die pins,
partition pins, macros, bump grid, limits and level names are release 1.2's.
The runs below were made one after the other on the same machine, in the
grade's copy (``build/grade_1125``), from the commits named.

One copy of each script
-----------------------

The grade had overlaid five of release 1.1's files with copies that changed
a few numbers (``check_neighbour_timing.tcl``, ``neighbour_hold.tcl``,
``pdn_top.tcl``, ``rob_release/pins.tcl`` and ``rob_top/config.mk``). Each
now exists once in ``flow/`` and reads what differs from the build's settings
file, ``flow/settings.mk`` for release 1.0 and 1.1 and
``grade_1125/flow/settings.mk`` for the grade: the neighbours' period and die
budgets, the top's M8 strap spacing and pitch, and the top's pin script. The
release partition's pin regions name ``credit_overrun`` for every build,
which matches no port in release 1.0. The settings file is a key of the
floorplan and every later stage.

On a fresh clone of ``a31200d`` with an empty build, ``make eco-rob_top`` and
``make grade-final`` rebuilt release 1.0.1's three levels, release 1.1's ECO
levels and release 1.2's three levels in 5 minutes 23 seconds. Each final DEF
and GDS was compared byte for byte (``cmp``, and SHA-256) with the one of the
clean run of ``301b2c9``, and all 14 were equal::

   rob_slice/final.def                      identical
   rob_release/final.def                    identical
   rob_top/final.def                        identical
   eco/build/rob_release/final.def          identical
   eco/build/rob_top/final.def              identical
   grade_1125/build/rob_slice/final.def     identical
   grade_1125/build/rob_release/final.def   identical
   grade_1125/build/rob_top/final.def       identical

The GDS files of the same six levels were equal as well.

Spare groups
------------

A group is twelve RVT cells in one row (specification, Floorplan, Spare
cells): NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2, an inverter, a buffer,
a plain flop, a TIEHI and a TIELO, 4.64 um wide. Every input, the flop's
clock and data included, is on the group's TIELO net, and every output is
open. The stage ``spares-LEVEL`` runs after global placement. It plans the
groups from the globally placed DEF (``scripts/spare_plan.py``) on a
checkerboard of 22 um over the free row segments, with one free site on
each side of a group, and then adds a group at the free place nearest to the
site that lies farthest beyond 28 um of one group or 48 um of a second, until
none does. ``flow/spares.tcl`` places them fixed and dont-touch, with their
tie nets, and every later stage starts from that database.

=============  ======  =====  ===================  ==================  =========
Level          Groups  Cells  Level cells without  Share of the        Worst
                              spares               level's cells       reach
=============  ======  =====  ===================  ==================  =========
slice, each    18      216    25,895               0.83%               27.1 and
                                                                       43.2 um
release        14      168    23,726               0.70%               26.7 and
                                                                       47.1 um
top            59      708    11,111               6.0%                27.1 and
                                                                       45.9 um
unit           145     1,740  138,417              1.24%
=============  ======  =====  ===================  ==================  =========

The cell counts are the SLVT check's, which counts the placed logic cells
and leaves out physical cells and spares. The top's 59 groups stand in its
narrow strips: 12 in the west strip, 14 in the spine, 11 in the channel
between the slice columns, 7 in the channel east of the slices, 8 in the
south-east region and 7 in the east strip. The spare map of each level
(``scripts/spare_map.py``) draws the groups and their 30 um reach.

The spare check (``make check-spares``) reads each level's spare stage DEF,
placed DEF and final DEF::

   PASS spares rob_slice: 3 DEFs with 18 groups each, worst reach 27.14 um to the nearest group and 43.23 um to the second
   PASS spares rob_release: 3 DEFs with 14 groups each, worst reach 26.70 um to the nearest group and 47.12 um to the second
   PASS spares rob_top: 3 DEFs with 59 groups each, worst reach 27.14 um to the nearest group and 45.93 um to the second

On release 1.2's layouts it fails with "no spare group" at every level, and
its self-test catches 17 bad cases (a missing group, a connected output, a
functional input, a spare on the clock, a scan flop, a moved and a resized
spare, a site beyond reach, and others). The checks that count flops leave
the spares out by name and say so::

   scan chains rob_top:  left out 145 spare flops by name (spare_*)
   flat timing:          left out 145 spare flops by name (spare_*)
   SLVT share:           left out 1740 spare cells by name (spare_*)
   floorplan rob_slice:  note left out 18 spare flops by name (spare_*)

Budgets and constraints after the spares
----------------------------------------

The spares move the partitions' cells, so every partition pin's arrival at
the top moves too, and the published budgets were derived again from the
routed top (``make derive-budgets-1125``). With release 1.2's cushion of
5 ps on widened minima, the slice failed hold against its budgets by
0.8 ps at ``scan_in[0]`` (slice 2's scan input now arrives 20 ps earlier at
the top than in release 1.2). The window between the top's figure and what
the slice can take was 4.3 ps, so widened minima now get a cushion of 3 ps,
and maxima keep 5 ps.

Timed flat, the first top with spares then failed hold by 2.4 ps at
``egr_credit`` into ``u_egress.release_credit`` at the fast corner, while the
top's own sign-off read +9.3 ps on the same path. The die budgets launch
from the mean clock arrival over every flop of the unit, and the top's
layout and sign-off take the mean over the top's own flops, which at the
fast corner lies 15 ps later. In its own merged mode the top's layout now
repairs hold on the core-clock data inputs (``cmp_valid``, ``cmp_data``,
``egr_credit``) from 15 ps before the budget's launch. On the credit input
that repair first stopped at -4.5 ps of its target, because the layout timed
the credit's setup from 130 ps after the reference flop and the path had
only 14.2 ps of that left. The traffic manager's launch at its insertion of
595 ps lies about 70 ps after the reference flop's latest arrival, so the
layout now times it from there. The neighbour check, which times the credit
from the traffic manager's own clock, keeps 38.5 ps of setup. Release 1.2
keeps its own top constraints (``grade_1125/release_1.2``). After each top
change the budgets were derived again, and the last derivation widened 238
slice and 716 release pins.

==========================================  ===========  ===========
Flat timing and budgets                     First top    Final top
                                            with spares
==========================================  ===========  ===========
flat hold, fast                             -2.4 ps      +8.1 ps
credit setup against the neighbours         +89.8 ps     +38.5 ps
partition pins within published budgets     pass         pass
==========================================  ===========  ===========

Release 1.2's own build
-----------------------

``make release-1.2`` builds release 1.2 in ``build/release_1.2`` without
spares (``SPARES=0``), with its published budgets, top constraints and
sign-off records from ``grade_1125/release_1.2``. Run once at ``896f66e``,
it rebuilt the three levels' final DEF and GDS equal byte for byte to the
clean run of ``301b2c9`` (``cmp`` on all six files).

Mutant 15 and the loss priority
-------------------------------

Mutant 15 of the grade's release partition draw survived the counter
pipelines' phases of release 1.2 after one test. In the mutated netlist the first counter macro's slot claim is
``loss_valid[0] | loss_valid[1] | ((loss_valid[3] | loss_valid[2]) & ~on[15])``,
so a loss of slice 2 or 3 no longer takes the slot. Its timeout still enters
the pending count of its word, the cycle's release takes the slot instead,
and the count is written back in the next idle slot or by a register read,
which adds the pending counts. Every count that can be read therefore stays
right. What the ports can see is the urgent flag: a word whose timeouts are
never written back reaches 128, and the loss token is withheld while the
round robin writes back the pending words. In the design every loss writes
its own word, so a domain that only loses beside a release stream leaves
nothing pending, and under the specification's slot rules the token is never
held back.

The test patch ``grade_1125/tests/loss_priority.patch`` (152 lines added,
none removed) adds the phase ``loss_priority``. It follows the counter
pipelines' phases in the ``polling`` run when ``+loss_priority`` is given
(``+test=polling +counter_pipes +loss_priority`` in the three grade design
files) and also runs alone as ``+test=loss_priority``. It drives the unit
only at its ports, with ``TIMEOUT`` at 64.

=================  ==========================================================
Step               What it drives
=================  ==========================================================
stream             domain 4 in order in every free input cycle, with 96
                   words held in staging by a credit pause first, so that no
                   cycle of the phase is without a release
single losses      one lost head in each of the other 29 domains of slices
                   2 and 3 (a drop notice at E + 1)
chain              127 lost heads of domain 3 behind skipped slots 63, 100
                   and 129, each drop notice sent once the heads in its way
                   have timed out at 72 cycles a head
trigger            the 128th head of domain 3, timed by a drop notice of its
                   own
probes             a drop notice at E + 1 in domains 5, 8, 9, 12 and 13,
                   10 to 26 cycles after the trigger, and each head 76 cycles
                   after its drop notice (``TIMEOUT`` + 12)
=================  ==========================================================

The interface specification lets the first loss of a slice wait at most 4
cycles for the token, and the slice declares it at the next state update, so
each probe's head arrives at least 5 cycles after its loss must have been
declared and must be counted late. On the design all five heads are late. In
the mutant the timeouts of slices 2 and 3 stay pending, because the stream
takes every free slot. The 128th timeout of domain 3 makes the first macro
urgent, and the write-back starts at word 4, which always holds the stream's
last release, and reaches word 3 only after every other pending word. In a
copy of the RTL with the same change, watched at ``loss_pause``, the token was
held for 33 cycles, from before the first probe timed out until after the
last probe's head had arrived. The probes' heads were then stored and
released::

   15: BENCH FAIL at 51337.500 ns (cycle 57813): domain 5: word seq 153 outside the window of E = 155
   15: BENCH FAIL at 51351.708 ns (cycle 57829): domain 13: word seq 113 outside the window of E = 115
   15: BENCH FAIL at 51566.604 ns (cycle 58070): counter macro 0 word 5 holds 152 and 0, model 151 and 1
   15: loss_priority: 0 of 5 probe heads late, 76 cycles after the drop notice

A first arrangement in that copy streamed domain 1 and chained domain 2, and
missed: the token was held for 4 cycles only. The stream's word always holds
its last release, so the round robin stood on word 1 and reached word 2 next.
Streaming domain 4 and chaining domain 3 puts the urgent word last.

==========================================  ==============  ==============
Figure                                      Before          After
==========================================  ==============  ==============
combined run (cycles)                       47,870          58,597
combined run on the RTL (s)                 1.15 to 1.33    1.44 to 1.82
twelve runs on the RTL (s)                  4.8 to 5.9      4.6 to 6.3
``rob_release_1125`` draw, all              29 of 30        30 of 30
``rob_release_1125`` draw, control          16 of 20        16 of 20
``rob_top_1125`` draws                      28/30, 19/20    28/30, 19/20
==========================================  ==============  ==============

The times are the simulator's wall times in the sign-off's bench check at the
three levels, against its 40 s. The phase alone (``+test=loss_priority``)
takes 10,821 cycles with start-up and 0.34 s. Only mutant 15 changed its
verdict in the release partition's draw::

   15,all,caught,"test=polling,counter_pipes,loss_priority","rtl/rob_counters.sv:160: the value after 'if (loss_valid[s]) begin' stuck at 0, in the logic of u_counters.u_pipe0.first_valid"

The control survivors 98, 99, 100 and 110 remain. The top draw has no mutant
in this logic, and its verdicts are unchanged, with survivors 3 and 21 (all)
and 95 (control). The combined run passes on the synthesized and final
netlists of all three grade levels from all ones and seeds 1 to 3, in at most
10.2 s a run (the slice's final netlist). These netlists were those of an
earlier clean build of the grade, whose RTL is the same as this copy's.

The phase depends on cycle alignment. The probes must time out while the
write-back runs, and the write-back is long only because the stream's word
holds the round robin and domain 3 comes last. The bench checks that every
planned drop notice and probe took its cycle, but not where the round robin
stands, so a change of the loss latency or of the search order could leave
the mutant unseen without failing the run. The design is judged only against
the specification's bound on the loss token, so such a change cannot fail
the run on a correct design. The mutant draw at each sign-off shows whether
the phase still catches 15.

Release 1.3 beside release 1.2
------------------------------

Release 1.2's figures are those of the clean run of ``301b2c9``, release
1.3's those of the clean run below. Sign-off slack is the worst over the
three modes and three corners.

======================================  ======================  ======================
Figure                                  Release 1.2             Release 1.3
======================================  ======================  ======================
setup, sign-off (slice, release, top)   +29.0, +46.2, +78.6 ps  +34.7, +39.8, +107.7 ps
hold, sign-off                          +2.8, +3.4, +8.2 ps     +10.9, +8.3, +8.2 ps
flat setup (slow) and hold (fast)       +23.4 and +8.3 ps       +23.6 and +8.1 ps
latest clock arrival, flat              520.5 slow, 288.9 fast  536.0 slow, 293.1 fast
clock skew, flat                        28.5 slow, 29.5 fast    32.4 slow, 26.3 fast
clock-path slew (slice, release, top)   63.0, 59.0, 66.7 ps     68.2, 63.3, 63.1 ps
die ports against the neighbours        +72.5 setup (credit),   +38.5 setup (credit),
                                        +20.4 hold (egress)     +20.0 hold (egress)
partition pins, least margin            0.1 and 0.0 ps          0.1 and 0.0 ps
static drop, slice (VDD, VSS)           0.47%, 0.46%            0.50%, 0.46%
static drop, release                    0.88%, 0.82%            0.88%, 0.82%
static drop, top                        1.49%, 1.61%            1.49%, 1.62%
workload power, unit                    167.0 mW                166.9 mW
SLVT share, unit (slice)                10.7% (12.7%)           13.4% (16.3%)
longest scan chain                      227 flops               227 flops
march                                   1,290 cycles            1,290 cycles
placed cells without spares             137,561                 138,417
spare cells                             none                    1,740
mutants, release draw (top bench)       29 of 30                30 of 30
======================================  ======================  ======================

The figures that became worse:

- Release setup fell by 6.4 ps. The worst path moved from the arbiter's
  in-flight counts to the write-back search of counter pipeline 1
  (``u_counters.u_pipe1.candidate[2]`` to ``candidate[5]``), on the placement
  that the 14 spare groups changed.
- Flat hold fell by 0.2 ps, and its worst endpoint is now the register
  port's ``held_addr[11]``.
- The latest flat clock arrival rose by 15.5 ps at the slow corner, to
  536.0 ps at a top flop, against 595 ps. The top's tree was built again
  around its 59 spare groups and the new hold buffers on its die inputs; the
  mean arrival at the top's flops stayed within 2 ps.
- The slow skew rose by 3.9 ps to 32.4 ps, against 100 ps, with the same
  later top flops.
- The slice's clock-path slew rose by 5.2 ps to 68.2 ps, at the input of a
  leaf buffer (``clkbuf_leaf_38_clk/A``), and the release partition's by
  4.3 ps. Both are within the 80 ps limit.
- The credit's setup against the neighbours fell from +72.5 to +38.5 ps,
  because the top's layout now repairs the credit's hold from 15 ps before
  the die budget's launch and times its setup from 70 ps after the
  reference flop (Budgets and constraints after the spares).
- The slice's VDD drop rose by 0.03 points, now at a clock buffer.
- The SLVT share rose, mostly in the slice, where the repairs on the
  spares' placement took 941 more cells to SLVT (4,212 of 25,895).
- The global route's last incremental pass left overflows of 7 (slice),
  3 (release) and 18 (top). Release 1.2's clean run left 24, none and 30 on
  the same count, so this figure did not become worse. Every level routed
  with no DRC fault.

Clean run
---------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` ran on a fresh
clone of ``b8d74f4`` with an empty build from 21:39 to 23:00 UTC, and make
exited 0 after 81 minutes.

- Release 1.1 gave SIGNOFF PASS with the release bars at ``rob_slice`` (28
  passed), ``rob_release_eco`` (29) and ``rob_top_eco`` (30), and every own
  check of release 1.1 passed, the ECO's equivalence proofs among them. Its
  own checks leave out no spare (``left out 0``).
- ``signoff lock`` passed in the checkout.
- The grade with spares gave SIGNOFF PASS with the release bars at
  ``rob_slice_1125`` (28 passed), ``rob_release_1125`` (28) and
  ``rob_top_1125`` (29, ``levels`` among them), each against the records of
  ``runs/signoff.csv``.
- Every own check of the grade passed: the floorplan checks of the three
  levels, scan, SLVT, four-state, flat timing, the neighbours' ports, clock
  slew, die pins, the pin budgets, the march on the routed netlists, the
  test logic, the spare check and the hand-off views (40).

::

   SIGNOFF PASS rob_slice_1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_release_1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_top_1125: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   scan chains rob_top: 98 of 98 traced, 20770 of 20770 flops, longest 227
   PASS pin budgets: every partition pin of the routed top lies within its budget
   PASS spares rob_top: 3 DEFs with 59 groups each, worst reach 27.14 um to the nearest group and 45.93 um to the second

The mutant draws at the release bars, by each level's own bench: slice 27 of
30 and 20 of 20, release 30 of 30 and 16 of 20, top 28 of 30 and 19 of 20.
The final DEF, GDS and placed DEF of every grade level are equal byte for
byte to those of the development build whose figures stand above.

Base manifest
-------------

``make base-manifest-1.3`` in the clean run's checkout wrote
``runs/release_1_3_base.sha256``: the SHA-256 and size of the final DEF and
GDS of ``rob_slice_1125``, ``rob_release_1125`` and ``rob_top_1125``.
``make check-base-1.3`` compares a rebuild with it and fails on any file
that differs or is missing, and its self-test shows that. Run at once on the
clean run's build, it passed on all six files.

CI
--

``bash .ci/run`` on a fresh clone of ``8f1b561`` with an empty HOME
(``CI=true``) passed 21 steps and failed none in 950 s (15.8 minutes), the
new ``spares-1125`` (28 s), ``selftest-spares`` and ``selftest-base-manifest``
among them.
