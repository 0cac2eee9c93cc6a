# Cloncurry-SOVA

Cloncurry-SOVA is the soft-output Viterbi detector and parity postprocessor
of an archival optical drive's read channel. It takes two 8-bit equalized
samples per cycle, detects the bits on a ten-state PR(1,2,2,2,1) trellis
with a d=1 run-length limit, gives every bit a 5-bit reliability, corrects
each 128-bit block from its 4-bit parity and delivers two corrected bits per
cycle: 280 Mbit/s at 140 MHz. Configuration and error counters sit on a
byte-wide register ring on a 25 MHz clock. The block is hardened flat on
IHP SG13G2 with eight SRAM macros.

![Routed layout, run 04](runs/route_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table compares the specification's targets with the latest measured
figures. Bench, coverage and mutant figures come from `make test` in the CI
run of commit 8a9d0c3. Layout figures come from runs 04 and 05 of `runs/`
(sign-off on the layout of run 04), which were built with the flow of commit
fca0e9f before its clock-tap correction, unless the row says otherwise.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput | at least 280 Mbit/s | 280.1 Mbit/s | testbench, workload run | met |
| Early-decision latency | at most 12 cycles | 10 cycles | testbench, every run | met |
| Bit-exact against the model | all runs | 10 of 10 runs on RTL | testbench | met on RTL |
| Bit-exact on the final netlist | all runs | every run fails | sign-off gatesim, run 05 | open |
| Core clock setup, 7.14 ns at slow corner with 5% OCV | slack at least 0 | -2.17 ns, 76 endpoints | sign-off, run 05 | open |
| Hold, slow and fast corners | slack at least 0 | -0.104 ns slow, -0.170 ns fast | sign-off, run 05 | open |
| `acs_loop` group, no exception | met at both corners | +0.241 ns slow, +4.089 ns fast | flow report, run 04 | met (flow parasitics) |
| Port budgets (4.64, 4.64, 3.2, 16 ns) | as specified, from the mean arrival | constrained and judged | sign-off sdc, constrained | in SDC; slack open |
| Clock slew at typical | at most 150 ps | 436 ps on 7 pins | sign-off clocks, run 05 | open |
| Outline | 1.4:1, 53% start utilization | 1.400:1, 53.0% | floorplan log | met |
| Pin edges, routing layers | per group; signals Metal1 to Metal5 | as specified | `scripts/check_targets.py`, run 04 | met |
| Static IR drop | at most 3% per rail | not measured | sign-off ir did not run | open |
| DRC and LVS | clean | LVS clean; DRC not finished | sign-off, run 05 | open |
| Size | about 30,000 cells (U from 16 to 32) | 19,693 logic cells at U = 32 | synthesis | U at the range's end |
| Coverage | 90% lines and branches | passed | sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 32, 20 of 21 control | sign-off mutants | met |

## Status

The RTL, the reference model and the testbench are complete at full size,
and every testbench run passes on the RTL. The block is placed, clocked and
routed with no overflow and no router marker, but it is **not signed off**.
Every miss of the last sign-off run stands in `signoff/pending` with its
figure and cause. The open items are:

- gate-level simulation and equivalence on the routed netlist (two SRAM
  pairs took their clock from behind a clock gate; the clock-tree stage is
  fixed and the layout is being rebuilt);
- setup and hold slack, slew and capacitance after routing, which the flow
  repaired only on estimated parasitics;
- clock slew and fanout behind two clock gates;
- DRC, power and static IR drop, which did not complete in run 05.

The synthesized size is 19,693 logic cells at U = 32, the largest window
that the specification allows; no U in the range reaches the planned
30,000 cells (see the specification, section 11.1). The block is flat, so
flat timing across a hierarchy does not apply. The RTL is frozen at commit
c694dd3 (specification, section 13), with the outline it yields.

## Building and testing

The test command is

    make test

It runs the reference model's self-test and, through `signoff`, the design
check, the ten testbench runs against the model's vectors, coverage and
mutants. CI (`.ci/run`) runs it and then `make ci-flow`, which synthesizes,
floorplans and places the block, fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply,
runs `signoff run --early` on the placed database and holds it to the
floorplan and scan targets.

    make            # synthesis to placement and its picture
    make signoff    # every stage from a clean checkout, then the full sign-off run

Stages keep their databases in `build/flow/` and rerun only when the content
of their inputs changes.

Required tools: `signoff` (the project's sign-off command; only its SIGNOFF
PASS signs the block off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3, GNU make, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and case generator |
| `tests/` | generated cases, unit benches, four-state bench, planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock and route scripts |
| `scripts/` | floorplan, scan shift and four-state checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface datasheet, design review |
