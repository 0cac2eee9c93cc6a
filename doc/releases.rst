.. ----------------------------------------------------------------------------
.. releases.rst
.. Releases of the block and their known weaknesses
.. ----------------------------------------------------------------------------

========================
Cloncurry-SOVA releases
========================

1 Design
========

Cloncurry-SOVA is the soft-output Viterbi detector and parity postprocessor
of an archival optical drive's read channel, hardened flat on IHP SG13G2
with eight SRAM macros. Release 1.0 runs at 140 MHz (280 Mbit/s). Release
1.1 adds the erasure of failed blocks as an ECO on release 1.0's layout.
Release 2.0 is release 1.1's function closed at 150 MHz (300 Mbit/s) in the
same outline and on the same pin edges, and release 2.1 is release 2.0
brought within release 1.1's workload power. Release 3.0 is release 2.1
in a compact outline, 80% of the earlier releases' die, with the register
ring's reset crossings mended.

The releases are listed in the following table. Each release was signed
off by the run named, and its release check (``signoff run --release``)
compared the committed views with the rebuilt ones and the figures with
``runs/signoff.csv``.

=======  ========  ===========  =====================  ==================
Release  Commit    Signed off   Release check          Build folder
=======  ========  ===========  =====================  ==================
1.0      e0badfd   run 17       run 18                 ``build/flow/``
1.1      009eaaa   run 20       run 21                 ``build/eco/``
2.0      a347e77   run 26       runs 27 and 28         ``build/grade/``
2.1      e7da466   run 35       run 35                 ``build/lp/``
3.0      a59cb32   run 49       run 49                 ``build/compact/``
=======  ========  ===========  =====================  ==================

All four finished releases were built and signed off again from one clean
checkout placed beside the locked limits (run 35). In that checkout, after
release 2.1's last change to the ECO stage, release 1.0's ``make signoff``
ended ``SIGNOFF PASS cloncurry_sova: 30 passed; not applicable: frozen,
levels, faults, record``, release 1.1's ``make eco-signoff`` ended
``SIGNOFF PASS cloncurry_sova_erasure: 31 passed; not applicable: levels,
faults, record``, and release 2.0's ``make grade-signoff`` ended
``SIGNOFF PASS cloncurry_sova_150: 30 passed; not applicable: frozen,
levels, faults, record``. Their final DEFs equal run 26's, and their rows
in ``runs/signoff.csv`` were left unchanged. ``scripts/check_targets.py``,
``scripts/scan_shift_sim.py`` and ``scripts/four_state_sim.py`` passed on
each. Runs 26 to 28 were the earlier sign-off and release checks of
releases 1.0 to 2.0.

Runs 47 and 48 built all five releases from one clean checkout beside the
locked limits, pulled from commit fd533ee to 9546f24 before the ECO stages
ran again (section 6). Releases 1.0 to 2.1 ended ``SIGNOFF PASS`` with 30,
31, 30 and 30 checks and the same final DEFs as runs 26 and 35.

Release 1.0's layout figures come from run 17 and were rebuilt unchanged in
runs 20, 26, 35 and 48. Release 1.1's come from run 20 and were rebuilt
unchanged in runs 26 and 35. Release 2.0's come from run 26 and were
rebuilt unchanged in run 35. Release 2.1's come from run 35, whose last
code change is commit 8ffe8f1.

2 Release 1.0
=============

Release 1.0 is the detector at 140 MHz. Its settings are
``flow/settings.tcl`` and its sign-off configuration is
``signoff/cloncurry_sova.toml``.

Release 1.0 is commit e0badfd. Its layout is the one that commit fd30d38
builds, signed off by run 17, and the release commit adds the committed
views. ``signoff run signoff/cloncurry_sova.toml --release`` on run 17's
build at that commit ended ``SIGNOFF PASS cloncurry_sova: 31 passed; not
applicable: frozen, levels, faults`` (run 18), with the committed views
equal to the rebuilt ones and the figures equal to ``runs/signoff.csv``.

