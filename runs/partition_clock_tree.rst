Partition clock trees
=====================

Both partitions were taken from placement through the clock tree, global
route, detailed route and fill with the routed-stage scripts of commit
ba63e5e and later. The tree builder aims at its own least latency, which
left both trees short of the plan's window of 250 +- 20 ps at the slow
corner:

.. code-block:: text

   clock insertion before delay: mean 214.8 ps, target 250.0 ps   (slice)
   clock insertion before delay: mean 230.0 ps, target 250.0 ps   (release)

Root delay
----------

Buffers are now added between the clock port and the tree's root until the
mean arrival at the flops reaches the window's centre. A BUFx2 added 42 ps
in the slice and 51 ps in the release, which overshot the window, so each
new buffer tries the cells of a list and keeps the one that brings the mean
nearest the target. Taking a buffer out again failed next to the port
(RSZ-0097), so the cells are swapped in place instead.

Extracted wires
---------------

The first routed timing read an insertion of 182 ps and a fast-corner hold
miss of 2.6 ps in the slice. Both were read without wire parasitics: the
router's extraction reaches the timer only through a written and re-read
SPEF (LPN-0014). With the SPEF read, the routed trees came out about 20 ps
faster than the estimates with M5 clock wires had given, so the routed stage
measures the tree again on extracted wires, tops up the root delay and
repairs hold before an incremental route:

.. code-block:: text

   clock insertion before delay: mean 235.1 ps, target 250.0 ps   (slice, routed)
   clock delay BUFx6f_ASAP7_75t_R: mean 254.7 ps
   clock insertion before delay: mean 226.8 ps, target 250.0 ps   (release, routed)
   clock delay BUFx2_ASAP7_75t_R: mean 249.8 ps

Results
-------

Insertion is given at the slow corner with derates as the mid-point of each
pin's early and late arrival. Every figure after routing is on extracted
parasitics, one corner a session.

=========================== ================ ================
Figure                      rob_slice        rob_release
=========================== ================ ================
flops, slow (ps)            252.1 to 262.0   244.6 to 255.2
register file pins, slow    259.6 to 266.7   246.8 to 250.1
flops, fast (ps)            132.9 to 143.7   129.8 to 139.8
early min / late max, slow  231.4 / 290.0    223.4 / 276.7
setup WNS slow / fast (ps)  +11.5 / +104.0   +1.3 / +102.3
hold WNS slow / fast (ps)   +32.3 / +6.8     +27.1 / +8.0
=========================== ================ ================

Every mid-point lies in the window. The extremes with derates do not: the
slice's latest pin reads 290 ps late and its earliest 231 ps early, because
the 5% derates alone spread a 250 ps path by 25 ps. The register file clock
pins sit behind their wrappers' clock gates, which the builder clocks about
100 ps early so that the gated branches end level with the flops.

Sign-off timing
---------------

The sign-off command's slack, clocks, electrical and routing checks were run
on the final DEF of each partition, with the other checks left out. Every
item of these checks passed; each check still reported a failure, because
its pending row, written while only the placement existed, has nothing left
to cover and must be removed.

========================== ============ ============
Sign-off figure            rob_slice    rob_release
========================== ============ ============
setup slack (ps)           11.8         3.1
hold slack (ps)            6.3          7.2
clock latency, slow (ps)   255.3        249.1
clock skew (ps)            11.7         10.7
port skew (ps)             5.5          6.7
clock slew (ps)            25.5         26.0
router violations          0            0
========================== ============ ============

Unchecked
---------

Flat skew across the levels, IR drop with the bump sources, DRC and LVS were
not run on these layouts.
