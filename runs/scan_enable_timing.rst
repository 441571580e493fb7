Scan enable timed in shift
==========================

Every level held ``scan_en`` by case analysis in every named mode: 0 in
``func`` and ``mbist``, and 1 in ``shift``. A port under case analysis starts
no timed path, so the input delays that the top set on ``scan_en`` against
``clk`` and ``reg_clk`` timed nothing, and no mode checked ``scan_en`` against
the scan enables of the flops or the test enables of the clock gates. The
hold came in with the slice's first placement (``slice_scan_enable``), where
``scan_en`` missed a core-clock budget, and its timing at the 10 ns shift clock
was not put back. The figures below come from the development build of the
commits named in each section.

Constraints
-----------

``shift`` now holds ``test_mode`` only. The first timing with ``scan_en`` free
(the flow's timing script with the sign-off constraints on the routed
layouts, not the sign-off command) showed three causes of failure:

- At the tops, ``scan_en`` timed against ``reg_clk`` reached the ``clk``
  registers through the crossing bound of 888 or 941 ps, which serves the
  functional data between the clocks: setup -3,802 ps at release 1.3's top.
  Two false paths through ``scan_en`` between the clocks took it off in the
  flow's timing, but the sign-off refused them (``constrained``: a crossing
  must keep a bound; ``exceptions``: they matched no path), and the locked
  limits allow no longer ``set_max_delay``. Both clocks are the tester's
  shift clock in ``shift``, in phase, so the crossing bounds now apply in
  ``func``, ``mbist`` and the layout's merged mode only, and in ``shift`` the
  paths between the clocks take one shift cycle, with hold still false
  between them. The reset crossing entries of the tops name ``shift`` too,
  since the raw ``rst_n`` now reaches the core reset synchronizer there.
- In the partitions, ``scan_en`` kept the 200 ps of the default port budget,
  and its tree alone takes 860 ps to the register files' clock gates in
  release 1.0.1's slice at the slow corner (its buffers are sized for load
  and slew only), whose setup is 89 ps. Each partition now keeps 2 ns of the
  shift cycle for ``scan_en``.
- ``scan_en`` had no hold repair, and with the default earliest arrival at
  the partition pin (0 ps after the mean clock) the flops that it reaches
  first miss hold. The partitions now take it no earlier than 70 ps after
  their mean clock arrival, and their sign-off configurations list that
  budget ahead of the default port entry.

==================  =============  =============  ==================
Partition           setup (ps)     hold at 0 ps   hold at 70 ps
==================  =============  =============  ==================
1.0.1 slice         +938.7         -52.0 / -34.9  see the runs below
1.1 release         +836.0         -59.3 / -38.3
1.3 slice           +992.9         -48.2 / -30.7
1.3 release         +1,225.7       -55.8 / -35.6
1.3.1 release       +1,225.2       -55.6 / -35.7
==================  =============  =============  ==================

Setup is at the slow corner with 2 ns inside the partition, hold at the slow
and fast corners, on the paths from ``scan_en`` alone.

The earliest arrival that the tops deliver was read flat, with every level's
netlist and parasitics and the top's constraints in ``shift`` (a copy of the
flat pin-table script that keeps ``scan_en``). Against each partition's mean
register clock it is at least 117 ps at the fast corner (release 1.1's
release partition) and 254 ps at the slow corner, after the tops' repair
below.

Timing views
------------