The hand-off files are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - File
     - Where
     - Contents
   * - ``cloncurry_sova.lef``
     - ``views/``, committed
     - Abstract with the die outline, signal pins on Metal2 and Metal3,
       supply pins on the TopMetal1 straps, obstructions over Metal1 to
       Metal5 and TopMetal1, and TopMetal2 free
   * - ``cloncurry_sova_{func,shift}_{slow,fast}.lib``
     - ``views/``, committed
     - Timing models of each mode at the slow and fast corners
   * - ``cloncurry_sova.gds``
     - ``build/flow/views/``, built
     - The layout as sign-off's DRC and LVS read it
   * - ``cloncurry_sova.v``, ``cloncurry_sova_pg.v``
     - ``build/flow/views/``, built
     - Sign-off netlist, and the netlist with supply connections for the
       chip's LVS
   * - ``cloncurry_sova_{slow,typ,fast}.spef``
     - ``build/flow/views/``, built
     - Extracted parasitics of each corner
   * - ``cloncurry_sova_{func,shift}.sdc``
     - ``build/flow/views/``, built
     - The constraints of each mode as applied
   * - ``cloncurry_sova_{func,shift}_typ.lib``
     - ``build/flow/views/``, built
     - Timing models at the typical corner

Each committed view has a header that names ``flow/views.tcl`` as its
generator, and sign-off compares the committed views with the rebuilt
ones. ``make views`` writes ``build/flow/views/``. It runs every stage to
the GDS and then writes the abstract LEF, the netlist with and without
supply pins, the SDC of the ``func`` and ``shift`` modes as applied, a
Liberty timing model for each mode at the slow, typical and fast corners
(each written in an OpenROAD session of its own), the SPEF of each corner
and the GDS. ``scripts/check_views.py`` then holds them to the database
and to the flat block's timing. ``make test-views-check`` plants four
faults in copies of the views and one in the port budgets, and expects
each to be caught. The integration notes give the chip team the outline,
pin map, power, clocks, resets, scan and the block's limits.

Release 1.0 is built and checked by the commands in the following list.
Stages keep their databases in ``build/flow/`` and rerun only when the
content of their inputs changes.

::

    make test          # model self-test, design check, ten bench runs, coverage, mutants
    make ci-flow       # synthesis to placement, its checks and the early sign-off
    make               # synthesis to placement and its picture
    make views         # every stage to GDS, then the hand-off views and their check
    make signoff       # every stage from a clean checkout, then the full sign-off run
    make clock-image   # the routed clock nets over the macros
    make power-report  # the flow's power analysis of the final database

``make test`` runs the reference model's self-test and, through
``signoff``, the design check, the ten testbench runs against the model's
vectors, coverage and mutants. ``make ci-flow`` synthesizes, floorplans
and places the block, fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply, runs
``signoff run --early`` on the placed database and holds it to the
floorplan and scan targets. ``make power-report`` simulates a final
netlist on the workload run and an idle run and reports its power by
class, unit, clock part and clock gate, with the SRAMs' accesses.

3 Release 1.1
=============

Release 1.1 adds ERASE_FAILED, bit 2 of CONTROL. When it is set to 1, every
step of a block that leaves with ``decoded_block_failed`` high carries
reliability 0 on both outputs, which the drive's outer decoder takes as
erasures. The setting applies to a block by the same rule as the largest
flip set, and a configuration word that follows a change of it within 105
core cycles waits until then (block specification, section 14, and
interface datasheet, section 10). Release 1.0's RTL, scripts and views are
as they were. The change is the patch ``eco/erasure.patch``, which
``make`` applies to a copy in ``build/eco/src``, and the ECO stage
``eco/erasure.tcl``, which makes it in place on release 1.0's final
database. Its sign-off configuration is
``signoff/cloncurry_sova_erasure.toml``.

Release 1.1 is commit 009eaaa. Run 20 signed it off with SIGNOFF PASS, and
``signoff run signoff/cloncurry_sova_erasure.toml --release`` on run 20's
build at that commit ended SIGNOFF PASS with 32 checks passed (run 21).

The hand-off files are listed in the following table.

=======================================  ===================================
Files                                    Where
=======================================  ===================================
Abstract, slow and fast models           ``views/1.1/``, committed, apart
                                         from release 1.0's in ``views/``
The files of release 1.0's table         ``build/eco/views/``, built
=======================================  ===================================

The integration notes, section 10, give the chip team the change, the
views, the scan chains and the supply feed that the chip must provide.
That feed is TopMetal2 straps 12 um wide, alternating every 37.8 um, with a
TopVia2 array at each crossing.

Release 1.1 is built and checked by the commands in the following list.

::

    make signoff eco-signoff   # release 1.0 from a clean checkout, then the ECO and both sign-off runs
    make eco-views             # release 1.0's stages, then the ECO, its GDS and views
    make test-eco              # design check and the twelve patched bench runs
    make eco-test-units        # unit benches of the two changed units
    make eco-four-state        # four-state simulation of the patched copy

