# Cloncurry-SOVA

Cloncurry-SOVA is the soft-output Viterbi detector and parity postprocessor
of an archival optical drive's read channel. It takes two 8-bit equalized
samples per cycle, detects the bits on a ten-state PR(1,2,2,2,1) trellis
with a d=1 run-length limit, gives every bit a 5-bit reliability, corrects
each 128-bit block from its 4-bit parity and delivers two corrected bits per
cycle: 280 Mbit/s at 140 MHz. Configuration and error counters sit on a
byte-wide register ring on a 25 MHz clock. The block is hardened flat on
IHP SG13G2 with eight SRAM macros.

![Routed layout, run 07](runs/route_final.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table compares the specification's targets with the latest measured
figures. Bench, coverage and mutant figures come from `make test` in CI on
the committed sources; layout figures come from run 08 of `runs/`, the full
sign-off of the layout of run 07 (flow of this commit, one ECO round), and
`runs/signoff.csv` records them. RTL and flow are those of commit c694dd3
(RTL freeze) and of the commit that adds run 08.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput | at least 280 Mbit/s | 280.1 Mbit/s | testbench, workload run | met |
| Early-decision latency | at most 12 cycles | 10 cycles | testbench, every run | met |
| Bit-exact against the model | all runs | 10 of 10 runs on RTL | testbench | met |
| Bit-exact on the netlists | all runs, four starts | 20 of 20 | sign-off gatesim, run 08 | met |
| Core clock setup, 7.14 ns at the slow corner with 5% OCV | slack at least 0 | -1.264 ns, 61 endpoints, TNS -29.0 ns | sign-off slack, run 08 | open |
| Hold, every corner | slack at least 0 | +0.034 ns | sign-off slack, run 08 | met |
| `acs_loop` group, no exception | met at both corners | +0.123 ns slow, +4.209 ns fast | flow extraction after the ECO, run 07 | met |
| Ring clock and port budgets (4.64, 4.64, 3.2, 16 ns) | met from the mean arrival | within the setup result above | sign-off slack and sdc, run 08 | open with setup |
| Slew and capacitance | within Liberty and SDC | 55 slew and 61 capacitance pins over | sign-off electrical, run 08 | open |
| Clock-pin slew at typical | at most 150 ps | 399 ps on 7 pins | sign-off clocks, run 08 | open |
| Antennas | no violation | 3 nets on Metal3 | sign-off antenna, run 08 | open |
| DRC, LVS | clean | clean (DRC main rules; density not checked) | sign-off drc and lvs, run 08 | met |
| Static IR drop | at most 3% per rail | within limit | sign-off ir, run 08 | met |
| Outline | 1.4:1, 53% start utilization | 1.400:1, 53.0% | floorplan, `scripts/check_targets.py` | met |
| Pin edges, routing layers | per group; signals Metal1 to Metal5 | as specified | `scripts/check_targets.py`, run 07 | met |
| Scan | full scan, chains flushed | 8 chains (7 x 492/491, 1 x 38) flushed | `scripts/scan_shift_sim.py`, run 08 | met |
| Four-state after reset | no unknown control output | none | `scripts/four_state_sim.py` | met |
| Size | about 30,000 cells (U from 16 to 32) | 19,693 logic cells at U = 32 | synthesis | U at the range's end |
| Coverage | 90% of lines and branches | passed | sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 32, 20 of 21 control | sign-off mutants | met |

## Status

The RTL, the reference model and the testbench are complete at full size,
and every testbench run passes on the RTL and on both netlists. The block is
placed, clocked, routed and repaired once on extracted parasitics; DRC, LVS,
equivalence, crossings, power and IR drop pass. It is **not signed off**:
the last sign-off run ends SIGNOFF FAIL, with these items open, each in
`signoff/pending` with its figure and cause:

- setup slack at the slow corner (-1.264 ns on nets from the west band into
  the bank channels, which must run around the SRAM column; a second ECO
  round, tried on a copy, reached -0.32 ns but is not in the flow yet);
- slew and capacitance on the same nets;
- clock-pin slew on 7 pins hung on a tree trunk;
- 3 antenna nets left after the ECO's antenna rounds;
- the project's own targets for register skew (1.065 ns against 0.75 ns)
  and SRAM clock lead (0.248 ns against at least 0.3 ns);
- `make signoff` from a clean checkout has not been run; run 08 used the
  stage databases of this checkout.

The `rtl` check of run 08 failed only on a pending row under which nothing
failed any more; that row is removed. The synthesized size is 19,693 logic
cells at U = 32, the largest window that the specification allows; no U in
the range reaches the planned 30,000 cells (specification, section 11.1).
The block is flat, so flat timing across a hierarchy does not apply. The
RTL is frozen at commit c694dd3 (specification, section 13), with the
outline it yields.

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
