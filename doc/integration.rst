Integration notes
=================

Iserlohn-ROB sits in one egress pipeline between the engine cluster, which
adjoins its west edge, and the traffic manager, which sits across a channel on
its east edge. The network processor has four such units, one per egress
pipeline, and every copy is the same hardened block. These notes give what the
chip team needs to place, clock, reset and connect it. The ports and registers
are specified in the interface specification.

Placement and pins
------------------

The outline is 387.18 x 193.59 um, a 2:1 rectangle. The unit routes signals
on M1 to M7 and its supply mesh on M8 and M9. The partitions route on M1 to
M6. Their places in the routed top are given below, with the lower left
corner of each partition's outline.

=============  ===============  ===================  ===========
Instance       Outline (um)     Lower left (um)      Orientation
=============  ===============  ===================  ===========
``u_slice0``   133.06 x 84.51   17.57, 106.92        N
``u_slice1``   133.06 x 84.51   162.62, 106.92       N
``u_slice2``   133.06 x 84.51   17.57, 2.16          FS
``u_slice3``   133.06 x 84.51   162.62, 2.16         FS
``u_release``  61.99 x 136.89   307.68, 54.53        N
=============  ===============  ===================  ===========

The signal pins of the routed top are placed as follows. Positions run along
the edge from the die's lower left corner (y on the west and east edges, x on
the south edge). No pin stands on the north edge.

.. include:: tables/die_pins.rst

``clk`` enters the south edge at x = 156.18 um, in the channel between the
two southern slices.

Clocks
------

================  ============  ==========================================
Clock             Period        Use
================  ============  ==========================================
``clk``           941 ps        core, all functional traffic and the
                                memory test
``reg_clk``       5 ns          register port front end, asynchronous to
                                ``clk``
both              10 ns         scan shift
================  ============  ==========================================

``reg_clk`` may be stopped between register accesses while ``reg_rst_n`` is
high, and traffic runs on without it (interface specification, Ports).

The insertion of ``clk`` from the unit's ``clk`` pin to every flop and
register file clock pin was measured flat across the routed levels, with the
extracted parasitics of every level and the 5% derates (``make check-flat``).
The engine cluster and the traffic manager are balanced to 595 ps, which is
also the specification's limit for the unit.

=================================  ====================  ====================
Figure                             Slow corner           Fast corner
=================================  ====================  ====================
insertion, earliest to latest      431.4 to 523.0 ps     234.1 to 288.1 ps
insertion, mean of the top's own   472.4 ps              262.0 ps
749 flops
neighbours' latency                595 ps                322 to 339 ps
skew of ``clk`` over 20,766 sinks  23.0 ps               17.7 ps
insertion of ``reg_clk``           50.7 to 64.7 ps       26.0 to 33.3 ps
=================================  ====================  ====================

The latest arrival, 523.0 ps at a register file clock pin, is 72 ps under the
neighbours' latency at the slow corner. Figures at register file pins rest on
the macros' typical-only models and are estimates. At the fast corner the
neighbours' trees are taken to shrink as the top's own tree does, so their
latency is 595 ps times the fast-to-slow ratio of the top's flops, 0.541 to
0.569 (``make check-neighbour``). The unit's timing views carry its internal
latency, so the chip's tree builder can balance to it.

The die port budgets count from the mean clock arrival at the unit's
registers. Every input is assumed driven by ``BUFx4_ASAP7_75t_R`` and every
output loaded with 5 fF.

=====================================  ==========================  ==========
Ports                                  Budget                      Clock
=====================================  ==========================  ==========
``cmp_valid``, ``cmp_data``            input delay 376 ps          ``clk``
``cmp_ready``                          output delay 376 ps         ``clk``
``egr_valid``, ``egr_data``            output delay 470 ps         ``clk``
``egr_credit``                         input delay 470 ps          ``clk``
register port                          2.25 ns in and out          ``reg_clk``
scan ports                             2.25 ns in and out          shift
=====================================  ==========================  ==========

Neighbours' clock and hold delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The neighbours' flops are clocked later than the unit's port registers, so
the core-clock outputs would change too early for them. The top's flow
therefore adds hold delay behind those outputs (``flow/neighbour_hold.tcl``,
called after the clock tree and again after routing). It measures the top's
insertion at each corner and puts one ``BUFx2_ASAP7_75t_R`` at a time in front
of every output whose hold slack against the neighbours is below 20 ps, as
long as its setup slack against its budget stays above 60 ps. The stages are
kept from later repair. The routed top holds 538 such cells on the egress
word and ``cmp_ready``.