``make test-eco`` applies the patch to a copy and runs, through
``signoff`` with the ECO's configuration, the design check and the twelve
patched testbench runs. ``make eco-test-units`` and ``make eco-four-state``
also run on the patched copy.

4 Release 2.0
=============

Release 2.0 is the 150 MHz grade of release 1.1. ``core_clk`` runs at
6.66 ns, the sample and early-decision budgets are 4.33 ns (65% of the
period), and the decoded output keeps its 3.2 ns and the ring its 16 ns.
It has release 1.1's function and RTL, its testbench and model, in release
1.0's outline, pin edges and feed points. It is a new implementation from
synthesis, in which release 1.0's stages run on release 1.1's patched copy
at 6.66 ns. The grade's settings are ``flow/settings_150.tcl``, which hold
the period and budgets, the given die, the clock targets, and the
standard-cell Liberty that sign-off reads. Its own sign-off configuration
is ``signoff/cloncurry_sova_150.toml`` and it builds in ``build/grade/``.
The block specification, section 15, gives the timing budget, the flow's
correlation with sign-off, the per-family global-route differences and the
derived clock targets. The integration notes, section 11, give the chip
team the figures.

Release 2.0 is commit a347e77. Run 26 signed it off from the same clean
checkout as releases 1.0 and 1.1, and run 27 was its release check at
commit 62b1d79. Run 28 then added the pins' antenna areas to the committed
abstract, and the release check at a347e77 ended ``SIGNOFF PASS
cloncurry_sova_150: 31 passed; not applicable: frozen, levels, faults``,
with the committed views equal to the rebuilt ones and the figures equal
to the record.

The hand-off files are listed in the following table.

=======================================  ===================================
Files                                    Where
=======================================  ===================================
Abstract, slow and fast models           ``views/2.0/``, committed
The files of release 1.0's table         ``build/grade/views/``, built
=======================================  ===================================

The abstract gives each signal pin its gate and diffusion antenna areas
for the chip's antenna check (integration notes, section 11.2).

Release 2.0 is built and checked by the commands in the following list.

::

    make grade-signoff            # the grade from a clean checkout, its own checks and the full sign-off run
    make grade-views              # the grade's stages, GDS and hand-off views
    make grade-test               # design check and the twelve patched bench runs at 6.66 ns
    make grade-test-units         # unit benches on the grade's copy of the sources
    make grade-four-state         # four-state simulation on that copy
    make grade-ci                 # the grade's flow through placement with the checks of make ci-flow
    make grade-test-views-check   # the planted faults of the views' check
    make grade-power-report       # the flow's power analysis of the final database

5 Release 2.1
=============

Release 2.1 is release 2.0 within release 1.1's workload power, at most
70.79 mW at sign-off on the bench's workload run, at 6.66 ns. It has
release 1.1's function and every target of release 2.0, in release 2.0's
die, pin positions and feed points. It is a new implementation from
synthesis (block specification, section 16). The changes against release
2.0 are the following:

* The power patch ``grade/power.patch``, applied after
  ``eco/erasure.patch``, adds 53 clock gates on registers that reload their
  own value. Each enable is exactly the load condition, so the output stays
  bit-exact, and every gate has ``scan_en`` on its test enable.
