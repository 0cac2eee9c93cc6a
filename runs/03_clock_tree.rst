Run 03: clock trees and the early SRAM branch
=============================================

``flow/cts.tcl`` takes the eight SRAM clock pins off ``core_clk`` before the
tree builder runs, because it would put them on a macro tree of its own and
ignores pin latencies. The register tree is then built with clusters of 8
sinks (the kit's fanout limit of 8), 60 um cluster diameter, 150 um between
buffers, ``sg13g2_buf_16`` at the root and no dummy loads. ``ring_clk`` gets
its own tree of 43 sinks.

Each macro pair then gets one ``sg13g2_buf_4`` in its channel, driving its
two or four clock pins. Its input taps the tree net whose arrival leaves the
pins about 0.5 ns ahead of the registers' mean arrival; a tap far from the
channel costs 1 ns per 2 mm in the choice, and the choice is corrected twice
by the measured buffer and wire delay. The SDC is then read again with
``clock_tree_built`` set, so the port budgets count from the mean arrival,
and setup (slow corner) and hold (slow and fast corners, 0.05 ns margin,
scan enable left free) are repaired.

Failed first attempts
---------------------

* ``CTS-0118 No phyiscal master cell found for dummy cell sg13g2_inv_4``:
  the tree builder's dummy loads need a cell it cannot find; built with
  ``-dont_use_dummy_load``.
* With 100 um between buffers the paths held 11 to 12 buffers; 150 um was
  used instead.
* The first complete run ended with 1.6 ns of register skew and a hold miss
  of -1.17 ns after legalisation. Clock buffers in the channels carry only
  clock nets, so the fence rules moved them out to a channel mouth, and
  hold-buffer chains were moved out link by link (1,401 cells). Clock
  buffers now stay where the tree builder put them and buffer chains join a
  channel in rounds.

* The routed block failed gate-level simulation and equivalence (run 04):
  banks 0 and 1 took their branch from a net behind ``u_write_gate``, a
  clock gate, so those SRAMs were clocked only on write cycles. Static
  timing could not see it, since the gated net carries the same clock. The
  tap search now follows buffers from the clock port only.

Results
-------

The table gives the arrivals at the end of the stage (placement parasitics),
with the corrected tap search.

=======================  ===========  ===========
Figure                   Slow         Fast
=======================  ===========  ===========
Register mean arrival    2.164 ns     1.130 ns
Register min / max       1.921/2.539  1.009/1.420
Register skew            0.618 ns     0.412 ns
SRAM lead, bank 0        0.551 ns     0.280 ns
SRAM lead, bank 1        0.576 ns     0.306 ns
SRAM lead, bank 2        0.424 ns     0.217 ns
SRAM lead, reorder       0.576 ns     0.279 ns
ring_clk mean / skew     0.717/0.053  0.315/0.021
=======================  ===========  ===========

Timing through the stage::

    tree     setup WNS -0.850 ns  TNS -27.24 ns  acs_loop -0.202 ns  hold WNS -0.644 ns
    [INFO RSZ-0032] Inserted 2081 hold buffers.
    cts      setup WNS 0.000 ns  TNS 0.00 ns  acs_loop 0.009 ns  hold WNS 0.046 ns

With the gated taps, banks 0 and 1 had been only 0.37 ns ahead and the stage
needed 2,346 hold buffers; with ungated taps it needs 2,081. They are mostly
on SRAM data inputs, against the plan's estimate of about 540 inputs.