Every core-clock port is timed on the routed top against a clock at the
neighbours' latency (``make check-neighbour``). Worst slack in ps:

==================  =============  ============  =============  ============
Ports               Setup, slow    Hold, slow    Setup, fast    Hold, fast
==================  =============  ============  =============  ============
completion inputs   168.9          220.2         342.7          96.9
``egr_credit``      41.9           266.3         231.3          115.9
``cmp_ready``       309.4          100.4         432.5          21.5
egress outputs      188.1          86.0          324.7          20.5
==================  =============  ============  =============  ============

Only the functional mode is checked against the neighbours, and their own
skew is not modelled. The chip's flat timing should check these ports with
the real trees on both sides.

Partition budgets
-----------------

Each partition was built to the budgets below, and these are what a
replacement of a partition must meet. Every port of both partitions is
registered on both sides, so a crossing runs from a flop in one partition
through the top's wires to a flop in the other within one cycle. Each
partition keeps 200 ps at its end, so its constraints set, against the mean
clock arrival at its own flops, an input and output delay of 941 - 28 - 200 =
713 ps for setup and 0 ps for hold on every port. The constraints
(``flow/constraints/rob_slice.sdc`` and ``rob_release.sdc``) and the
``[[timing.port]]`` entries of the partitions' sign-off configurations hold
these figures. In ``shift`` the same rule gives
10,000 - 28 - 200 = 9,772 ps. The clock arrives at each partition's ``clk``
pin from the top's tree within 210 +- 15 ps, and each partition's own tree
reaches its flops and register file clock pins within 250 +- 20 ps of that
pin, both at the slow corner with derates.

Beside each port group is the worst slack of the paths through it in the
flat timing of the routed unit, over the modes ``func``, ``mbist`` and
``shift`` and, for the slices, over the four instances. The last column names
the instance and mode of the worst setup path. ``scan_en`` is left out: it is
timed in ``shift`` only, with the budgets that the test manual gives (Scan).
The figures through the register files are estimates.

.. include:: tables/partition_budgets.rst

Resets
------

``rst_n`` resets the egress link as a whole. The traffic manager's receive
side, its buffer and its credit return, must be reset with the same
``rst_n``. After the reset the unit holds its C credits (see Credits) and
sends up to C words without waiting, so the traffic manager must then have C
free entries and owe no credit for a word received before the reset. The engine cluster must restart
the sequence numbers of every domain at 0 after ``rst_n``, because every
domain then expects sequence 0.

``reg_rst_n`` resets only the register port and the registers on its side
(``TIMEOUT``, ``BURST`` and the memory-test results). Traffic runs on through
it, with ``TIMEOUT`` and ``BURST`` back at 1024 and 8, so software must write
them again. The two resets may be applied in either order and together.

===============  ==================  ========================================
Reset            Minimum length      Condition
===============  ==================  ========================================
``rst_n``        16 ``clk`` cycles   ``clk`` running
``reg_rst_n``    4 ``reg_clk``       ``reg_clk`` and ``clk`` running
                 cycles (20 ns)
===============  ==================  ========================================

After ``rst_n`` rises, ``cmp_ready`` stays low for 64 to 80 cycles while the
counters are cleared. After ``reg_rst_n`` rises, the first register request
may be made at the 4th ``reg_clk`` edge.

Credits
-------

``EGRESS_CREDITS`` (C) must equal the traffic manager's buffer depth: 16 up
to release 1.3, and 12 from release 1.3.1, whose traffic manager holds 12
words per egress link. The traffic manager returns one credit in each cycle in
which ``egr_credit`` is high, one for each entry it frees, and never more than
it has received words. The credit loop is 6 cycles when the traffic manager
returns a credit in the cycle after it samples the word, so it may take up to
C - 5 cycles (11 with 16 credits, 7 with 12) and still keep one word per
cycle. A slower return lowers the rate to C words per loop. Release 1.3.1
tells itself by ``ID``, which reads 0x524F4202 there and 0x524F4201 before.
With in-order traffic a credit pause of any length loses nothing, because the
unit stages up to 128 descriptors and then lowers ``cmp_ready``. Completions
that wait behind a gap in their domain's ring do not lower it. Once lowered
in a pause, ``cmp_ready`` stays low after the pause until the descriptors
ready in the rings have drained (interface specification, Completion port).

