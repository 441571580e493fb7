# Iserlohn-ROB

Iserlohn-ROB is the egress reorder unit of one egress pipeline of a router
network processor. Packet engines finish packets out of order, and the unit
releases each of 64 ordering domains' descriptors to the traffic manager in
sequence order, one completion in and one descriptor out per cycle. It is
built in ASAP7 at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C), and as a speed
grade at 1.125 GHz (888 ps), as four copies of
a hardened reorder slice (`rob_slice`), a hardened release partition
(`rob_release`) and the top logic (`rob_top`), with 36 register-file macros,
memory BIST and full scan.

![Routed top level of release 1.3, whose cells and places release 1.3.1 keeps: four slices in the west, the spine between their rows, the release partition in the east](doc/images/rob_top_1125.png)

**Release 1.3.1** is release 1.3 changed in metal only: the egress link
starts every core reset with 12 credits and never holds more than 12, since
the traffic manager holds 12 words per link, and `ID` reads 0x524F4202
(specification, Release 1.3.1 metal-only ECO; `runs/release_1_3_1.rst`). The
change is two lines of `rob_pkg` (`eco_1_3_1/rtl.patch`) and a test patch
that states 12 and the new `ID` in the bench and fails on a package that
differs (`eco_1_3_1/tests.patch`). `make metal` rebuilds release 1.3,
compares it with its declared checksums, then edits the routed slice, release
partition and top with 0, 4 and 11 of their spare cells, found with every net
by query; no cell is added, removed, moved or resized, every net that the
edits do not join keeps its wires, and only metal and vias change (V1 to V6
and M2 to M7). Release 1.3.1 was declared at commit `b1cd490`; its layouts
now also carry the scan enable repair below, made in metal sessions of their
own after the declared edits, and its figures come from the clean run of
commit `d98dfa6` (`runs/release_1_3_1_pin_budgets.rst`).

**Scan enable timing.** `scan_en` is timed in `shift` at every level of
releases 1.1, 1.3 and 1.3.1, where before it was held by case analysis in
every mode and no path started at it (`runs/scan_enable_timing.rst`). The top
times it with its 2.25 ns budget against both shift clocks, which run in
phase, into every partition through the partitions' sign-off timing views;
each partition keeps 2 ns of the cycle for its own tree and takes `scan_en`
no earlier than 70 ps after its mean clock. Meeting it took two repairs by
ECO on the routed databases: at the tops, a chain of buffers between the pin
and its tree (six new buffers in release 1.1, four spare buffers in release
1.3.1), which gives hold at the scan enables that the pin reached first; and
in every partition, the one scan enable that took `scan_en` straight from the
pin moved in metal onto the tree, so that the pin meets buffers alone.
Release 1.1 and release 1.3.1 give SIGNOFF PASS at every level with `scan_en`
timed, and every own check of both passes, release 1.3.1's pin budget check
among them (in its 0.1 ps steps; see Open): its scan enable edits run after
the declared ones, hold their wires, and keep their new wires clear of the
paths through the 26 partition pins that meet a budget by under 1 ps. Release
1.3, which release 1.3.1 is built on and which keeps its declared layout,
misses hold at the top and the port buffer check at all three levels, and
stands in `signoff/pending`.

