.. ----------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

=============
Design review
=============

1 Scope
=======

The plan was reviewed against the requirements before design work, by
reviewers with no part in it who were given only the requirements and the
plan. Each finding was shown by a concrete failing case. A second reading of
the plan against the requirements added the findings R13 to R16; nothing was
run for them at the time they were found. Each finding below gives its
severity, the fix and the test or run that covers it. A cover entry that is
still open says so.

2 Findings
==========

The findings and their present state are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A competitor from a final-step decision starts at the intermediate
       time, while the tracer array steps whole words from word boundaries,
       so it would read decisions one step late and half of all
       reliabilities would be wrong.
     - The final-step competitor is stepped once through the same word's
       intermediate decision on entry; both competitors enter at the word
       boundary (plan, section 7, with a worked example).
     - Testbench run ``competitors_final``; all runs against the model.
   * - R2
     - high
     - Framing rebuilt from raw sync marks read newest first loses blocks
       after a restart and moves boundaries after good bits were used.
     - Framing runs forward at the survivor writer and stores position,
       framed and restart flags in each word (plan, section 8).
     - Testbench run ``sync_faults`` (early, late and missing marks, a
       restart in the last steps of a segment).
   * - R3
     - high
     - The reorder pair and the bank column overlap in a core of 1,330 um.
     - 60 um bank channels, 10 um between pairs, 70 um reorder channel;
       the west band narrows if the outline comes out lower.
     - Floorplan check in CI on every placement.
   * - R4
     - high
     - After reset the decoder reads banks not written since reset, and
       stale words reach the output.
     - A written flag per bank, cleared by the core reset; only flagged
       banks are decoded and their framing bits used.
     - Testbench run ``core_reset``; four-state simulation after reset
       (open).
   * - R5
     - high
     - A reset of one domain alone leaves the configuration handshake in a
       state that depends on its history, and a counter read during a core
       reset can sample a register being cleared.
     - Reset flags cross through reset synchronizers, core registers are
       refused while the core is in reset, the configuration is sent again
       after either reset, hold registers have no reset.
     - Testbench runs ``core_reset``, ``ring_reset``, ``ring_counters``.
   * - R6
     - medium
     - A competitor started at a single-predecessor state is no trellis
       path and could force reliabilities to 0.
     - Fixed decision bit, difference stored as 31, no competitor.
     - Testbench run ``single_predecessor``.
   * - R7
     - medium
     - SRAM input hold of up to 1.07 ns at the slow corner is missed by
       write registers next to the pins.
     - SRAM clock pins about 0.5 ns ahead of the register leaves, the rest
       by delay cells in the channels.
     - Hold at both corners in every routed run (open until routing).
   * - R8
     - low
     - The SRAM read delay is 5.22 ns (single-port) and 5.30 ns (two-port),
       which leaves about 1.0 ns to the capture flip-flop.
     - Capture flip-flops next to the pins and the early macro clock.
     - Setup at the slow corner in every placed and routed run.
   * - R9
     - low
     - About 1,700 tied macro pins need tie cells that the estimate left
       out.
     - Tie cells drive at most 8 pins and are counted apart.
     - Cell count at the first synthesis.
   * - R10
     - low
     - The sample and early ports leave 2.3 ns inside the block, not
       2.5 ns.
     - Port registers with nothing between them and the pins, within the
       clock check's window of the mean arrival.
     - Port budgets in every sign-off run; early-decision latency figure.
   * - R11
     - low
     - Comparing a candidate pair as metric difference plus branch
       difference needs branch differences that were not produced.
     - The branch-metric unit also outputs the 22 branch differences.
     - The ``acs_loop`` group's slack in every run.
   * - R12
     - low
     - The metric spread bound is 6 x 63 = 378, not below 320.
     - Plan corrected; far inside the 2,048 of the modulo compare.
     - Testbench run ``saturation``.
   * - R13
     - high
     - Each reset reaches the other domain through a reset synchronizer
       that asserts at once. Where ring logic reads that output as data, a
       core reset just before a ring edge can reach some flip-flops of the
       node and not others, so the node returns a wrong status or blocks
       the ring. The core reads the ring reset the same way.
     - Logic reads the other domain's reset state through a two-stage
       synchronizer on its own clock. In release 3.0 a reset clears at once
       only flip-flops whose readers it also clears: the node's copy of the
       configuration handshake clears from ``core_ready`` at F3, a core
       reset leaves the capture handshake alone and a pending copy waits
       for the core, and the hold and shadow gates are enabled from the
       flip-flops ``hold_load`` and ``config_capture``, which either reset
       clears. The interface datasheet, sections 6.3, 7, 8.2 and 9, gives
       when CAPTURE_PENDING and each handshake clear. Releases 1.0 to 2.1
       clear the node's end of each handshake with the core reset's
       synchronizer and decode both enables from flip-flops that the
       resets clear, so a reset can still change what the node's outcome
       and output registers and the two gates sample.
     - Register-ring unit bench (resets of each domain in mid-traffic, and
       on release 3.0's sources a check at every reset fall, with the
       clears taken one at a time, that no input of a register or gate
       that the reset does not clear changes, which fails on release
       2.1's register ring); testbench runs ``core_reset`` and
       ``ring_reset``; the crossings check of sign-off on the netlist,
       which does not judge reset-domain crossings.
   * - R14
     - medium
     - After a core reset alone the core frames at the first mark, while
       the configuration reaches it 40 to 80 ns later and is applied only
       between blocks, so the first block, and with bad luck the second,
       uses the reset configuration while the ring reads back the
       programmed one.
     - After a core reset the core ignores sync marks until the
       configuration has been received and applied (plan, section 8).
     - Testbench run ``configured_reset`` (CONTROL 1, marks right after the
       reset that must be ignored).
   * - R15
     - medium
     - A ring reset that asserts just before the core captures a
       configuration word clears the ring's registers during the capture,
       and the core keeps a mixed word until the next transfer.
     - The core applies a captured word only after its synchronized
       ring-reset flag has stayed inactive long enough to cover the
       capture edge; otherwise the word is discarded and the active
       configuration kept.
     - Register-ring unit bench (a sweep of ring reset against the
       capture edge). A metastable capture itself cannot be simulated.
   * - R16
     - medium
     - Blocks leave the decoder newest first, so a setting applied at the
       postprocessor's next block boundary can give the output order
       "new, new, old, new", and one applied at the writer's boundary can
       split a block.
     - The postprocessor analyses and outputs blocks in forward order and
       takes the configuration when a block's analysis begins, so a change
       lands at one block boundary in forward order (plan, section 9.3).
     - Postprocessor unit bench (changing largest flip set); testbench run
       ``ring_counters`` (CONTROL changed in mid-stream, one switch at a
       block boundary).

3 Release 1.1 and the core clock distribution
=============================================

The release 1.1 specification and ECO plan (specification, section 14, and
interface document, section 10) were reviewed by a reviewer with no part in
them, from the requirements, the specification and the plan, without the
RTL or the testbench. The same reviewer read the ``core_clk`` distribution
that replaced the plan's clock tree during closure (specification, section
12.5, the routed clock picture of run 17 and its figures) against the
requirements' clock and risk statements. The findings are listed in the
following table. E1 to E8 concern release 1.1, and C1 to C3 the clock
distribution.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - medium
     - A ring reset that meets a word waiting for A + 105 had two readings.
       The interface's release 1.0 rule (a word captured at K is applied at
       K + 4 unless the reset asserts before K + 2) and its new row
       (discarded) give different values for blocks analysed between
       A + 105 and A + 210.
     - The core discards a waiting word when it sees the ring reset, as
       release 1.0 does before K + 4. The documents now say that a reset
       that asserts before edge max(K + 2, A + 103) discards the word, and
       that the word sent after the ring reset follows the same rule
       (interface, sections 10.3 and 10.5).
     - Register-ring unit bench, directed ring resets against a waiting
       word.
   * - E2
     - medium
     - The bounds from a write or from the end of a ring reset to the
       applied configuration (interface, sections 3, 6.5 and 8.1) were not
       amended for the wait. A ring reset about 100 ns after a change has
       its resent word applied about 700 ns after the reset ends.
     - Interface, section 10.3: the bounds hold unless a change was applied
       less than 105 core periods earlier; a core reset clears a change on
       its way, so the bound after a core reset is release 1.0's.
     - Testbench run ``erase_resets``; register-ring unit bench.
   * - E3
     - medium
     - The 102-cycle lag was cited to a section that did not derive it, and
       the block boundary of a change was not stated against a port edge,
       so an off-by-one in the copy's delay would have had no defined
       failing case.
     - Specification, section 11.3 derives the lag, and section 14.2 and
       the interface, section 10.4 give the boundary: a block whose first
       step is on the decoded port from edge A + 104 on uses the new
       values of both fields.
     - Testbench run ``erase_failed`` (20 writes timed on a block's
       analysis start, which fail on any one-bit error in the copy's
       delay); postprocessor unit bench.
   * - E4
     - medium
     - Joining the new core flip-flops to their nearest leaf could give a
       leaf 16 sinks against the kit's fanout limit of 8 and delay that
       leaf's registers by 13 to 53 ps, against 0.107 ns of setup slack.
     - Specification, section 14.3: a new flip-flop takes the nearest leaf
       with room under 8, or a new leaf buffer on the same branch. The
       ECO's goals bound the register skew and the mean insertion.
     - The ECO's sign-off run (electrical, clocks, goals) and its run
       record.
   * - E5
     - medium
     - Neither document named the tests of the change, although the
       requirements ask for each reset alone in mid-traffic and an access
       in the first cycle after each reset ends.
     - Specification, section 14.4.
     - The runs and benches listed there.
   * - E6
     - low
     - Two rules could be read for a word that follows a change and keeps
       ERASE_FAILED.
     - Interface, section 10.3: every word captured after A is applied at
       max(K + 4, A + 105), whatever it carries.
     - Testbench run ``erase_failed`` (a quick pair of writes).
   * - E7
     - low
     - "Release 1.0's behaviour at every port" does not hold in shift mode,
       where the chains gain the new flip-flops.
     - Interface, section 10: the sentence is limited to function mode, and
       the ECO's chain lengths are given in the integration notes.
     - Scan shift simulation through every chain of the ECO's netlist.
   * - E8
     - low
     - Register names carry the mapped cell's suffix, so the reference
       synthesis could name a changed register differently from the ECO.
     - The ECO gives its new flip-flops the names that synthesis of the
       patched RTL gives them. The 13 changed registers have the same
       names in both netlists. A check of sign-off's equivalence on a
       deliberately wrong ECO was not run, because the project does not
       test sign-off's checks.
     - Sign-off's equiv check on the ECO's netlist.
   * - C1
     - low
     - The SRAM lead is measured against the mean of every register, not
       of the SRAM's own channel, and the ECO's band (0.35 to 0.65 ns)
       differs from the check's target (0.3 to 0.8 ns).
     - Specification, section 12.5 now states both, and how far a
       channel's earliest register can sit from the overall mean. Per
       channel leads are not measured.
     - Sign-off's hold and setup on the SRAM pins in every routed run.
   * - C2
     - low
     - The channels are 784 um long and trunk repeaters stand at most
       600 um apart, so repeaters must stand inside the channel fences,
       which the plan did not admit.
     - Specification, section 12.5: a clock cell placed in a fence joins
       its group.
     - Run 17 (legal placement, sign-off placement check).
   * - C3
     - low
     - Run 17 gives two worst ``acs_loop`` slacks at slow, 0.271 ns from the
       flow's extraction and 0.500 ns from sign-off, without saying why.
     - The README names the source of each. The difference was not
       investigated.
     - None.

