Top supply mesh
===============

The whole sign-off run of the top on the layout of 07:14 UTC failed static IR
drop once the partitions' own runs gave their power (four slices of 33.7 mW
and the release partition's 23.6 mW, 162 mW in all):

.. code-block:: text

  ir   fail drop/VDD: 7.1503 % (at most 2), 50.1 mV at u_slice2 (84.096, 44.193)
       fail drop/VSS: 7.113 % (at most 2), 49.8 mV at u_slice2 (84.096, 44.577)

Its first run, with the top's own 3.3 mW alone, had read 0.54%. The drop
map showed the whole mesh sagging, with 11 to 21 mV at the die's edges and
up to 30 mV at top cells in the spine, so the top's grid, not the partitions,
set the figure. Summing the power lost in each layer's segments put M9 first
(4.6 mW), then the partitions' M6 pins (3.0 mW) and M8 (1.5 mW). Each bump
was given as one feed point of strap width, 1.6 um square.

The grid and the feed points were changed together:

=====================  ========================  ===============================
Layer                  Before                    After
=====================  ========================  ===============================
M7                     0.544 um, 10.8 um pitch   0.544 um, 5.4 um pitch
M8                     1.6 um, 20 um per rail    2.0 um, 10 um per rail
M9                     one 1.6 um strap a        two 2.0 um straps a bump
                       bump column               column, 4 um apart
Feed points            one a bump                three on each strap, 6 um
                                                 apart, under the bump's pad
=====================  ========================  ===============================

pdngen refuses M8 and M9 straps wider than 2 um (PDN-0107), so the M9
current is carried by pairs. The bump positions stay on the 40 um grid of
each rail. The denser M7 also puts a via to every partition pin strap at
half the distance, which matters because sign-off feeds each partition's
power into the middle of its pin straps. The partitions' layouts were not
changed.

On a trial of this grid with the partitions' power entered as their own
runs' figures (``signoff run --only power,ir``), the drop read 1.78% on VDD
and 1.95% on VSS. The worst node is still the feed point of a slice, and the
top's own cells see at most 3.8 mV (0.54%). The whole run of the routed top
on this grid gives the figures in ``runs/signoff.csv``.

The top was routed again with the new grid at commit ``bace7fe``. Its flow
report reads +75.9 ps of setup at the slow corner and +7.3 ps of hold at the
fast one, with no routing violation, and 538 neighbour hold delay cells.
Flat timing on it (``make check-flat check-neighbour``) gives:

==============================  ============  ============
Figure                          Slow          Fast
==============================  ============  ============
setup, func and mbist           +27.2 ps      +255.2 ps
hold, every mode                +28.0 ps      +7.3 ps
latest clock arrival            523.0 ps      288.1 ps
clk skew                        23.0 ps       17.7 ps
egress hold to the neighbours   +86.0 ps      +20.5 ps
credit setup to the neighbours  +41.9 ps      +231.3 ps
==============================  ============  ============

The latest arrival at the slow corner is at a register file clock pin and is
an estimate. Not checked: current density, which no limit sets for this kit,
and the drop with the typical corner's leakage replaced by the slow one's.
