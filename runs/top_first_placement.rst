Top placement with the partitions as blocks
===========================================

The top was placed with the four slices and the release as blocks, timed by
the slow and fast views of the placed partitions. Its first placement missed
the core clock on four groups of paths at the slow corner:

=========================================== ========== ==================
Endpoint                                    Slack (ps) Cause
=========================================== ========== ==================
``u_reset.u_config_sync.stage1/D``          -1,366     reset crossing
``u_slice0/scan_en``, ``u_slice2/scan_en``  -128       scan enable budget
``cmp_ready``                               -26        pin placement
``u_ingress.in_data[36]/D``                 -26        pin placement
=========================================== ========== ==================

Pin placement
-------------

The completion pins had gathered at the south end of the west edge, where
the first placement without pins had left the input registers, and the
input and ready paths then crossed about 300 um in six repeaters:

.. code-block:: text

                      376.0  376.0 ^ input external delay
     1    8.2   41.8   15.3  391.3 ^ cmp_data[36] (in)
     1   20.2  109.6   97.1  809.3 ^ rebuffer10817/Y (BUFx3_ASAP7_75t_R)
                             892.8   data arrival time
                             -25.8   slack (VIOLATED)

The completion pins are now held within 40 um of the spine on the west
edge, and the egress pins within 40 um of the release's egress pins on the
east edge. The scan enable was held low where no mode is named, as in the
partitions (``slice_scan_enable.rst``). Both changes went into one run.

Register port reset
-------------------

``reg_rst_n`` is a register port input, so the specification's 2.25 ns
budget applies to it against ``reg_clk``. It also enters a core clock
synchronizer straight from the pin, and the crossing's 941 ps bound counts
from the same external delay, so this path cannot meet:

.. code-block:: text

   Startpoint: reg_rst_n (input port clocked by reg_clk)
   Endpoint: u_reset.u_config_sync.stage1$_DFF_P_
   2250.00 2250.00 ^ input external delay
           2252.27   data arrival time
    941.00  941.00   max_delay
           -1339.94   slack (VIOLATED)

An exception that timed this branch from a core clock edge made the path
meet, but sign-off's early check then found the crossing unbounded, so it
was taken out. The path stays open. Feeding the core clock synchronizer
from the register clock side's synchronized reset instead of the pin would
start the crossing at a flop and remove the conflict.

======================== ========= ========= ========= ============
Run                      WNS (ps)  TNS (ps)  Hold (ps) Cells
======================== ========= ========= ========= ============
first placement          -1,366.5  -1,851.9  +0.4      12,477
pins and scan_en fixed   -1,366.3  -1,366.3  +0.4      11,810
without the reset path   +119.2    0         +8.7      11,810
rerun, same, new views   +62.8     0         +8.7
======================== ========= ========= ========= ============

The third row is the same layout, read without the reset path (worst core
clock endpoint, ``u_ingress.offered``). The last row is a placement of the
same top after the partition views were written again, with a typical view
added; its worst core clock endpoint is ``u_ingress.in_data[42]``. A second
placement from the same inputs gave the same figures, so the rewritten
views moved it. Hold is the fast corner at placement
in the first two rows and the slow corner in the last. Of the 11,810 cells,
5,662 are taps and end caps in the top's rows, 2,267 come from synthesis and
about 3,900 are port and repair buffers on the wires between the partitions.
Nothing was routed, and the spine's routing capacity was not measured.

Register placement
------------------

The placed top meets the core clock, but its registers do not stand where
the plan puts them. All 87 input registers, the 340 feed registers and the
register port, CSR, BIST and reset registers were placed in the south-east
region below the release, and 72 of the 86 egress registers in the east
strip. The completion paths cross the die in repeaters for this reason.

Holding the register groups to their regions was tried with inclusive ODB
regions for the input strip, the egress strip and the south-east region.
Global placement stopped on each strip region with GPL-0303 ("no free row
area"), although 1,319 um2 of rows lay inside the input strip region, and
the south-east region alone was accepted. The attempt was taken out; the
registers' placement is open.
