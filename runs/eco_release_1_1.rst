Release 1.1 ECO
===============

Release 1.1 adds the credit overrun of the egress link and mends review
finding F1, as a functional ECO on the routed databases of release 1.0.1. The
RTL and test changes are the patches in ``eco/``, which ``make`` applies to a
copy of the checkout (``build/eco/src``). The slices are not edited.

What the patch changes
----------------------

=======================  ==========================================================
File                     Change
=======================  ==========================================================
``rob_credit.sv``        a credit that finds 16 held is discarded; new register
                         ``overrun``; the assertion ``credit_bound`` now holds
                         the count at 16 or less
``rob_release.sv``       new output port ``credit_overrun``
``rob_top.sv``           ``credit_overrun`` wired to the register block
``rob_csr.sv``           ``STATUS`` bit 2, register ``overrun_flag``, cleared by a
                         write of 1 and by the configuration reset
``rob_counter_pipe.sv``  ``candidate_valid`` also set when word 0 alone is
                         pending (F1); new assertion ``held_word_zero``
``tb/rob_ref.sv``,       credit model judged two edges after the sample, STATUS
``tb/rob_tb.sv``         bit 2 checked on every read, the new cases at the end of
                         the ``credits`` run
``formal/``              induction proof of ``pending_room`` with its invariants,
                         F1 replays kept as checks
=======================  ==========================================================

Edits of the layouts
--------------------

``flow/eco_rob_release.tcl`` and ``flow/eco_rob_top.tcl`` find the registers
that they join by name and their nets through the registers' pins. Every
placed cell is locked while the new cells are legalized, fill under them gives
way and the gaps are filled again. The release partition is edited in its
routed database, and the top is read from its routed DEF with the release
partition's new LEF, which brings the pin ``credit_overrun``. The router
reported no pin without access point, so no untouched net was ripped up.

===================  ===========  ============  ===========  ============  ========
Level                Cells added  Cells moved   Cells        Nets          Nets the
                                                removed      rerouted      edits join
===================  ===========  ============  ===========  ============  ========
``rob_release``      12           0             0            28            28
``rob_top``          16           0             0            45            43
===================  ===========  ============  ===========  ============  ========

At the top the router moved two nets that the edits do not join, ``_1613_``
(the release partition's ``cnt_data[26]`` to ``_4040_``) and ``_2534_``, to
make way for the new wire from ``credit_overrun``. Both are counted in the
nets rerouted. The new pin stands on M5 at x = 13.836 um of the release
partition's south edge, between ``cfg_burst[3]`` and ``scan_out[9]``, so the
frozen table lists ``scan_out[9]``, whose neighbour in the pin order changed.

A first run put the ``overrun`` flop beside the credit counter and drove the
pin through ``SDFHx1``, an inverter and ``BUFx2``. That port path had 0.3 ps of
slack in the flow's report (clock at the flop 271.8 ps, clock to ``QN``
94.1 ps). The flop went beside the counter block's acknowledge register, next
to the south edge, and the port path took ``SDFHx2``, ``INVx2`` and ``BUFx4``
of the SLVT flavour. The worst setup path of the partition is then an
untouched input port path.

Failures on the way
-------------------

The first clean run of the ECO (at ``b466374``) failed five checks at the
top:

- ``grid`` and ``ir``: the top read from its DEF had no supply rules, so the
  new cells and the fill were on no supply net. The ECO now gives the grid
  script's rules again before ``global_connect``.
- ``gatesim``: seeds 1 and 2 of the final netlist failed at 2 ns, before any
  stimulus, on a slice's assertion ``grant_valid |-> pop_valid``. The top's
  reset registers power up at random, so a slice's reset can pulse for a
  cycle before the reset from the pin arrives, which arms the slice's checkers
  while the release partition grants from its random state. Release 1.0.1
  showed the same at seeds 6, 8 and 13. The new cells changed which values
  the seeds draw. The testbench now turns the design's assertions on 8 cycles
  after power-up, and all 24 gate-level runs pass.
- ``mutants``: that run's patch held the bench of release 1.0.1, so the
  mutants ``status_clear`` stuck at 0 and ``overrun`` with its reset inverted
  survived (25 of 30). The ``credits`` run's new cases catch both.
