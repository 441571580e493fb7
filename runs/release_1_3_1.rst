Release 1.3.1: metal-only ECO
=============================

Release 1.3.1 gives the egress link 12 credits in place of 16 and makes
``ID`` read 0x524F4202, as an ECO in metal only on release 1.3's routed
release partition and top, built from release 1.3's spare cells
(specification, Release 1.3.1 metal-only ECO). The figures below come from
the development build at ``b1cd490`` (``make metal``, then the three sign-off
runs with ``--record`` and every own check, 01:41 to 02:16 UTC on 2026-12-26)
unless a section names the clean run, whose layouts and sign-off figures are
equal to them.

Patches
-------

``eco_1_3_1/rtl.patch`` changes two lines of ``rob_pkg``:
``EGRESS_CREDITS`` 16 to 12 and ``ID_VALUE`` 0x524F4201 to 0x524F4202. It is
applied by name after release 1.1's two patches and the grade's two test
patches, in a copy of its own (``build/release_1.3.1/src``, ``make
metal-src``); ``tb/``, ``eco/`` and ``grade_1125/tests`` stay as they are, and
``signoff lock`` passes.

``eco_1_3_1/tests.patch`` changes these lines of the bench and model, each
one an expectation that the change alters, and adds the rest:

- ``tb/rob_ref.sv``: the model takes the credit count and the ``ID`` word as
  parameters (``CREDITS``, ``ID_WORD``) in place of the package's constants,
  in the credits held, the rule that takes or discards a credit, the check
  that no word leaves without a credit, and the ``ID`` read check.
- ``tb/rob_tb.sv``: the figures ``SPEC_CREDITS = 12`` and
  ``SPEC_ID = 0x524F4202`` stated in the bench and passed to the model; a
  check at cycle 7 that fails when ``rob_pkg`` holds other values; in the
  ``credits`` run, the quiet unit's count after three excess credits, the
  words sent on the credits held (case a), the burst lengths of the two
  trials, the early-credit case (e: 8 held, discard only at 12) now count
  from ``SPEC_CREDITS``; the ``resets`` run's count of words after a core
  reset.
- New phases: in ``resets``, the 13th word after a core reset waits for a
  returned credit and is launched 4 edges after it is sampled; in
  ``credits``, full rate with every credit returned 6 cycles late (7 cycles
  after the word is sampled: 520 words in 520 cycles) and one word in 13
  lost at 7 cycles late (480 in 520).

The unchanged RTL fails the patched bench: in a copy with the test patch
alone (``grade-src`` with ``GRADE_EXTRA_PATCHES=eco_1_3_1/tests.patch``),
``signoff run signoff/rob_top_1125.toml --only design,bench`` ended SIGNOFF
FAIL with ``BENCH FAIL at 6.660 ns (cycle 7): rob_pkg holds EGRESS_CREDITS
16 and ID_VALUE 524f4201, the specification 12 and 524f4202``.

Base compare and the pins before the edits
------------------------------------------

``make metal`` first rebuilds release 1.3 and runs ``make check-base-1.3``,
which compares every grade level's final DEF and GDS with
``runs/release_1_3_base.sha256``; it printed ``PASS manifest: 6 files
equal``, and no edit runs otherwise. It then times release 1.3's top flat
(``make metal-narrow-pins``), records the die budgets' reference registers,
and lists the partition pins that meet a published budget by under 1 ps:
26 of them, 18 of the release partition and 8 of the slices, among them
``u_release/cnt_data[21]`` (max, 0.1 ps), ``u_release/ret_desc[185]`` (min,
0.0 ps), ``u_release/egr_data[16]``, ``[58]`` and ``[72]`` (max, 0.2 to
0.3 ps, driven from ``rob_credit``), ``u_slice2/scan_out[3]`` (min, 0.2 ps)
and ``u_slice0/bist_addr[4]`` (max, 0.5 ps). The full list is
``build/release_1.3.1/narrow_pins_1.3.txt``.

Edits
-----

Each level's script finds the registers by name and every net and spare by
query, and prints what it joins (``build/release_1.3.1/build/LEVEL/metal.log``).

=================  ===========================================================
Level              Cells used and nets joined
=================  ===========================================================
``rob_release``    ``_37158_`` (AND5x1, found as the only net with the truth
                   table credits == 16, ``_20404_``): A moves from ``_20403_``
                   to ``credits[4]``'s QN, B to ``spare_g004_inv`` (bit 3's
                   true value), E to ``net1155`` (an inverter of bit 2 that
                   the design has). ``spare_g006_and2`` after ``_37171_``
                   (bit 4, AND with ``reset_n``), ``spare_g006_or2`` after
                   ``_37169_`` (bit 3) and ``spare_g004_or2`` after
                   ``_37167_`` (bit 2), OR with the complement of
                   ``reset_n`` from its buffer tree. 4 spares, 16 nets
                   joined (2 of them spare tie nets).
