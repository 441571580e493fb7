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

The design is **not signed off**, and the RTL is frozen (see the
specification's section on the freeze). Every level is routed to GDS with no
routing violation and run whole through the sign-off command. The slice's run
ends OPEN with only its mutants short of the bar. The top passes 27 checks,
its mutants among them, but its levels check stays open, and the release
partition misses its mutant bars. What is open is listed below and in
`signoff/pending`.

## Targets and results

Figures come from the whole sign-off runs in `runs/signoff_runs.rst` (slice
at commit edc9d6d, release partition at 5b681b1, top at bace7fe), the flat
timing of the top routed at bace7fe (`runs/top_supply_mesh.rst`) and the
bench runs of those commits. Figures that pass through the register files
rest on their single-corner (typical) timing and power models and are
estimates.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at SS | 941 ps | +11.8 ps slice, +11.0 ps release, +101.3 ps top (sign-off); +27.2 ps flat in every mode | whole runs; `make check-flat` | met |
| Hold at FF | 0 ps | +6.3 ps slice, +6.7 ps release, +7.5 ps top (sign-off); +7.3 ps flat | as above | met |
| Completions per 1,000 cycles | at least 1,000 | 1,000 | bench run `workload` | met |
| Descriptors per 1,000 cycles | at least 1,000 | 1,000 | bench run `workload` | met |
| Idle-head latency | at most 20 cycles | 15 | bench run `latency` | met |
| March test | at most 12,000 cycles | 1,290 | bench run `bist` | met |
| Clock insertion | at most 595 ps | 523.0 ps slow, 288.1 ps fast, latest pin flat | `make check-flat` | met |
| Clock skew | at most 100 ps | 23.0 ps slow, 17.7 ps fast, flat over every clk pin | `make check-flat` | met |
| Die ports against the neighbours' 595 ps clock | no negative slack | worst hold +20.5 ps (egress, fast), worst setup +41.9 ps (credit, slow) | `make check-neighbour` | met |
| SLVT share | at most 32% | 14.0% of 139,409 cells, routed levels | `make check-slvt` | met |
| Scan chains | at most 250 flops | 98 chains of at most 227 flops, all shift through | `make check-scan` on the routed levels | met |
| Static IR drop | 1% per partition, 2% top | 0.45% / 0.43% slice, 0.88% / 0.82% release (sign-off); top 1.78% / 1.95% with the partitions' power (`--only power,ir`), 0.42% / 0.40% in its whole run, which counted only the top's own power | whole runs; `runs/top_supply_mesh.rst` | met at the partitions; top met on the partial run, whole run open |
| Mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 and 20 of 20, release 26 of 30 and 16 of 20, top 27 of 30 and 19 of 20 with the present bench; whole runs: slice 24 of 30, release 20 of 30 and 13 of 20, top 26 of 30 and 18 of 20 | `--only mutants` runs, `runs/partition_mutants.rst` | met in the mutant runs, whole runs to follow |
| Gate-level simulation | every run from every start | 24 of 24 at each level | whole runs | met |
| Coverage | 90% lines and branches | passed at every level | whole runs, `make coverage` in CI | met |
| Cells | about 116,000 | 4 x 22,363 + 21,631 + 2,264 = 113,347 after synthesis | `runs/first_synthesis.rst`, `runs/domains_per_slice.rst` | |

`DOMAINS_PER_SLICE` is 15, the value whose slice came nearest the
22,000-cell estimate (`runs/domains_per_slice.rst`), so domains 60 to 63 are
unowned and their completions are counted as late.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table with a
covering run for every finding, the Murphi models (`make model`), the RTL
(frozen), the self-checking bench with twelve runs, the constraints of every
level and mode, every level routed to GDS, flat timing, insertion and skew
across the levels, the die ports against the neighbours' clock with the hold
delay inside the top's flow, gate-level simulation, coverage in CI, and the
top's supply mesh.

Open:
- Mutants of the partitions: the present bench meets the bars in runs of
  the mutant check alone (slice 26 of 30, release 26 of 30, both exactly at
  the bar), and the whole runs are still to be made with it. The survivors
  are listed in `runs/partition_mutants.rst`.
- The partitions' GDS files were streamed again from unchanged DEF files
  after their whole runs, so the top's levels check found no run on them,
  and the top's whole run counted only its own power in the IR drop. The
  top's drop with the partitions' power rests on a partial run (1.95% on
  VSS against 2%). Whole runs of both partitions and then of the top on
  the present files are still to be made.
- The release partition's record row predates the present bench, whose
  longer runs give a different cycle figure.

## Use

The project needs the machine's tools: the sign-off command `signoff`,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys, Verilator, and the team's synthesis, layout, simulation and
equivalence tools, described in `tools/README.rst`. `build/` holds every
result and is never committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (bench at every level, coverage of all the RTL, the mutant draws of every level, the slice through global placement with its constraint and floorplan checks, equivalence of that netlist, early constraint checks of every level, the four-state reset check and the own checks' self-test) |
| `make final-rob_top` | every level from RTL to GDS |
| `make signoff` | every level to GDS, then `signoff run` at each level and the own checks (scan shift, SLVT share, four-state reset, flat timing, die ports) |
| `make model` | the Murphi models (outside CI) |

The sign-off command is the project's sign-off; the project writes no copy
or test of its checks. The project's own scripts cover what it does not
measure: scan shift through every chain, a four-state check that no control
output is unknown after reset, SLVT share, the floorplan and scan targets,
flat timing, insertion and skew across the levels, and port timing against
the neighbours' clock.
