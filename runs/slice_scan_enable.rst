Slice placement: scan enable budget
===================================

The first full placement of the slice missed the core clock by 36 ps at the
slow corner, with a total of -80 ns over 3,098 endpoints. Every failing path
started at ``scan_en``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_arrival.in_valid$_SDFF_PP0_
                        713.00  713.00 v input external delay
        1   10.90   44.96   16.43  729.43 v scan_en (in)
       19   22.64   38.13   21.74  872.48 v rebuffer4677/Y (INVx6_ASAP7_75t_SL)
                                875.14   data arrival time
                         -73.96  839.04   library setup time
                                 -36.09   slack (VIOLATED)

Cause
-----

Where no mode is named, the layout sees every path at the core clock, and
``scan_en`` had the functional port budget of 713 ps like every other
input. That leaves 200 ps for a tree that reaches 4,033 scan enables, whose
setup time alone is 74 ps. In use ``scan_en`` changes only between shift and
capture, at the 10 ns shift clock.

Fix
---

``scan_en`` is held low where no mode is named, so its tree is buffered by
load and slew alone. The sign-off modes hold it low in ``func`` and
``mbist`` and high in ``shift``. The scan data paths are still timed, so hold
on them is still repaired.

======================== ========= ========= ========= ===============
Run                      WNS (ps)  TNS (ps)  Hold (ps) Cells and macros
======================== ========= ========= ========= ===============
scan_en at 713 ps        -36.1     -80,066   +1.4      5,840 um2
scan_en held low         +15.6     0         +0.4      5,865 um2
======================== ========= ========= ========= ===============

The second row is from a later RTL (4,036 flops). Both are after timing
repair at placement, with ideal clocks and placement parasitics, slow
corner for setup and fast corner for hold. Nothing was routed.

Trees and flavours after placement
----------------------------------

Traced on the placed DEFs, the scan enable trees hold 232 buffers in the
slice (largest fanout 45), 274 in the release (65) and 53 in the top (32).
SLVT cells are 14.2% of the slice's cells (taps left out), 1.2% of the
release's and 13.5% of the top's, against the specification's 32%. Of the
slice's 696 named descriptor bank cells, 655 stand in the four macro
channels, among them 471 of the 512 read capture flops.