From release 1.1 the unit never holds more than C credits. A credit that
finds C held is discarded and sets ``STATUS`` bit 2 (credit overrun), which
software clears by writing 1 to it and which only ``reg_rst_n`` also clears.
The check has a limit that the chip team should know: an early credit,
returned while fewer than C are held, looks exactly like a correct one. It is
taken without a flag, and the word that it lets out can over-run the traffic
manager's buffer. The count then stays one ahead, and bit 2 is set only when
a later credit, which may be a correct one, finds C held. A set bit 2 means
that the traffic manager returned more credits than it received words, not
that a word was lost. During a march words launched inside the unit still
take credits, so an excess credit in that time may pass without a flag.

Latencies
---------

======================================================  ==========================
Path                                                    Cycles
======================================================  ==========================
completion at an idle head to its launch on egress      15 (bound 20)
credit loop                                             6 (full rate up to C)
register access                                         at most 24 ``reg_clk``
counter read after a core reset                         at most 40 ``reg_clk``
``cmp_ready`` low after ``rst_n`` rises                 64 to 80
memory test                                             1,290 (bound 12,000)
======================================================  ==========================

Programming
-----------

``TIMEOUT`` sets the loss timeout in core cycles (at least 64, 1024 after
``reg_rst_n``). It should exceed the longest time a completion can lag behind
its successors in the engine cluster, because a head slot left empty that long
is declared lost and its completion is dropped as late when it comes.
``BURST`` sets how many consecutive descriptors one domain may send while
others wait (1 to 16, 8 after ``reg_rst_n``).

The memory test is started and read through the register port, and must be
followed by a core reset with the traffic manager's receive side before
traffic starts again. The test manual gives the register sequence, the
collars and the map from every fail bit to its macro and place on the die.

Test
----

Scan is full, with 98 chains of at most 227 flops: 18 for each slice, 20 for
the release partition and 6 for the top logic, allocated to the scan pins as
the interface specification gives. ``shift`` mode sets ``scan_en`` and
``test_mode`` to 1 and runs both clocks at 10 ns. In ``func`` and ``mbist``
both pins must be 0. The test manual gives every chain's pins, length,
polarity and clock, the chain order file of the hand-off, the behaviour of
the clock gates, resets and synchronizers in shift and capture, and the
resets that must follow a scan test.

Power
-----

The supply is fed from bumps on a 40 um grid for each rail, with the two
rails offset by 20 um in both directions. VDD bumps stand at x = 31.96 +
40i um and y = 16.8 + 40j um (9 columns, 5 rows), and VSS bumps at
x = 11.96 + 40i um and y = 36.8 + 40j um (10 columns, 4 rows). Each bump's
pad lands on the two M9 straps of its rail under it, which sign-off takes as
three feed points 6 um apart on each strap (``power.sources`` in the top's
sign-off configuration).

=========  ==================================================================
Level      Mesh
=========  ==================================================================
top        M9 straps 2.0 um wide, two per bump column 6 um apart, 40 um pitch
           per rail. M8 straps 2.0 um at 10 um per rail. M7 straps 0.544 um
           at 5.4 um, which join the M8 mesh to the partitions' M6 pins.
           The top's own cells use M5 and M6 straps at 5.4 um and M1 and M2
           followpins
partition  M6 straps 0.288 um at 5.4 um, which are the supply pins, M5 straps
           0.12 um at 5.4 um and M1 and M2 followpins. The register files'
           M4 supply rows are crossed by the M5 straps
=========  ==================================================================

The static IR drop limit of 3% per rail is shared as 2% for the top and 1%
for each partition, because the drops of the two levels add. The SRAM power
is taken as 3 mW for each of the 34 macros of 128 x 64 bits and 2 mW for each
of the 2 macros of 64 x 64 bits, 106 mW in all, on top of the clock and logic
power from the workload's activity. These figures are estimates, because the
SRAM models are typical only.

The figures below come from the whole sign-off runs of ``make signoff`` on a
clean checkout (run record ``closing_signoff``), on the workload run's
activity with the bump sources. The top's run takes each partition's power
from that partition's own run on the same GDS.

