Top routing with the routed partitions
======================================

The top was built on the routed partitions' views, with the reset path of
commit 0ebcf16 fixed. Its first global route did not finish:

.. code-block:: text

   [WARNING GRT-1285] 1163 nets must cross the edge of the area from (0.0, 0.0)
     to (262.2, 193.6) um, but at these settings the router counts 932 tracks
     across it, so the route can't finish.

Register placement
------------------

All of the top's registers stood in the south-east region, as in the
placement record, so the completions crossed the die twice. Registers that
face a die pin or a partition pin (608 of them: input, feed, egress and
credit registers) are now placed beside that pin and held before global
placement, and the chains are stitched afterwards. The placer still pushed
the inverters between the feed registers and the slice pins to the
south-east region (-333 ps at placement), because its routability mode saw
the spine crowded by the partition-to-partition wires, which it cannot move.
With that mode off for the top, small density bins and a density of 0.8, the
top placed at +54.7 ps.

Channels
--------

The global route still failed, with 1,279 nets across 932 tracks east of the
slices, most of them crowding the 8 um channel between slice 3 and the
release, where the nets to the south-east region turn down. The channels
between slice columns and beside the release were widened to 12 um, the
largest the specification allows and the width that its floorplan gives,
and the global route closed with 38 gcell edges over the derated capacity,
each with free tracks.

Clock tree
----------

With a skew limit of 30 ps the builder balanced the tree, but timing repair
then moved it: the partition clock pins spread over 203 to 287 ps and the
top's flops over 521 to 593 ps, and the tree stage missed setup by 136.7 ps
and hold by 24.2 ps. Built with no skew on purpose, the tree stays as built
through repair. The root delay is aimed at the mean of the five partition
clock pins, and the builder places the top's flops behind them by the
partitions' own latency from their views.

================================ ================== ==================
Figure                           first route        final
================================ ================== ==================
setup WNS slow (ps)              -136.7 (tree)      +125.3
hold WNS slow / fast (ps)        -24.2 / -14.8      +38.9 / +9.3
partition clock pins, slow (ps)  203.2 to 287.5     207.8 to 214.0
top flops, slow (ps)             521.4 to 593.3     453.9 to 481.0
global route                     failed (GRT-0116)  38 edges over derated
detailed route violations        not run            0
================================ ================== ==================

Insertion is the mid-point of early and late arrival at the slow corner,
on extracted parasitics for the final column. The final GDS contains the
routed partitions' GDS, and the top's own drop analysis read 0.47% on VDD
and 0.57% on VSS.

Unchecked
---------

Flat timing across the levels, the flat skew between the top's flops and the
partitions' flops, sign-off's drop with the bump sources and any DRC deck
were not run. Every partition pin shape that a wire inside the partition
reaches is covered by drawn metal in the partition's GDS; the release's 12
run-report inputs of the unowned domain 15 are not, and nothing inside reads
them.
