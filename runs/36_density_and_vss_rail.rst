Run 36: density of release 2.1's layout and the cause of its VSS drop
=====================================================================

Three analyses of run 35's results, with no new layout: the kit's density
deck on release 2.1's final GDS, the cause of the ``VSS`` drop that run
35's sign-off reported (4.62 mV, against 2.52 mV in release 2.0), and the
enable slack of the clock gates with delay buffers behind them. The
layout is run 35's (``runs/lp_route_35.png``), built at commit e7da466.

1 Density
---------

The kit's density rules are not part of sign-off's DRC for a block of
this size, so they were run on their own, with 4 threads (407 s)::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
      --path=build/lp/final.gds --topcell=cloncurry_sova \
      --density_only --density_thr=4 --run_dir=<folder>

The deck's report on the whole block (1,746.24 by 1,247.4 um)::

    Activ      Density % = 33.26%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 23.87%  [Min = 15.00%]
    Metal1     Density % = 26.71%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 17.33%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 20.96%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 19.71%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 13.80%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  9.36%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The markers, by rule:

==========  =======  ====================================================
Rule        Markers  Rule text (the deck's)
==========  =======  ====================================================
AFil.g      1        Minimum global Activ density, 35%
M1.j        1        Minimum global Metal1 density, 35%
M2.j-M5.j   1 each   Minimum global Metal2 to Metal5 density, 35%
TM1.c       1        Minimum global TopMetal1 density, 25%
TM2.c       1        Minimum global TopMetal2 density, 25%
M1Fil.h     5        Minimum Metal1 and filler coverage in any 800 by
                     800 um window, 25%
M2Fil.h     12       The same on Metal2
M3Fil.h     8        The same on Metal3
M4Fil.h     8        The same on Metal4
M5Fil.h     12       The same on Metal5
==========  =======  ====================================================

Every marker is a minimum density; no maximum is exceeded. The block
carries no metal or Activ fill, only filler cells in its rows, and
TopMetal2 is left to the chip. The global rules (``.j``, ``.c``,
``AFil.g``) apply to the chip, not to a block, but the block's area is
the chip's, so its densities stand as given here until the chip's fill
covers them. The windowed rules (``Fil.h``) also fail inside the block,
with 5 to 12 markers a layer; where in the block each marker lies was not
read. The chip's fill must therefore cover the
block's area on Activ and Metal1 to TopMetal2; the abstract
obstructs Metal1 to TopMetal1 over the block, so a fill step that reads
only the abstract leaves it empty. The same deck was not run on releases
1.0 to 2.0.

2 The VSS drop
--------------

Run 35's sign-off found the worst ``VSS`` drop at
``u_add_compare_select.final_compare_held[71]`` (544.7, 321.0). Every
one of the 25 worst nodes of ``VSS`` in its voltage file lies on one
Metal1 rail, at y = 321.3 um, between x = 511 and 589 um. Away from that
rail the worst ``VSS`` node reads 1.28 mV. Release 2.0's worst cell
(522.7, 321.0) and release 1.0's (418.5, 321.1) lie on the same rail.

The rail runs under bank 2's high macro (``bank2_high``, placed flipped at
x = 168.48 um, y = 323.38 um, 784.48 um wide). With the macro halo of
2.0 um the placement blockage starts at y = 321.38 um, and the rail of
0.44 um width reaches 321.52 um, so the grid generator drops every via
stack from that rail to the TopMetal1 straps between x = 168.48 and
952.96 um. Run 35's DEF gives the rail vias only at x = 23.68, 99.28 and
1006.48 um; the eleven straps between 174.88 and 930.88 um, which the
next rail down (y = 245.7 um) reaches, have none. The rail is fed from
its two ends over 907 um, and its drop (maximum per 100 um of x, mV,
from the sign-off voltage files of run 35) has the shape of such a rail:

==========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
x from um   0     100   200   300   400   500   600   700   800   900
==========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
2.1         0.75  1.75  2.66  3.73  4.49  4.62  4.55  4.36  3.73  2.34
2.0         0.54  1.65  2.07  2.26  2.48  2.52  2.46  2.16  1.81  1.39
1.0         0.37  1.27  1.77  1.90  1.90  1.85  1.72  1.58  1.41  0.97
==========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The drop grows with the current of the one row of cells between the
ends: the largest Metal1 segment currents near the two ends sum to 0.140
mA in release 2.1, 0.094 mA in release 2.0 and 0.071 mA in release 1.0.
Between x = 168.5 and 953 um that row holds, in release 2.1, six
``sg13g2_buf_8``, two ``sg13g2_buf_16`` and six scan flip-flops among
fillers, and in release 2.0 eleven ``sg13g2_buf_8``, fifteen
``sg13g2_buf_1`` and eight scan flip-flops. Which cells the placer puts
in that row decides the figure; the total power does not.

The drop is 0.385% of the 3% that the specification allows, so it was
left as it is in every release: moving the macro up by 0.14 um or more,
or narrowing its lower halo to 1.8 um, would give the rail its eleven via
stacks, but either changes the floorplan of a signed-off layout; neither
was tried. A later floorplan should keep every rail outside the macro
halos.

3 The gates' enable margin
--------------------------

At the tree stage, a gate whose enable has less than 0.8 ns of slack
(``gate_enable_margin``) keeps its branch's delay buffers ahead of it;
every other gate takes them behind, which makes its own clock early by
the chain's delay. The 0.8 ns was taken from runs 33 to 35, not derived.
To see what it left, the enable slack at each gate's ``GATE`` pin was
read by OpenROAD at slow on run 35's tree database (placement estimates)
and final database (the flow's last extraction), and joined with the
tree stage's log:

- 22 of the 79 gates kept their delay ahead of them; 46 took one to six
  delay buffers behind them, which moved their branches 0.085 to 0.682 ns
  later than their gates.
- Those 46 end with at least +0.777 ns of enable slack on the final
  database (``u_output_reliability_gate``, four buffers, 0.412 ns behind
  it). The least enable slack of all 79 gates is +0.241 ns, at bank 2's
  write gate, which has no delay buffer.

So 0.8 ns left at least 0.78 ns of enable slack behind every chain in run
35; whether a smaller margin would keep the enables met was not tried.
The ECO's trimming band (``eco_branch_band``, 0.12 ns) equals one delay
step of the tree (``trunk_delay_step``): a branch later than that after
the register mean can lose one buffer and stay at or after the mean. The
two settings are not tied to each other in the scripts.