====================  ==========  ===============  ===============
Level                 Workload    Drop VDD / VSS   Limit
                      power
====================  ==========  ===============  ===============
slice, each           33.5 mW     0.45% / 0.43%    1%
release               23.2 mW     0.84% / 0.78%    1%
top, with every       160.6 mW    1.77% / 1.94%    2%
partition's power
====================  ==========  ===============  ===============

The top's worst points lie over slices 2 and 3 (VDD at 84, 44 um and VSS at
229, 45 um). Adding the worst partition's drop to the top's worst gives
0.84% + 1.77% = 2.61% on VDD and 0.78% + 1.94% = 2.72% on VSS, under the 3%
per rail. The two levels were not analysed together in one drop run.

Known limits of this build
--------------------------

``DOMAINS_PER_SLICE`` is 15, so each slice owns local domains 0 to 14, and
domains 60 to 63 (local number 15 in every slice) are unowned. Their
completions are dropped and counted as late, and no descriptor of theirs is
ever sent. The engine cluster must not use them.

A counter can lose 256 counts in release 1.0.1 (review finding F1), and
release 1.1 mends it. In 1.0.1, while the counter words hold no pending
count, domain 0, whose skips, lates or releases each meet a counter read of
another word, with nothing else reaching that counter macro, is never written
back, and its pending count wraps after 255. On the first macro this also
holds back the loss token until another word of that macro is updated or the
domain's own word is read (from the RTL, not simulated). Reading the domain's
own word writes its count back.

The register file models have one typical corner only, so every figure that
rests on a path or clock pin of a macro, and the SRAM power, is an estimate.
The die ports are checked against the neighbours' clock in the functional
mode only, without the neighbours' own skew.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff`` and checks it, and ``make signoff`` runs it too.
``manifest.txt`` lists every file with its SHA-256 and purpose, and names the
cells that have no layout.

==============================  ==============================================
View                            Contents
==============================  ==============================================
``LEVEL.gds``                   each partition, and the top alone with the
                                partitions as references
``rob_top_merged.gds``          the whole unit. The register file macros
                                have no layout in the kit and stay empty cells
``LEVEL.lef``                   abstract of each partition and of the unit
``LEVEL_CORNER.lib``            timing views of each partition and of the
                                unit at the slow, typical and fast corners,
                                with the internal clock latency, each written
                                with one corner loaded
``LEVEL.v``                     Verilog of each level after routing, with
                                scan stitched
``LEVEL_CORNER.spef``           extracted parasitics of each level at the
                                slow, typical and fast corners
``LEVEL_MODE.sdc``              constraints of each level for ``func``,
                                ``mbist`` and ``shift``
``LEVEL.chains``                scan chain order of each level, in the format
                                of the test manual
==============================  ==============================================

The kit's extraction rules hold one RC corner, so the three SPEF files of a
level carry the same parasitics and differ only in how a few nets are split.
The unit's Liberty leaves out the path exceptions that end inside the unit
(the ``rst_n`` and clock-crossing bounds), so its arcs there can be
pessimistic. The register files have a typical view only, so every view that
times a path through a macro is an estimate.

Release 1.1 is built by ``make signoff``, and ``make eco-handoff`` writes its
views from the patched copy to ``build/eco/build/handoff``. Against release 1.0.1 the
release partition's LEF gains the output pin ``credit_overrun`` on the south
edge, on M5, and its Liberty the pin's arcs. The release partition's and the
top's GDS, Verilog, SPEF and chain order change with the ECO. The unit's LEF
and its die pins do not change, and its Liberty changes only where the
edited paths reach a port. The slices' views are those of 1.0.1.

The unit's flat timing uses the netlists and parasitics of both levels
together. The memory test and scan description for the test team is the test
manual.

Speed grade 1.125 GHz
---------------------

The 1.125 GHz grade is a separate build of release 1.1's function, signed
off at a 0.888 ns core period (specification, Speed grade 1.125 GHz). It
drops into the same place on the chip as release 1.1: the outline, the die
pins, the bump grid and the supply pins are the same, and the register port,
resets, programming and test are unchanged.

