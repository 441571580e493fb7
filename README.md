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

The design is **not signed off**. Every level is routed to GDS with no
routing violations. Whole sign-off runs of all three levels pass timing
(top setup +130.6 ps, hold +9.3 ps) and most layout checks, but every level
fails gate-level simulation and mutants, and the top also fails one LVS
short and one slew item on its constant egress bits, so no level has a
`SIGNOFF PASS` yet. What is open is listed below and in `signoff/pending`.

## Targets and results

Figures come from the layouts built from commit 12665ce (routing records in
`runs/`) and the bench run of commit 67b71d8, unless a row names another run.
Figures that pass through the register files rest on their single-corner
(typical) timing and power models and are estimates.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at SS | 941 ps | slack +11.8 ps slice, +3.1 ps release (sign-off); +125.3 ps top (flow, extracted) | sign-off runs of the routed partitions; `runs/top_routing.rst` | met at each level; flat timing not run |
| Hold at FF | 0 ps | +6.3 ps slice, +7.2 ps release (sign-off); +9.3 ps top (flow) | as above | met at each level; flat not run |
| Completions per 1,000 cycles | at least 1,000 | 1,000 | bench run `workload` | met |
| Descriptors per 1,000 cycles | at least 1,000 | 1,000 | bench run `workload` | met |
| Idle-head latency | at most 20 cycles | 15 | bench run `latency` | met |
| March test | at most 12,000 cycles | 1,290 | bench run `bist` | met |
| Clock insertion | at most 595 ps | partition trees 245 to 262 ps; top flops 454 to 481 ps; sum of levels, not flat | `runs/partition_routing.rst`, `runs/top_routing.rst` | flat measurement open |
| Clock skew | at most 100 ps | 11.7 ps slice, 10.7 ps release (sign-off); 27 ps among top flops | as above | flat measurement open |
| SLVT share | at most 32% | 11.7% of 134,388 cells (placed levels of mixed revisions) | `make check-slvt` | met |
| Scan chains | at most 250 flops | 214 to 215 slice, 226 to 227 release, 148 to 151 top | `make check-scan` on the placed levels | met |
| Static IR drop | 1% per partition, 2% top | sign-off at the top: 0.54% VDD, 0.48% VSS with the top's own power only; release not measured; flow's own analysis 0.45% slice, 1.00% / 1.02% release, 0.47% / 0.57% top | `runs/partition_routing.rst` | open |
| Port timing against the neighbours' 595 ps clock | no negative slack | egress hold -2.6 ps fast before the hold delay, +20.0 ps with it, on a clock-tree layout | `runs/neighbour_timing.rst` | open: the hold delay is not yet called by the flow |
| Mutants | 85% of 30, 70% of 20 in control | slice 19 of 30 (63%), control met; release 20 of 30 (67%), control 9 of 20 (45%); top 23 of 30 (77%), control 12 of 20 (60%) | whole sign-off runs at each level | open |
| Coverage | 90% lines and branches | passed on `rob_release` | whole sign-off run of `rob_release` | slice and top not yet judged |
| Cells | about 116,000 | 4 x 22,363 + 21,631 + 2,264 = 113,347 after synthesis | `runs/first_synthesis.rst`, `runs/domains_per_slice.rst` | |

`DOMAINS_PER_SLICE` is 15, the value whose slice came nearest the
22,000-cell estimate (`runs/domains_per_slice.rst`), so domains 60 to 63 are
unowned and their completions are counted as late.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table, the
Murphi models of the ordering rules and the grant loop (`make model`), the
RTL of every unit, the self-checking top-level bench with twelve runs, the
constraints of every level and mode, and every level placed, clock-tree
built, routed and streamed to GDS on its designed floorplan.

Open: a whole sign-off run that passes at any level, flat timing and flat
clock insertion and skew across the hierarchy, sign-off IR drop with the
bump sources, the neighbour-clock hold delay inside the flow, gate-level
simulation (the release partition's assertions fire before reset from a
random start, and one stuck-bit pattern does not match the flattened
instance name), mutant survivors in the slot state and the BIST collars,
and the urgent write-back of the counter pipeline, which no bench run
reaches. RTL freeze has not been declared.

## Use

The project needs the machine's tools: the sign-off command `signoff`,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys, Verilator, and the team's synthesis, layout, simulation and
equivalence tools, described in `tools/README.rst`. `build/` holds every
result and is never committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (bench at every level, mutants of the slice, the slice through global placement with its constraint and floorplan checks, equivalence of that netlist, early constraint checks of every level, and the own checks' self-test) |
| `make final-rob_top` | every level from RTL to GDS |
| `make signoff` | every level to GDS, then `signoff run` at each level and the own checks |
| `make model` | the Murphi models (outside CI) |

The sign-off command is the project's sign-off; the project writes no copy
or test of its checks. The project's own scripts cover what it does not
measure: scan shift through every chain, a four-state check that no control
output is unknown after reset, SLVT share, the floorplan and scan targets,
and port timing against the neighbours' clock.
