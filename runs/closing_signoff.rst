Closing sign-off from a clean checkout
======================================

``make signoff`` ran on a fresh clone of commit ``b380ac4`` with an empty
``build/``, at 12 sign-off threads and 4 layout threads. It rebuilt every
level from RTL to GDS, ran the sign-off command whole at each level, then the
project's own checks and the hand-off views. Every step passed, and the make
run ended with status 0 after 49 minutes 52 seconds.

What got it there
-----------------

The run before this round had two gaps. The partitions' mutant draws were
short of their bars, and the top's ``levels`` check found no partition run on
the partitions' GDS, because a rerun final stage had streamed the GDS again
with new time stamps. The testbench now counts every register file's clock
edges and checks the counter words once the unit is quiet
(``partition_mutants``), and the final stage streams the GDS without time
stamps. Two builds from clean clones gave byte-identical DEF and GDS at every
level, equal to those of the working build, so a partition's whole run stays
valid for the top. Stage stamps now key on paths from the project's root, so
a stage kept in one checkout is kept in another.

A first pass of the same ``make signoff`` on the working build, at commit
``ec3d0a9``, ended in SIGNOFF PASS at every level with ``--record``, and its
figures were committed to ``signoff.csv``. This run was held to them, so its
``record`` check passed at every level.

Stages
------

=====================  =========  ===========  ======
Stage                  slice      release      top
=====================  =========  ===========  ======
synthesis              7 s        5 s          1 s
floorplan              10 s       11 s         8 s
global placement       13 s       12 s         7 s
placement              16 s       17 s         10 s
clock tree             21 s       18 s         8 s
global route           19 s       13 s         10 s
detailed route         41 s       21 s         22 s
final and GDS          31 s       25 s         33 s
timing views           16 s       15 s         -
sign-off, whole run    7 m 58 s   8 m 30 s     21 m 53 s
=====================  =========  ===========  ======

The own checks and the hand-off views took 4 minutes 38 seconds after the
top's run. The top's run lasts about as long as its DRC check (1,308 s).

Verdicts::

  SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_release: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines from the top's report::

  PASS  slack        54 of 54 items passed, 40 s
  PASS  clocks       24 of 24 items passed, 82 s
  PASS  gatesim      24 of 24 items passed, 241 s
  PASS  power        4 of 4 items passed, 251 s
  PASS  ir           2 of 2 items passed, 461 s
  PASS  mutants      2 of 2 items passed, 662 s
  PASS  lvs          7 of 7 items passed, 701 s
  PASS  drc          3 of 3 items passed, 1308 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  ir: 1.7747 % (at most 2), 12.4 mV at u_slice2 (84.096, 44.193)
  ir: 1.9367 % (at most 2), 13.6 mV at u_slice3 (229.152, 44.577)
  levels: build/signoff/rob_slice/report.json says PASS
  levels: build/signoff/rob_release/report.json says PASS

Figures
-------

=======================  ===========  ===========  ============
Figure                   slice        release      top
=======================  ===========  ===========  ============
setup slack, slow        +11.8 ps     +11.0 ps     +101.3 ps
hold slack, fast         +6.3 ps      +6.7 ps      +7.5 ps
workload power           33.5 mW      23.2 mW      160.6 mW
IR drop VDD / VSS        0.45/0.43%   0.84/0.78%   1.77/1.94%
mutants, all / control   26/30, 20/20 26/30, 16/20 27/30, 19/20
die area                 11,244.6     8,486.1      74,954.2 um2
cells after synthesis    22,355       21,627       2,257
cells routed             25,878       25,501       10,396
=======================  ===========  ===========  ============

The top's power and drop include each partition's power from its own run on
the same GDS. Power and drop rest on the SRAMs' typical-only models and are
estimates. Routed cells leave out fill, taps and decap cells.

Lines from the own checks::

  func   setup      27.2  (flat, slow)   u_slice3/u_slot_state.g_domain[10].g_owned.ahead_valid
  func   hold        7.3  (flat, fast)   u_regport.held_wdata[1]
  clk insertion late max 523.0 ps slow, 288.1 ps fast; skew 23.0 ps slow, 17.7 ps fast
  neighbour slow credit     setup    41.9  hold   266.3
  neighbour fast egress     setup   324.7  hold    20.5
  PASS scan shift: 98 chains, longest 227 flops
  design         139409    95860    24045    19504   14.0%
  PASS handoff: 40 views match manifest.txt
  PASS march flat: 3 runs, march 1290 cycles of 12000
  testlogic rob_top: 36 register files, 5252 pins traced, worst test depth 1, 2304 read bits, 214 cells on read paths
  PASS testlogic rob_top

Margins against the first pass: every slack, drop and power figure above is
equal to the first pass's, as the layouts are byte-identical. Hold is met by
6.3 ps at the slice and 7.3 ps flat, and the flat figure includes both levels'
parasitics, so the margin left in the partitions for flat timing held. No ECO
stage was needed.

Not checked: crosstalk, which the flow does not model, and clock-path slew
against an SDC limit, since the constraints set none; sign-off's clock slew
check at the typical corner passed at every level.
