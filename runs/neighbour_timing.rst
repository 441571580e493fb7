Die ports against the neighbours' clock
=======================================

The die budgets count from the mean insertion of the top's own flops, while
the engine cluster and the traffic manager are balanced to 595 ps. The
check ``flow/check_neighbour_timing.tcl`` times every core-clock die port
against a virtual clock of the same period with a source latency of 595 ps at
the slow corner. At the fast corner the latency spans 595 ps times the
smallest and the largest fast-to-slow insertion ratio of the top's flops, so
each check takes the worse end. Input delays on ``cmp_valid``, ``cmp_data``
and ``egr_credit`` and output delays on ``cmp_ready``, ``egr_valid`` and
``egr_data`` are the budgets (376 ps and 470 ps) for setup and 0 for hold. The
rest of the level's constraints are read in functional mode. Each corner is
timed in its own session, the slow one first, because the fast one needs the
slow arrivals of the same layout.

Two clock-tree databases of the top were timed, with the partitions' placed
views and estimated wires. In layout A the top's flops have a mean insertion
of 539.1 ps (slow) and 304.4 ps (fast), in layout B 519.6 ps and 297.6 ps,
both later than the plan's 460 ps. Ports whose register is absent
(``cmp_data[127:87]``, ``egr_data[127:86]``) are listed as not timed.

Results
-------

Worst slack in ps. The planned rows shift the whole core clock so that the
top's flops sit at the plan's 460 ps (253 ps fast) and take out any hold
delay.

============================  ======  ==========  ======  ======  =========  ======
Layout                        Corner  Completion  Egress  Egress  cmp_ready  Credit
                                      setup       setup   hold    hold       hold
============================  ======  ==========  ======  ======  =========  ======
A                             slow    56.8        212.0   45.5    236.2      134.7
A                             fast    236.5       331.3   8.8     147.1      62.3
A, planned                    slow    -22.3       291.1   -33.6   157.1      213.8
A, planned                    fast    193.2       373.4   -34.4   103.9      104.4
B                             slow    173.7       188.7   33.9    106.9      172.3
B                             fast    335.9       301.5   -2.6    30.8       75.2
B with hold delay             slow    173.7       188.7   81.3    106.9      172.3
B with hold delay             fast    335.9       301.5   20.0    30.8       75.2
B, planned                    slow    114.1       248.3   -25.7   47.3       231.9
B, planned                    fast    303.1       331.7   -35.5   -2.1       105.4
============================  ======  ==========  ======  ======  =========  ======

Layout B fails egress hold at the fast corner on six bits. The egress
register sits early in the tree, and the word changes at the pin 74 ps after
its clock:

.. code-block:: text

  284.2 ^ u_egress.data_q[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  323.1 ^ u_egress.data_q[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  347.1 v output227/Y (BUFx3_ASAP7_75t_R)
  358.1 v egr_data[17] (out)
  350.7   clock network delay (ideal)
  360.7   data required time
   -2.6   slack (VIOLATED)

With the top's flops at the plan's centre the egress word changes 26 ps to
36 ps too early at both corners, in both layouts. In layout A the completion
path then also misses setup, because its input registers sat behind about
300 ps of repeaters from their pins. Layout B places them beside the pins and keeps
114 ps. The fast-to-slow ratio measured at the top's flops is 0.554 to 0.589
in layout B, against the 0.55 that the specification assumes.

Fix
---

``flow/neighbour_hold.tcl`` adds the hold delay after the tree. It measures
the top's own insertion at every corner of the session, takes the neighbours'
latency as 595 ps at the slow corner and scaled by the largest per-flop ratio
elsewhere, and puts one ``BUFx2_ASAP7_75t_R`` at a time in front of each
core-clock output whose hold slack is below 20 ps, until none is. An output
whose setup slack against its budget would drop under 60 ps gets no stage and
is reported. The stages are marked untouchable, so later repair keeps them. A
second call adds stages behind the first ones.

A larger minimum output delay in the level's constraints was not used. In
layout B the neighbours capture 75 ps after the top's mean insertion at the
slow corner and 53 ps after it at the fast one, but one constraint value
serves both corners in the flow's session. The slow corner's value would ask
22 ps more hold than needed at the fast one, and repair sized there would
cost about 40 ps of setup at the slow corner, where the worst egress bit
keeps 108 ps against its budget. A delay cell scales with the corner as the
offset does.

On layout B, with both corners in one session, the script added 29 cells on
21 outputs in three rounds:

.. code-block:: text

  neighbour hold slow: own insertion 519.6 ps, neighbours 595.0 ps
  neighbour hold fast: own insertion 297.6 ps, neighbours 350.7 ps
  neighbour hold round 1: worst hold -2.6 ps, 21 outputs short
  neighbour hold round 2: worst hold 12.6 ps, 8 outputs short
  neighbour hold round 3: worst hold 20.0 ps, 0 outputs short

Against the locked budgets, timed from the level's own constraints, the
egress setup slack stays at 108.2 ps (slow) and the egress hold slack rises
from 104.4 ps to 151.7 ps (slow) and from 59.2 ps to 81.9 ps (fast). The
level's worst setup slack, -8.5 ps on seven endpoints away from these ports,
is the same before and after. Taking the cells out again in the check gives
back exactly the figures of layout B.

A version sized at the slow corner alone, on layout A with the planned tree,
left the fast corner at -9.6 ps, so the delay must be sized at every corner.

The flow of the top should call the script in its clock-tree hook, after the
root delay of ``flow/clock_latency.tcl`` has set the top's insertion and the
constraints are read again, and before timing repair and legalization. It
should call it once more in the routing hook, after the routed root delay,
where ``::clock_latency_routed`` keeps the extracted wires. The partitions
run both hooks too, so the call must be limited to the top, for example by a
variable in ``flow/rob_top/config.mk``.

Commands
--------

Each corner was run with four threads as below, with ``ODB`` for a database
and ``DEF`` for a DEF read with the partitions' abstracts. ``REMOVE_HOLD_DELAY``
and ``OWN_INSERTION`` give the planned rows.

.. code-block:: sh

  CORNER_NAME=slow DEF=cts.def VIEWS=build/views ARRIVALS=arrivals_slow.txt \
    openroad -threads 4 -exit flow/check_neighbour_timing.tcl

The check exits with 1 on a negative slack, on a port with registers but no
path, on a missing file, on slow arrivals written for another layout and on a
clock arrival that it cannot read. Both planned layouts failed as expected.

Not checked
-----------

The top had not been routed, so every figure rests on estimated wires and
none on extraction. The DEF and the database of one layout do not agree,
because their clock wires are estimated differently (the cause was not
traced further). The DEF of layout A puts the top's flops at 602.0 ps, in
OpenROAD and in the router alike, against 539.1 ps from the database. The DEF
of layout B gives 567.1 ps against 519.6 ps, and its egress hold passes at
the fast corner with 21.8 ps where the database fails with -2.6 ps. The table
uses the database, and a check on a DEF should wait for extracted wires. The fix
was applied in a separate session without legalization. Legalizing there,
without the flow's settings, moved cells by 4.9 um on average and shifted the
top's insertion by 24 ps, so those figures were not used, and the script has
not yet run inside the flow. Only the functional mode was timed, the
neighbours' own skew is not modelled, and their fast-corner latency is
inferred from the top's tree.
