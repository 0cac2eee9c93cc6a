Run 05: first full sign-off of the routed block
===============================================

``signoff run signoff/cloncurry_sova.toml --record`` on the layout of run 04.
The crossings were listed first from a crossings-only run on the clock-tree
netlist (8 of 8 items pass).

The table gives the verdict of each check that finished.

==============  ========  ================================================
Check           Result    Figure
==============  ========  ================================================
lock, design    pass
bench           pass      14 of 14
coverage        pass
mutants         pass
size            pass      19,693 logic cells
structure       pass
crossings       pass      8 of 8
placement       pass
macros          pass
grid            pass
antenna         pass
routing         pass      no marker, open or short
parasitics      pass
corners, sdc    pass
constrained     pass
exceptions      pass
slack           fail      setup -2.17 ns (76 endpoints); hold -0.104 slow,
                          -0.170 fast (42 endpoints each)
electrical      fail      116 slew pins (4.96 ns), 72 capacitance pins
                          (552 fF), 2 clock buffers with fanout 16
clocks          fail      clock slew 436 ps at typical on 7 pins
gatesim         fail      every routed-netlist run, from core cycle 2913
equiv           fail      A_CLK of bank0 and bank1 SRAMs
rtl             fail      11 registers (flip_set_search.best_rank), 136
                          SRAM inputs
==============  ========  ================================================

Causes
------

The gate-level and equivalence misses have one cause: the SRAM branch of
banks 0 and 1 was fed from a net behind the write clock gate. The clock-tree
stage now taps only nets that are reached from the clock port through
buffers; the layout has to be rebuilt from that stage.

The timing and electrical misses come from judging the last stages on
estimated parasitics. The flow repaired at global route, where the worst
setup path read -2.64 ns before repair, and reported +0.041 ns after
detailed routing on placement estimates. Extracted, the long nets from the
west band into the three channels (``in_word``, ``step_address`` to
``bank_address``) and into the reorder channel carry up to 552 fF. A repair
round on extracted parasitics after detailed routing is the next step. The
fanout of 16 is at the root buffers of two gated branches
(``u_flip_set_search.engine_clk``, ``u_register_ring.hold_clk``), where the
tree builder does not cluster.

The ``rtl`` misses in ``u_flip_set_search.best_rank`` and the SRAM data
inputs also stand against the synthesised netlist's own registers (133 RTL
registers such as ``bank0_high.write_data`` have no partner); they were not
analysed in this run.

Not run to the end before this record: drc, lvs, power, ir, goals, record.

Rebuild
-------

The layout is being rebuilt from the clock-tree stage with the corrected tap
search (row 06 of the table). Global route again has no overflow; after
repair on global-route parasitics setup reads -0.373 ns (TNS -0.98 ns) and
hold -0.183 ns, worse than run 04, before detailed routing. That layout has
not been signed off.
