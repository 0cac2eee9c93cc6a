Run 04: global route, antennas, fill and detailed route
=======================================================

``flow/groute.tcl`` routes the clock-tree database globally with the layer
adjustments of the placement run (0.65, 0.5 and 0.15 on Metal2, Metal3 and
above) and signals on Metal2 to Metal5. Setup and hold are repaired on
global-route parasitics, the new cells are legalised with the fences still in
place, and the routes of the touched nets are redone incrementally. Antenna
repair and plain fill (``sg13g2_fill_8`` to ``_1``, no decap) follow, and the
database is saved. ``flow/route.tcl`` routes it in detail on 8 threads, runs
a second antenna round if ``check_antennas`` still finds a net, and writes
``final.odb``, ``final.def`` and ``final.v``. ``flow/gds.py`` streams the DEF
with the kit's cell and SRAM layouts.

Global route
------------

The global route after the tree has no overflow::

    Total          1004016        254453           25.34%             0 /  0 /  0
    groute   setup WNS -2.639 ns  TNS -130.37 ns  acs_loop -0.792 ns  hold WNS -0.237 ns
    [INFO RSZ-0038] Inserted 61 buffers in 56 nets.
    [INFO RSZ-0032] Inserted 555 hold buffers.
    groute_repaired setup WNS 0.010 ns  TNS 0.00 ns  acs_loop 0.025 ns  hold WNS -0.037 ns

The worst path before repair ran from the postprocessor's ``issue_step``
registers into the reorder channel's ``read_address`` registers, down the
corridor beside the column. The hold miss of -0.037 ns that is left comes
from legalising the repair cells and rerouting them.

Antennas
--------

Antenna repair stopped twice before it worked::

    [INFO DPL-0034] Detailed placement failed on the following 3 instances:
    [INFO DPL-0035]  ANTENNA_58
    [ERROR DPL-0036] Detailed placement failed.

The repair legalises its diodes itself, and three of them belonged beside
SRAM pins inside a channel fence. Making the fences inclusive for the repair
changed nothing, and the diodes it had placed were then FIRM, which stopped
the flow's own legalisation (``ODB-0359``). The channel fences are now
removed before antenna repair: the channels are full by then, and only
diodes and fill come after. The repair then converged::

    [INFO GRT-0012] Found 95 antenna violations.
    [INFO GRT-0302] Inserted 67 jumpers for 50 nets.
    [INFO GRT-0015] Inserted 82 diodes.
    [INFO GRT-0015] Inserted 6 diodes.
    [INFO GRT-0012] Found 0 antenna violations.
    [INFO DPL-0001] Placed 74286 filler instances.

The first detailed-route attempt stopped at once on ``DRT-0509``
(``-bottom_routing_layer is deprecated``); the layers now come from
``set_routing_layers`` alone. Global and detailed routing were split into two
stages at that point, so that a detailed-route change restarts from the saved
global route.

Detailed route
--------------

The router's marker count fell to zero in 8 iterations (8519, 1671, 1337,
17, 3, 1, 1, 0). ``check_antennas`` then found 7 nets over the rule; the
second round added 12 diodes and routed again (168, 25, 14, 0 markers). The
stage took 16.9 min on 8 threads::

    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1836991 um.
    Route: 0 nets break the antenna rules
    route    setup WNS 0.041 ns  TNS 0.00 ns  acs_loop 0.241 ns  hold WNS 0.016 ns

Wire by layer: Metal2 396 mm, Metal3 655 mm, Metal4 339 mm, Metal5 447 mm;
nothing on Metal1, TopMetal1 or TopMetal2. About 193,000 vias.

The flow's figures at the end (placement parasitics, both corners loaded)
are given in the table below.

=====================  ===========  ===========
Figure                 Slow         Fast
=====================  ===========  ===========
Setup WNS              0.041 ns     n/a
Hold WNS               0.075 ns     0.016 ns
acs_loop slack         0.241 ns     4.089 ns
Register mean / skew   2.163/0.617  1.130/0.411
SRAM lead              0.37-0.58    0.16-0.28
=====================  ===========  ===========

``scripts/check_targets.py`` passes on this run, and each of its nine
targets fails on its planted fault. ``route_final.png`` shows the routed
block with fill; the corridor beside the column is the only area without
cells.

The GDS (``flow/gds.py``) holds 329 cells and 14 via cells, every placed
cell with its layout.

Not done here: the SRAM pins' own antenna exposure. The SRAM LEFs carry no
antenna values, and no ``sg13g2_antennanp`` has been put beside the macro
inputs yet, so check_antennas cannot see those nets.