**Release 1.3** is release 1.2 with groups of spare cells in the base layers
of every level, so that a later fix of a few gates can be made in metal only
(specification, Floorplan, Spare cells; `runs/release_1_3.rst`). Each group
holds two inverting and two non-inverting gates of two inputs, an
and-or-invert, an or-and-invert, an exclusive-or, an inverter, a buffer, a
flop and its tie cells, with every input tied low and every output open. 145
groups (1,740 cells) leave every standard-cell site within 30 um of one
group and 50 um of a second. The spares are placed by a stage of their own
after global placement and kept fixed by every later stage, and `make
check-spares` holds every level to those rules. Release 1.3 is declared at
commit `b8d74f4`. On a fresh clone of that commit with an empty build, `make
signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS with the release bars at
release 1.1's three levels and at the three grade levels built with spares,
with every own check of both passing (`runs/release_1_3.rst`, Clean run).
The checksums of its final DEF and GDS files are in
`runs/release_1_3_base.sha256`. Release 1.2 stays buildable without spares
by `make release-1.2`, which rebuilt its final DEF and GDS files byte for
byte. Before the spares, every flow script that the grade had copied was
made to exist once, reading each build's settings, and releases 1.1 and 1.2
rebuilt byte for byte from it. A second test patch of the grade's
(`grade_1125/tests/loss_priority.patch`) catches mutant 15 of the release
partition's draw. The spares moved the partitions' and the top's cells, so
the partitions' published budgets were derived again and the top's layout
constraints on its core-clock inputs were corrected (specification, Speed
grade 1.125 GHz, Release 1.3). Later commits change documents and add
release 1.3.1, whose build first checks that release 1.3 rebuilds equal to
its checksums.

**Release 1.2** is the 1.125 GHz speed grade of release 1.1: the same
function, outline, die pins, bump grid and macros, built whole from synthesis
at a core period of 0.888 ns (`grade_1125/`, `tools/grade.mk`, specification
section "Speed grade 1.125 GHz"). It is declared at commit `301b2c9`. On a
fresh clone of that commit with an empty build, `make signoff
SIGNOFF_FLAGS=--release` rebuilt and signed off release 1.1 at its three
levels with every own check, passed `signoff lock`, built the grade, and gave
SIGNOFF PASS with the release bars at `rob_slice_1125`, `rob_release_1125`
and `rob_top_1125`, with every own check of the grade passing, the pin budget
check among them (`runs/grade_1125.rst`, Clean run). The grade closed by
implementation alone, with no RTL change: a budget for every partition pin,
release 1.1's die pins kept by a pin plan, an 80 ps clock-path slew limit and
a denser M8 supply mesh. Its copy of the bench adds a test patch of its own
(`grade_1125/tests/counter_pipes.patch`), which takes the counter pipelines
through the cases that the top bench had never driven.

**Release 1.1** adds the credit overrun of the egress link (`STATUS` bit 2)
and mends review finding F1, as a functional ECO on the routed databases of
release 1.0.1 (`runs/eco_release_1_1.rst`). It was signed off on commit
`c19b35c` and is built and signed off by `make signoff-1.1`, which `make
signoff` runs before the grade. The frozen RTL under `rtl/` is release
1.0.1, which `make signoff-1.0.1` still builds and runs through the sign-off
as before. Release 1.0 was signed off on commit `b380ac4`.

## Targets and results

Figures that pass through the register files rest on their single-corner
(typical) timing and power models and are estimates. Release 1.1's figures
come from the clean run of `c19b35c`, release 1.2's from the clean run of
`301b2c9` and release 1.3's from the clean run of `b8d74f4`, except the scan
enable row and release 1.1's ECO changes, which come from the clean run of
`d98dfa6`; there release 1.1's setup and hold equal those of `c19b35c` to 0.1
ps, and release 1.3's equal those of `b8d74f4` in `func` and `mbist`. The
runs record of release 1.3 explains each figure that became worse.

| Target | Limit (1.1 / grade) | Release 1.1, 1.0625 GHz | Release 1.2, 1.125 GHz | Release 1.3, spare cells | Source | State |
|---|---|---|---|---|---|---|
| Core clock, setup at SS | 941 / 888 ps | +11.8 slice, +9.1 release, +103.4 top; +27.2 flat | +29.0 slice, +46.2 release, +78.6 top; +23.4 flat in every mode | +34.7 slice, +39.8 release, +107.7 top; +23.6 flat in every mode | whole runs; `make check-flat` | met |
| Hold at FF | 0 ps (func and mbist; shift in the scan enable row) | +6.3, +6.7, +7.5; +7.3 flat | +2.8, +3.4, +8.2 against the published pin budgets; +8.3 flat | +10.9, +8.3, +8.2 against the published pin budgets; +8.1 flat | as above | met |
| Scan enable in shift | 2.25 ns outside, no negative slack at any level (test manual, Scan) | SIGNOFF PASS at `rob_slice_eco`, `rob_release_eco`, `rob_top_eco`; on `scan_en`'s own paths setup +942.9/+839.9/+4,677.0 ps (SS) and hold +99.8/+64.2/+49.8 ps (worst corner) | not timed: release 1.2 keeps its own constraints | top hold -26.9 ps (SS) and -18.6 ps (FF) at `u_regport.reg_rdata[25]`; the scan_en pin meets logic with no buffer at all three levels | whole runs at `d98dfa6`; own timing of `scan_en`'s paths (`runs/scan_enable_timing.rst`) | met for release 1.1; missed for release 1.3 (pending) |
| Completions and descriptors per 1,000 cycles | at least 1,000 | 1,000 and 1,000 | 1,000 and 1,000 | 1,000 and 1,000 | bench run `workload` | met |
| Idle-head latency | at most 20 cycles | 15 | 15 | 15 | bench run `latency` | met |
| March test | at most 12,000 cycles | 1,290 on RTL and routed netlists | 1,290 on RTL and routed netlists | 1,290 on RTL and routed netlists | bench run `bist`; `make check-march-flat` | met |
| Clock insertion | at most 595 ps | 523.0 slow, 288.1 fast | 520.5 slow, 288.9 fast | 536.0 slow, 293.1 fast | `make check-flat` | met |
| Clock skew | at most 100 ps | 23.0 slow, 17.7 fast | 28.5 slow, 29.5 fast | 32.4 slow, 26.3 fast | `make check-flat` | met |
| Clock-path slew | 80 ps (grade's constraints) | not limited | 66.7 ps worst (top, slow); every tree pin of every level, corner and mode read | 68.2 ps worst (slice, slow), 63.3 release, 63.1 top | `make check-clock-slew` | met |
| Die ports against the neighbours' clock | no negative slack | hold +20.5, setup +41.9 | hold +20.4 (egress, fast), setup +72.5 (credit, slow), at 888 ps with the 355 and 444 ps budgets | hold +20.0 (egress, fast), setup +38.5 (credit, slow) | `make check-neighbour` | met |
| Die pins | release 1.1's | | all 545 signal pins on release 1.1's layer and place, within the 1 nm grid | `make check-die-pins` | all 545 signal pins as release 1.2 | met |
| Partition pin budgets | the routed top within every published budget | not checked | all 1,181 partition pins in every mode at both corners; least margins 0.1 ps (maximum) and 0.0 ps (minimum) | all 1,181 pins; least margins 0.1 ps (maximum) and 0.0 ps (minimum), against budgets derived again | `make check-pin-budgets` | met |
| Static IR drop | 1% partition, 2% top, 3% summed | 0.45/0.43 slice, 0.84/0.78 release, 1.77/1.94 top; sums 2.61/2.72 | 0.47/0.46 slice, 0.88/0.82 release, 1.49/1.61 top; sums 2.37/2.43 (VDD/VSS, %) | 0.50/0.46 slice, 0.88/0.82 release, 1.49/1.62 top; sums 2.37/2.44 | whole runs | met |
| Workload power | none | 33.5 slice, 23.2 release, 160.5 mW unit | 34.9 slice, 24.0 release, 167.0 mW unit (estimates) | 34.9 slice, 23.8 release, 166.9 mW unit (estimates) | whole runs | |
| Mutants | 85% of 30, 70% of 20 in control | slice 27/30 and 20/20, release 30/30 and 16/20, top 27/30 and 19/20 (the grade's draw of the same release RTL shows a gap in this bench, review V3) | slice 90% and 100%, release 96.7% and 80% by the top bench alone, which binds at a release (25 of 30 before the grade's test patch), top 93.3% and 95% | slice 90% and 100%, release 100% and 80% by the top bench alone (mutant 15 caught by the loss priority phase), top 93.3% and 95% | `signoff run --release` | met |
| Gate-level simulation | every run passes on the final netlists | 24 of 24 at each level (seeds 1 to 3 and all ones); 240 of 240 at each level from random starts 1 to 20, and 80 of 80 with the release bench | 24 of 24 at each level (seeds 1 to 3 and all ones); 240 of 240 at each level from random starts 1 to 20, and 80 of 80 with the release bench | 24 of 24 at each level (seeds 1 to 3 and all ones) | whole runs; `make gatesim-seeds`, `make gatesim-seeds-1125` (`runs/gatesim_seeds.rst`) | met for what was run |
| Coverage | 90% lines and branches | passed at every level | passed at every level | passed at every level | whole runs | met |
| SLVT share | at most 32% | 14.0% of 139,437 cells | 10.7% of 137,561 cells | 13.4% of 138,417 cells, spares left out | `make check-slvt` | met |
| Spare cells | every site within 30 um of one group and 50 um of a second | none | none | 145 groups; worst 27.1 and 47.1 um; groups complete, tied, unconnected, unmoved in the placed and final layouts | `make check-spares` | met |
| Scan chains | at most 250 flops | 98 chains, at most 227 flops | 98 chains, at most 227 flops, all shift through | 98 chains, at most 227 flops, all shift through; 145 spare flops on no chain | `make check-scan` | met |
| Test logic on the register files | one mux level on inputs, none on read data | met | met | met | `make check-testlogic` | met |
| Outline | 11,245 / 8,487 / 74,955 um2 | 11,244.6 / 8,486.1 / 74,954.2 | 11,244.6 / 8,486.1 / 74,954.2 | as release 1.2 | whole runs | met |
| Cells | about 116,000 | 4 x 22,355 + 21,627 + 2,257 = 113,304 synthesized | 4 x 22,343 + 21,358 + 2,264 = 112,994 synthesized; 4 x 25,787 + 23,604 + 10,809 = 137,561 placed | 4 x 22,343 + 21,358 + 2,261 = 112,991 synthesized (the top's synthesis reads the partitions' new timing views); 4 x 25,895 + 23,726 + 11,111 = 138,417 placed without spares, 140,157 with the 1,740 spares | whole runs | |
| Global-route overflow before detailed routing | no worse than release 1.1's | 3 slice, 18 release, 8 top on the router's last pass (the runs table's earlier rows give 3, 1 and 38) | 2 slice, 2 release, 18 top on the same count | 7 slice, 3 release, 18 top on the router's last incremental pass (release 1.2's clean run gives 24, none and 30 on that count) | flow logs | met against the runs table |
| Excess credits, ECO (release 1.1) | as specified | every case met | the same RTL and bench | the same RTL and bench | bench run `credits` | met |
| Counter pending counts | at most 203, below 255 (specification) | 129 and 128 through the urgent write-back, 1 for the lone starved word; `pending_room` proved by induction at 8 words with 6-bit counts (50 of 63); at 64 words the induction is undecided | release 1.1's RTL and patches, unchanged | release 1.1's RTL and patches, unchanged | release bench runs `urgent_releases`, `urgent_skips`, `starved_skips`; `make proof-pending` | met in every run; proved at 8 words only |
| ECO changes (release 1.1) | no start cell moved | none at the slice, 12 cells added at the release partition and 22 at the top (16 for the overrun flag, 6 scan enable buffers), none moved or removed, 2, 30 and 52 nets rerouted (2 at the top that the edits do not join); frozen placement, pins, pin order, outline and clock tree hold | not an ECO: built whole from the patched RTL | not an ECO | `rob_slice_eco`, `rob_release_eco`, `rob_top_eco` | met |
| ECO timing (release 1.1) | setup and hold at most 5 ps below 1.0.1 | release setup -1.9 ps, top +2.1 ps, hold and flat unchanged | not an ECO: built whole from the patched RTL | not an ECO | whole runs; `make check-flat` | met |
| ECO equivalence (release 1.1) | ECO'd netlists equal the patched RTL | proved at both levels by the sign-off command and by the equivalence tool, scan and test mode held off | the sign-off's `equiv` proves each grade netlist equal to the patched RTL | the sign-off's `equiv` proves each netlist with spares equal to the patched RTL | `equiv`; `make check-eco-equivalence` | met |

Release 1.3.1 against release 1.3, from the clean run of `d98dfa6`
(`runs/release_1_3_1_pin_budgets.rst`; the scan enable timing in
`runs/scan_enable_timing.rst`; the credit change in `runs/release_1_3_1.rst`):

| Target | Limit | Release 1.3 | Release 1.3.1 | Source | State |
|---|---|---|---|---|---|
| Egress credits, `ID` | 12, 0x524F4202 (interface specification) | 16, 0x524F4201 | 12, 0x524F4202; 13th word waits for a credit, full rate at 7 cycles late, 12 words per loop at 8 | bench runs `resets`, `credits`; package check | met |
| Metal only | no cell added, removed, moved, resized; base layers, pins, pin order, outline, clock tree frozen | | 0 cells changed at all three levels; frozen tables hold; 0 of 216, 4 of 168 and 11 of 708 spares used | `rob_slice_metal`, `rob_release_metal`, `rob_top_metal`; `make check-spares` | met |
| Base before the edits | equal to `runs/release_1_3_base.sha256` | declared | 6 files equal | `make check-base-1.3` in `make metal` | met |
| Nets rerouted | no more than the nets the edits join | | 2 of 2 (slice), 18 of 18 (release), 24 of 24 (top) | `nets_rerouted` goals | met |
| Setup and hold | at most 5 ps below release 1.3 | +34.7/+39.8/+107.7, +10.9/+8.3/+8.2 ps in `func` and `mbist` | +34.7/+39.8/+107.6, +10.9/+8.3/+8.2 ps in every mode | whole runs | met |
| Scan enable in shift | 2.25 ns outside, no negative slack (test manual, Scan) | top hold -26.9 ps (SS), -18.6 ps (FF); the pin meets logic unbuffered at all three levels | SIGNOFF PASS at all three levels; on `scan_en`'s paths setup +997.2/+1,235.2/+4,373.2 ps (SS), hold +88.6/+91.4/+83.4 ps (worst corner) | whole runs; own timing of `scan_en`'s paths | met in release 1.3.1; release 1.3 pending |
| Flat timing | at most 5 ps below release 1.3 | +23.6 setup; in `shift` -27.4 ps hold on `scan_en` | +23.6 setup, every mode met | `make check-flat` | met in release 1.3.1 |
| Partition pin budgets | within every published budget | least margins 0.1 and 0.0 ps | at release 1.3's reference registers, all 1,181 pins in every mode at both corners; least margins 0.0 ps (maximum, `u_release/cnt_data[21]`) and 0.0 ps (minimum, `u_release/ret_desc[185]`) in the check's 0.1 ps steps; read to 0.1 fs, `cnt_data[21]` is 0.0009 ps over | `make check-pin-budgets`; `runs/release_1_3_1_pin_budgets.rst` | met by the check; 0.0009 ps over when read finer (open) |
| Equivalence | ECO'd netlists equal the patched RTL | | proved at both levels by `equiv` and by the equivalence tool | `equiv`; `make check-metal-equivalence` | met |
| Masks | none below the first routing via | | V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 | `make check-metal-layers` | met |
| Partition LEF | equal to release 1.3's | | both equal but for the order of the pin blocks | `scripts/lef_equal.py` in `make metal` | met |
| Mutants at the release bars | 85% and 70% | release 30/30 and 16/20, top 28/30 and 19/20 | the same, and slice 27/30 and 20/20 | `signoff run` | met |

`DOMAINS_PER_SLICE` is 15, the value whose slice came nearest the
22,000-cell estimate (`runs/domains_per_slice.rst`), so domains 60 to 63 are
unowned and their completions are counted as late.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table with a
covering run for every finding (E1 to E11 for release 1.1, G1 to G5, P1
to P4 and V1 to V2 for the grade; V3 is open for release 1.1), the Murphi models
(`make model`), the RTL (frozen at `d1d6a6a`, changed only by the ECO's patch
in a copy), the self-checking bench with twelve runs and the release
partition's own bench, the constraints of every level and mode, every level
routed to GDS and passing the sign-off command, the ECO on the routed release
partition and top with frozen tables and goals, flat timing across the
levels, the die ports against the neighbours' clock, the supply mesh with the
partitions' power, the march on the routed netlists, the test logic around
the register files, the hand-off views, the test manual (`doc/test.rst`) and
the integration notes (`doc/integration.rst`). For the grade: the build from
a patched copy, the pin budgets and the check that holds the routed top to
them, the die pin plan, the clock-path slew limit and its check, the M8 strap
plan, the test patch of the counter pipelines, and the grade's own checks
and views. Review rows V1 and V2 are covered by the clean run of `301b2c9`.
For release 1.3: one copy of every flow script, with each build's settings
(`flow/settings.mk`, `grade_1125/flow/settings.mk`), shown by rebuilding
releases 1.1 and 1.2 byte for byte; the spare groups, their stage, their
check and the own checks that leave them out; the budgets derived again; the
loss priority test, which catches mutant 15; release 1.2's own build; and
the base manifest. Review rows C1 and C2 are covered by the clean run of
`b8d74f4`. For release 1.3.1: the RTL and test patches, the base compare
before the edits, the metal-only edits of the release partition and the top
from their spares with every other net held, the two metal sign-off
configurations with frozen tables and goals, the slice signed off again from
the ECO's copy, both equivalence proofs, the new partition views with the
LEF compare, the pin budgets on the ECO'd top, the mask list, and the
documents; review rows M1 to M4 are covered by the runs named there. For the
scan enable: `scan_en` timed in `shift` at every level with its 2.25 ns
budget, the partitions' sign-off views that carry it to the top, and the ECOs
that meet it in releases 1.1 and 1.3.1 (the tops' delay chains and the
partitions' scan enables moved off the pin), with sign-off configurations for
the ECO'd slices. For release 1.3.1's pin budgets: the scan enable edits in
metal sessions of their own after the declared edits, clear of the nets of
the narrow pins' paths, with the router's faults checked in every session;
and release 1.1's flat pin tables held to its 713/0 ps partition budgets
before and after its ECO (`runs/release_1_3_1_pin_budgets.rst`).

Open:
- Release 1.3 keeps its declared layout and misses the scan enable checks:
  hold at its top by 26.9 ps and the port buffer at every level
  (`signoff/pending`). Release 1.3.1, built on it, carries the repair.
- The hand-off's timing views of the partitions and the unit are the
  layout's, without `scan_en` arcs; only the partitions' sign-off views carry
  them. Release 1.0.1 and release 1.2 keep their old constraints and records.
- Release 1.3.1's `u_release/cnt_data[21]` output passes the pin budget
  check at 0.0 ps, but read to 0.1 fs its margin is -0.0009 ps (+0.120 ps in
  release 1.3, +0.066 ps as declared). The check reads arrivals in 0.1 ps
  steps and cannot see this. Keeping M2 blocked beside the narrow pins' paths
  gave +0.073 ps but left a routing fault at a spare group's tie net, and
  opening M2 beside the edited cells costs the 0.073 ps; no repair tried so
  far gives both (`runs/release_1_3_1_pin_budgets.rst`).
- The partitions' 70 ps earliest arrival of `scan_en` was read once from the
  tops by an own flat-timing script (`runs/scan_enable_timing.rst`); no check
  in `make signoff` holds later layouts to it, though the tops' sign-off times
  `scan_en` into every partition register through the views.
- `pending_room` is proved by induction at 8 words with 6-bit counts only. At
  64 words the same induction ended undecided after 10 minutes, so the real
  size rests on runs and on the invariants, which give 205 against 255 on
  paper.
- An early credit while fewer than 16 are held (12 from release 1.3.1) is
  taken without a flag, as
  the interface specification states; a counter cannot tell it from a
  correct one. During a march an excess credit may pass without a flag.
- At the top the ECO's router moved two nets that the edits do not join
  (`runs/eco_release_1_1.rst`).
- Slice mutants 1 and 11 survive with written reasons: mutant 1 sets a fail
  flag that the next march clears before it can be read, and mutant 11 shows
  only on a slice's return fields while they are not valid. In release 1.1
  the top's survivor 29 (no idle write-back in counter pipeline 0) can be
  shown only by the release partition's own bench.
- Release 1.3.1's top is judged against the published pin budgets at
  release 1.3's die reference registers. The sign-off helper takes the
  register nearest the mean clock arrival, and thousands lie within a
  femtosecond of it, so the ECO's new wires picked another one; at that
  reference the slices' scan rows miss their budgets by up to 8.2 ps though
  no slice path changed (`runs/release_1_3_1.rst`, Pin budgets and the
  reference register).
- Release 1.1's top bench has the gap of review V3: the grade's draw of the
  same release RTL found five counter-pipeline mutants that it does not
  catch. Release 1.1 keeps its bench and record, so this stays open for it.
- The phases that catch mutants 15 and 28 of the grade's release partition
  draw depend on exact cycle alignment, so a later change of the loss or
  release latency or of the write-back's search order could leave them
  unseen without failing the run (`runs/release_1_3.rst`,
  `runs/grade_1125.rst`).
- The scan window that catches slice mutant 6 passes gate-level simulation on
  release 1.1's layout only up to 3 cycles, since the top's shifted reset
  registers meet the partitions' unshifted RTL. The design's assertions start
  8 cycles after power-up. Release 1.1's final netlists pass every bench run
  from random starts 1 to 20 (`runs/gatesim_seeds.rst`); the simulator's
  seeds are its own, not the sign-off's. The grade's final netlists pass all
  800 runs from random starts 1 to 20 as well.
- Release 1.1's top drop on VSS (1.94%) is 0.06 points under its limit; the
  grade's mesh gives 1.61%.
- Crosstalk is not modelled. Release 1.1's constraints set no clock-path slew
  limit; the grade's set 80 ps and its own check reads every tree pin.
- The grade's published partition budgets follow this top's arrivals, so
  each end of a path between the partitions keeps its own side's slack, and
  a replacement of both partitions must be timed flat with the top. Budgets
  that split each path's slack were tried in three rounds and given up
  (`runs/grade_1125.rst`). Several pins meet their budgets by under 1 ps.
  In release 1.3 widened minima keep a cushion of 3 ps, not 5 ps, because
  the slice could not take 5 ps at `scan_in[0]`. The partitions' hold
  against the published budgets is +10.9 ps (slice) and +8.3 ps (release).
- Release 1.3's top layout repairs hold on its core-clock data inputs from
  15 ps before the die budget's launch, the difference measured on this
  build between the flat mean clock arrival and the top's own at the fast
  corner. A top with another tree must measure it again; `make check-flat`
  fails where it no longer covers the difference.
- A spare flop that a later fix puts to use is on no scan chain, so scan
  test does not reach that flop. The slice's SLVT share rose from 12.7% to
  16.3% with the spares' layout (13.4% over the unit, against 32%).
- A third M9 strap under every bump was not built by the grid generator, so
  the grade's supply fix rests on M8 alone.

## Hand-off views

Release 1.3.1's views come from its copy: `make -C build/release_1.3.1/src
BUILD_DIR=$PWD/build/release_1.3.1/build LAYOUT_KEPT=1 HANDOFF_LIMITS=_1125
handoff` (also run by `make signoff`) writes them to
`build/release_1.3.1/build/handoff`; the clean run checked all 40 against
their manifest.

`make eco-handoff` (also run by `make signoff`) writes release 1.1's views to
`build/eco/build/handoff`, and `make handoff` release 1.0.1's to
`build/handoff`: GDS of
each partition, of the top and of the merged unit; LEF of each partition and
of the unit; Liberty of each at the slow, typical and fast corners; the routed
netlists with scan; SPEF of each level at each corner; SDC of each level for
`func`, `mbist` and `shift`; the scan chain order; and a manifest with
checksums. The integration notes list them.

## Use

The project needs the machine's tools: the sign-off command `signoff`,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
KLayout's Python module, Yosys, Verilator, and the team's synthesis, layout,
simulation and equivalence tools, described with the step each runs in
`tools/README.rst`. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command, 23.2 minutes at `9694e97` on a fresh clone with an empty HOME (22 passed, 0 failed): `make ci` (bench at every level, the patched design's benches and starved-word run, coverage of all the RTL, mutants of every level, the slice through global placement with its constraint and floorplan checks, equivalence of that netlist, early constraint checks of every level and of the grade's three levels beside the grade's bench, the grade's slice placed with its spares and the spare check on it, the four-state reset check and the own checks' self-tests) |
| `make final-rob_top` | every level from RTL to GDS, about 6 minutes |
| `make signoff` | `make signoff-1.1`, then `make signoff-1125`; 81 minutes from an empty build with the release bars at `b8d74f4` |
| `make signoff-1.1` | release 1.1: every level to GDS, the ECO on a patched copy, `signoff run` at each level from the copy (`rob_slice_eco`, `rob_release_eco`, `rob_top_eco`), then the own checks on the ECO'd unit, the hand-off views and the ECO's equivalence proofs, about 55 minutes |
| `make signoff-1125` | release 1.3: `signoff lock` in the checkout, the grade's copy built to GDS with its spares and both test patches, `signoff run` at `rob_slice_1125`, `rob_release_1125` and `rob_top_1125` from the copy, then the grade's own checks (the spare and pin budget checks among them) and hand-off views |
| `make release-1.2`, `make signoff-1.2` | release 1.2 without spares, built and signed off in `build/release_1.2` with its own budgets, top constraints and records |
| `make check-spares` | (in the grade's copy, run by `make signoff-1125`) every level's spare groups in its spare stage, placed and final DEF |
| `make spare-maps-1125` | the spare maps `doc/images/LEVEL_spares.png` from the grade's placed DEF files |
| `make base-manifest-1.3`, `make check-base-1.3` | write the checksums of the grade's final DEF and GDS files to `runs/release_1_3_base.sha256`, or compare a rebuild with them |
| `make handoff-1125` | the grade's hand-off views, in `build/grade_1125/build/handoff` |
| `make derive-budgets-1125` | the grade partitions' published pin budgets from its routed levels, written into the constraints and limits |
| `make check-pin-budgets` | (in the grade's copy, run by `make signoff-1125`) the routed top against the published pin budgets in every mode at both corners |
| `make gatesim-seeds-1125` | every bench run on the grade's final netlists from random starts 1 to 20 |
| `make gatesim-seeds` | every bench run on the final netlists of each level from random starts 1 to 20 (`GATESIM_BUILD` names the build), about 30 minutes |
| `make signoff-1.0.1` | release 1.0.1 signed off as before, which fails `check-write-back` and `proof-pending` on F1 |
| `make eco` | the ECO alone, on a built 1.0.1, about a minute |
| `make eco-handoff` | release 1.1's hand-off views |
| `make handoff` | release 1.0.1's hand-off views |
| `make check-write-back` | the release partition's run `starved_skips` in the simulator, which fails on F1 in 1.0.1 and passes in the patched copy |
| `make proof-pending` | on the patched copy: the induction proof of `pending_room` at 8 words and the F1 replays (SBY), about 3 minutes |
| `make proof-mutants` | the proofs that partition survivors change no port (SBY), about 7 minutes |
| `make model` | the Murphi models (outside CI) |

The sign-off command is the project's sign-off; the project writes no copy
or test of its checks. The project's own scripts cover what it does not
measure: the floorplan and scan targets, scan shift through every chain, a
four-state check that no control output is unknown after reset, SLVT share,
flat timing, insertion and skew across the levels, port timing against the
neighbours' clock, the march on the routed netlists, the test logic around
the register files, the hand-off views, and for the grade the clock-path slew
at every tree pin, the die pin plan, the partition pin budgets and the spare
cells. Each has a self-test in CI that
shows it failing on a bad input. The proofs under `formal/` use SBY with
Yosys, abc, yices and z3; each mutant proof comes with a failing case that
must end in a counterexample.
