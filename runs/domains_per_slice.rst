Domains per slice
=================

The slice was synthesized at three values of ``DOMAINS_PER_SLICE`` from the
same RTL (the slot-state and arrival changes of commit 0e15dc1), with the
project's synthesis script at the slow corner and registers kept. Only the
package value differed between the runs.

=====  ======  =========  =========  ====================
D      Cells   Registers  Area um2   Estimated worst ps
=====  ======  =========  =========  ====================
16     23,437  4,036      5,301      -40
15     22,363  3,854      5,161      -52
14     20,841  3,672      4,984      -40
=====  ======  =========  =========  ====================

The estimate is 22,000 cells a slice. D = 15 comes nearest (363 cells over),
so the package sets it, and global domains 60 to 63 become unowned. The
worst slack here is the synthesis estimate before any repair, and the worst
path at every D runs from the run report register to its port. The change
is in the package alone and removes no function: an unowned domain's
completions are dropped and counted as late.
