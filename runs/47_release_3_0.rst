Runs 47 and 48: release 3.0 signed off with the five configurations
===================================================================

Run 47 was a clean clone of the repository at commit fd533ee, placed
beside the locked limits with an empty build folder and its own ``HOME``.
It built release 3.0 with ``make compact-signoff`` at 8 threads, and
releases 1.0 to 2.1 beside it at a lower priority (``make signoff`` then
``make eco-signoff``, ``make grade-signoff`` and ``make lp-signoff``).
Up to detailed routing, release 3.0 repeated run 46's figures exactly.
Its ECO stage took the register skew from 0.391 ns (routed) to 0.218 ns
in one round, with the branch balance of section 17.10 of the block
specification:

    ECO: u_survivor_memory.g_in_difference\[19\].g_gated.u_difference_gate.gate earliest register -0.147 ns from the mean, 4 delay buffers
    ECO: u_survivor_memory.g_in_difference\[2\].g_gated.u_difference_gate.gate earliest register -0.131 ns from the mean, 4 delay buffers
    ECO: clkbuf_5_10__f_clock_middle_inner_registers_net registers +0.180 ns from the mean, sized to sg13g2_buf_16
    ECO: clkbuf_4_5_0_clock_middle_inner_registers_net registers +0.151 ns from the mean, sized to sg13g2_buf_8
    ECO: clkbuf_2_1_0_clock_middle_inner_registers_net registers +0.094 ns from the mean, sized to sg13g2_buf_8
    ECO: clkbuf_5_11__f_clock_middle_inner_registers_net registers +0.122 ns from the mean, sized to sg13g2_buf_16
    eco_in2  setup WNS 0.099 ns  TNS 0.00 ns  acs_loop 0.219 ns  hold WNS 0.019 ns
    ECO: eco_in2 register skew 0.218 ns at slow
    ECO: round 2 not needed

The second round met setup, hold, slew, capacitance and the skew, and the
stage stopped with the ``acs_loop`` group at +0.219 ns, under the
+0.23 ns that release 2.1's targets hold it to at slow. The stop had not
read the loop's margin. Commit 9546f24 makes a round that holds a loop
margin stop only when the loop meets it.

Run 48 is run 47's clone pulled to commit 9546f24, which changes the ECO
script and documents only. Each stage of the build compares its inputs by
content, so synthesis to detailed routing of all five configurations were
up to date, with the same inputs at 9546f24 as at fd533ee, and every
configuration's ECO stage and all that follows ran again at 9546f24. The
stop was the only change to any stage that ran.

Release 3.0's ECO
-----------------

The first round repeated run 47's exactly. The second round repaired the
loop with its margin and the third round's reading stopped the stage::

    eco_repaired2 setup WNS 0.099 ns  TNS 0.00 ns  acs_loop 0.294 ns  hold WNS 0.050 ns
    eco_in3  setup WNS 0.096 ns  TNS 0.00 ns  acs_loop 0.247 ns  hold WNS 0.032 ns
    ECO: eco_in3 register skew 0.212 ns at slow
    ECO: round 3 not needed

The final arrivals at slow (``build/compact/eco.clocks.rpt``) were::

    core_clk slow  registers  3461  arrival min 2.041  mean 2.170  max 2.254  skew 0.212 ns
    core_clk slow  SRAM u_parity_postprocessor.u_reorder_buffer.reorder0.macro/A_CLK 1.570 ns, 0.600 ns ahead of the register mean
    core_clk slow  SRAM u_survivor_memory.bank0_high.macro/A_CLK                   1.770 ns, 0.400 ns ahead of the register mean

.. image:: compact_route_48.png

Before and after
----------------