Every die pin stands on the layer and at the place that release 1.1's routed
top gives it, within the 1 nm grid. The grade's top is built with release
1.1's pin plan (``grade_1125/flow/rob_top/die_pins.tcl``, written by
``make die-pins-1125``), and ``make check-die-pins`` holds the routed top to
it. The neighbours are timed at 888 ps with the grade's die budgets, 355 ps
on the completion port and 444 ps on egress and credit, and the top's hold
delay on the outputs is sized to those budgets.

Partition budgets
~~~~~~~~~~~~~~~~~

Each grade partition has a budget for every pin, in ps against the mean
clock arrival at the partition's registers (specification, Speed grade
1.125 GHz, Partition budgets). The partitions are laid out against the
budgets of the first 888 ps layout and signed off against the published
budgets below, which are those budgets widened to the final top's arrivals
and a cushion wherever the final top needs more, 5 ps on a maximum and, from
release 1.3, 3 ps on a minimum. The table gives release 1.3's published
budgets, derived from its routed top with the spare cells; release 1.2's
stand in ``grade_1125/release_1.2``. The final top lies within every
published budget in every mode at both corners (``make check-pin-budgets``),
and a replacement of one partition must meet the budget of every pin. Pins
that no core-clock path crosses keep 660 ps and 0 ps.

Each end of a path between the two partitions keeps the slack that its own
side has in this top. The two budgets of such a path together can therefore
take more than the path's slack, and a replacement of both partitions must be
timed flat with the top.

===============  ======  ==================  ==========  ==========
Partition        Dir     Group               Max delay   Min delay
===============  ======  ==================  ==========  ==========
``rob_slice``    input   ``arr_*``           192 to 323  15 to 49
``rob_slice``    input   ``bist_*``          527 to 625  36 to 84
``rob_slice``    output  ``bist_fail``       519 to 628  81 to 111
``rob_slice``    input   ``cfg_*``           467 to 580  37 to 58
``rob_slice``    input   ``evt_*``           589         84
``rob_slice``    output  ``evt_*``           524 to 605  40 to 85
``rob_slice``    input   ``gnt_*``           568 to 657  68 to 88
``rob_slice``    output  ``ret_*``           533 to 621  38 to 117
``rob_slice``    input   ``rst_n``           207         16
``rob_slice``    output  ``run_*``           424 to 609  11 to 62
``rob_slice``    input   ``scan_*``          314 to 531  2 to 101
``rob_slice``    output  ``scan_*``          310 to 484  24 to 111
``rob_release``  input   ``bist_*``          430 to 572  128 to 188
``rob_release``  output  ``bist_fail``       150 to 212  22 to 27
``rob_release``  input   ``cfg_*``           192 to 216  21 to 33
``rob_release``  output  ``cmp_hold``        588         70
``rob_release``  input   ``cnt_*``           196 to 246  22 to 34
``rob_release``  output  ``cnt_*``           186 to 498  13 to 70
``rob_release``  output  ``credit_overrun``  187         32
``rob_release``  input   ``egr_*``           159         7
``rob_release``  output  ``egr_*``           126 to 591  -12 to 152
``rob_release``  input   ``evt_*``           311 to 637  62 to 214
``rob_release``  output  ``evt_*``           322 to 609  68 to 192
``rob_release``  output  ``gnt_*``           268 to 599  51 to 209
``rob_release``  input   ``ret_*``           312 to 656  63 to 234
``rob_release``  input   ``rst_n``           198         24
``rob_release``  input   ``run_*``           248 to 645  20 to 214
``rob_release``  input   ``scan_*``          199 to 260  -7 to 17
``rob_release``  output  ``scan_*``          225 to 284  27 to 49
===============  ======  ==================  ==========  ==========

Clocks and power
~~~~~~~~~~~~~~~~

The clock windows are release 1.1's. The grade's constraints also limit the
slew on every clock path to 80 ps at every level. Timed flat on the routed
levels, the latest arrival at any flop or register file clock pin is
520.5 ps at the slow corner and 288.9 ps at the fast one, and the skew over
every ``clk`` sink is 28.5 ps and 29.5 ps.

The bump grid and the partitions' M6 supply pins are release 1.1's. The
top's M8 mesh of the grade carries a 2 um strap of each rail every 6 um,
against every 10 um in release 1.1, so the current from the bump columns to
the slices between them meets 40% less resistance. The macro power is taken
as 3.18 mW and 2.12 mW per macro, scaled with the clock.

====================  ==========  ===============  ===============
Level                 Workload    Drop VDD / VSS   Limit
                      power
