# Iserlohn-ROB

Iserlohn-ROB is the egress reorder unit of one egress pipeline of a router
network processor. Packet engines finish packets out of order, and the unit
releases each of 64 ordering domains' descriptors to the traffic manager in
sequence order, one completion in and one descriptor out per cycle. It is
built in ASAP7 at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C) as four copies of
a hardened reorder slice (`rob_slice`), a hardened release partition
(`rob_release`) and the top logic (`rob_top`), with 36 register-file macros,
memory BIST and full scan.

![Routed top level: four slices in the west, the spine between their rows, the release partition in the east](doc/images/rob_top.png)

**Release 1.1** adds the credit overrun of the egress link (`STATUS` bit 2)
and mends review finding F1, as a functional ECO on the routed databases of
release 1.0.1 (`runs/eco_release_1_1.rst`). `make signoff` on a clean clone of
commit `c19b35c` rebuilt release 1.0.1 from RTL to GDS, applied the ECO to the
release partition and the top, and ended in SIGNOFF PASS at the slice, at the
release partition and the top in their ECO configurations, with every own
check passing. `signoff run --release` then passed at each of the three on
the same build (`runs/eco_release_1_1.rst`), and `signoff lock` passes, since
the frozen RTL and the locked limits are unchanged. The figures below come
from the clean run unless a row names another.

What changed since release 1.0.1:
- A credit that finds the unit holding all 16 is discarded, also in a cycle
  with a launch, and sets `STATUS` bit 2, which is kept through core resets
  and cleared by writing 1 to it or by `reg_rst_n`. An early credit while
  fewer than 16 are held still cannot be caught (interface specification,
  Egress port).
- The counters' write-back search takes word 0 when it alone is pending, so
  no count is lost any more (F1).
- The release partition gains the output pin `credit_overrun` on its south
  edge. The unit's own pins and outline are unchanged.

The frozen RTL under `rtl/` is release 1.0.1, which `make signoff-1.0.1`
still builds and runs through the sign-off as before. Release 1.0 was signed off on commit `b380ac4`
(`runs/closing_signoff.rst`, `runs/release.rst`).

## Targets and results

Figures that pass through the register files rest on their single-corner
(typical) timing and power models and are estimates.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at SS | 941 ps | +11.8 ps slice, +9.1 ps release, +103.4 ps top (sign-off; 1.0.1: +11.8, +11.0, +101.3); +27.2 ps flat in every mode | whole runs; `make check-flat` | met |
| Hold at FF | 0 ps | +6.3 ps slice, +6.7 ps release, +7.5 ps top (sign-off, as in 1.0.1); +7.3 ps flat | as above | met |
| Completions per 1,000 cycles | at least 1,000 | 1,000 | bench run `workload` | met |
| Descriptors per 1,000 cycles | at least 1,000 | 1,000 | bench run `workload` | met |
| Idle-head latency | at most 20 cycles | 15 | bench run `latency` | met |
| March test | at most 12,000 cycles | 1,290, on the RTL and on the routed netlists of all levels together | bench run `bist`; `make check-march-flat` | met |
| Clock insertion | at most 595 ps | 523.0 ps slow, 288.1 ps fast, latest pin flat | `make check-flat` | met |
| Clock skew | at most 100 ps | 23.0 ps slow, 17.7 ps fast, flat over every clk pin | `make check-flat` | met |
| Die ports against the neighbours' 595 ps clock | no negative slack | worst hold +20.5 ps (egress, fast), worst setup +41.9 ps (credit, slow) | `make check-neighbour` | met |
| Static IR drop | 1% per partition, 2% top, 3% summed | 0.45% / 0.43% slice, 0.84% / 0.78% release, 1.77% / 1.94% top with every partition's power; worst sums 2.61% / 2.72% (VDD / VSS) | whole runs | met |
| Workload power | none | 33.5 mW slice, 23.2 mW release, 160.5 mW unit (106 mW of it SRAM, estimate) | whole runs | |
| Mutants | 85% of 30, 70% of 20 in control | slice 27 of 30 and 20 of 20, release 30 of 30 and 16 of 20 with its own bench (26 of 30 and 16 of 20 without, which binds at a release), top 27 of 30 and 19 of 20, on the patched design; every new-logic mutant caught; earlier survivors proved to change no port or given their reason | whole runs; `make proof-mutants`; `runs/eco_release_1_1.rst` | met |
| Counter pending counts | at most 203, below 255 (specification) | 129 and 128 through the urgent write-back, 1 for the lone starved word; `pending_room` proved by induction at 8 words with 6-bit counts (50 of 63); at 64 words the induction is undecided | release bench runs `urgent_releases`, `urgent_skips`, `starved_skips`; `make proof-pending` | met in every run; proved at 8 words only |
| Gate-level simulation | every run from every start | 24 of 24 at each level | whole runs | met |
| Coverage | 90% lines and branches | passed at every level | whole runs, `make coverage` in CI | met |
| SLVT share | at most 32% | 14.0% of 139,437 cells | `make check-slvt` | met |
| Scan chains | at most 250 flops | 98 chains of at most 227 flops (20,770 flops), all shift through | `make check-scan` | met |
| Test logic on the register files | one multiplexer level on inputs, none on read data | depth 1 on all 5,252 input pins, no test cell between the 2,304 read data bits and their first flops | `make check-testlogic` | met |
| Outline | 11,245 / 8,487 / 74,955 um2 | 11,244.6 / 8,486.1 / 74,954.2 um2 | whole runs | met |
| Cells | about 116,000 | 4 x 22,355 + 21,627 + 2,257 = 113,304 after the 1.0.1 synthesis; 4 x 25,878 + 25,513 + 10,412 = 139,437 routed with the ECO, fill and taps left out | whole runs; `make check-slvt` | |
| Excess credits (release 1.1) | none held over 16, each discarded credit flagged | every case of the interface specification against the model: quiet unit, beside a launch, early credit, both resets, march, clears | bench run `credits` | met |
| ECO changes (release 1.1) | no start cell moved | 12 cells added at the release partition and 16 at the top, none moved or removed, 28 and 45 nets rerouted (2 at the top that the edits do not join); frozen placement, pins, pin order, outline and clock tree hold | `rob_release_eco`, `rob_top_eco` | met |
| ECO timing (release 1.1) | setup and hold at most 5 ps below 1.0.1 | release setup -1.9 ps, top +2.1 ps, hold and flat unchanged | whole runs; `make check-flat` | met |
| ECO equivalence (release 1.1) | ECO'd netlists equal the patched RTL | proved at both levels by the sign-off command and by the equivalence tool, scan and test mode held off | `equiv`; `make check-eco-equivalence` | met |

