# Cloncurry-SOVA

Cloncurry-SOVA is the soft-output Viterbi detector and parity postprocessor
of an archival optical drive's read channel. It takes two 8-bit equalized
samples per cycle, detects the bits on a ten-state PR(1,2,2,2,1) trellis
with a d=1 run-length limit, gives every bit a 5-bit reliability, corrects
each 128-bit block from its 4-bit parity and delivers two corrected bits per
cycle: 280 Mbit/s at 140 MHz. Configuration and error counters sit on a
byte-wide register ring on a 25 MHz clock. The block is hardened flat on
IHP SG13G2 with eight SRAM macros.

![Routed clock nets over the macros, run 17](runs/clock_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the chip team's
integration notes are [doc/integration.rst](doc/integration.rst).

## Targets and results

The table compares the specification's targets with the measured figures
of both releases. Release 1.0's layout figures come from run 17 of `runs/`
(`make signoff` in a clean checkout beside the locked limits, the layout
that commit fd30d38 builds, RTL of the freeze at c694dd3) and were rebuilt
unchanged in run 20. Release 1.1's come from run 20: `make eco-signoff` in
the same clean checkout at commit 12ce667, on release 1.0's final
database. `runs/signoff.csv` holds both records.

| Target | Specification | Release 1.0 | Release 1.1 | Source | State |
|---|---|---|---|---|---|
| Throughput | at least 280 Mbit/s | 280.1 Mbit/s | 280.1 Mbit/s | testbench, workload run | met |
| Early-decision latency | at most 12 cycles | 10 cycles | 10 cycles | testbench, every run | met |
| Bit-exact against the model | all runs | 10 of 10 runs on RTL | 12 of 12 runs on the patched RTL | testbench | met |
| Bit-exact on the netlists | all runs, four starts | 20 of 20 | 24 of 24 | sign-off gatesim, runs 17 and 20 | met |
| Core clock setup, 7.14 ns at the slow corner with 5% OCV | slack at least 0 | +0.107 ns (shift +4.884 ns) | +0.123 ns (shift +4.654 ns) | sign-off slack, runs 17 and 20 | met |
| Hold, every corner and mode | slack at least 0 | +0.058 ns (fast) | +0.058 ns (fast) | sign-off slack, runs 17 and 20 | met |
| `acs_loop` group, no exception | met at both corners | +0.500 ns slow (sign-off); +0.271 ns slow, +4.307 ns fast (flow extraction) | +0.500 ns slow, +4.439 ns fast (sign-off); +0.270 ns slow, +4.307 ns fast (flow extraction) | sign-off slack report and `scripts/check_targets.py` | met |
| Port budgets (4.64, 4.64, 3.2, 16 ns) | met from the mean arrival | within the slack above | within the slack above | sign-off slack and sdc | met |
| Port registers near the mean clock arrival | within 0.5 ns | 0.085 ns | 0.079 ns | sign-off clocks | met |
| Register skew, `core_clk` (specification, section 12.5) | at most 0.75 ns at slow | 0.272 ns (0.128 ns at fast) | 0.256 ns (0.121 ns at fast) | `scripts/check_targets.py`; sign-off reads 0.273 and 0.256 ns | met |
| Mean insertion delay, `core_clk` | at most 2.6 ns at slow | 1.964 ns (0.845 ns at fast) | 1.968 ns (0.846 ns at fast) | `scripts/check_targets.py` | met |
| SRAM clock lead | 0.3 to 0.8 ns ahead of the register mean | 0.407 to 0.558 ns | 0.411 to 0.562 ns | `scripts/check_targets.py` | met |
| Clock-pin slew at typical | at most 150 ps | 63.9 ps | 64.0 ps | sign-off clocks | met |
| Slew, capacitance and fanout | within Liberty and SDC | 0 pins over, every corner | 0 pins over, every corner | sign-off electrical | met |
| Antennas | no violation | 0 nets | 0 nets | sign-off antenna | met |
| DRC, LVS | clean | 0 DRC errors (main rules; density not checked), LVS clean | 0 DRC errors (same rules), LVS clean | sign-off drc and lvs | met |
| Static IR drop | at most 3% per rail | VDD 0.120% (1.44 mV), VSS 0.158% (1.90 mV), straps held ideal | VDD 0.122% (1.47 mV), VSS 0.158% (1.90 mV), fed at the chip's TopVia2 crossings | sign-off ir | met |
| Power, workload run | reported | 70.70 mW (clock 13.57 mW, SRAMs 28.53 mW) | 70.79 mW (clock 13.60 mW, SRAMs 28.53 mW) | sign-off power | reported |
| Outline | 1.4:1, 53% start utilization, die 2,178,000 to 2,178,500 um2 | 1,746.24 x 1,247.40 um (2,178,260 um2), 1.400:1, 53.0% | unchanged | sign-off goals and frozen, `scripts/check_targets.py` | met |
| Pin edges, routing layers | per group; signals Metal1 to Metal5 | as specified | unchanged | `scripts/check_targets.py`, sign-off frozen | met |
| Scan | full scan, chains flushed | 8 chains (7 x 492/491, 1 x 38) flushed | 8 chains (6 x 494, 490, 41) flushed | `scripts/scan_shift_sim.py` | met |
| Four-state after reset | no unknown control output | none | none, on the patched RTL | `scripts/four_state_sim.py` | met |
| Size | about 30,000 cells (U from 16 to 32) | 19,693 logic cells at U = 32 (25,729 placed) | 19,805 logic cells (25,800 placed) | sign-off size | U at the range's end |
| Coverage | 90% of lines and branches | lines 99.74%, branches 99.34% | lines 99.75%, branches 99.38% | sign-off coverage | met |
| Mutants | 85% of all, 70% of control | 29 of 30 (96.7%), 20 of 20 control | 29 of 30 (96.7%), 20 of 20 control | sign-off mutants | met |
| ECO bounds (specification, section 14.3) | moved 0, removed 0, added at most 100, rerouted at most 300 | | 0, 0, 68, 174 | sign-off frozen and goals, run 20 | met |

## Status

Both releases are signed off from one clean checkout placed beside the
locked limits (run 20). Release 1.0's `make signoff` at commit 6bc3225 ended
`SIGNOFF PASS cloncurry_sova: 30 passed; not applicable: frozen, levels,
faults, record`, with every stage's output equal to run 17's. Release 1.1's
`make eco-signoff`, after the checkout was brought to commit 12ce667 with
no input of release 1.0 changed, ended `SIGNOFF PASS cloncurry_sova_erasure:
31 passed; not applicable: levels, faults, record`, its frozen check and its
goals included. `scripts/check_targets.py`, `scripts/scan_shift_sim.py` and
`scripts/four_state_sim.py` passed on each. The release check of release
1.1, `signoff run signoff/cloncurry_sova_erasure.toml --release` on run
20's build at commit 009eaaa, ended `SIGNOFF PASS cloncurry_sova_erasure:
32 passed; not applicable: levels, faults` (run 21), with the committed
views equal to the rebuilt ones and the figures equal to the record.
`signoff/pending` is empty.

Known weaknesses, none of them a sign-off miss:

- Function-mode setup margin is thin in both releases: +0.107 and +0.123 ns
  at sign-off, +0.018 and +0.033 ns in the flow's own extraction.
- One mutant survives in both (`decode_pipe` is never reset, listed in
  `tb/README.rst`). In other mutant draws of the patched bench, survivors
  were seen in release 1.0's logic (trace forward, add-compare-select,
  reset synchronizer, enables) and were not pursued.
- Release 1.0's register-ring unit bench does not fail when the discard of
  a configuration word on a ring reset is disabled; release 1.1's bench
  decides the outcome from a trace of each word and does.
- Release 1.0's testbench runs `ring_reset` and `ring_counters` write ones
  into the CONTROL bits that release 1.0 ignores, bit 2 among them, so on
  release 1.1 they would set ERASE_FAILED and fail. The patched bench
  clears bit 2 in those writes and keeps bits 7:3 set; unchanged, the two
  runs pass on release 1.0 only.
- The ECO moved every boundary between the seven core scan chains by one or
  two flip-flops, because the scan shift simulation plans equal chains.
- DRC covers the kit's main rules, not density. The views' SPEF comes from
  the flow's extraction and was not compared with sign-off's own. The
  feed points of release 1.1 are ideal in sign-off; the TopVia2 arrays'
  resistance is an estimate (about 0.2 mV).
- The synthesized size is 19,805 logic cells at U = 32, the largest window
  that the specification allows; no U in the range reaches the planned
  30,000 cells (specification, section 11.1). The block is flat, so flat
  timing across a hierarchy does not apply.
- The two `acs_loop` figures at slow differ (sign-off's timing report and
  the flow's extraction); the cause was not investigated.

## Release 1.0

Release 1.0 is commit e0badfd, tagged `v1.0`. Its layout is the one that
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

Release 1.1 is commit 009eaaa, tagged `v1.1`. Run 20 signed it off (SIGNOFF PASS,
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
CI (`.ci/run`) runs all four and then `make ci-flow`, which synthesizes,
floorplans and places the block, fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply,
runs `signoff run --early` on the placed database and holds it to the
floorplan and scan targets.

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
three faults in copies of the views and expects each to be caught. The
abstract and the slow and fast models of the release are committed in
`views/`, and sign-off compares them with the rebuilt ones.

Stages keep their databases in `build/flow/` (release 1.1: `build/eco/`)
and rerun only when the content of their inputs changes.

Required tools: `signoff` (the project's sign-off command; only its SIGNOFF
PASS signs the block off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3 (with NumPy for `scripts/fit_layer_rc.py`), GNU make, and the IHP
SG13G2 kit under `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and case generator |
| `tests/` | generated cases, unit benches, four-state bench, planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock and route scripts |
| `scripts/` | floorplan, target, view, scan shift and four-state checks; wire parasitic fit |
| `signoff/` | sign-off configurations of both releases, locked limits, supply feed points of release 1.1, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface datasheet, design review, integration notes |
| `views/` | abstract LEF and slow and fast Liberty of release 1.0, written by `flow/views.tcl`; release 1.1's in `views/1.1/` |
| `eco/` | release 1.1: the RTL, model and test patch, the patched-copy and ECO stages, their make targets |
