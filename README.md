# Cloncurry-SOVA

Cloncurry-SOVA is the soft-output Viterbi detector and parity postprocessor
of an archival optical drive's read channel. It takes two 8-bit equalized
samples per cycle, detects the bits on a ten-state PR(1,2,2,2,1) trellis
with a d=1 run-length limit, gives every bit a 5-bit reliability, corrects
each 128-bit block from its 4-bit parity and delivers two corrected bits per
cycle. Configuration and error counters sit on a byte-wide register ring on
a 25 MHz clock. The block is hardened flat on IHP SG13G2 with eight SRAM
macros. Releases 1.0 and 1.1 run at 140 MHz (280 Mbit/s); release 2.0 is
release 1.1's function closed at 150 MHz (300 Mbit/s) in the same outline
and on the same pin edges, and release 2.1 is release 2.0 brought within
release 1.1's workload power (68.17 against 70.79 mW).

![Release 2.1 layout, run 35](runs/lp_route_35.png)

The specification is [doc/plan.rst](doc/plan.rst) (the 150 MHz grade in its
section 15, release 2.1 in section 16), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the chip team's
integration notes are [doc/integration.rst](doc/integration.rst).

## Targets and results

The table compares the specification's targets with the measured figures
of the four releases. Release 1.0's layout figures come from run 17 of
`runs/` and were rebuilt unchanged in runs 20, 26 and 35. Release 1.1's come
from run 20 and were rebuilt unchanged in runs 26 and 35. Release 2.0's
come from run 26 and were rebuilt unchanged in run 35. Release 2.1's come
from run 35: one clean checkout beside the locked limits that built and
signed off all four configurations, with its last code change at commit
8ffe8f1. `runs/signoff.csv` holds the records.

