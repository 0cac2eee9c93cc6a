Run 08: full sign-off of run 07
===============================

``signoff run signoff/cloncurry_sova.toml --record`` on the layout of run 07
(after its ECO round), with ``signoff/pending`` listing the misses known from
a slack, electrical and clocks run on the same database. The project's own
checks ran beside it: ``scan-sim`` (8 chains flushed) and ``four-state``
passed, and ``check-targets`` failed on the register skew and the SRAM lead
(see run 07). ``make signoff`` then stopped before its sign-off step, so this
run was started by hand with the same command; the target now runs the
sign-off whatever the project's own checks give and fails at the end.

The table gives each check's result.

==============  ========  ====================================================
Check           Result    Figure
==============  ========  ====================================================
lock, design    pass
size            pass      19,693 logic cells
structure       pass
placement       pass
bench           pass      14 of 14
grid            pass
parasitics      pass
crossings       pass      8 of 8
corners, sdc    pass
equiv           pass      6 of 6
coverage        pass
macros          pass
mutants         pass
constrained     pass
exceptions      pass
gatesim         pass      20 of 20
power, ir       pass
routing         pass      no marker, open or short
lvs             pass      11 of 11
slack           open      setup -1.264 ns at slow, 61 endpoints, TNS -29.04 ns;
                          hold met at every corner (+0.034 ns)
electrical      open      55 slew pins (3.98 ns against 2.51 ns), 61
                          capacitance pins (520 fF against 300 fF); no
                          fanout miss
clocks          open      clock slew 399 ps at typical on 7 pins
antenna         open      3 nets (ratios 324, 287 and 238 against 200)
rtl             fail      only on its pending row, under which nothing fails
drc             pass      main rules, 1,539 s; density not checked
record          n/a       16 figures written to ``runs/signoff.csv``
==============  ========  ====================================================

Against run 05, the tap correction of the clock-tree stage cleared
``gatesim``, ``equiv`` and ``rtl``. Every SRAM input and register now
matches the RTL, so the 136 SRAM inputs and 11 ``best_rank`` registers of
run 05 came from the gated SRAM clock as well. Its pending row has been
removed. The split gated roots cleared the fanout miss, and the ECO round
cleared hold. Setup moved from -2.17 ns to -1.26 ns, with 61 endpoints
instead of 76.

The verdict line::

    SIGNOFF FAIL cloncurry_sova (not signed off): 24 passed; failed: rtl; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The misses left and their causes are listed in ``signoff/pending``. Setup,
slew and capacitance share one cause: the nets from the west band into the
bank channels route around the SRAM column, and the ECO sized their buffers
for placement-length wires. The three antenna nets (``_04030_``,
``_04036_`` and ``in_word[24]``, all on Metal3) were rerouted by the ECO.
The clock-slew pin ``metric_copy[104]`` hangs on a trunk net of the register
tree (``clknet_6_10_0_core_clk_regs``), whose ``sg13g2_buf_8`` stands about
380 um away and also drives four leaf buffers; the other six pins were not
traced.

Not done: the layout was not rebuilt from a clean checkout, so ``make
signoff`` from the sources is untested after these changes. A second ECO
round, run on a copy of this database beside sign-off, reached setup
-0.318 ns (TNS -4.76 ns), hold +0.029 ns and no antenna net on the flow's
extraction, but the flow still runs one round and that layout was not signed
off.