`DOMAINS_PER_SLICE` is 15, the value whose slice came nearest the
22,000-cell estimate (`runs/domains_per_slice.rst`), so domains 60 to 63 are
unowned and their completions are counted as late.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table with a
covering run for every finding (E1 to E11 for release 1.1), the Murphi models
(`make model`), the RTL (frozen at `d1d6a6a`, changed only by the ECO's patch
in a copy), the self-checking bench with twelve runs and the release
partition's own bench, the constraints of every level and mode, every level
routed to GDS and passing the sign-off command, the ECO on the routed release
partition and top with frozen tables and goals, flat timing across the
levels, the die ports against the neighbours' clock, the supply mesh with the
partitions' power, the march on the routed netlists, the test logic around
the register files, the hand-off views, the test manual (`doc/test.rst`) and
the integration notes (`doc/integration.rst`).

Open:
- `pending_room` is proved by induction at 8 words with 6-bit counts only. At
  64 words the same induction ended undecided after 10 minutes, so the real
  size rests on runs and on the invariants, which give 205 against 255 on
  paper.
- An early credit while fewer than 16 are held is taken without a flag, as
  the interface specification states; a counter cannot tell it from a
  correct one. During a march an excess credit may pass without a flag.
- At the top the ECO's router moved two nets that the edits do not join
  (`runs/eco_release_1_1.rst`).
- Slice mutants 1 and 11 survive with written reasons: mutant 1 sets a fail
  flag that the next march clears before it can be read, and mutant 11 shows
  only on a slice's return fields while they are not valid. The top's
  survivor 29 (no idle write-back in counter pipeline 0) can be shown only by
  the release partition's own bench.
- The scan window that catches slice mutant 6 passes gate-level simulation on
  this layout only up to 3 cycles, since the top's shifted reset registers
  meet the partitions' unshifted RTL. The design's assertions start 8 cycles
  after power-up, since a netlist's random reset registers can arm a slice's
  checkers before the first reset arrives. The sign-off's seeds 1 to 3 and
  all ones pass at every level; other seeds were not rerun with that change.
- The top's drop on VSS (1.94%) is 0.06 points under its limit.
- Crosstalk is not modelled, and the SDC sets no clock-path slew limit, so
  only sign-off's clock slew check at the typical corner judges it.

## Hand-off views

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
| `bash .ci/run` | the test command, 15.2 minutes at `c2754a5`: `make ci` (bench at every level, the patched design's benches and starved-word run, coverage of all the RTL, mutants of every level, the slice through global placement with its constraint and floorplan checks, equivalence of that netlist, early constraint checks of every level, the four-state reset check and the own checks' self-tests) |
| `make final-rob_top` | every level from RTL to GDS, about 6 minutes |
| `make signoff` | release 1.1: every level to GDS, the ECO on a patched copy, `signoff run` at each level from the copy (the slice, `rob_release_eco`, `rob_top_eco`), then the own checks on the ECO'd unit, the hand-off views and the ECO's equivalence proofs, about 55 minutes |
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
the register files and the hand-off views. Each has a self-test in CI that
shows it failing on a bad input. The proofs under `formal/` use SBY with
Yosys, abc, yices and z3; each mutant proof comes with a failing case that
must end in a counterexample.
