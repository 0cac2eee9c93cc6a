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
release 1.1's workload power (68.17 against 70.79 mW). Release 3.0 is
release 2.1 in a compact outline of 1,560.96 x 1,115.10 um, 80% of the
earlier releases' die, with the register ring's reset crossings mended.

![Release 3.0 layout, run 49](runs/compact_route_49.png)

The specification is [doc/plan.rst](doc/plan.rst) (the 150 MHz grade in its
section 15, release 2.1 in section 16, release 3.0 in section 17), the
ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the chip team's
integration notes are [doc/integration.rst](doc/integration.rst). The
releases' histories, hand-off files and build commands, and the known
weaknesses, are in [doc/releases.rst](doc/releases.rst).

## Targets and results

The table compares the specification's targets with each release's
measured figures. Release 1.0's layout figures come from run 17, release
1.1's from run 20 and release 2.0's from run 26, and each was rebuilt
unchanged by whichever of runs 20, 26 and 35 came after it. Release 2.1's
come from run 35, one clean checkout beside the locked limits that built
and signed off all four configurations, with its last code change at
commit 8ffe8f1. Release 3.0's come from run 49, one clean checkout beside
the locked limits whose last code change is commit c20abab, signed off
at commit a59cb32. `runs/signoff.csv` holds the records.

