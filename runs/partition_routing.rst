Partition routing at the register file pins
===========================================

The first detailed route of the slice ended with 1,041 violations after five
rounds, and the release with 463:

.. code-block:: text

   Violations left: 471 Metal Spacing on M4, 150 Lef58EolKeepOut on M4,
     150 Short on M4, 105 Lef58SpacingEndOfLine on M4, 60 Lef58EolKeepOut on M5, ...
     30 at ( 25.43 56.05 ) - ( 25.58 57.53 ): more nets than tracks

Cause
-----

All violations lay on the pin edges of some register files: banks 1, 2 and 7
of the slice and the west staging and counter macros of the release. Their
pins are 24 nm squares on M4, 24 nm from the ends of the macro's own M4
supply rows. Where a vertical M5 track ran over the middle or the outer end of
a pin, the router dropped a via onto it, and the via's M4 enclosure broke the
spacing to the supply rows. Macros whose pins fell between two M5 tracks, or
whose track ran over the inner end of the pin, routed clean.

Fix
---

Each macro is now moved by less than one M5 pitch so that its pins lie midway
between two tracks, an MY macro eastward and an R0 macro westward, into the
channel that their pins share. In the slice that left an 8 nm gap between
banks 3 and 4, whose obstructions then broke the spacing rule on M1 to M3
(3 violations), so neighbouring pairs abut again.

============================= ========== ============
Run                           rob_slice  rob_release
============================= ========== ============
macros on the old positions   1,041      463
pins between M5 tracks        3          0
pairs abutting again          0          0
============================= ========== ============

Antenna checks found no violation on either partition, and global route
ended with 3 (slice) and 1 (release) gcell edges over the derated capacity,
each with free tracks. The design areas after routing are 5,827 um2 (54%)
and 4,621 um2 (57%). No DRC deck beyond the router's own checks was run.