Release 2.1 (run 48's rebuild, equal to run 35) and release 3.0 are
compared in the following table (slow corner unless named; the flow's
figures on placement estimates, global routes, then the flow's
extraction).

====================================  ====================  ====================
Figure                                Release 2.1           Release 3.0
====================================  ====================  ====================
Die                                   1,746.24 x 1,247.40   1,560.96 x 1,115.10
                                      um, 2,178,260 um2     um, 1,740,626 um2
Starting utilization                  53.5%                 67.2%
Place, setup WNS / TNS                -1.199 / -7.21 ns     -0.588 / -34.64 ns
Repaired at global route              -0.924 / -8.30 ns     -0.108 / -1.41 ns
Routed, setup WNS / TNS               -2.122 / -20.09 ns    -0.189 / -0.68 ns
Routed, ``acs_loop`` / hold           +0.206 / +0.034 ns    +0.107 / -0.035 ns
Routed, register skew                 0.311 ns              0.391 ns
ECO rounds                            2                     2
Final setup / TNS (flow)              +0.078 / 0 ns         +0.096 / 0 ns
Final ``acs_loop`` slow / fast        +0.300 / +4.091 ns    +0.247 / +4.047 ns
Final hold, slow / fast (flow)        +0.141 / +0.050 ns    +0.087 / +0.032 ns
Register skew                         0.275 ns              0.212 ns
Mean insertion                        2.040 ns              2.170 ns
SRAM lead                             0.407 to 0.471 ns     0.400 to 0.600 ns
====================================  ====================  ====================

Families
--------

The families are the path groups of the sign-off constraints: the metric
loop (``acs_loop``), the other ``core_clk`` paths, the ``ring_clk`` paths,
the bounded paths between the clocks (``path``) and the reset recovery
checks (``asynchronous``). Each family's worst setup slack at slow from the
flow's timing reports (``groute_repaired``, ``route`` and ``eco``) is given
in the following table in ns, with the change from global route to the
routed parasitics.

================  ========  ========  ========  ========  ========  ========  ========  ========
Family            2.1       2.1       2.1       2.1       3.0       3.0       3.0       3.0
                  global    routed    change    final     global    routed    change    final
================  ========  ========  ========  ========  ========  ========  ========  ========
``acs_loop``      +0.001    +0.206    +0.205    +0.300    -0.108    +0.107    +0.215    +0.247
``core_clk``      -0.924    -2.122    -1.198    +0.078    -0.088    -0.189    -0.101    +0.096
``ring_clk``      +5.394    +5.445    +0.051    +5.446    +4.632    +5.030    +0.398    +5.021
``path``          +4.452    +4.601    +0.149    +4.601    +4.134    +4.087    -0.047    +4.087
``asynchronous``  +0.510    +0.530    +0.020    +0.542    +0.769    +1.197    +0.428    +1.128
================  ========  ========  ========  ========  ========  ========  ========  ========

Against release 2.1, release 3.0 ends with 0.053 ns less on the loop and
0.018 ns more on the other ``core_clk`` paths. Its global route read the
routed ``core_clk`` slack within 0.10 ns, against 1.20 ns in release 2.1,
whose repair at global route had left -0.924 ns. The reports hold the ten
worst paths of each group, so the table gives worst slacks only, not an
endpoint-by-endpoint difference as in run 23.

Sign-off
--------

In run 48, releases 1.0, 2.0 and 2.1 ended::

    SIGNOFF PASS cloncurry_sova: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS cloncurry_sova_150: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS cloncurry_sova_150_lp: 30 passed; not applicable: frozen, levels, faults, record

with ``scripts/check_targets.py``, ``scripts/scan_shift_sim.py`` and
``scripts/four_state_sim.py`` passing on each, their final DEFs equal to
runs 26 and 35 (MD5 ``6da954e2...``, ``b0b671f1...`` and
``511f6255...``), and their rows in ``runs/signoff.csv`` unchanged.
Release 1.1's ``make eco-signoff``, on release 1.0's rebuilt database,
ended::

    SIGNOFF PASS cloncurry_sova_erasure: 31 passed; not applicable: levels, faults, record

with its final DEF equal to run 26's (MD5 ``f882b173...``).

Release 3.0's ``scripts/check_targets.py`` passed every target::

    PASS skew         core_clk register skew 0.212 ns at slow, target 0.3
    PASS insertion    core_clk mean insertion 2.170 ns at slow, target 2.2
    PASS sram_lead    SRAM clocks 0.400 to 0.600 ns ahead of the register mean, target 0.3 to 0.8
    PASS acs_slow     acs_loop worst setup slack 0.247 ns at the slow corner, target 0.23
    PASS acs_fast     acs_loop worst setup slack 4.047 ns at the fast corner, target 0.00
    check_targets: every target met

and the scan shift and four-state simulations passed. Its sign-off at
commit 9546f24 ended::

    SIGNOFF FAIL cloncurry_sova_compact (not signed off): 27 passed; failed: drc, clocks, record; open: rebuilt; not applicable: frozen, levels, faults

``drc``, ``clocks`` and ``record`` failed only on rows of ``tb/pending``
under which nothing failed any more, and ``rebuilt`` stayed open on the
views of run 44. Its figures were setup +0.096 ns, hold +0.032 ns, power
70.03 mW (cells 39.49 mW, SRAMs 30.53 mW, clock network 11.24 mW), IR drop
0.229% on ``VDD`` and 0.242% on ``VSS``, clock-pin slew 111.3 ps and port
registers within 0.100 ns of the mean, with no DRC error and LVS clean.
Commit 94ce210 committed run 48's views in ``views/3.0/``, its recorded
figures in ``runs/signoff.csv`` and an empty ``tb/pending``. A clean clone
at that commit beside the locked limits, with a copy of run 48's release
3.0 build folder, rebuilt nothing but the source copy (its inputs now
held the empty list), whose files came out the same. Its
``make compact-signoff`` passed ``scripts/check_targets.py`` and the scan
shift and four-state simulations again, rewrote the same 17 rows of
``runs/signoff.csv``, and ended::

    SIGNOFF PASS cloncurry_sova_compact: 30 passed; not applicable: frozen, levels, faults, record

Its release check, ``signoff run signoff/cloncurry_sova_compact.toml
--release`` with its own output folder, ended::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cloncurry_sova_compact: 31 passed; not applicable: frozen, levels, faults

A first start of the release check beside ``make compact-signoff`` read
the source copy while that target was writing it, and its bench stopped on
a missing vector file; it was stopped and started again once the copy was
written.