====================  ==========  ===============  ===============
slice, each           34.9 mW     0.47% / 0.46%    1%
release               24.0 mW     0.88% / 0.82%    1%
top, with every       167.0 mW    1.49% / 1.61%    2%
partition's power
====================  ==========  ===============  ===============

Adding the worst partition's drop to the top's gives 2.37% on VDD and 2.43%
on VSS, under the 3% per rail. These are estimates, because the SRAM power
and models are.

Release 1.3's figures, with the spare cells, are close to these. Timed flat,
the latest clock arrival is 536.0 ps at the slow corner and 293.1 ps at the
fast one, and the skew over every ``clk`` sink is 32.4 ps and 26.3 ps. The
workload power is 34.9 mW a slice, 23.8 mW for the release partition and
166.9 mW for the unit, and the drop is 0.50% and 0.46% in a slice, 0.88% and
0.82% in the release partition and 1.49% and 1.62% at the top (VDD and VSS),
2.37% and 2.44% summed.

Spare cells
~~~~~~~~~~~

From release 1.3 each grade level carries spare cells for metal-only fixes
(specification, Floorplan, Spare cells). They are groups of twelve RVT cells
named ``spare_gNNN_ROLE``, fixed and dont-touch, with every input on the
group's tie-low net ``spare_gNNN_lo`` and every output open. The spare flops
are plain flops, on no scan chain and in no clock tree, so a scan test and
the chain order file do not see them, and they hold no defined state. The
spares draw only leakage and do not change the unit's ports, pins, timing
views or function. The places of every group are in the level's DEF and in
``build/LEVEL/spares.plan``. The release partition's and the slices' spares
lie inside their blocks, so a fix there is made in the partition and
delivered as a new partition layout on the same base layers.

Views
~~~~~

``make handoff-1125`` writes the grade's views to
``build/grade_1125/build/handoff``, in the same files and formats as
release 1.1's, with each mode's SDC held to the grade's limits. The unit's
LEF keeps release 1.1's outline and pins. Its Liberty, the partitions' LEF
pin positions, and every GDS, netlist, SPEF and chain order are the grade's
own. The register files have a typical view only, so every view that times
a path through a macro is an estimate.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 changed in metal only (specification, Release
1.3.1 metal-only ECO): the egress link starts every core reset with 12
credits and never holds more than 12, a credit that finds 12 held is
discarded and sets ``STATUS`` bit 2, a traffic manager that returns each
credit within 7 cycles of sampling the word keeps full rate, and ``ID`` reads
0x524F4202. Nothing else changes at the ports or registers, and software that
reads ``ID`` can tell the two releases apart.

The unit drops into the same place as release 1.3. The outline, the die pins,
the bump grid, the power grid, the clock tree and every cell and its place
are release 1.3's, and the partitions' LEFs equal release 1.3's. Only wires
and vias differ, on the layers that the run record lists as the masks to be
made, none of them below V1. The partitions' timing views, every level's GDS,
netlists and SPEF and the unit's Liberty are new; the scan chains and their
order are unchanged. ``make signoff`` builds
release 1.3.1 in ``build/release_1.3.1``, and ``make -C build/release_1.3.1/src
BUILD_DIR=$PWD/build/release_1.3.1/build LAYOUT_KEPT=1 HANDOFF_LIMITS=_1125
handoff`` writes its views to ``build/release_1.3.1/build/handoff``, in the
same files and formats as release 1.3's. The ECO used 4 of the release
partition's 168 spare cells and 11 of the top's 708, 4 of them for the
``scan_en`` delay, and none of the slices' 216; every group is still in place
for a later fix.

Release 1.3.1's top passes the pin budget check against every published budget
of the partitions in every mode at both corners, judged at release 1.3's die
reference registers (``make check-pin-budgets`` in the release's copy). As the
check reads them, in 0.1 ps steps, the least margins are 0.0 ps on a maximum
(``u_release/cnt_data[21]``, 0.1 ps in release 1.3) and 0.0 ps on a minimum
(``u_release/ret_desc[185]``); read to 0.1 fs, ``cnt_data[21]`` lies 0.0009 ps
past its 228 ps budget. The credit and ``ID`` edits are routed first, as
declared; the scan enable edits follow in a session of their own, whose new
wires keep clear of the worst paths through the 26 pins that meet a budget by
under 1 ps.
