Run 46: release 3.0 routed at commit 82dfa2f, skew missed
=========================================================

A clean clone of the repository at commit 82dfa2f, placed beside the
locked limits with an empty build folder and its own ``HOME``, built
release 3.0 with ``make compact-signoff`` at 8 threads, and releases 1.0
to 2.1 beside it at a lower priority. The commit cuts the gap rows over
the whole column again, as run 44 did, removes the channel fences before
global route's repair, and lets the ECO's fallback size cells only
(run 45's stop). Releases 1.0 to 2.1 were stopped in their ECO stage once
the cause of release 3.0's miss was found, and run 47 built all five
again at the next commit.

The figures of release 3.0 against run 44's (commit ae7d693), the best
routed database before it, are given in the following table (slow corner;
placement estimates, global routes, then the flow's extraction).

====================================  ==================  ==================
Figure                                Run 44 (ae7d693)    Run 46 (82dfa2f)
====================================  ==================  ==================
Place, setup WNS / TNS                -0.179 / -3.22 ns   -0.588 / -34.64 ns
Place, ``acs_loop``                   -0.117 ns           -0.459 ns
Tree stage, setup / hold              -0.043 / +0.025 ns  -0.267 / +0.049 ns
Tree stage, skew                      0.375 ns            0.215 ns
Global route overflow                 0                   0
Global route, Metal2 / Metal3 usage                       47.8% / 50.1%
Repaired at global route              -0.336 ns           -0.108 / -1.41 ns
Routed, setup WNS / TNS               -0.698 / -8.11 ns   -0.189 / -0.68 ns
Routed, ``acs_loop`` / hold           +0.189 / -0.007 ns  +0.107 / -0.035 ns
Routed, skew                          0.459 ns            0.391 ns
Detailed-route violations             0                   0
ECO rounds                            2                   5
Final setup / TNS                     +0.119 / 0 ns       +0.099 / 0 ns
Final ``acs_loop`` slow / fast        +0.287 / +4.031 ns  +0.287 / +4.047 ns
Final hold, slow / fast               +0.042 / +0.016 ns  +0.129 / +0.051 ns
Register skew                         0.375 ns            0.333 ns
Mean insertion                        2.138 ns            2.172 ns
SRAM lead                             0.348 to 0.520 ns   0.402 to 0.603 ns
====================================  ==================  ==================

.. image:: compact_route_46.png

An earlier clean clone at the same commit on another machine, stopped in
detailed routing when that machine was replaced, came out of global
route's repair at -0.092 / -1.90 ns with 2,317,550 um of wire, against
-0.108 / -1.41 ns and 2,310,559 um here. Run 47 repeated this machine's
figures exactly up to detailed routing, so the global router repeats on
one machine and not across machines.

Sign-off
--------

``make compact-signoff`` ended::

    SIGNOFF FAIL cloncurry_sova_compact (not signed off): 27 passed; failed: drc, clocks, record; open: rebuilt; not applicable: frozen, levels, faults

Each of the three failures is a row of ``tb/pending`` under which nothing
failed any more::

    FAIL  clocks       16 of 17 items passed, 348 s
            fail pending/*: nothing fails under the pending row cloncurry_sova_compact:clocks: remove the row
    FAIL  drc          3 of 4 items passed, 1707 s
            fail pending/*: nothing fails under the pending row cloncurry_sova_compact:drc: remove the row

So the 2.0 um halo removed run 44's 20 NW.b1 errors, and the foot's clock
cells kept in place removed its clock-pin slew miss. ``rebuilt`` stayed
open, since ``views/3.0`` held run 44's views. Power was 69.997 mW
(cells 39.463 mW, SRAMs 30.534 mW) against 70.79 mW, setup +0.099 ns and
hold +0.051 ns, and ``scripts/scan_shift_sim.py`` and
``scripts/four_state_sim.py`` passed. ``scripts/check_targets.py`` missed
one target::

    FAIL skew         core_clk register skew 0.333 ns at slow, target 0.3

The skew
--------

After the first round every trunk lay within 0.08 ns of the register
mean, and rounds 2 to 5 changed no trunk and read 0.334, 0.333, 0.333 and
0.333 ns. The spread lay inside regions. A scratch script (not committed) read the
second round's database and parasitics and gave each branch root (each
clock gate and each region's register buffer) its registers' arrivals
against the mean of 2.172 ns. The branches at either end are given in the
following table (ns from the mean, slow corner).

=================================================  =====  ======  ======  ======  =======
Branch root                                        Regs   Chain   Min     Mean    Max
=================================================  =====  ======  ======  ======  =======
``clock_middle_inner_registers``                   197    2       +0.017  +0.042  +0.181
Pre-roll tracker's gate                            286    0       -0.029  +0.044  +0.087
Gate of input difference 19                        5      3       -0.153  -0.150  -0.147
Gate of input difference 2                         5      3       -0.136  -0.135  -0.134
``clock_south_inner_registers``                    432    0       -0.131  -0.077  -0.053
=================================================  =====  ======  ======  ======  =======

The late end was one subtree of the middle band's register branch. Twelve
registers that the placer had pulled to the column's east edge beside the
channel mouths (``step_address``, ``write_bank[1]``,
``decode_bank_pipe``, the loop's ``compare_sync`` and ``exchange_sync``,
``window_history[0]``) stand 170 um apart along x = 797.8 um, and the tree
builder gave them two leaves under one ``buf_4``, as given in the
following table (places in um; stage delays at slow from the same
script's clock paths).

=================================  ========  ==========  ==========  ===================================
Tree buffer                        Cell      Place       Delay       Drives
=================================  ========  ==========  ==========  ===================================
``clkbuf_2_1_0``                   buf_4     924, 532    0.218 ns    four branches
``clkbuf_4_5_0``                   buf_4     931, 574    0.218 ns    the two leaves below
``clkbuf_5_10__f``                 buf_8     921, 593    0.180 ns    6 registers at x 797 to 840,
                                                                     y 589 to 759
``clkbuf_5_11__f``                 buf_8     808, 582                6 registers at x 797, y 559 to 597
=================================  ========  ==========  ==========  ===================================

The first leaf drives about 290 um of wire against the clustering's
60 um, and the ``buf_4`` above both drives 120 um to the second. These
registers arrived 0.12 to 0.18 ns after the mean. The early end was the
gated branches of input differences 19 and 2, whose three delay buffers,
set at the tree stage on placement estimates, left them 0.14 to 0.15 ns
before it. Neither end is a trunk's, so the rebalance could not reach
them, and the trimming shortens late gated branches only.

Commit fd533ee adds two steps to each round of release 3.0's ECO
(``eco_branch_balance``, specification, section 17.10): a gated branch
whose earliest register lies more than the trimming band before the mean
takes one delay buffer more at the end of its chain, and each tree
buffer above a register later than the band, whose own registers' mean
lies more than half the band after the mean, takes the next larger
buffer. Applied by the same scratch script to the second round's database
with the same parasitics and the new nets estimated from placement, they
printed::

    TEST before skew 0.334 min -0.153 max +0.181 mean 2.172
    ECO: u_survivor_memory.g_in_difference\[19\].g_gated.u_difference_gate.gate earliest register -0.153 ns from the mean, 4 delay buffers
    ECO: u_survivor_memory.g_in_difference\[2\].g_gated.u_difference_gate.gate earliest register -0.137 ns from the mean, 4 delay buffers
    ECO: clkbuf_5_10__f_clock_middle_inner_registers_net registers +0.177 ns from the mean, sized to sg13g2_buf_16
    ECO: clkbuf_4_5_0_clock_middle_inner_registers_net registers +0.148 ns from the mean, sized to sg13g2_buf_8
    ECO: clkbuf_2_1_0_clock_middle_inner_registers_net registers +0.091 ns from the mean, sized to sg13g2_buf_8
    TEST resized skew 0.218 min -0.130 max +0.088 mean 2.171

Run 47 builds the change from a clean checkout.