The reviewer found no failing case in the clock distribution itself. The
cases worked and found sound were the region counts (3,448 registers), the
skew and insertion against their targets, every region's mean within the
trunks' 0.08 ns band, the SRAM leads inside both windows with over 4 ns of
setup left at an SRAM input, the port skew, shift mode and the separate
``ring_clk`` tree. For release 1.1 they were a write during a block's
analysis, cut blocks down to one step, two and three writes in quick
succession, a core reset with an access at R5, the new crossing, the
four-state start and the counts of new and changed registers.

4 Release 2.0, the 150 MHz grade
================================

The grade's plan (specification, section 15, with the grade's settings,
constraints and sign-off configuration) was reviewed before its first full
flow run by a reviewer with no part in it, from the requirements, the
specification and those files. The reviewer ran no tool, and worked every
case by arithmetic on the plan and run 17's record. The findings are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The plan gave the loop "about 6.15 ns". On run 17's worst loop path
       at 6.66 ns the data path may take 6.66 - 0.2 - 0.337 - 0.051 =
       6.07 ns against 6.05 ns, which leaves +0.020 ns, less than the
       0.23 ns by which the kit's Liberty reads the loop slower.
     - Specification, section 15.3 states the 6.07 ns budget and holds the
       loop to +0.23 ns with sign-off's Liberty (5.84 ns of data path).
     - Run 23: ``acs_loop`` +0.319 ns at slow in the flow and in sign-off's
       slack report.
   * - G2
     - medium
     - One copy of the bank roles per bank does not remove the crossings:
       their loads lie on both sides of the 784 um channel, and the plan
       dropped the measured 0.49 to 0.82 ns bank-control margin.
     - The RTL patch was measured (run 24) and is not used. Bank control
       lost 0.30 ns from global route to routing in run 23, and the ECO
       stage repaired it (specification, section 15.4).
     - Runs 23 and 24 (bank control at +0.79 ns or more after routing in
       run 24; ``decode_*pipe*`` met after run 23's ECO).
   * - G3
     - medium
     - Clock targets scaled with the period (0.70 ns of skew, 2.4 ns of
       insertion) would let a tree cost cross-region paths 0.47 ns more
       than run 17's, with seven families within 0.1 ns of zero.
     - Specification, section 15.5 derives 0.30 ns of skew and 2.2 ns of
       insertion from the budget table's own tree.
     - ``scripts/check_targets.py`` with the grade's settings, each routed
       run.
   * - G4
     - medium
     - The margins rested on run 17 alone, and its global-route figure
       estimated again from the saved routes read 0.156 ns worse than the
       stage's own.
     - Margins were measured again on the grade's own run 23, whose two
       global-route figures agree within 7 ps, and applied in run 25. Its
       routed slack rose from -0.214 to +0.013 ns, but its ECO stage did
       not converge (-0.414 ns), so the grade takes none (specification,
       section 15.4). The Metal5 fit was not changed.
     - Runs 23 and 25; the ECO's non-convergence is listed in the README.
   * - G5
     - medium
     - The margins of section 15.4 stood in no settings file, so repair
       worked to zero.
     - ``family_setup_margins`` in the settings, applied as setup
       uncertainty on each family's capture flip-flops during global-route
       repair. The grade's list is empty after run 25.
     - Run 25 log (each family's pin count and margin).
   * - G6
     - low
     - The loop's "margin 0" rested on 85 of 120 metric-register endpoints.
     - The 85 were run 17's endpoints below +0.6 ns. Run 23's difference
       is given over all 120.
     - Run 23 record.
   * - G7
     - low
     - The sample and early budgets fall from 4.64 to 4.33 ns, which takes
       0.31 ns from the neighbour without need.
     - None. The budgets are 65% of the shared period, because timing
       recovery runs on the same 6.66 ns clock, and the locked limits of
       the grade state 4.33 ns.
     - Sign-off's slack and sdc checks.
   * - G8
     - low
     - The block keeps the whole 3% of static drop, although the chip's
       drop above the feed points adds to it.
     - The integration notes give the block's own drop (fed at the chip's
       TopVia2 crossings) as its share, and leave the rest of 3% to the
       chip.
     - Sign-off's ir check, run 23 and the release run.

The cases worked and found sound were the loop at the fast corner, the
ports with a register at the edge of the 0.5 ns window (sample +0.672,
early +0.965 and decoded +0.494 ns on run 17 at 6.66 ns), the
early-decision latency of 10 of 12 cycles, the throughput of 300.3 Mbit/s,
the floorplan's area window (347,645 to 389,925 um2) and die area, the SRAM
reads at a lead of 0.3 ns, the agreement of the SDC, the modes and the
locked limits, and the five recorded global-route-to-routed moves.

5 Release 2.1, the grade within release 1.1's power
===================================================

The plan of release 2.1 (specification, section 16, with the power patch,
the release's settings and the tree stage) was reviewed apart from its
making, from the requirements, the specification and those files, after the
plan's first trials and before its sign-off run. The review simulated the
locked bench on the patched RTL and on release 1.1's RTL side by side and
compared every output in every cycle of the twelve runs, with no
difference, read each new enable against its registers' load condition,
and timed the gates' enables on the tree stage of the first full run. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The plan gives every new enable "at most a few levels" and at least
       3.0 ns of slack, and the early gate clock "up to about 0.6 ns". The
       list gate's enable (``|first_before``) is the front half of the
       block analyzer entries family (23 to 28 levels, section 15.3). At
       the tree stage of the patched netlist with the plan's settings, the
       path from ``analysis_record[3]`` to ``u_list_gate`` takes 6.28 ns
       over 26 cells. The gate's clock pin arrives at 1.313 ns against the
       launch register's 2.321 ns, so the path fails by -1.028 ns. The
       minimum trees' gates fail by -1.093 ns, the analysis reliability
       gate by -0.491 ns and the tracer stage gates by -0.479 ns. After
       repair at the clock stage of a second run, the gates' clock pins
       lie 0.88 to 1.08 ns ahead of the 2.079 ns register mean. Release
       1.0's counter gate then keeps +0.012 ns (+1.136 ns in release 2.0),
       and the list gate keeps +0.013 ns, tracer stage 0 +0.033 ns and the
       segment gate +0.071 ns. Each of these gates has to lose slack again
       between global route and routing.
     - The tree stage measures each gate's enable slack with the tree as
       built, before any delay buffer, and a gate with less than 0.8 ns
       (``gate_enable_margin``) keeps its delay buffers ahead of it. 22 of
       the 79 gates do so in run 34, the list gate, the minimum trees' and
       the counter gates among them (specification, section 16.4).
     - Tree-stage log of runs 34 and 35 (one line for each such gate);
       sign-off setup in function mode.
   * - P2
     - high
     - The tree figures in the plan (2.100 ns mean insertion and 0.173 ns
       skew) were measured on run 26's placement with 26 gates. The
       patched netlist has 79 gates, and ``gate_delay_after`` is set. At
       the clock stage of the patched netlist, register skew is 0.355 ns
       at slow against the 0.30 ns target (1.985 to 2.340 ns). The
       latest registers are the 19 left on ``decode_word_clk``, with a
       mean of 2.317 ns against the 2.079 ns register mean. The balance
       step had read that branch at 2.128 ns with 5 delay buffers behind
       the gate. In release 2.0's clock stage the same branch was at
       1.980 ns against a mean of 1.995 ns, and the skew was 0.242 ns. An
       earlier clock-stage run of the patched netlist gave a mean
       insertion of 2.185 ns, 15 ps under 2.2 ns before routing (release
       2.0 gained 19 ps from tree to routing).
     - After legalization every branch is measured again on its legal
       places, and a chain whose branch lies more than half a delay step
       after the latest branch without delay buffers loses buffers from
       its end, the other cells keeping their places. Run 34's tree stage
       gave 0.273 ns of skew and 2.020 ns of mean insertion.
     - ``scripts/check_targets.py`` on runs 34 and 35; the regions'
       spreads in the run records.
   * - P3
     - medium
     - Section 16.4 gives a reserve of "3.5 mW without the leaf buffers'
       share". 3.6 + 4.1 - 4.93 = 2.77 mW. The flip-flop row's basis
       (25.22 to 20.10 mW) is a saving of 5.12 mW, not the 3.6 mW that
       the table gives, and it is taken with ideal clocks, on which the
       flip-flops read 25.22 mW where sign-off gives 21.24 mW.
     - Section 16.4 now gives each saving on the figure that it rests on
       and the reserve against both bases of section 16.3.
     - The flow's power report of runs 34 and 35 by class, and sign-off's
       power of run 35.
   * - P4
     - medium
     - The clock rows overlap and miss costs. The leaf-buffer share (1.0
       mW) uses run 26's ``buf_8`` leaves (about 20.5 uW each, 11.1 uW of
       it internal), but the resizing row has already turned every leaf
       into a ``buf_4`` and counted that internal power. The 53 new gates
       also bring their own trees. In the patched netlist's clock stage
       they have 242 delay buffers behind them. At the gates' duties in
       the RTL workload run (0.29 to 0.36 for the survivor difference
       gates, 0.036 for the tracer stages), these equal 45 buffers
       switching every cycle, about 0.34 mW at run 26's 7.5 uW for a
       trunk ``buf_4``. The new root buffers add to that. The fourth row
       counts delay buffers behind a gate only as a saving.
     - The clock network is measured on release 2.1's own routed tree with
       the workload activity, one figure for the resizing, the gates'
       leaves and the delay buffers together.
     - The flow's power report of runs 34 and 35 (clock network by part).
       Sign-off's power of run 35.
   * - P5
     - medium
     - The 4.93 mW that the cells must save holds only on sign-off's
       modelled SRAM share. Release 1.1 draws 28.53 mW in its SRAMs and
       42.26 mW in its cells. Counted by accesses (284 pJ a cycle), the
       SRAMs draw 39.76 mW at 140 MHz and 42.60 mW at 150 MHz. Release 1.1
       is then 82.02 mW. Release 2.1 at exactly 70.79 mW on sign-off's
       figure is 40.27 + 42.60 = 82.87 mW, or 0.85 mW over. A supply plan
       that takes the higher figure therefore needs 5.78 mW from the
       cells. Section 16.3 gives neither figure and points to a run
       record section that does not exist.
     - Section 16.3 gives both SRAM figures with their cause, and section
       16.4 states the cell saving needed on each basis (4.93 and
       5.78 mW), with the result against the higher one. The integration
       notes give the chip both figures and plan the supply on the higher.
     - Run 31 (access count against ``macro_power_mw``); integration
       notes, section 12.

The cases worked and found sound were the bit-exact output of every run,
core resets in mid-segment and restarts included, each enable against its
load condition (the minimum trees' all-31 case, the tracer windows, the
reorder capture, which relies on the macro holding its read data, and the
erasure delay), scan shift with ``scan_en`` on every new gate, the SRAM
lead at the tree stage and the floorplan's area window (53.5%).

6 Release 3.0, the compact derivative
=====================================

The targets of release 3.0 (the locked limits and the work order) were
reviewed before its plan, and the plan (specification, section 17, with
the derivative's settings, floorplan, grid, fence and tree scripts and its
first floorplan) after it, each apart from its making. The review of the
targets found the faults listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - high
     - The largest 1.4:1 die under 1,742,600 um2 on the row and site grids
       is 1,560.96 x 1,115.10 um. The bank column (912.7 um) and the
       reorder pair (343.9 um) cannot stack, and side by side their widths
       leave 45 to 47 um after halos, while release 1.0's rules need a
       west band of at least 100 um, a 60 um corridor and a 20 um east
       gap. The released script stops with a west band of -25.4 um.
     - The derivative has its own arrangement (``floorplan_arrangement``
       compact: column flush west, reorder macros in the east corners),
       and the floorplan check holds its own rules as settings, with the
       die within the slot's width, height and area.
     - The floorplan check on every placed database (``make compact-ci``);
       planted faults ``column_off_west``, ``slot_height`` and
       ``slot_area``.
   * - A2
     - high
     - With the column flush north and the reorder pair flush south, 47.4
       of bank 2's 60 um mouth faces ``reorder0`` and leaves about 117
       global-route tracks for at least 130 nets (about 250 with writes
       from the east). Every stacked pair beside the column blocks one
       mouth.
     - Track counts per mouth in the specification (section 17.4). The
       reorder macros stand in the east corners, clear of every mouth, and
       the channels are 79.38 um (254 tracks for 203 to 215 nets).
     - The floorplan check's mouth rule (fault ``reorder0_over_mouth``)
       and the global route of runs 37 and 38.
   * - A3
     - high
     - A row segment cut off at both ends needs 41.4 um to reach a strap of
       each supply, so a 30 um band or corridor holds unpowered rows. The
       released west-pin window lies wholly against ``bank1_high``.
     - Rows only where they reach both supplies: the strap offset puts a
       ``VSS`` and a ``VDD`` strap inside the 49.52 um corridor, and the
       foot's cell strip is 80 um wide, reaching both. The west pins stand
       in the foot, and the check's pin window moves with them.
     - The floorplan check's via rule (faults ``rail_vias_deleted``,
       ``rail_fed_one_end``) and pin window (``west_pin_outside``,
       ``west_window_on_column``); sign-off's grid check.
   * - A4
     - medium
     - The requirements' 53% starting utilization cannot hold in 80% of
       the area: with release 2.0's cells it gives 66.6%.
     - The specification derives the derivative's own 67.2% from release
       2.1's floorplan cell area (section 17.2), held within one point.
     - The floorplan check and ``scripts/check_targets.py`` (fault
       ``utilization_off``).
   * - A5
     - medium
     - With release 2.1's 2.0 um halo and 60 um channels on whole rows,
       ``bank2_high``'s halo starts 0.14 um past a rail (run 36's cause),
       bank 0's channel rail reaches 0.04 um into ``bank0_low``'s halo, and
       a column at the west edge leaves a rail fed from one end over about
       800 um.
     - No rail reaches into a halo (``rail_halo_clearance``), and every
       point of every rail segment lies within one strap pitch of a via
       stack of its own net, whatever its feed. The macros' places keep
       every halo edge 0.43 um or more from a rail line with release
       2.1's 2.0 um halo. A 1.8 um halo, tried first, broke the kit's
       NW.b1 rule beside ``reorder0`` (run 44).
     - The floorplan check (fault ``rail_in_halo``; release 2.1's layout
       with the rule on shows run 36's rail), sign-off's IR check.

The review of the plan worked its cases through the specification, the
scripts and the first floorplan and placements (runs 37 and 38), and
found the faults listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - Placement stopped with DPL-0036 on a repair buffer that the channel
       eviction had moved 2.8 um above bank 0's catchment, into the
       blocked strip over the column. Its nearest legal site was 612.7 um
       away, past the legaliser's 600 um.
     - Bank 0's catchment reaches the core's top edge, and an evicted cell
       skips blocked places.
     - Every release 3.0 placement (``make compact-ci``).
   * - B2
     - high
     - The plan said the corridor beside ``reorder1`` needs no net count.
       After global placement the foot held 2,625 cells, with 253 signal
       nets to the rest of the block through that corridor's 124 to 132
       upright tracks. Global route overflowed by 3,891 (run 37), and the
       seeding had split the metric loop across the corridor (-5.063 ns at
       the global stage, release 2.1 -2.015 ns).
     - The foot keeps only a west strip of rows for the west pins' port
       registers and buffers, any other cell that global placement leaves
       there moves to the east region before legalizing, the corridor is
       blocked once global placement is done, every net between the strip
       and the east region takes a repeater at the corridor's top, the
       front end is seeded in the east region, the test ports stand under
       the corridor, and the trunks leave the foot in one segment. About 50 nets then
       cross the corridor (73 in the review's trial, with 5 overflow).
     - Global-route overflow and the congestion map of every release 3.0
       run (runs 37 and 38).
   * - B3
     - high
     - Placement blockages over the foot and the corridor stopped global
       placement: the placer counts every blockage's area (121,882 um2)
       against each fence region of 59,448 um2, sets a negative target
       density and diverges (GPL-0305).
     - Rows are cut away under the foot instead of blocked, leaving each
       row its strip at the west edge. The legaliser's region check failed
       on 627 fenced cells whenever a row was taken away whole (the
       corridor's rows, run 38), and even a 7,400 um2 blockage over the
       corridor left the reorder fences more blocked area than their own,
       so the corridor keeps its rows unblocked. A fence holding only the
       fixed port registers stopped global placement too (GPL-0304).
     - Every release 3.0 placement.
   * - B4
     - medium
     - Nothing held the reorder macros' capture flip-flops at their pins.
       ``reorder1``'s 28 capture flip-flops stood 614 to 1,038 um from its
       output pins (release 2.1: 9 to 378 um), and its read paths kept
       +0.006 ns at placement (release 2.1: +0.327 ns).
     - Each reorder macro gets an exclusive fence four rows deep off its
       pin edge holding the registers that drive or capture only its pins,
       and their private fan-in, as a bank channel does (61 and 63 cells).
       The shared write registers stay free between the macros.
     - Reorder read slack at every stage of run 38 and later.
   * - B5
     - low
     - The plan gave the 1.8 um halo as the cure for rails reaching into
       halos at these positions. At these positions a 2.0 um halo also
       clears every rail line by 0.43 um, so the halo alone changes no row.
     - The specification says that both halos clear the rails at these
       positions and that the positions were chosen with the rails; the
       check holds the clearance whatever the halo. Release 3.0 returned
       to 2.0 um once 1.8 um broke the NW.b1 rule (run 44).
     - The floorplan check.
   * - B6
     - low
     - Figures in the plan: a channel holds 19 rows of cells inside its
       halos, not 21; the widths leave 53.49 um (53.12 after the site
       snap); each strap carries about 15% more current and 29% more per
       micrometre, for an estimated 3.3 mV rather than 2.5 mV; the
       early-decision port register's input runs about 1.5 mm (+3.0 ns at
       placement), and the sample-to-error paths up to 1.5 to 2.1 mm.
     - Sections 17.3, 17.5 and 17.7 corrected.
     - Review of the specification.

The cases worked and found sound were the die arithmetic (3,210 sites by
289 rows, 1.3998:1, 67.15% starting utilization), the macros' legality and
orientation, each mouth clear of every macro and halo, 143 to 166 global
routes across each mouth against 254 tracks, every rail a single segment
with its own via stacks (the furthest point 73.72 um from one), the west
pins and their port registers within 10 to 22 um, the worst rail's drop
(about 0.2 mV), and the tree stage's insertion (1.997 ns) and SRAM lead
(0.414 to 0.533 ns) with the reorder macros on separate buffers. Nothing
routed or extracted was reviewed, nor the clock slew on the 900 um trunk
segments.
