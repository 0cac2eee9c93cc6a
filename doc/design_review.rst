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
     - The asynchronously asserted outputs only clear flip-flops. Logic
       reads the other domain's reset state through a two-stage
       synchronizer on its own clock, and an access in flight at a core
       reset ends as the interface document states.
     - Register-ring unit bench (resets of each domain in mid-traffic);
       testbench runs ``core_reset`` and ``ring_reset``; the crossings
       check of sign-off on the netlist.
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
