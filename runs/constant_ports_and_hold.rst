Constant egress ports and the neighbours' hold delay
====================================================

The first whole sign-off run of the routed top failed one LVS short and one
slew item, and the die ports had not been timed against the neighbours'
clock on a routed layout. Both causes were fixed in the flow, and the release
partition and the top were laid out again at commit ``1b7c18b``. The slice's
layout was kept, because its netlist came out byte for byte the same after the
assertion change of the same round.

Constant outputs
----------------

The egress word is 128 bits wide, and its upper 42 bits carry no entry field,
so they are constant in the release partition and at the top. Synthesis drove
each such port through a buffer of its own from one tie cell. The buffer
removal ahead of global placement then joined all 42 ports into one net with
one driver. The top read that as a short between its own nets on the
partition's pins, and at the top's own die ports one wire buffer carried the
net along the whole east edge:

.. code-block:: text

  lvs    fail shorts: 1 short joins egr_data[86] to egr_data[89]
  slew   wire7868/Y 0.3226 ns (at most 0.32), func, mbist and shift at SS

``flow/tie_ports.tcl`` now runs after the floorplan of both levels. It removes
each such port buffer, gives the port a tie cell of its own and marks the
cell and its net untouchable, so that later buffer removal and repair keep
them apart. It left 42 ports with a tie cell each at both levels, and no port
shares a net in the routed databases.

=========================  ===================  ===================
Item (top, sign-off)       Before               After
=========================  ===================  ===================
LVS shorts                 1                    0
Worst slew at SS           0.3232 ns            within 0.32 ns
Setup slack, slow          +130.6 ps            +98.4 ps
Hold slack, fast           +9.3 ps              +8.7 ps
=========================  ===================  ===================

The "before" slew is that of the top with the release partition fixed and
its own ports not yet (``wire8334``). The "after" figures come from
``signoff run --only lvs,electrical,slack`` on the top of 07:14 UTC.

Hold delay for the neighbours
-----------------------------

``flow/neighbour_hold.tcl`` is now sourced by both repair hooks of the top,
selected by ``NEIGHBOUR_HOLD = 1`` in the top's configuration. In the clock
tree hook it runs after the root delay and before timing repair, on
estimated wires; in the routing hook it runs after the routed root delay, on
the extracted wires. The hooks are sourced inside a procedure, so the
script's shared variables are declared global.

.. code-block:: text

  4_1_cts:   own insertion 471.2 ps slow, 261.6 ps fast; neighbours 595.0, 339.2
             round 1: worst hold -39.4 ps, 88 outputs short
             round 7: worst hold 20.3 ps, 0 outputs short; 521 delay cells
  5_2_route: own insertion 463.9 ps slow, 253.6 ps fast; neighbours 595.0, 335.0
             round 1: worst hold -20.7 ps, 83 outputs short
             round 5: worst hold 20.0 ps, 0 outputs short; 609 delay cells

The top's flops now sit near the planned 460 ps, which is where the planned
rows of the earlier clock-tree study missed egress hold by up to 36 ps, and
the delay is needed on almost every core-clock output. The routed wires are
faster than the estimates, so the routing hook added 88 more cells. The
project's port check on the routed top (run ``flat_timing``) then reads a
worst egress hold of 20.6 ps at the fast corner and a worst egress setup of
187.5 ps at the slow one.

========================  ==========  ==========
Top, flow's own report    Slow        Fast
========================  ==========  ==========
Setup slack               +55.6 ps    +261.8 ps
Hold slack                +37.7 ps    +8.7 ps
Flop insertion, mean      464.3 ps    253.8 ps
Partition clock pins      209.3 to    114.3 to
                          215.8 ps    121.6 ps
========================  ==========  ==========

Not checked
-----------

The delay cells are sized against the neighbours' latency that the script
derives from the top's own insertion ratio. The neighbours' own skew is not
modelled. The release partition's flow report gave +11.3 ps of setup (slow)
and +6.8 ps of hold (fast) on its new layout; its sign-off figures are in
``runs/signoff.csv``.