| Target | Specification | Release 1.0 | Release 1.1 | Release 2.0 | Release 2.1 | Release 3.0 | Source | State |
|---|---|---|---|---|---|---|---|---|
| Core clock | 140 MHz (7.14 ns); 150 MHz (6.66 ns) for 2.0 to 3.0 | 7.14 ns | 7.14 ns | 6.66 ns | 6.66 ns | 6.66 ns | constraints, sign-off sdc | met |
| Throughput | at least 280 Mbit/s; 300 Mbit/s for 2.0 to 3.0 | 280.1 Mbit/s | 280.1 Mbit/s | 300.3 Mbit/s | 300.3 Mbit/s | 300.3 Mbit/s | testbench, workload run | met |
| Early-decision latency | at most 12 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles | testbench, every run | met |
| Bit-exact against the model | all runs | 10 of 10 on RTL | 12 of 12 on the patched RTL | 12 of 12 on the patched RTL at 6.66 ns | 12 of 12 on the patched RTL with the power patch at 6.66 ns | 12 of 12 on release 3.0's sources | testbench | met |
| Bit-exact on the netlists | all runs, four starts | 20 of 20 | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | sign-off gatesim | met |
| Core clock setup at the slow corner with 5% OCV | slack at least 0 | +0.107 ns (shift +4.884 ns) | +0.123 ns (shift +4.654 ns) | +0.064 ns (shift +4.360 ns) | +0.078 ns (shift +4.601 ns) | +0.085 ns (shift +3.837 ns) | sign-off slack | met |
| Hold, every corner and mode | slack at least 0 | +0.058 ns (fast) | +0.058 ns (fast) | +0.051 ns (fast) | +0.050 ns (fast) | +0.052 ns (fast) | sign-off slack | met |
| `acs_loop` group, no exception | met at both corners | +0.500 ns slow (sign-off) | +0.500 ns slow, +4.439 ns fast | +0.319 ns slow, +4.077 ns fast | +0.300 ns slow, +4.091 ns fast (at least +0.23 ns slow) | +0.299 ns slow, +4.026 ns fast (flow) | sign-off slack report, `scripts/check_targets.py` | met |
| Port budgets | 4.64, 4.64, 3.2, 16 ns; 4.33, 4.33, 3.2, 16 ns for 2.0 to 3.0 | met | met | met | met (decoded output uses 0.872 of 3.26 ns) | met | sign-off slack and sdc | met |
| Port registers near the mean clock arrival | within 0.5 ns | 0.085 ns | 0.079 ns | 0.098 ns | 0.128 ns | 0.080 ns | sign-off clocks | met |
| Register skew, `core_clk` at slow | at most 0.75 ns; 0.30 ns for 2.0 to 3.0 (specification, sections 12.5 and 15.5) | 0.272 ns | 0.256 ns | 0.274 ns | 0.275 ns | 0.255 ns | `scripts/check_targets.py` | met |
| Mean insertion delay, `core_clk` at slow | at most 2.6 ns; 2.2 ns for 2.0 to 3.0 | 1.964 ns | 1.968 ns | 2.014 ns | 2.040 ns | 2.192 ns | `scripts/check_targets.py` | met |
| SRAM clock lead | 0.3 to 0.8 ns ahead of the register mean | 0.407 to 0.558 ns | 0.411 to 0.562 ns | 0.439 to 0.547 ns | 0.407 to 0.471 ns | 0.477 to 0.562 ns | `scripts/check_targets.py` | met |
| Clock-pin slew at typical | at most 150 ps | 63.9 ps | 64.0 ps | 48.7 ps | 116.3 ps | 107.9 ps | sign-off clocks | met |
| Slew, capacitance and fanout | within Liberty and SDC | 0 pins over | 0 pins over | 0 pins over | 0 pins over | 0 pins over | sign-off electrical | met |
| Antennas | no violation | 0 nets | 0 nets | 0 nets | 0 nets | 0 nets | sign-off antenna | met |
| DRC, LVS | clean | 0 DRC errors (main rules, not density), LVS clean | same | same | same | same | sign-off drc and lvs | met |
| Static IR drop | at most 3% per rail | VDD 0.120%, VSS 0.158%, straps held ideal | VDD 0.122%, VSS 0.158%, fed at the chip's TopVia2 crossings | VDD 0.16% (1.97 mV), VSS 0.21% (2.52 mV), same feed points | VDD 0.11% (1.36 mV), VSS 0.38% (4.62 mV), same feed points | VDD 0.23% (2.80 mV), VSS 0.25% (2.96 mV), the chip's TopVia2 crossings over the new outline | sign-off ir | met |
| Power, workload run | reported; at most 70.79 mW for 2.1 and 3.0 | 70.70 mW (clock 13.57 mW, SRAMs 28.53 mW) | 70.79 mW (clock 13.60 mW, SRAMs 28.53 mW) | 75.72 mW (clock 14.09 mW, SRAMs 30.52 mW) | 68.17 mW (clock 9.66 mW, SRAMs 30.52 mW, cells 37.65 mW) | 69.93 mW (clock 11.26 mW, SRAMs 30.53 mW, cells 39.40 mW) | sign-off power | reported; 2.1 and 3.0 met |
| Outline | 1.4:1, 53% start utilization, die 2,178,000 to 2,178,500 um2; at most 1,742,600 um2 for 3.0 | 1,746.24 x 1,247.40 um (2,178,260 um2), 53.0% | same die and floorplan, 53.0% | same die (given), 53.1% | same die (given), 53.5% | 1,560.96 x 1,115.10 um (1,740,626 um2), 67.2% | sign-off goals, `scripts/check_floorplan.py` | met |
| Pin edges, routing layers | per group; signals Metal1 to Metal5 | as specified | unchanged | as specified | as specified | as specified | `scripts/check_targets.py`, `scripts/check_floorplan.py` | met |
| Scan | full scan, chains flushed | 8 chains flushed | 8 chains flushed | 8 chains (6 x 494, 490, 41) flushed | 8 chains (6 x 494, 492, 41) flushed | 8 chains (7 x 494, 42) flushed | `scripts/scan_shift_sim.py` | met |
| Four-state after reset | no unknown control output | none | none | none | none | none (release 3.0's sources) | `scripts/four_state_sim.py` | met |
| Size | about 30,000 cells (U from 16 to 32) | 19,693 logic cells at U = 32 | 19,805 | 19,805 (25,928 placed) | 20,734 (27,427 placed) | 20,720 (26,979 placed) | sign-off size | U at the range's end |
| Coverage | 90% of lines and branches | 99.74%, 99.34% | 99.75%, 99.38% | 99.75%, 99.38% | 99.76%, 99.38% | 99.76%, 99.39% | sign-off coverage | met |
| Mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants | met |
| ECO bounds (specification, section 14.3) | moved 0, removed 0, added at most 100, rerouted at most 300 |  | 0, 0, 68, 174 | not an ECO | not an ECO | not an ECO | sign-off frozen and goals | met |

## Status

Releases 1.0 to 3.0 are signed off. Releases 1.0 to 2.1 are commits
e0badfd (run 17, release check run 18), 009eaaa (run 20, check run 21),
a347e77 (run 26, checks runs 27 and 28) and e7da466 (run 35).

Release 3.0, the compact derivative (specification, section 17), is
signed off at commit a59cb32 with the register ring's reset crossings
mended (specification, section 17.13). Run 49, one clean checkout beside
the locked limits, built it with `make compact-signoff` from an empty
build folder; its last code change is commit c20abab, after which every
stage ran again in that folder. Its build met every target of
`scripts/check_targets.py` (skew 0.255 ns, mean insertion 2.192 ns, loop
+0.299 ns at slow) and the scan shift and four-state simulations, and its
sign-off failed only on the views of run 48. With run 49's views
committed (commit a59cb32), `make compact-signoff` on the same build
ended `SIGNOFF PASS cloncurry_sova_compact: 30 passed; not applicable:
frozen, levels, faults, record`, and its release check at commit 133a3d2
ended `SIGNOFF PASS cloncurry_sova_compact: 31 passed; not applicable: frozen, levels, faults`. Workload power is 69.93 mW against the
limit of 70.79 mW. Releases 1.0 to 2.1 keep the reset-domain fault of
the register ring (doc/releases.rst, section 7). Run 50, a clean clone at
commit cedad98, rebuilt releases 1.0, 2.0 and 2.1 after the ECO script's
change with the same final DEFs and `SIGNOFF PASS` (30 checks each);
release 1.1 was not rebuilt. The runs' records give the figures.

## Open items

- Release 3.0's run 49 was not one commit from first stage to last. Its
  ECO crashed twice in its second round, and the two flow changes that
  followed (commits 3accdd3 and c20abab) made every stage run again in
  the same build folder at c20abab, and sign-off ran at a59cb32 with
  the views committed. The detailed placer did not repeat its first
  build exactly (run 49's record). Its power margin is 0.86 mW, and its
  mean insertion is 8 ps under its target.
- Releases 1.0 to 2.1 keep the register ring's reset-domain fault, and
  the reset-crossing check on release 3.0 is a register-level simulation
  with a hand-kept list of signals, since sign-off does not judge
  reset-domain crossings.
- Setup margin in function mode is thin (+0.064 to +0.123 ns), and the
  kit's newer Liberty reads it negative for releases 2.0 to 3.0 (release
  3.0 -0.093 ns), while release 3.0's loop stays at +0.073 ns with it.
- Density is outside sign-off's DRC, and the block has no fill, so the
  chip's fill must cover its area.
- The block has 19,805 logic cells at U = 32 (release 2.1 20,734,
  release 3.0 20,720), short of the planned 30,000.
- The other known weaknesses are listed in doc/releases.rst, section 7.
  None is a sign-off miss.

## Building and testing

The test command is

    make test

It runs the reference model's self-test and, through `signoff`, the design
check, the ten testbench runs against the model's vectors, coverage and
mutants. CI (`.ci/run`) runs it and `make ci-flow`, the flow through
placement with its checks and `signoff run --early`. CI also runs the later
releases' design checks and benches, and their unit benches, four-state
simulations and flows through placement:
`make test-eco eco-test-units eco-four-state` (release 1.1),
`make grade-test grade-test-units grade-four-state` (2.0),
`make lp-test lp-test-units lp-four-state lp-ci` (2.1) and
`make compact-test compact-test-ring compact-four-state compact-ci` (3.0).
Release 3.0's sources differ from release 2.1's only in the register ring,
so its other unit benches run once, and `compact-test-ring` runs the
register-ring unit bench on release 3.0's sources and again on release
2.1's ring node, where its reset-crossing check must fail. Release 3.0's
flow through placement takes the place of release 2.0's, which differs
from release 2.1's only in settings. A clean run of
`.ci/run` with an empty `HOME` passed in 15 minutes at commit 561d864,
whose later commits change documents only.

    make              # synthesis to placement and its picture
    make views        # every stage to GDS, then the hand-off views and their check
    make signoff      # every stage from a clean checkout, then the full sign-off run

The later releases' targets carry the prefixes `eco-`, `grade-`, `lp-` and
`compact-`.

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
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock and route scripts; settings of each release |
| `scripts/` | floorplan, target, view, scan shift and four-state checks; wire parasitic fit |
| `signoff/` | sign-off configurations, locked limits, supply feed points |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface datasheet, design review, integration notes, releases |
| `views/` | release 1.0's abstract and slow and fast Liberty; later releases' in `views/1.1/`, `views/2.0/`, `views/2.1/` and `views/3.0/` |
| `eco/` | release 1.1's RTL, model and test patch, its stages and make targets |
| `grade/` | releases 2.0 to 3.0: make targets (`grade.mk`, `lp.mk`, `compact.mk`), release 2.1's power patch, release 3.0's reset-crossing patch |