* The clock buffers are sized for their loads (root ``buf_8``, branches
  and leaves ``buf_4``, the metric loop's leaves ``buf_8``). Gated branches
  are balanced behind their gates where the enable's slack allows, and late
  branches are trimmed after legalization and after routing.
* The decoded port registers are fixed beside their pins on the east edge.
* In the ECO stage, a repair buffer on a net across bank channels takes the
  detour buffer, chains of new rebuffer cells are taken out again, and the
  metric loop is repaired to the grade's +0.23 ns.

The release's settings are ``flow/settings_150_lp.tcl``, which reads the
grade's, its sign-off configuration is
``signoff/cloncurry_sova_150_lp.toml`` and its build folder is
``build/lp/``. The integration notes, section 12, give the chip team the
figures, with both SRAM power figures (modelled and counted by access) for
its supply plan.

Release 2.1 is commit e7da466. Run 35 built and signed it off. Its
``make lp-signoff`` ended ``SIGNOFF PASS cloncurry_sova_150_lp: 30 passed;
not applicable: frozen, levels, faults, record``, with ``power_mw`` at
68.17 mW against the limit of 70.79 mW. Its release check,
``signoff run signoff/cloncurry_sova_150_lp.toml --release`` at commit
e7da466, ended ``SIGNOFF PASS cloncurry_sova_150_lp: 31 passed; not
applicable: frozen, levels, faults``, with the committed views equal to the
rebuilt ones and the figures equal to the record. Later commits change
documents only. Runs 29 to 34 are the analysis and trials that led to it,
as the following table gives them. The changes were reviewed before the
sign-off run (design review, section 5).

===  ====================================================
Run  Subject
===  ====================================================
29   The ECO's convergence
30   The decoded port registers
31   Release 2.0's power in the flow's analysis
32   The clock buffer trials
33   The first full run
34   The second full run
===  ====================================================

The hand-off files are listed in the following table.

=======================================  ===================================
Files                                    Where
=======================================  ===================================
Abstract, slow and fast models           ``views/2.1/``, committed
The files of release 1.0's table         ``build/lp/views/``, built
=======================================  ===================================

Release 2.1 is built and checked by the commands in the following list.
The ``lp-*`` test and CI targets do on release 2.1's own copy of the
sources what the ``grade-*`` targets do on release 2.0's.

::

    make lp-signoff        # the release from a clean checkout, its own checks and the full sign-off run
    make lp-views          # its stages, GDS and hand-off views
    make lp-power-report   # the flow's power analysis of its final database
    make lp-test           # design check and the twelve patched bench runs at 6.66 ns
    make lp-test-units     # unit benches on its copy of the sources
    make lp-four-state     # four-state simulation on that copy
    make lp-ci             # its flow through placement with the checks of make ci-flow

``make lp-power-report`` gives the flow's own power analysis of the final
database (workload and idle runs, by class, unit, clock part and clock
gate, and the SRAMs' accesses).

6 Release 3.0
=============

Release 3.0 is the compact derivative of release 2.1: its function,
clock, power limit and targets in a die of 1,560.96 x 1,115.10 um, at most
80% of release 1.0's. The block specification, section 17, gives its
outline, floorplan, power grid, pins and clock distribution, and the
design review, section 6, the faults found in its plan. Its settings are
``flow/settings_compact.tcl``, its build folder is ``build/compact/``, its
sign-off configuration is ``signoff/cloncurry_sova_compact.toml`` with the
feed points of ``signoff/cloncurry_sova_compact_power.toml``, and its make
targets are named ``compact-*``.

Release 3.0 is signed off at commit 94ce210. Runs 37 to 46 took it from
its first floorplan to a routed database that met every target but the
register skew (run 46, 0.333 ns against 0.30 ns). Run 47, a clean clone
beside the locked limits at commit fd533ee, built all five configurations
with the ECO's branch balance (block specification, section 17.10), which
took the skew to 0.218 ns, but its ECO stopped with the loop at
+0.219 ns, under the +0.23 ns held at slow. Run 48 is that clone pulled
to commit 9546f24, whose ECO stops only when the loop meets its margin.
Each stage compares its inputs by content, so synthesis to detailed
routing were up to date and every ECO stage and all after it ran again.
Release 3.0 then met every target of ``scripts/check_targets.py``
(setup +0.096 ns, hold +0.032 ns, the loop +0.247 ns at slow, skew
0.212 ns, mean insertion 2.170 ns, SRAM lead 0.400 to 0.600 ns) and
sign-off's (workload power 70.03 mW of 70.79 mW, clock-pin slew
111.3 ps, IR drop 0.24%, no DRC error), and releases 1.0, 2.0 and 2.1
rebuilt with the final DEFs of runs 26 and 35.

Release 3.0 was then laid out again with the register ring's reset
crossings mended (block specification, section 17.13), from release 2.1's
sources with ``grade/reset_domains.patch``. Run 49, a clean checkout
beside the locked limits, built it from an empty build folder. Its ECO
crashed in the router's pin access update in its second round, and every
round after the first now starts in a session of its own (run 49's
record). The build met every target of ``scripts/check_targets.py``
(setup +0.085 ns, hold +0.052 ns, the loop +0.299 ns at slow, skew
0.255 ns, mean insertion 2.192 ns, SRAM lead 0.477 to 0.562 ns) and
sign-off's (workload power 69.93 mW, clock-pin slew 107.9 ps, IR drop
0.25%, no DRC error). With its views committed, ``make compact-signoff``
ended ``SIGNOFF PASS cloncurry_sova_compact: 30 passed`` at commit
a59cb32, and the release check at commit 133a3d2 ended ``SIGNOFF PASS
cloncurry_sova_compact: 31 passed; not applicable: frozen, levels,
faults``. Its views, from run 49, are committed in
``views/3.0/``. Run 50, a clean clone at commit cedad98, rebuilt releases
1.0, 2.0 and 2.1 after the ECO script's change, with the final DEFs of
runs 17, 26 and 35 and ``SIGNOFF PASS`` on each. It is built by

    make compact-signoff   # the release from its sources, its own checks and the full sign-off run

