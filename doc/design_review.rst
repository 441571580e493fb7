Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Findings
R1 to R14 come from that review and S1 to S3 from a second review of the fixed
plan. F1 was found in the RTL of release 1.0 while proving the pending-count
bound. E1 to E3 come from a review of the request for release 1.1's ECO, E4 to
E10 from a review of the ECO's plan by a reviewer who had only the
requirements, the specification and the plan, and E11 from the ECO's
testbench. G1 to G5 come from a review of the request for the 1.125 GHz
grade, and P1 to P4 from a review of release 1.1's layouts and records that
the grade acts on. V1 to V3 come from a review of the grade's sign-off at the
release bars and of its published budgets, and C1 and C2 from the review of
the request for release 1.3's spare cells. M1 to M4 come from the review of
the request for release 1.3.1's metal-only ECO. Every fix below is part of the specification. A case is covered by a run
of the top-level testbench, named as in the bench, or by a layout run, named
as in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One active domain at E = 100, slots 100 to 106 filled, 107 skipped, 108
       onwards filled. The run report counted only consecutive filled slots, so
       after the grant for 106 the arbiter waited 5 cycles for 107 to be retired
       and reported. The domain sent 7 words per 12 cycles against 7 per 8
       arriving, and the ring overflowed after about 220 cycles.
     - high
     - The report counts the filled slots of the leading filled-or-skipped
       stretch within 8 slots of the head. A pop passes the skipped slots
       behind it, and a skipped head is retired up to 8 slots per cycle.
     - ``drops``: a notice in place of every 8th completion gives 1,400 words
       in 1,600 cycles, and alternating filled and skipped slots 500 in 1,000.
   * - R2
     - Grants gated on credits left the staging buffer with only the 10 or so
       descriptors in flight. A 150-cycle credit pause with one domain at full
       rate froze E and dropped about 86 completions as late.
     - medium
     - Grants are gated only on staging room: fewer than 128 grants
       outstanding, counting those not yet written into the staging buffer.
       Credits gate only the egress register.
     - ``credits``: a pause of 128 cycles with one domain at full rate loses
       nothing, and full rate holds with every credit returned 4 cycles late.
   * - R3
     - Each register read of the first counter macro held one grant while
       input went on. At one read per 32 cycles the backlog grew without bound
       and completions were dropped after about 1,000 cycles.
     - medium
     - The displaced increment goes to a per-counter pending count, a read
       returns the word plus its pending counts, and no grant or input cycle is
       taken. A threshold write-back bounds the pending width.
     - ``polling``: counter polling during the sustained workload keeps 1,000
       completions and words per 1,000 cycles, and every read matches the model.
       Once the unit is quiet, every counter word in both counter macros equals
       the model's count, in the polling, drops, losses, late and
       ``random_start`` runs. The release partition's bench takes a release
       count to 129 (``urgent_releases``) and a skip count to 128
       (``urgent_skips``) through the urgent write-back, with the loss token
       withheld for the first macro only. The proof of ``pending_room``
       (``make proof-pending``) fails on finding F1.
   * - R4
     - Full ring at E = 100. A pop of slot 36 and an arrival of 164 (the same
       slot) in one state-update cycle. The window check repeated after the pop
       accepted 164, and its write hit word 36 at the edge of the pop's read,
       which the SRAM leaves undefined.
     - medium
     - Arrivals are judged against E at the start of the cycle, before its
       pop.
     - ``drops``: an arrival at E + 64 transferred 4 or 5 cycles after the head
       is late, and one transferred 6 or 7 cycles after it is stored and
       released intact.
   * - R5
     - The credit counter reset to 0. After a march and the core reset that
       must follow it, the idle traffic manager had no credits to return and
       egress deadlocked. A core reset in mid-traffic left the counter short
       for good.
     - high
     - The counter resets to ``EGRESS_CREDITS``, the traffic manager's buffer
       depth, and ``rst_n`` resets the egress link as a whole, including the
       traffic manager's receive side (integration notes).
     - ``bist``: march, core reset, then one completion leaves within 20
       cycles. ``resets``: after a mid-traffic core reset with credits returned
       during it, 16 words leave with no credit back and egress resumes at 800
       words in 800 cycles.
   * - R6
     - Credits stop while one domain receives in-order completions. Staging
       filled at about 128 cycles and the ring at about 192, and every later
       completion was dropped as late while ``cmp_ready`` stayed high.
     - medium
     - The release partition raises ``cmp_hold`` while more than 109 grants
       are outstanding (fewer than 19 staging entries free), and the top
       lowers ``cmp_ready``.
     - ``credits``: a 10,000-cycle pause with in-order traffic keeps
       ``cmp_ready`` low and ends with no late arrival and no descriptor lost.
   * - R7
     - After ``rst_n`` alone, a counter read reached the macro about 20 cycles
       later, before the 64-cycle clear had reached word 40, and returned the
       count from before the reset.
     - medium
     - Counter reads wait until the clear ends.
     - ``resets``: a read of domain 63 sampled at the first ``reg_clk`` edge
       after the core reset returns 0, and so does one after both resets.
       ``random_start``: every counter reads 0 after the first reset.
   * - R8
     - Timeout 16 and 64 domains each missing 10 sequences: about 3.8 loss
       events per cycle against one counter update per cycle, so events were
       lost and register reads starved.
     - medium
     - The timer restarts at every new head, the timeout is at least 64, a
       slice declares a loss only with the token, and the token turns round
       the four slices, one per cycle.
     - ``losses``: three lost heads in each of the 60 owned domains at once,
       with a timeout of 64 and counter reads beside, are all counted.
   * - R9
     - A counter read is held in the ``clk`` half when ``reg_rst_n`` is
       applied alone. The front end's next access, a write, was acknowledged by
       the old read's acknowledge and never done.
     - medium
     - ``reg_rst_n`` also clears the ``clk`` half, through a second
       synchronizer behind its ``reg_clk`` one, the front end ignores an acknowledge until it has seen it
       low, the minimum length covers both halves, and the core's tracker
       discards the old read's result.
     - ``resets``: ``reg_rst_n`` at its minimum length in each of 45 core
       cycles of a read or a write, then accesses from the first edge allowed
       after it.
   * - R10
     - A 12 um spine carries about 560 nets at its east end against about 400
       to 450 usable horizontal tracks after derating, followpins and feed
       registers.
     - high
     - The spine is 20.25 um, sized from its about 665 nets (67% of 1,000
       tracks), the channels are 12 um, and the die grows to 387.18 x
       193.59 um.
     - Run ``top_routing``: global route with every gcell edge within its
       tracks (38 over the derated capacity) and no detailed routing violation.
   * - R11
     - The clock port at the die centre lay under slice 3, and 250 + 300 ps
       with the port driver and the 5% derate came to about 635 ps.
     - medium
     - The port is in the channel between slices 2 and 3, and the budget
       starts at the port with its driver: top tree 210 +- 15 ps, partition
       trees 250 +- 20 ps.
     - Run ``closing_signoff`` (``make check-flat``): flat on every level's
       extracted wires, the latest clock arrival at any flop or register file
       pin is 523.0 ps at the slow corner and 288.1 ps at the fast one, against
       595 ps.
   * - R12
     - The trees were bounded only from above. A top feed register at 250 ps
       launching into a slice register at 550 ps gave 300 ps of skew and hold
       trouble on every feed bit, and the release egress register to the top
       egress register lost 300 ps of setup.
     - high
     - Windows per level, the top's own flops at 460 +- 30 ps balanced to the
       partitions' flops, and each partition's latency carried in its timing
       views.
     - Run ``closing_signoff`` (``make check-flat``, ``make
       report-budgets``): flat skew is 23.0 ps (slow) and 17.7 ps (fast), and
       flat setup and hold across the hierarchy are met in every mode at both
       corners (+27.2 ps setup slow, +7.3 ps hold fast), with 105.1 ps of setup
       and 26.6 ps of hold at the worst slice edge.
   * - R13
     - The SRAM Liberty charges 1.345 pJ per edge on each of ``rclk`` and
       ``wclk``, about 5.7 mW per macro with free-running clocks, and the
       specification's 3 or 2 mW come on top: about 211 mW of SRAM power
       against 106 mW planned.
     - medium
     - Each SRAM wrapper gates its clocks with the read and write enables, and
       the specification's figures are added as the macro power.
     - Run ``closing_signoff``: under the workload's activity with the
       macro power added, sign-off reads 33.5 mW for each slice, 23.2 mW for
       the release partition and 160.6 mW for the unit, with drops within
       each level's share of 3%. The bench counts every register file's clock
       edges: none with its enable low in any run, one read per word sent and
       one write per completion stored in each descriptor macro, and none
       while the unit is idle.
   * - R14
     - Four loss events in consecutive cycles each held a grant, which pushed
       an idle domain's first completion to 21 cycles, and further with
       register reads.
     - medium
     - Fixed by R3 and R8: counting never holds a grant.
     - ``latency``: 82 completions into idle heads took 15 cycles each, beside
       chains of lost heads in 32 domains and 43 counter reads.
   * - S1
     - Timeout 2,000, one completion every 8 cycles, completion 100 lost. 101
       to 163 fill the ring and 164 to 350 are dropped out of the window. After
       the timeout the ring empties at E = 164, every later arrival is ahead of
       the window, and the timer never starts, so the domain is blocked until
       its 16-bit sequence wraps.
     - high
     - The slice records the newest arrival dropped ahead of the window
       (offset 64 to 32,767), runs the loss timer on an empty ring with a
       record, and at expiry moves E just past the recorded sequence and counts
       one timeout.
     - ``losses``: a domain with one lost completion and 77 completions
       dropped ahead of the window recovers. ``late``: the record keeps the
       newest drop and clears when E passes it. The ordering model deadlocks
       without the record.
   * - S2
     - Loss timers ran while the unit itself held off the missing completion.
       In a credit pause ``cmp_ready`` is low for back-pressure, and head 100 is
       declared lost while completion 100 waits at the port.
     - medium
     - Every loss timer freezes while back-pressure holds ``cmp_ready`` low and
       for 8 cycles after it rises (``arr_paused``).
     - ``credits``: a 10,000-cycle pause with a gap at the head of domain 14
       and a timeout of 128 counts no timeout, and the held completion is
       released.
   * - S3
     - The port budgets ignored the neighbours' trees, which are balanced to
       595 ps. With the top's flops at 460 ps, egress hold (estimated at
       -92 ps at the slow corner and -65 ps at the fast one) and completion
       setup pass block sign-off but fail or lose margin against the
       neighbours.
     - high
     - Besides the locked budgets, every core-clock port is timed for setup
       and hold at both corners against an external clock at the neighbours'
       latency, by the project's own check. The skew limit leaves no room to
       move the top's tree later, so hold delay is added after the tree behind
       each core-clock output whose hold slack against the neighbours is
       below 20 ps.
     - Run ``neighbour_timing`` on a clock-tree layout with estimated wires:
       egress hold -2.6 ps at the fast corner without the delay and +20.0 ps
       with it. The top's flow now adds the delay (538 cells), and run
       ``closing_signoff`` (``make check-neighbour``) on the routed top reads
       egress hold +20.5 ps at the fast corner and credit setup +41.9 ps at
       the slow one.
   * - F1
     - After reset no counter word is pending. Every 16th cycle a skip of
       domain 0 meets a counter read of another word of the second macro, and
       nothing else reaches that macro. The write-back search holds word 0 with
       its valid flag low and leaves the held word out, so word 0 is never
       written back. Its pending count passes 203 at cycle 3,349 and wraps
       after 255, losing 256 skips. On the first macro the same case with
       releases keeps the urgent flag high and the loss token withheld (read
       from the RTL and replayed at 8 words, not simulated).
     - high
     - Release 1.1's ECO: a search that finds no other word sets the valid
       flag when word 0 is pending (see E4 for why word 0 is the only held
       word with the flag low).
     - Release partition run ``starved_skips`` (``make check-write-back``),
       which fails on release 1.0 and passes on release 1.1, and
       ``make proof-pending``, which replays the failing case at the real
       size.
   * - E1
     - The request discarded an excess credit only when no word was launched
       in its cycle. At full rate a credit that finds 16 held is then counted
       (16 + 1 - 1), 17 words go into 16 entries, and the 16 credits that
       follow bring the count back to 16 without a flag.
     - high
     - Every credit that finds 16 held is discarded and flagged, because the
       word launched in that cycle cannot yet have reached the traffic
       manager.
     - Run ``credits``, case b: an excess credit beside the first launch of a
       stream sets the flag and the count ends at 16 - 1.
   * - E2
     - The request promised that no excess credit can over-run the traffic
       manager's buffer. In a credit pause at a count of 0 a faulty credit
       lets word 17 out, and the count later returns to 16 unflagged.
     - high
     - The requirement is stated as what a counter can guarantee: the count
       never exceeds 16, and a credit that finds it full is discarded and
       flagged. The interface specification and the integration notes state
       the limit.
     - Run ``credits``, case e: an early credit with 12 held is taken
       without a flag, against the model.
   * - E3
     - An ECO's detailed route on a routed block of this size can stop on
       pins without an access point on nets that were not touched, and the
       request forbade rerouting them.
     - medium
     - Such nets may be ripped up and routed again, and are counted and
       listed.
     - Run record ``eco_release_1_1``: no net was reported without pin
       access. Two untouched nets of the top were moved by the router and
       are listed there.
   * - E4
     - The plan's F1 fix tests only word 0. If the search could hold another
       word with its valid flag low (the 1.0.1 specification said it keeps the
       word it last held), that word would still starve.
     - high
     - The held word is 0 whenever the valid flag is low, because the encoder
       of an empty search gives 0. The specification is corrected, and the
       fix rests on the assertion ``held_word_zero``, which is proved.
     - ``make proof-pending`` (``held_word_zero`` and ``pending_room``) on
       release 1.1.
   * - E5
     - An extra credit below 16 is taken, and the flag rises later on a
       correct credit that then finds 16 held. The plan said such a credit is
       counted with no flag.
     - medium
     - The interface specification gives the rule at the ports (judged at
       t + 2 against 16 plus credits taken less words launched) and the
       consequence.
     - Run ``credits``, cases b and e: the drain credit sets the flag where
       the model predicts.
   * - E6
     - A clear of ``STATUS`` bit 2 near an excess credit had no window at the
       ports, so neither a testbench nor software could tell the outcome.
     - medium
     - A discarded credit at least 4 cycles before the ``reg_clk`` edge that
       samples the clear is cleared by it, one after the clear's acknowledge
       leaves the bit set, and in between the order is free.
     - Run ``credits``, case f.
   * - E7
     - With 16 held, a credit just after ``rst_n`` falls is judged before the
       reset reaches the credit logic and sets bit 2, which the reset keeps.
       Three rows of the interface specification became false, and the
       ``reg_rst_n`` window was not stated.
     - medium
     - The rows give the windows: 8 cycles after ``rst_n`` falls or rises,
       order free. ``STATUS`` bit 2 is added to the reset table.
     - Run ``credits``, case c.
   * - E8
     - During a march the partition still launches words that the top holds
       back, so an excess credit may be taken without a flag.
     - medium
     - The interface specification and integration notes state it. With the
       unit empty at the march start an excess credit is flagged.
     - Run ``credits``, case d.
   * - E9
     - The new flop placed near the credit counter, by the east edge, would
       leave 75 um or more of wire to the south-edge pin within the
       partition's 200 ps.
     - low
     - The compare stays at the counter and the flop sits beside the counter
       block's acknowledge register, next to the pin, so the long wire is the
       flop's input with a whole cycle.
     - Sign-off of ``rob_release_eco``, check ``slack``.
   * - E10
     - Each new flop joins a chain and changes its length and polarity, and
       the plan did not rewrite the scan description.
     - low
     - The test manual and the hand-off's chain order are written from the
       ECO'd netlists.
     - ``make check-scan`` on the ECO'd layouts, and the test manual.
   * - E11
     - A discarded credit 9 cycles after ``reg_rst_n`` rises, just after a
       ``reg_clk`` edge, was lost, against the 8-cycle window first written.
       The configuration reset passes two ``reg_clk`` flops and three ``clk``
       flops.
     - medium
     - The window runs to the 4th ``reg_clk`` edge after the rise, the edge
       from which the register port accepts requests.
     - Run ``credits``, case f, at both phases of the rise.
   * - G1
     - Release 1.1's make include applies every patch in ``eco/``, so a grade
       patch placed there would reach release 1.1's copy, whose ECO'd
       netlists would then differ from its RTL in ``equiv``, the ECO's
       equivalence check and ``levels``.
     - high
     - Grade patches stand in ``grade_1125/patches`` and are applied by name
       after the two release 1.1 patches; release 1.1 keeps exactly its two.
       The grade needed none.
     - Release 1.1's sign-off in the same ``make signoff`` as the grade.
   * - G2
     - On the 40 um grid of each rail a fifth VSS bump row falls at
       y = 196.8 um, off the 193.59 um die, and an eleventh column at
       x = 411.96 um, off the 387.18 um die. Swapping the rails leaves VDD at
       about 2.11%.
     - medium
     - The bump grid stays. The top's M8 carries a strap of each rail every
       6 um in place of every 10 um.
     - Sign-off of ``rob_top_1125``, check ``ir``.
   * - G3
     - The grade is signed off from a patched copy without the locked files
       beside it, so its runs report ``lock`` as not applicable.
     - medium
     - ``make signoff-1125`` runs ``signoff lock`` in the checkout first and
       stops if it fails.
     - ``signoff lock`` in the clean checkout of the release run.
   * - G4
     - Release 1.1's layouts route with no DRC at a global-route overflow of
       38 (top), 3 (slice) and 1 (release) on derated gcell edges that still
       have free tracks, so "no overflow" before detailed routing would stop
       a floorplan that routes clean.
     - medium
     - Detailed routing starts with overflow no worse than release 1.1's, as
       the runs table counts it.
     - The grade's rows of the runs table.
   * - G5
     - 1 / 1.125 GHz is 0.88889 ns, so a period of 0.889 ns would sign off a
       clock 0.11 ps slower than the product's.
     - low
     - The period and the top's longest ``set_max_delay`` are 0.888 ns. The
       port budgets (355 and 444 ps) and the macro power (3.18 and 2.12 mW)
       round the safe way.
     - The locked limits, held by ``signoff lock``.
   * - P1
     - At 1.0625 GHz the worst setup paths of both partitions were input
       port paths, such as ``cfg_timeout[10]`` to
       ``u_slot_state.timeout[10]`` behind three hold buffers (+11.9 ps). The
       partition budgets had a minimum of 0 ps against the mean clock
       arrival, so hold repair added delay that setup then paid.
     - medium
     - Each grade partition pin has its own budget from the top's measured
       earliest and latest arrivals at 888 ps, derived in the specification
       and listed in the integration notes.
     - Sign-off of ``rob_slice_1125`` and ``rob_release_1125``, check
       ``slack``; the port paths before and after in the run record
       ``grade_1125``.
   * - P2
     - The top's VSS drop is 1.94% of its 2% share at 1.0625 GHz, about
       2.05% scaled by the clock.
     - medium
     - The grade's M8 strap plan (G2), derived in the specification and the
       integration notes.
     - Sign-off of ``rob_top_1125``, check ``ir``.
   * - P3
     - No constraint limits the slew on clock paths, so only the sign-off's
       clock slew check at the typical corner judges the trees.
     - medium
     - The grade's constraints at every level set an 80 ps clock-path slew
       limit, derived in the specification, and the project's own check
       reads every clock tree pin at each corner and mode on the final
       layouts.
     - ``make check-clock-slew`` in the grade's sign-off, and its self-test
       in CI.
   * - P4
     - The README's row for gate-level simulation said "every run from every
       start", while the sign-off runs seeds 1 to 3 and all ones.
     - low
     - Every bench run was run once on release 1.1's final netlists of each
       level from seeds 1 to 20, and the row states what was run.
     - Run record ``gatesim_seeds``.
   * - V1
     - At the release bars only the design's own bench counts. Of the 30
       mutants drawn at ``rob_release_1125``, the top bench caught 25 (83.3%
       against 85%). The five survivors lie in the counter pipelines: the
       write-back search over pending words and its registered flags, the
       pending-count take on a flush, and the loss-event priority among the
       slices. The top bench never drives these cases from the unit's ports,
       and the release partition's own bench catches all five.
     - high
     - The grade's test patch adds the counter pipelines' phases to the
       ``polling`` run of the top bench. They catch mutants 12, 23, 28 and
       30 of the draw. Release 1.3's second test patch adds the loss
       priority phase, which catches mutant 15 (run record ``release_1_3``,
       Mutant 15 and the loss priority).
     - ``signoff run --release`` at ``rob_release_1125`` (run records
       ``grade_1125`` and ``release_1_3``, Clean run).
   * - V2
     - The partition budgets were derived from the first 888 ps layout and
       published for a replacement partition, but the final top was never
       compared with them. Timed flat, the final top put 2,920 pin rows
       outside them, up to 241.7 ps beyond a maximum (``run_count`` into the
       release partition) and 91.1 ps before a minimum (``ret_desc``).
     - medium
     - ``make check-pin-budgets`` holds the routed top to the published
       budgets in every mode at both corners, and ``make signoff-1125`` runs
       it. The published budgets are the layout budgets widened to the final
       top's figure and 5 ps on 251 slice and 727 release pins, and the
       partitions are signed off against them.
     - ``make check-pin-budgets``; its self-test in CI; run record
       ``grade_1125``, Pin budgets against the final top.
   * - V3
     - Release 1.1's top bench has the same gap as V1. Its own draw at
       ``rob_release_eco`` passes the release bars with 26 of 30, and the
       grade's draw of the same RTL at ``rob_release_1125`` shows the gap.
     - medium
     - None for release 1.1, whose bench and record stay as released. The
       grade's test patch is not applied to release 1.1.
     - Open for release 1.1.
   * - C1
     - Spare flops against the project's own checks. The scan check requires
       every flop on a chain, and the flat check reads a clock arrival at
       every register clock pin, so an unscanned, unclocked spare flop would
       fail both, and the CI constraint check would report it as an
       unclocked register.
     - high
     - The scan, flat timing, constraint, floorplan and SLVT checks leave
       out instances whose own name begins with ``spare_`` and state how
       many they left out. Each check's self-test shows it still failing on
       a functional flop beside the spares that is unscanned or unclocked.
       ``make check-spares`` holds the spares themselves to their rules.
     - ``selftest-checks`` and ``selftest-spares`` in CI; the clean run of
       release 1.3 (run record ``release_1_3``, Clean run).
   * - C2
     - The declared base. A later metal-only change must start from exactly
       the base layers declared with release 1.3, and a sign-off that
       compares a change with the start database of its own run would pass
       a rebuild that moved one filler.
     - high
     - ``runs/release_1_3_base.sha256`` holds the SHA-256 of every grade
       level's final DEF and GDS from the clean run, written by ``make
       base-manifest-1.3`` (``scripts/base_manifest.py``), and ``make
       check-base-1.3`` compares a rebuild with it and fails on any
       difference.
     - ``selftest-base-manifest`` in CI; the manifest of the clean run (run
       record ``release_1_3``, Base manifest).
   * - M1
     - The bench reads the changed constants. The bench and the reference
       model took the credit count and the ``ID`` value from ``rob_pkg``, so
       an RTL patch with 13 credits or a wrong ``ID`` would be expected by
       both, and both equivalence checks compare against the same patched
       RTL.
     - high
     - The test patch states 12 and 0x524F4202 in the bench as the
       specification's figures, passes them to the model as parameters, and
       fails at cycle 7 when the package holds other values.
     - The top bench on the release 1.3.1 copy; the unchanged RTL fails its
       package check (run record ``release_1_3_1``, Patches).
   * - M2
     - Metal-only against a rebuilt base. ``base_layers`` compares with the
       start database of the same run, so a rebuild that moved one filler
       would pass while the masks no longer fit the declared wafers.
     - high
     - The ECO's first stage rebuilds release 1.3 and runs ``make
       check-base-1.3`` against the manifest declared with it; no edit runs
       unless every level's final DEF and GDS equal it. The mask list
       compares the merged unit's GDS layers with release 1.3's and fails on
       any layer below V1.
     - ``make metal`` in the clean run (run record ``release_1_3_1``, Clean
       run); ``selftest-base-manifest`` and ``selftest-metal`` in CI.
   * - M3
     - The slice under ``levels``. ``rob_pkg`` changes and the slice compiles
       it, so the slice's recorded inputs change and the top's ``levels``
       check would fail on a slice signed off from the unpatched checkout.
     - medium
     - ``rob_slice_1125`` is signed off again from the ECO's copy on release
       1.3's unchanged slice layout, before ``rob_top_metal``.
     - ``make signoff-1.3.1`` (run record ``release_1_3_1``, Clean run).
   * - M4
     - Pins with no budget margin. Release 1.2's least minimum margin is
       0.0 ps at ``u_release/egr_data[66]``, driven from ``rob_credit``; an
       ECO router also moves nets that the edits do not join, and a
       metal-only change cannot add a hold buffer.
     - medium
     - The partition pins under 1 ps are listed from release 1.3 before the
       first edit; every net that the edits do not join is held as a special
       net while the joined nets are routed, two tracks clear of every clock
       wire, and the splice keeps the held nets' base entries byte for byte.
       The ECO'd top's pin budgets are judged at release 1.3's reference
       registers, which the sign-off helper would otherwise pick anew on any
       change of a clock net's load. ``nets_rerouted`` is a goal at no
       more than the nets joined, and ``make check-pin-budgets`` runs on the
       ECO'd top.
     - ``rob_release_metal`` and ``rob_top_metal`` goals; ``make
       check-pin-budgets`` in the release 1.3.1 copy at release 1.3's
       reference registers (run record ``release_1_3_1``, Base compare and
       the pins before the edits; Pin budgets and the reference register).