For the top to time ``scan_en`` into the partitions, their timing views must
carry it. A view written with ``scan_en`` free changed the global placement
of release 1.3's top when its layout read it, although the top holds
``scan_en`` low there, and release 1.3 no longer rebuilt to its checksums. So
``flow/write_views.tcl`` writes two views of each partition in one session:
the layout's, as before, and a sign-off view with ``scan_en`` free, which the
tops' sign-off configurations read. Every layout rebuilt byte for byte
(release 1.3's base compare passed, and the 1.0.1 levels and release 1.1's
ECO'd release partition equal the build before the change).

Repair at the tops
------------------

With the partitions' sign-off views, the tops missed hold on the scan enables
that the pin reaches straight or through one buffer: ``u_regport.reg_rdata[8]``
and ``[25]`` and the core reset synchronizer.

======================  ===================  ===================
Top                     hold (slow / fast)   after the repair
======================  ===================  ===================
release 1.1             -21.6 / -26.0 ps     +144.1 / +49.8 ps
release 1.3             -27.4 / -18.7 ps     not repaired
release 1.3.1           -27.4 / -18.7 ps     +168.1 / +78.5 ps
======================  ===================  ===================

These are the paths from ``scan_en`` alone, after the repair with the final
constraints of the next sections. Release 1.1's top ECO (``flow/eco_rob_top.tcl``) puts six
``BUFx2`` between the pin and its tree (22 cells added in all, 50 nets).
Release 1.3.1's metal ECO (``flow/metal_rob_top.tcl``) takes the buffers of
the four spare groups nearest the pin, each the nearest to the last (11
spares at the top in all, 24 nets). Release 1.3 is kept as declared, since
release 1.3.1 is built on it and carries the repair.

Port buffers
------------

The first whole sign-off of the slice then failed ``electrical``::

   FAIL  electrical   18 of 19 items passed, 91 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

A port that switches must meet a buffer first. The layout's port buffering
skips inputs under case analysis, so in each partition one scan flop takes
its scan enable straight from the pin: ``u_slot_state.timeout[7]`` in release
1.0.1's slice, ``timeout[1]`` in release 1.3's, and ``u_arbiter.burst_q[0]`` in
the release partition. An edit in metal moves that scan enable to the tree
net of the nearest other scan enable, two nets at each partition. Release
1.1's slice, which took release 1.0.1's as built, and release 1.3.1's slice,
which took release 1.3's, now have ECO levels of their own
(``rob_slice_eco``, ``rob_slice_metal``), each with a frozen table and goals.
Release 1.3's partitions keep the miss.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran on the
development build from 11:42 to 14:30 UTC on 2026-12-26, starting at
``5391660``; the grade's configurations and the hand-off check changed
(``91d5b58``, ``2e6fa7d``) before their steps ran, and release 1.1's hand-off
was run again in a fresh copy afterwards and passed (40 views).

=====================  =========  =============  ===================================
Level                  Verdict    Setup, hold    ``scan_en`` paths: setup (SS), hold
=====================  =========  =============  ===================================
``rob_slice_eco``      PASS (28)  +11.8, +6.3    +942.9, +99.8 ps
``rob_release_eco``    PASS (28)  +9.1, +6.7     +839.9, +64.2 ps
``rob_top_eco``        PASS (29)  +103.4, +7.5   +4,677.0, +49.8 ps
``rob_slice_1125``     FAIL       +34.7, +10.9   +992.9, +21.8 ps; no port buffer
``rob_release_1125``   FAIL       +39.8, +8.3    +1,225.7, +14.3 ps; no port buffer
``rob_top_1125``       FAIL       +107.7, -26.9  +4,621.3, -27.4 ps; no port buffer
``rob_slice_metal``    PASS (28)  +34.7, +10.9   +997.2, +88.6 ps
``rob_release_metal``  PASS (28)  +39.8, +8.3    +1,229.8, +93.5 ps
``rob_top_metal``      PASS (29)  +107.6, +8.2   +4,386.6, +78.5 ps
=====================  =========  =============  ===================================

Setup and hold are the sign-off's figures over every mode and corner, in ps;
release 1.3's top misses hold in ``shift`` (-26.9 ps at SS, -19.0 at TT,
-18.6 at FF at ``u_regport.reg_rdata[25]``), and its functional figures are
as before. The ``scan_en`` columns come from the flow's timing script with the
sign-off constraints in ``shift`` on the same layouts: the worst path from
``scan_en`` alone, setup at the slow corner and hold at the worse of the two
corners. Release 1.1's own checks all passed. Release 1.3's ``check-flat``
failed on the same hold (-27.4 ps slow, -18.7 ps fast), and every other own
check of the grade passed. Release 1.3.1's own checks passed but one::

   miss: slow func u_release cnt_data[21] output: 228.3 ps against the max budget of 228 ps, 0.3 ps over
   FAIL pin budgets: 2 pin rows lie outside their budgets

That output met its published budget by 0.1 ps in release 1.3, one of the 26
pins under 1 ps that release 1.3.1's record lists, and in this run its
driver's output arrived 0.5 ps later (692.4 to 692.9 ps at the slow corner).
This record first laid that on the metal move of the release partition's scan
enable; the cause was at the top, where the new scan enable nets, routed in
one session with the declared edits, took a net of the ``ID`` edit along the
output's top net (``runs/release_1_3_1_pin_budgets.rst``, which also gives the
repair). Release 1.3.1's flat timing meets setup by 23.6 ps. Release 1.3's
failing items, its ``check-flat`` and this pin stood in ``signoff/pending``.

Release 1.3.1's masks are now V1, M2 to M7 and V2 to V6: the four spare
buffers at the top lie up to a group pitch apart, and the router took their
wires up to M7.

The ``--record`` run wrote its figures into the copies' ``runs/signoff.csv``,
and a later step of the same run copied the grade's tracked files again,
which replaced the grade's file, and a fresh copy of release 1.1's for the
hand-off replaced that one. The rows of ``runs/signoff.csv`` for release 1.1
and release 1.3 were therefore written from each run's ``report.json`` (the
same figures, printed as the sign-off prints them; the generated rows of
release 1.3.1 match that form exactly).

Mutants at the ECO'd levels: slice 27/30 and 20/20, release partition 30/30
and 16/20, top 27/30 and 19/20 in release 1.1 and 28/30 and 19/20 in
release 1.3.1, as before. The frozen tables hold at every ECO level, and the
goals count the new edits: release 1.1 adds 22 cells at the top and none
elsewhere and reroutes 2, 30 and 52 nets; release 1.3.1 changes no cell and
reroutes 2, 18 and 24 nets.

Not run or not checked
----------------------

- Release 1.0.1's levels (``rob_slice``, ``rob_release``, ``rob_top``) were not
  signed off again, and their records are the old constraints'.
- The layout flow still holds ``scan_en`` low, so no stage repairs it; the
  ECOs above do.
- The hand-off's timing views of the partitions and the unit are written as
  before, without ``scan_en`` arcs.
- The earliest arrivals above come from an own script run once on this
  build; no check holds later layouts to the partitions' 70 ps.