| Target | Specification | Release 1.0 | Release 1.1 | Release 2.0 | Release 2.1 | Source | State |
|---|---|---|---|---|---|---|---|
| Core clock | 140 MHz (7.14 ns); 150 MHz (6.66 ns) for 2.0 and 2.1 | 7.14 ns | 7.14 ns | 6.66 ns | 6.66 ns | constraints, sign-off sdc | met |
| Throughput | at least 280 Mbit/s; 300 Mbit/s for 2.0 and 2.1 | 280.1 Mbit/s | 280.1 Mbit/s | 300.3 Mbit/s | 300.3 Mbit/s | testbench, workload run | met |
| Early-decision latency | at most 12 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles | testbench, every run | met |
| Bit-exact against the model | all runs | 10 of 10 runs on RTL | 12 of 12 runs on the patched RTL | 12 of 12 runs on the patched RTL at 6.66 ns | 12 of 12 runs on the patched RTL with the power patch at 6.66 ns | testbench | met |
| Bit-exact on the netlists | all runs, four starts | 20 of 20 | 24 of 24 | 24 of 24 | 24 of 24 | sign-off gatesim | met |
| Core clock setup at the slow corner with 5% OCV | slack at least 0 | +0.107 ns (shift +4.884 ns) | +0.123 ns (shift +4.654 ns) | +0.064 ns (shift +4.360 ns) | +0.078 ns (shift +4.601 ns) | sign-off slack | met |
| Hold, every corner and mode | slack at least 0 | +0.058 ns (fast) | +0.058 ns (fast) | +0.051 ns (fast) | +0.050 ns (fast) | sign-off slack | met |
| `acs_loop` group, no exception | met at both corners | +0.500 ns slow (sign-off) | +0.500 ns slow, +4.439 ns fast | +0.319 ns slow, +4.077 ns fast | +0.300 ns slow, +4.091 ns fast (at least +0.23 ns slow) | sign-off slack report, `scripts/check_targets.py` | met |
| Port budgets | 4.64, 4.64, 3.2, 16 ns; 4.33, 4.33, 3.2, 16 ns for 2.0 and 2.1 | met | met | met | met (decoded output uses 0.872 of 3.26 ns) | sign-off slack and sdc | met |
| Port registers near the mean clock arrival | within 0.5 ns | 0.085 ns | 0.079 ns | 0.098 ns | 0.128 ns | sign-off clocks | met |
| Register skew, `core_clk` at slow | at most 0.75 ns; 0.30 ns for 2.0 and 2.1 (specification, sections 12.5 and 15.5) | 0.272 ns | 0.256 ns | 0.274 ns | 0.275 ns | `scripts/check_targets.py` | met |
| Mean insertion delay, `core_clk` at slow | at most 2.6 ns; 2.2 ns for 2.0 and 2.1 | 1.964 ns | 1.968 ns | 2.014 ns | 2.040 ns | `scripts/check_targets.py` | met |
| SRAM clock lead | 0.3 to 0.8 ns ahead of the register mean | 0.407 to 0.558 ns | 0.411 to 0.562 ns | 0.439 to 0.547 ns | 0.407 to 0.471 ns | `scripts/check_targets.py` | met |
| Clock-pin slew at typical | at most 150 ps | 63.9 ps | 64.0 ps | 48.7 ps | 116.3 ps | sign-off clocks | met |
| Slew, capacitance and fanout | within Liberty and SDC | 0 pins over | 0 pins over | 0 pins over | 0 pins over | sign-off electrical | met |
| Antennas | no violation | 0 nets | 0 nets | 0 nets | 0 nets | sign-off antenna | met |
| DRC, LVS | clean | 0 DRC errors (main rules; density is outside sign-off, see the known weaknesses), LVS clean | same | same | same | sign-off drc and lvs | met |
| Static IR drop | at most 3% per rail | VDD 0.120%, VSS 0.158%, straps held ideal | VDD 0.122%, VSS 0.158%, fed at the chip's TopVia2 crossings | VDD 0.16% (1.97 mV), VSS 0.21% (2.52 mV), same feed points | VDD 0.11% (1.36 mV), VSS 0.38% (4.62 mV), same feed points | sign-off ir | met |
| Power, workload run | reported; at most 70.79 mW for 2.1 | 70.70 mW (clock 13.57 mW, SRAMs 28.53 mW) | 70.79 mW (clock 13.60 mW, SRAMs 28.53 mW) | 75.72 mW (clock 14.09 mW, SRAMs 30.52 mW) | 68.17 mW (clock 9.66 mW, SRAMs 30.52 mW, cells 37.65 mW) | sign-off power | reported; 2.1 met |
| Outline | 1.4:1, 53% start utilization, die 2,178,000 to 2,178,500 um2 | 1,746.24 x 1,247.40 um (2,178,260 um2), 53.0% | unchanged | same die (given), 53.1% | same die (given), 53.5% | sign-off goals, `scripts/check_floorplan.py` | met |
| Pin edges, routing layers | per group; signals Metal1 to Metal5 | as specified | unchanged | as specified | as specified | `scripts/check_targets.py`, `scripts/check_floorplan.py` | met |
| Scan | full scan, chains flushed | 8 chains flushed | 8 chains flushed | 8 chains (6 x 494, 490, 41) flushed | 8 chains (6 x 494, 492, 41) flushed | `scripts/scan_shift_sim.py` | met |
| Four-state after reset | no unknown control output | none | none | none | none | `scripts/four_state_sim.py` | met |
| Size | about 30,000 cells (U from 16 to 32) | 19,693 logic cells at U = 32 | 19,805 | 19,805 (25,928 placed) | 20,734 (27,427 placed) | sign-off size | U at the range's end |
| Coverage | 90% of lines and branches | 99.74%, 99.34% | 99.75%, 99.38% | 99.75%, 99.38% | 99.76%, 99.38% | sign-off coverage | met |
| Mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants | met |
| ECO bounds (specification, section 14.3) | moved 0, removed 0, added at most 100, rerouted at most 300 |  | 0, 0, 68, 174 | not an ECO | not an ECO | sign-off frozen and goals | met |

## Status

