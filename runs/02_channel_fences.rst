Run 02: bank channel fences and unit sides
==========================================

Global routing of the placed block overflowed over the bank column. The SRAMs
block Metal1 to Metal4, Metal5 runs across and TopMetal1 carries power, so no
net can cross the column upright. The placer does not see this: its wire
length is a bounding box, which is the same whether a net leaves a channel
east or west, so it put bank-select gates and survivor registers in the
channels and split units across the column.

Changes
-------

The changes were judged at global route, one at a time, on the same netlist.

1. Each channel, and the reorder channel, is an exclusive fence
   (``flow/fences.tcl``). It holds only its pair's write, address and enable
   registers, their inverters, the read-capture registers, their clock gates
   and the logic that feeds them alone. Tie cells, repair, hold and clock
   buffers made later join the channel whose cells they serve. Any other cell
   found over a pair is moved out to the nearest open side before
   legalisation.
2. The decode-word and pre-roll selects (755 cells, found by tracing back from
   ``decode_word`` and ``preroll_word``) start in a fence east of bank 1's
   mouth.
3. The 60 um corridor between the column and the reorder pair is the only way
   up from the south-west into the east band. It takes no cells
   (``corridor_margin``). The column now stands 60 um from the reorder pair
   instead of 20 um, which narrows the west band to 158 um.
4. Global placement no longer starts with its quadratic step, which ignores
   the column. Every cell starts on its unit's side (branch metrics, ACS, early
   decisions and the survivor writer west of and under the column, the rest
   east of it). Registers are sorted by name and logic cells take the side of
   most of their neighbours.

Results
-------

The table gives the global route on each placement, with the same layer
adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above). Slack is from
global-route parasitics at the slow corner, before the clock tree. The
baseline's router took 9 min 51 s of its 50 extra iterations and still ended
with 1,389 overflowing cells (7 horizontal and 3 vertical at most in one).

=====================================  ==========  ===========  ==========
Placement                              Overflow    Wire (m)     WNS (ns)
=====================================  ==========  ===========  ==========
Baseline (no fences)                   1,389       2.38         -7.95
Channel fences, 20 um corridor         138         2.19         n/a
With reorder fence and 60 um gap       189         2.44         n/a
Corridor kept free of cells            48          2.51         -18.0
Unit sides, no quadratic step          0           2.16         -2.44
=====================================  ==========  ===========  ==========

With the corridor free, 300 nets had run upright through it, 81 of them
between cells of the south-west region alone. The -18 ns path then ran from
ACS metric copies in the west to early-decision logic placed in the east band,
with wires of 0.6 to 0.75 pF. Sorting cells by side removed both.

Final congestion report of the last run::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          118594         46680           39.36%             0 /  0 /  0
    Metal3          219458         84530           38.52%             0 /  0 /  0
    Metal4          291790         43628           14.95%             0 /  0 /  0
    Metal5          374174         56156           15.01%             0 /  0 /  0
    Total          1004016        230994           23.01%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2156558 um

After legalisation the placed slack is -0.296 ns (TNS -5.27 ns, acs_loop
-0.026 ns) against -0.070 ns before; the clock-tree stage repairs it.

The picture (``place_fenced.png``) shows the three sparse bank channels, the
select cells east of bank 1, and the full west band and south-west region;
``place_baseline.png`` is the placement before.

Not checked here: detailed routing of the channels (see the route record).