- ``levels``: the slice's 1.0.1 run was stale, because the slice's bench is
  the top's, whose RTL changed. The slice is now signed off again from the
  patched copy, on its 1.0.1 layout.

The second clean run (at ``c49c492``) passed the sign-off command at every
level, but the floorplan checks ``check-rob_slice``, ``check-rob_release`` and
``check-rob_top`` found no rule in the copy, since their rules stood inside
the layout stages that ``LAYOUT_KEPT`` leaves out. An earlier run of that
mode had also shown the test-logic check rebuilding the top from inside its
own make call, which ``-o`` does not reach. Both are mended in
``tools/flow.mk``.

The ECO's bench found one fault of the first interface text (review finding
E11): a discarded credit 9 cycles after ``reg_rst_n`` rises could be lost,
against an 8-cycle window. The window now runs to the 4th ``reg_clk`` edge
after the rise.

Figures
-------

``make signoff`` on a clean clone of ``c19b35c`` with an empty ``build/`` took
49 minutes 41 seconds and ended with status 0: SIGNOFF PASS for ``rob_slice``
(28 passed), ``rob_release_eco`` (29) and ``rob_top_eco`` (30, with ``levels``
and ``record``), and every own check passed. Against release 1.0.1
(``release_1_0_1``):

=======================  ===============  ===============
Figure                   1.0.1            1.1
=======================  ===============  ===============
setup, slice             +11.8 ps         +11.8 ps
setup, release           +11.0 ps         +9.1 ps
setup, top               +101.3 ps        +103.4 ps
hold, slice              +6.3 ps          +6.3 ps
hold, release            +6.7 ps          +6.7 ps
hold, top                +7.5 ps          +7.5 ps
flat setup, slow         +27.2 ps         +27.2 ps
flat hold, fast          +7.3 ps          +7.3 ps
clock insertion, latest  523.0 ps         523.0 ps
IR drop, release         0.84%            0.84%
IR drop, top             1.94%            1.94%
unit power               160.6 mW         160.5 mW
=======================  ===============  ===============

The goals of the ECO configurations (setup and hold at most 5 ps below
release 1.0.1's, cells added, none moved, nets rerouted) pass at both levels,
and the frozen tables hold. Both ECO'd netlists are proved equal to the
patched RTL by the sign-off command and by the equivalence tool
(``check-eco-equivalence``). The mutant draws on the patched design gave the
release partition 30 of 30 and 16 of 20 (26 of 30 with its own bench, which
binds at a release) and the top 27 of 30 and 19 of 20. The mutants of the new
logic in ``rob_credit`` and ``rob_csr`` are caught by the ``credits`` run. The
top's survivor 29 holds ``candidate_valid`` low in counter pipeline 0, so no
idle or urgent write-back happens. Counter reads stay right, because every
read and update takes the word's pending counts, and showing it at the top's
ports would need about 128 displaced releases of one domain in a row. The
release partition's own bench forces such a case (``urgent_releases``).

``make proof-pending`` proves ``pending_room`` and ``held_word_zero`` by
induction at 8 words with 6-bit counts, and the replays of the 1.0 failing
case pass, while the same replay on a copy with the unfixed line fails at
frame 1,030. The induction at 64 words was stopped undecided after 10 minutes
and is not part of the check.

Release 1.1
-----------

``signoff run --release -j 12`` ran from the patched copy of that build, one
level at a time:

=====================  ===========  ==========================================
Configuration          Time         Result
=====================  ===========  ==========================================
``rob_slice``          7 m 54 s     SIGNOFF PASS rob_slice: 28 passed
``rob_release_eco``    7 m 09 s     SIGNOFF PASS rob_release_eco: 29 passed
``rob_top_eco``        19 m 32 s    SIGNOFF PASS rob_top_eco: 30 passed
=====================  ===========  ==========================================

The copy holds no locked copies beside it, so ``lock`` had nothing to judge
there. ``signoff lock`` in the checkout passes: the frozen RTL and the locked
limits are those of release 1.0. CI (``bash .ci/run``) on a clean clone of
``c8530b1`` gave 13 passed and 0 failed in 17 minutes 25 seconds, most of it
beside the top's release run, and on a clean clone of ``c2754a5``, alone,
13 passed and 0 failed in 15 minutes 10 seconds.