``rob_top``        The read condition: ``_2512_`` (12 address literals),
                   ``_2134_`` (4), ``_2230_`` (``config_rst_n``, write low,
                   ``PENDING``) found by truth table, and
                   ``u_reset.core_rst_n``'s QN, joined by
                   ``spare_g007_oai21``, ``spare_g009_or2``,
                   ``spare_g009_inv`` and ``spare_g009_oai21``;
                   ``spare_g007_inv`` gives both polarities.
                   ``spare_g007_and2`` drives ``access_rdata[0]/D`` from the
                   logic before ``hold9003`` and ``hold9128``, which are left
                   without a load; ``spare_g007_or2`` joins the condition to
                   input C of ``_3929_`` (9 gates deep, against 11 for A and
                   B). 7 spares, 16 nets joined (2 spare tie nets).
=================  ===========================================================

Spares left: 164 of 168 in the release partition, 701 of 708 at the top, all
216 in each slice; ``make check-spares`` passes on the ECO'd DEFs with the
used cells listed (reach unchanged, 26.70/47.12 um and 27.14/45.93 um).

Every net that the edits do not join is held as a special net while the
joined ones are routed; the routing session also blocks every clock wire
with two tracks either side (leaves from M4 up), 2,713 shapes in the release
partition and 886 at the top. ``scripts/metal_splice.py`` then takes
release 1.3's DEF and replaces only the joined nets' entries: ``12 base nets
rerouted, 4 nets added, 24738 nets held as in the base`` (release) and ``9
base nets rerouted, 7 nets added, 12270 nets held`` (top). The read-back
database has no wiring fault and no router violation.

Sign-off
--------

All from ``build/release_1.3.1/src``:

::

   SIGNOFF PASS rob_slice_1125: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rob_release_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rob_top_metal: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

(``record`` is not applicable with ``--record``; the clean run compares.)
Both metal configurations passed ``frozen`` (base layers, pins, pin order,
outline, clock tree against release 1.3's final DEF), ``equiv`` and
``goals``: cells added, removed, moved and resized 0 at both levels, and
``nets_rerouted`` 16 at each against 16 joined.

==================================  ==============  ==============
Figure                              Release 1.3     Release 1.3.1
==================================  ==============  ==============
setup, slice / release / top        +34.7 / +39.8   +34.7 / +39.8
                                    / +107.7 ps     / +107.6 ps
hold, slice / release / top         +10.9 / +8.3    +10.9 / +8.3
                                    / +8.2 ps       / +8.2 ps
flat setup (slow), hold (fast)      +23.6, +8.1 ps  +23.6, +8.1 ps
neighbours: credit setup, egress    +38.5, +20.0    +38.5, +20.0
hold
partition pins, least margins       0.1 and 0.0 ps  0.1 and 0.0 ps
(release max, min)
power, release partition / unit     23.8 / 166.9    23.8 / 166.9
                                    mW              mW
mutants, release draw (release      30 of 30, 16    30 of 30, 16
bars: all, control)                 of 20           of 20
mutants, top draw                   28 of 30, 19    28 of 30, 19
                                    of 20           of 20
==================================  ==============  ==============

Top setup fell by 0.02 ps (0.107666 to 0.107647 ns). In the flow's own
report at the slow corner the edited endpoints stand as follows (release
1.3, then 1.3.1):

- ``credits[4]/D`` setup +223.9 to +82.8 ps, ``credits[3]/D`` +249.5 to
  +128.9, ``credits[2]/D`` +308.9 to +153.2; their hold at the fast corner
  +71.7 to +102.2, +56.4 to +98.8 and +59.3 to +98.7. ``overrun/D`` +251.7 to
  +251.6. The partition's worst path is still elsewhere (+30.6 in the flow).
- ``access_rdata[0]/D`` setup +120.4 to +141.3 ps (the spare gate replaces
  two hold buffers in the path), hold at the fast corner +77.4 to +65.8;
  ``access_rdata[1]/D`` setup +156.2 to +130.1, hold +43.9 unchanged.

Equivalence
-----------

``make check-metal-equivalence`` proves the ECO'd netlists equal to the
patched RTL with scan (and at the top test mode) held off: ``EQUIVALENT
(exit 0)`` at both levels. The first run gave up after 400 s without pairing
the registers (INCONCLUSIVE): the three count registers whose reset value
changed keep their layout names, whose synthesis suffix (``$_SDFF_PP1_``
for ``credits[4]``, ``$_SDFF_PP0_`` for bits 3 and 2) names release 1.3's
value. With the reference's names in the copy given to the tool
(``scripts/register_names.py``: 3 of 4,530 registers renamed at the release
partition, 0 of 824 at the top) the proof took 4 s. The same renamed netlist
against release 1.3's RTL ends ``NOT-EQUIVALENT (exit 1)``. The sign-off
command's ``equiv`` passed at both levels without renaming.

Pin budgets and the reference register
--------------------------------------

The first routing of the ECO ran a new wire beside the release partition's
clock root (``clknet_0_clk`` +0.99 fF, 6%) and smaller ones beside 23
other clock nets. The mean clock arrival of the unit moved by 1.6 fs, and the sign-off
helper ``at_mean_arrival``, which takes the register nearest the mean as the
die budgets' reference, picked another one: in release 1.3 five registers
lie within 0.8 fs of the mean at the fast corner. The pessimism removed on
die-port paths then moved by up to 26 ps, and ``make check-pin-budgets``
failed 18 rows at each corner: slice scan ports by up to 8.5 ps and four
release outputs (``cnt_data[21]``, ``egr_data[16]``, ``[58]``, ``[72]``) by
0.2 to 0.5 ps. Two changes followed:

- The routing session blocks each clock wire with two tracks either side.
  The release root then kept its load exactly, the largest change left is
  +0.13 fF on a leaf, and the four release outputs met their budgets with
  release 1.3's margins.
- The slice scan rows still moved with the reference register alone, since
  the slices and their wires are release 1.3's. ``flow/boundary_slack.tcl``
  now records the helper's reference pins of release 1.3
  (``build/release_1.3.1/pin_references.txt``, one for each corner, mode and
  clock) and judges the ECO'd top against them. It fails on a reference file
  that lacks a corner, mode or clock, or holds an unparsed line (both seen
  once).

With both, ``make check-pin-budgets`` on the ECO'd top passes with release
1.3's least margins (0.1 and 0.0 ps at the release partition, 0.5 and 0.2 ps
at the slices), and the same 26 pins lie under 1 ps. Judged with the
reference that the helper picks on the ECO'd top itself, the slice scan rows
still miss by up to 8.2 ps; this is listed as open below.

