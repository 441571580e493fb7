First synthesis of each level
=============================

Each level was synthesized at full size with the slow-corner libraries of
all three threshold flavours, the register names and counts kept, and flops
limited to DFFHQN for the later scan swap. The top was built with the two
partitions as black boxes timed by their placed views. Areas include the
register files at their Liberty area (275.2 um2 for a 128x64, 229.3 um2 for a
64x64).

=========== ======= ========= ========== ================ ======================
Level       Cells   Registers Area (um2) Standard cells   Estimate at 941 ps
=========== ======= ========= ========== ================ ======================
rob_slice   24,467  4,033     5,367.0    3,165.5          missed by 23 ps
rob_release 21,913  4,561     3,917.0    2,907.9          missed by 37 ps
rob_top     2,266   823       (blocks)   n/a              met, but for one path
=========== ======= ========= ========== ================ ======================

A later synthesis of the slice, after changes to its RTL, gave 23,246 cells,
4,036 registers and 5,290.7 um2.

The estimated misses are on port paths. The synthesis estimate counts the
depth of the clock tree (about 135 ps) against a port path, while the port
budgets count from the mean clock arrival, so these paths gain that much in
layout. Both partitions met the clock after placement (see ``runs.csv``).

Scan chain count
----------------

The flop counts do not fit the chain counts of the package at 250 flops a
chain:

=========== ===== ====== ===========================
Level       Flops Chains Flops per chain (stitched)
=========== ===== ====== ===========================
rob_slice   4,036 16     252 to 253
rob_release 4,561 12     380 to 381
rob_top     823   8      74 to 108
=========== ===== ====== ===========================

The release needed at least 19 chains, and the slice 17 or 36 fewer flops.
The 2,048 pending-count flops of the release counters and the 2,048 slot
state flops of the slice are most of the count. The stitch built the chains
anyway and the floorplan check reported each chain over 250 as a failure.

The package then raised the counts to 18 chains per slice, 20 for the
release and 6 for the top. With the RTL of that run (3,854 flops in the
slice, 4,529 in the release) the placed chains hold 214 to 215 flops in the
slice, 226 to 227 in the release and 148 to 151 in the top (74 on the
register clock), and the floorplan check passes at every level.

Unchecked
---------

No equivalence check was run on these netlists.