7 Known weaknesses
==================

The known weaknesses of the releases are listed below. None of them is a
sign-off miss.

* Releases 1.0 to 2.1 keep the reset-domain fault of the register ring
  (block specification, section 17.13). A core reset that falls within
  the setup and hold window of a ``ring_clk`` edge can change, at once,
  what the node's outcome and output registers take there, so the answer
  decided at that edge can mix the held byte with 0x00 and return 0x00,
  0x04 or 0x05 as its status. After an odd number of captures either reset
  can pass a whole or a runt clock pulse to the hold registers. Release 3.0
  mends it. Sign-off's crossings check does not judge reset-domain
  crossings, so the mend rests on the RTL and on the register-ring unit
  bench, whose check compares the inputs of the registers and gates that
  each reset does not clear, by 29 names listed in the bench, and clears
  the handshake flip-flops one at a time to stand in for reset-tree skew.
  The check is a simulation at the register level, and the list is kept by
  hand. On release 2.1's ring node it fails in all five runs.
* In release 3.0 a capture that meets a core reset is copied once the core
  runs again, where releases 1.0 to 2.1 cancel it, and each capture and
  configuration transfer takes one ``core_clk`` period more (interface
  datasheet, sections 6 and 7).

* Function-mode setup margin is thin in every release, with +0.107,
  +0.123, +0.064, +0.078 and +0.096 ns at sign-off. The flow times
  releases 2.0 to 3.0 with the standard-cell Liberty that sign-off reads,
  and its figures equal sign-off's. Releases 1.0 and 1.1 keep the kit's newer
  copy, which reads the loop 0.23 ns slower (block specification, section
  15.2), so that their databases rebuild equal. With the kit's copy,
  release 2.1 reads -0.161 ns of setup and +0.069 ns on the loop,
  release 2.0 reads -0.127 and +0.102 ns, and release 3.0 -0.138 and
  -0.039 ns (integration notes, sections 11.5, 12.5 and 13.10).
* The ECO stage's non-convergence of run 25 came from a fanout-9 net (an
  antenna diode counts as a load) that was split each round by a small
  buffer sized on an estimate across the bank column (run 29). Release 2.1
  sizes such buffers to the detour buffer, takes out chains of new
  rebuffer cells, trims late gated branches and repairs the loop to
  +0.23 ns in the ECO. These are settings of release 2.1, and releases 1.0
  to 2.0 keep the stage as it was. Global-route estimates for the changed
  nets cannot serve in this OpenROAD build (run 29), and the ECO still ends
  with one fanout-9 net where a diode joins a repaired net.
* Release 2.1's clock-pin slew at typical is 116.3 ps against the limit of
  150 ps (release 2.0 48.7 ps), from the ``buf_4`` leaves. The gates'
  enable margin (0.8 ns) is a value taken from runs 33 to 35, not derived.
  In run 35 the 46 gates with delay buffers behind them end with +0.777 ns
  or more of enable slack (run 36). The ECO's trimming band (0.12 ns) is
  one delay step of the tree, but the scripts do not tie the two settings.
* Release 2.1's power is judged on the SRAMs' modelled figure (30.52 mW),
  which weights the clock pin's conditions as if MEN, WEN and REN were
  independent. Counted by access, the SRAMs draw 41.0 mW over the workload
  run and 42.8 mW in steady operation (run 31). The integration notes give
  the chip both, and on that basis release 2.1 (about 78.7 mW) is still
  under release 1.1 (about 82.0 mW).
* The RTL patch planned for the grade (shorter loop, per-bank roles) met
  timing too but left the loop 0.14 ns worse after routing (run 24), so it
  is not used. The grade is release 1.1's RTL.