Masks
-----

``make check-metal-layers`` compares the merged unit's GDS (the top with its
partitions) of release 1.3 and 1.3.1 layer by layer, cell by cell, and counts
each via placement against the layers that the via cell draws. 10 layers
differ, and these are the masks to be made::

   V1, M2, V2, M3, V3, M4, V4, M5, V5, M6

No layer below the first routing via changed: the new VIA12 placements' M1
enclosures lie inside M1 shapes that both layouts have (checked around each
placement), and M7 to M9, the pads and every device layer are equal.

Clean run
---------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` ran on a fresh
clone of ``b1cd490`` with an empty build from 02:17 to 04:21 UTC, and make
exited 0 after 124 minutes.

- Release 1.1: SIGNOFF PASS with the release bars at ``rob_slice`` (28
  passed), ``rob_release_eco`` (29) and ``rob_top_eco`` (30), and every own
  check of release 1.1 passed.
- ``signoff lock``: LOCK PASS.
- Release 1.3: SIGNOFF PASS at ``rob_slice_1125`` (28), ``rob_release_1125``
  (28) and ``rob_top_1125`` (29), against the records of
  ``runs/signoff.csv``, and every own check of the grade passed.
- Release 1.3.1: the base compare printed ``PASS manifest: 6 files equal``
  before any edit, the partition's LEF compare passed, and the sign-off gave
  SIGNOFF PASS with the release bars at ``rob_slice_1125`` from the ECO's
  copy (28), ``rob_release_metal`` (29) and ``rob_top_metal`` (30,
  ``levels``, ``frozen``, ``equiv``, ``goals`` and ``record`` among them),
  against the records in ``grade_1125/release_1.3.1/runs/signoff.csv``.
  Every own check passed in the ECO's copy: the floorplan checks of the
  three levels, scan (98 die chains), SLVT, four-state, flat timing, the
  neighbours, clock slew, die pins, the pin budgets at release 1.3's
  references, the march on the routed netlists, the test logic, the spare
  check with the used spares listed, both equivalence proofs, the mask list
  (10 layers, none below V1) and the hand-off views (40).

::

   SIGNOFF PASS rob_slice_1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_release_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_top_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS spares rob_top: 3 DEFs with 59 groups each, worst reach 27.14 um to the nearest group and 45.93 um to the second; 7 spare cells used by the ECO, 701 left
   PASS pin budgets: every partition pin of the routed top lies within its budget
   PASS layers: 10 layers differ, none below V1

The clean run's final DEF and GDS of the ECO'd release partition and top are
equal byte for byte to the development build's, and its sign-off figures
equal the table above (release setup +39.782 ps, top +107.647 ps, hold
+8.345 and +8.205 ps, 16 nets rerouted at each level).

CI
--

``bash .ci/run`` on a fresh clone of ``b1cd490`` (empty HOME, CI=true): 22
passed, 0 failed, 1,119 s, while the clean run used the machine beside it;
at ``2e2a547`` alone, 22 passed, 0 failed, 957 s (16.0 minutes).
``selftest-metal`` is the new step.

Open
----

- The die budgets' reference register follows the helper's nearest-to-mean
  choice, which any change of a clock net's load can move; the ECO'd top is
  judged at release 1.3's references, and at its own it misses slice scan
  rows by up to 8.2 ps though no slice path changed.
- Several partition pins still meet their budgets by under 1 ps (26 pins).
- A metal fix that needs a register cannot use a spare flop on a scan chain.
- The phases that catch mutants 15 and 28, and the new credit phases, depend
  on exact cycle alignment.