All four releases are signed off from one clean checkout placed beside the
locked limits (run 35). Release 2.1's `make lp-signoff` ended `SIGNOFF PASS
cloncurry_sova_150_lp: 30 passed; not applicable: frozen, levels, faults,
record`, with `power_mw` at 68.17 mW against the limit of 70.79 mW. Its
release check, `signoff run signoff/cloncurry_sova_150_lp.toml --release`
at commit e7da466, ended `SIGNOFF PASS cloncurry_sova_150_lp: 31 passed;
not applicable: frozen, levels, faults`, with the committed views equal to
the rebuilt ones and the figures equal to the record. In the same checkout,
after release 2.1's last change to the ECO stage, release 1.0's `make
signoff` ended `SIGNOFF PASS cloncurry_sova: 30 passed; not applicable:
frozen, levels, faults, record`, release 1.1's `make eco-signoff` ended
`SIGNOFF PASS cloncurry_sova_erasure: 31 passed; not applicable: levels,
faults, record`, and release 2.0's `make grade-signoff` ended `SIGNOFF PASS
cloncurry_sova_150: 30 passed; not applicable: frozen, levels, faults,
record`. Their final DEFs equal run 26's and their rows in
`runs/signoff.csv` were left unchanged. `scripts/check_targets.py`,
`scripts/scan_shift_sim.py` and `scripts/four_state_sim.py` passed on each.
Runs 26 to 28 were the earlier sign-off and release checks of releases 1.0
to 2.0. `tb/pending`, the one open list that sign-off reads while `tb/` is
locked, is empty.

Known weaknesses, none of them a sign-off miss:

- Function-mode setup margin is thin in every release: +0.107, +0.123,
  +0.064 and +0.078 ns at sign-off. The flow times releases 2.0 and 2.1
  with the standard-cell Liberty that sign-off reads, and its figures equal
  sign-off's; releases 1.0 and 1.1 keep the kit's newer copy, which reads
  the loop 0.23 ns slower (specification, section 15.2), so that their
  databases rebuild equal. With the kit's copy release 2.1 reads -0.161 ns
  of setup and +0.069 ns on the loop, release 2.0 -0.127 and +0.102 ns
  (integration notes, sections 11.5 and 12.5).
- The ECO stage's non-convergence of run 25 came from a fanout-9 net (an
  antenna diode counts as a load) split each round by a small buffer sized
  on an estimate across the bank column (run 29). Release 2.1 sizes such
  buffers to the detour buffer, takes out chains of new rebuffer cells,
  trims late gated branches and repairs the loop to +0.23 ns in the ECO.
  These are settings of release 2.1; releases 1.0 to 2.0 keep the stage as
  it was. Global-route estimates for the changed nets cannot serve in this
  OpenROAD build (run 29), and the ECO still ends with one fanout-9 net
  where a diode joins a repaired net.
- Release 2.1's clock-pin slew at typical is 116.3 ps (limit 150 ps,
  release 2.0 48.7 ps), from the `buf_4` leaves. The gates' enable margin
  (0.8 ns) is a value taken from runs 33 to 35, not derived: in run 35 the
  46 gates with delay buffers behind them end with +0.777 ns or more of
  enable slack (run 36). The ECO's trimming band (0.12 ns) is one delay
  step of the tree, but the scripts do not tie the two settings.
- Release 2.1's power is judged on the SRAMs' modelled figure (30.52 mW),
  which weights the clock pin's conditions as if MEN, WEN and REN were
  independent. Counted by access the SRAMs draw 41.0 mW over the workload
  run and 42.8 mW in steady operation (run 31); the integration notes give
  the chip both, and on that basis release 2.1 (about 78.7 mW) is still
  under release 1.1 (about 82.0 mW).
- The RTL patch planned for the grade (shorter loop, per-bank roles) met
  timing too but left the loop 0.14 ns worse after routing (run 24), so it
  is not used; the grade is release 1.1's RTL.
- One mutant survives in every release (`decode_pipe` is never reset,
  listed in `tb/README.rst`). In other mutant draws of the patched bench,
  survivors were seen in release 1.0's logic (trace forward,
  add-compare-select, reset synchronizer, enables) and were not pursued;
  the bench is locked. Dropping the `load` term from the enable of release
  2.1's tracer gates still passes the locked bench, since it matters only
  in the first segment after a reset. The back-end unit bench on release
  2.1's sources, which `make lp-test-units` runs in CI, fails on that
  change in all 13 of its runs (tried on a scratch copy of the sources at
  commit ce5aad5; the unchanged copy passes).
- Release 1.0's register-ring unit bench does not fail when the discard of
  a configuration word on a ring reset is disabled; release 1.1's bench
  decides the outcome from a trace of each word and does.
- Release 1.0's testbench runs `ring_reset` and `ring_counters` write ones
  into the CONTROL bits that release 1.0 ignores, bit 2 among them, so on
  release 1.1 they would set ERASE_FAILED and fail. The patched bench, which
  releases 1.1 and 2.0 use, clears bit 2 in those writes.
- The ECO of release 1.1 moved every boundary between the seven core scan
  chains by one or two flip-flops, because the scan shift simulation plans
  equal chains.
- The abstracts of releases 1.0 and 1.1 give no antenna areas on their
  pins, so the chip's antenna check counts no gate behind their inputs
  (integration notes, section 9.2). The abstracts of releases 2.0 and 2.1
  give the gate and diffusion areas, but not the block's own metal on each
  pin's net.
- The worst `VSS` drop of every release lies on one Metal1 rail under bank
  2's high macro: the rail reaches 0.14 um into the macro's halo, so the
  grid has no via stack on it between x = 168 and 953 um and it is fed
  from its ends over 907 um (run 36). Release 2.1 puts more current on
  that row (0.140 mA against 0.094 mA), hence 4.62 mV against 2.52 mV, of
  the 36 mV allowed. The floorplans were left unchanged.
- Sign-off's DRC covers the kit's main rules, not density. The kit's
  density deck on release 2.1's GDS (run 36) finds every minimum density
  under its limit (Activ 33.3% of 35%, Metal1 to Metal5 13.8 to 26.7% of
  35%, TopMetal1 9.4% of 25%, TopMetal2 empty) and no maximum exceeded:
  the block has no fill, and the chip's fill must cover its area
  (integration notes, section 12.6). The deck was not run on releases 1.0
  to 2.0. The views' SPEF comes from
  the flow's extraction, which equals sign-off's on run 17's layout (same
  rules, via resistance and corner scale), but the grade's SPEF was not
  compared file by file. The feed points are ideal in sign-off; the
  TopVia2 arrays' resistance is an estimate (about 0.2 mV).
- The synthesized size is 19,805 logic cells at U = 32 (release 2.1:
  20,734), the largest window that the specification allows; no U in the
  range reaches the planned 30,000 cells (specification, section 11.1).
  The block is flat, so flat timing across a hierarchy does not apply.
- The flow's power analysis reads 0.35 to 0.41 mW under sign-off, because
  OpenROAD starts no activity at an SRAM output (run 31). The tree walks of
  the clock scripts and of the power analysis repeat one pattern with
  different stops, and the power analysis' two simulation tops share their
  shape; neither was folded into a common procedure.

## Release 1.0

Release 1.0 is commit e0badfd. Its layout is the one that
commit fd30d38 builds, signed off by run 17, and it adds the committed
views. `signoff run signoff/cloncurry_sova.toml --release` on run 17's
build at that commit ended `SIGNOFF PASS cloncurry_sova: 31 passed; not
applicable: frozen, levels, faults` (run 18), with the committed views
equal to the rebuilt ones and the figures equal to `runs/signoff.csv`.

The hand-off files are listed in the following table.

| File | Where | Contents |
|---|---|---|
| `cloncurry_sova.lef` | `views/`, committed | abstract: die outline, signal pins on Metal2 and Metal3, supply pins on the TopMetal1 straps, obstructions over Metal1 to Metal5 and TopMetal1, TopMetal2 free |
| `cloncurry_sova_{func,shift}_{slow,fast}.lib` | `views/`, committed | timing models of each mode at the slow and fast corners |
| `cloncurry_sova.gds` | `build/flow/views/`, built | the layout as sign-off's DRC and LVS read it |
| `cloncurry_sova.v`, `cloncurry_sova_pg.v` | `build/flow/views/`, built | sign-off netlist, and the netlist with supply connections for the chip's LVS |
| `cloncurry_sova_{slow,typ,fast}.spef` | `build/flow/views/`, built | extracted parasitics of each corner |
| `cloncurry_sova_{func,shift}.sdc` | `build/flow/views/`, built | the constraints of each mode as applied |
| `cloncurry_sova_{func,shift}_typ.lib` | `build/flow/views/`, built | timing models at the typical corner |

They are built by

    make views      # every stage from a clean checkout, then the views and their check

Each committed view has a header that names `flow/views.tcl` as its
generator. The integration notes, [doc/integration.rst](doc/integration.rst),
give the chip team the outline, pin map, power, clocks, resets, scan and
the block's limits.

## Release 1.1

Release 1.1 adds ERASE_FAILED, CONTROL[2]: set to 1, every step of a block
that leaves with `decoded_block_failed` high carries reliability 0 on both
outputs, which the drive's outer decoder takes as erasures. The setting
applies to a block by the same rule as the largest flip set, and a
configuration word that follows a change of it within 105 core cycles
waits until then (specification, section 14; interface datasheet, section
10). Release 1.0's RTL, scripts and views are as they were: the change is
the patch `eco/erasure.patch`, which `make` applies to a copy in
`build/eco/src`, and the ECO stage `eco/erasure.tcl`, which makes it in
place on release 1.0's final database.

Release 1.1 is commit 009eaaa. Run 20 signed it off (SIGNOFF PASS,
above), and `signoff run signoff/cloncurry_sova_erasure.toml --release`
on run 20's build at that commit ended SIGNOFF PASS, 32 checks passed
(run 21). Its abstract and slow and fast models are committed in
`views/1.1/`, apart from release 1.0's in `views/`. The integration notes,
section 10, give the chip team the change, the views, the scan chains and
the supply feed that the chip must provide: TopMetal2 straps 12 um wide,
alternating every 37.8 um, with a TopVia2 array at each crossing.

It is built by

    make signoff eco-signoff   # release 1.0 from a clean checkout, then the ECO and both sign-off runs
    make eco-views             # release 1.0's stages, then the ECO, its GDS and views

## Release 2.0

Release 2.0 is the 150 MHz grade of release 1.1: `core_clk` at 6.66 ns,
sample and early-decision budgets of 4.33 ns (65% of the period), the
decoded output's 3.2 ns and the ring's 16 ns, with release 1.1's function
and RTL, its testbench and model, in release 1.0's outline, pin edges and
feed points. It is a new implementation from synthesis: release 1.0's
stages run on release 1.1's patched copy at 6.66 ns, with the grade's
settings (`flow/settings_150.tcl`: period and budgets, the given die, the
clock targets, and the standard-cell Liberty that sign-off reads) and its
own sign-off configuration (`signoff/cloncurry_sova_150.toml`) in
`build/grade/`. Its abstract and slow and fast models are committed in
`views/2.0/`, and the abstract gives each signal pin its gate and diffusion
antenna areas for the chip's antenna check (integration notes, section
11.2). The specification's section 15 gives the timing budget, the
flow's correlation with sign-off, the per-family global-route differences
and the derived clock targets; the integration notes' section 11 gives
the chip team the figures.

Release 2.0 is commit a347e77. Run 26 signed it off from the same clean
checkout as releases 1.0 and 1.1, and run 27 was its release check at
commit 62b1d79. Run 28 then added the pins' antenna areas to the committed
abstract, and the release check at a347e77 ended `SIGNOFF PASS
cloncurry_sova_150: 31 passed; not applicable: frozen, levels, faults`,
with the committed views equal to the rebuilt ones and the figures equal
to the record.

It is built by

    make grade-signoff     # the grade from a clean checkout, its own checks and the full sign-off run
    make grade-views       # the grade's stages, GDS and hand-off views

## Release 2.1

Release 2.1 is release 2.0 within release 1.1's workload power: at most
70.79 mW at sign-off on the bench's workload run, at 6.66 ns, with release
1.1's function and every target of release 2.0, in release 2.0's die, pin
positions and feed points. It is a new implementation from synthesis
(specification, section 16). What changed against release 2.0:

- Power patch `grade/power.patch`, applied after `eco/erasure.patch`: 53
  clock gates on registers that reload their own value, each enable exactly
  the load condition, so the output stays bit-exact; every gate has
  `scan_en` on its test enable.
- Clock distribution: buffers sized for their loads (root `buf_8`,
  branches and leaves `buf_4`, the metric loop's leaves `buf_8`), gated
  branches balanced behind their gates where the enable's slack allows, and
  late branches trimmed after legalization and after routing.
- Decoded port registers fixed beside their pins on the east edge.
- ECO stage: a repair buffer on a net across bank channels takes the detour
  buffer, chains of new rebuffer cells are taken out again, and the metric
  loop is repaired to the grade's +0.23 ns.

The release's settings are `flow/settings_150_lp.tcl` (reads the grade's),
its sign-off configuration `signoff/cloncurry_sova_150_lp.toml`, its build
folder `build/lp/`, and its abstract and slow and fast models are committed
in `views/2.1/`. `make lp-power-report` gives the flow's own power analysis
of the final database (workload and idle runs, by class, unit, clock part
and clock gate, and the SRAMs' accesses). The integration notes' section 12
gives the chip team the figures, with both SRAM power figures (modelled and
counted by access) for its supply plan.

Release 2.1 is commit e7da466: run 35 built and signed it off (SIGNOFF
PASS at 68.17 mW, above), and its release check ran at that commit; later
commits change documents only. Runs 29 to 34 are the analysis and trials
that led to it: the ECO's convergence (29), the decoded port registers
(30), release 2.0's power in the flow's analysis (31), the clock buffer
trials (32) and the first two full runs (33, 34). The changes were
reviewed before the sign-off run (design review, section 5).

It is built by

    make lp-signoff        # the release from a clean checkout, its own checks and the full sign-off run
    make lp-views          # its stages, GDS and hand-off views
    make lp-power-report   # the flow's power analysis of its final database

## Building and testing

The test command is

    make test

It runs the reference model's self-test and, through `signoff`, the design
check, the ten testbench runs against the model's vectors, coverage and
mutants. Release 1.1 has its own test command, `make test-eco`, which
applies the patch to a copy and runs, through `signoff` with the ECO's
configuration, the design check and the twelve patched testbench runs.
`make eco-test-units` runs the unit benches of the two changed units and
`make eco-four-state` the four-state simulation, both on the patched copy.
Release 2.0's `make grade-test` runs, through `signoff` with the grade's
configuration, the design check and the twelve patched testbench runs at
6.66 ns, and `make grade-test-units` and `make grade-four-state` run the
unit benches and the four-state simulation on its copy of the sources.
Release 2.1 has the same three on its own copy, named `lp-*`. CI
(`.ci/run`) runs all of them, `make ci-flow`, which synthesizes,
floorplans and places the block, fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply,
runs `signoff run --early` on the placed database and holds it to the
floorplan and scan targets, and the same for the grade (`make grade-ci`)
and for release 2.1 (`make lp-ci`). A clean run of `.ci/run` took 19.4
minutes on a busy machine.

    make              # synthesis to placement and its picture
    make views        # every stage to GDS, then the hand-off views and their check
    make signoff      # every stage from a clean checkout, then the full sign-off run
    make clock-image  # the routed clock nets over the macros

`make views` writes `build/flow/views/`: the abstract LEF, the netlist with
and without supply pins, the SDC of the `func` and `shift` modes as
applied, a Liberty timing model for each mode at the slow, typical and fast
corners (each written in an OpenROAD session of its own), the SPEF of each
corner and the GDS. `scripts/check_views.py` then holds them to the
database and to the flat block's timing, and `make test-views-check` plants
four faults in copies of the views and one in the port budgets, and
expects each to be caught (`make grade-test-views-check` on the grade). The
abstract and the slow and fast models of the release are committed in
`views/`, and sign-off compares them with the rebuilt ones.

Stages keep their databases in `build/flow/` (release 1.1: `build/eco/`,
release 2.0: `build/grade/`, release 2.1: `build/lp/`) and rerun only when
the content of their inputs changes. `make power-report` (`make
grade-power-report`, `make lp-power-report`) simulates a final netlist on
the workload run and an idle run and reports its power by class, unit,
clock part and clock gate, with the SRAMs' accesses.

Required tools: `signoff` (the project's sign-off command; only its SIGNOFF
PASS signs the block off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3 (with NumPy for `scripts/fit_layer_rc.py`), GNU make, and the IHP
SG13G2 kit under `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the open list, `tb/pending` |
| `model/` | bit-exact reference model and case generator |
| `tests/` | generated cases, unit benches, four-state bench, planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock and route scripts; settings of each grade |
| `scripts/` | floorplan, target, view, scan shift and four-state checks; wire parasitic fit |
| `signoff/` | sign-off configurations of the four releases, locked limits, supply feed points |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface datasheet, design review, integration notes |
| `views/` | abstract LEF and slow and fast Liberty of release 1.0, written by `flow/views.tcl`; release 1.1's in `views/1.1/`, release 2.0's in `views/2.0/`, release 2.1's in `views/2.1/` |
| `eco/` | release 1.1: the RTL, model and test patch, the patched-copy and ECO stages, their make targets |
| `grade/` | releases 2.0 and 2.1: the grades' make targets and release 2.1's power patch |