* One mutant survives in every release (``decode_pipe`` is never reset),
  and it is listed in the testbench description, section 6. In other
  mutant draws of the patched bench, survivors were seen in release 1.0's
  logic (trace forward, add-compare-select, reset synchronizer, enables)
  and were not pursued, because the bench is locked. Dropping the ``load``
  term from the enable of release 2.1's tracer gates still passes the
  locked bench, since it matters only in the first segment after a reset.
  The back-end unit bench on release 2.1's sources, which
  ``make lp-test-units`` runs in CI, fails on that change in all 13 of its
  runs. This was tried on a scratch copy of the sources at commit ce5aad5,
  and the unchanged copy passes.
* Release 1.0's register-ring unit bench does not fail when the discard of
  a configuration word on a ring reset is disabled. Release 1.1's bench
  decides the outcome from a trace of each word and does fail.
* Release 1.0's testbench runs ``ring_reset`` and ``ring_counters`` write
  ones into the CONTROL bits that release 1.0 ignores, bit 2 among them, so
  on release 1.1 they would set ERASE_FAILED and fail. The patched bench,
  which releases 1.1 and 2.0 use, clears bit 2 in those writes.
* The ECO of release 1.1 moved every boundary between the seven core scan
  chains by one or two flip-flops, because the scan shift simulation plans
  equal chains.
* The abstracts of releases 1.0 and 1.1 give no antenna areas on their
  pins, so the chip's antenna check counts no gate behind their inputs
  (integration notes, section 9.2). The abstracts of releases 2.0 and 2.1
  give the gate and diffusion areas, but not the block's own metal on each
  pin's net.
* The worst ``VSS`` drop of every release lies on one Metal1 rail under
  bank 2's high macro. The rail reaches 0.14 um into the macro's halo, so
  the grid has no via stack on it between x = 168 and 953 um and it is fed
  from its ends over 907 um (run 36). Release 2.1 puts more current on that
  row (0.140 mA against 0.094 mA), hence 4.62 mV against 2.52 mV, of the
  36 mV allowed. The floorplans were left unchanged.
* Sign-off's DRC covers the kit's main rules, not density. The kit's
  density deck on release 2.1's GDS (run 36) finds every minimum density
  under its limit (Activ 33.3% of 35%, Metal1 to Metal5 13.8 to 26.7% of
  35%, TopMetal1 9.4% of 25%, TopMetal2 empty) and no maximum exceeded. The
  block has no fill, and the chip's fill must cover its area (integration
  notes, section 12.6). The deck was not run on releases 1.0 to 2.0. The
  views' SPEF comes from the flow's extraction, which equals sign-off's on
  run 17's layout (same rules, via resistance and corner scale), but the
  grade's SPEF was not compared file by file. The feed points are ideal in
  sign-off, and the TopVia2 arrays' resistance is an estimate (about
  0.2 mV).
* The synthesized size is 19,805 logic cells at U = 32 (release 2.1
  20,734), the largest window that the specification allows. No U in the
  range reaches the planned 30,000 cells (block specification, section
  11.1). The block is flat, so flat timing across a hierarchy does not
  apply.
* The flow's power analysis reads 0.35 to 0.41 mW under sign-off, because
  OpenROAD starts no activity at an SRAM output (run 31). The tree walks of
  the clock scripts and of the power analysis repeat one pattern with
  different stops, and the power analysis' two simulation tops share their
  shape. Neither was folded into a common procedure.
* Release 3.0 was signed off from a clean checkout that was pulled from
  commit fd533ee to 9546f24 before its ECO stages ran again (run 48).
  Each stage compares its inputs by content, and synthesis to detailed
  routing had the same inputs at both commits, so they were not run
  again; a build of all five configurations at one commit from synthesis
  to sign-off was not run. On this machine runs 46 and 47 gave the same
  figures up to detailed routing. A clean clone at commit 82dfa2f on
  another machine came out of global route's repair at -0.092 ns against
  -0.108 ns here, so the global router does not repeat across machines.
* Release 3.0's workload power is 70.03 mW against 70.79 mW, a margin of
  0.76 mW. Its clock network draws 11.24 mW at sign-off, 1.58 mW more
  than release 2.1's; the flow's analysis splits release 3.0's into
  2.38 mW of trunks, 7.79 mW of tree buffers and 0.74 mW of gate delays
  (run 48), and release 2.1's split was not measured on the same basis.
* The family table of release 3.0's record (runs 47 and 48) gives each
  path group's worst slack from the flow's reports, which hold the ten
  worst paths of each group; it is not an endpoint-by-endpoint difference
  as in run 23.
