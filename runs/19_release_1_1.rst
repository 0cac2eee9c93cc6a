Runs 19 and 20: the release 1.1 ECO and its sign-off from a clean checkout
==========================================================================

Release 1.1 adds ERASE_FAILED (specification, section 14) as a functional
ECO on release 1.0's final database. Run 19 developed the ECO stage,
``eco/erasure.tcl``, in a build of its own, on a copy of run 17's final
database and closing parasitics. Run 20 is the clean run: a fresh clone of
the repository beside the locked limits, in an empty build folder, with 8
threads in every OpenROAD stage.

* At commit 6bc3225, ``make signoff`` rebuilt release 1.0 from synthesis
  and ended ``SIGNOFF PASS cloncurry_sova: 30 passed; not applicable:
  frozen, levels, faults, record``, with the target check, the scan shift
  simulation and the four-state simulation passing. The netlist and the
  flow's closing figures are identical to run 17's, the committed views
  equal the rebuilt ones (``rebuilt``, 5 of 5), and the record it wrote
  leaves ``runs/signoff.csv`` unchanged.
* The clone was then brought to commit 12ce667, which adds the ECO and
  changes no input of release 1.0: every 1.0 stage reported ``up to date``
  from its inputs' digests. ``make eco-signoff`` ran the patched sources'
  synthesis, the ECO stage (9.4 min), its GDS, views (2.0 min) and their
  check (1.7 min), the project's own checks and the full sign-off of the
  ECO's configuration, which ended::

      SIGNOFF PASS cloncurry_sova_erasure: 31 passed; not applicable: levels, faults, record

The ECO stage of run 20 wrote the same netlist as run 19 (equal checksums)
and the same closing figures.

Change
------

The stage adds 14 scan flip-flops, named as synthesis of the patched RTL
names them, and 51 gates built from flip-flop outputs and buffered ports.
Three hold buffers and three antenna diodes follow from repair. Sign-off's
frozen check counts the change as listed in the following table; it does
not count fill or antenna diodes.

==================  ======  =====  ==================================================
Figure              Run 20  Goal   Content
==================  ======  =====  ==================================================
``cells_added``     68      100    14 flip-flops, 51 gates, 3 hold buffers
``cells_removed``   0       0      148 fill cells made way and were not counted
``cells_resized``   0
``cells_moved``     0       0
``nets_rerouted``   174     300    147 routed by the stage, the rest moved by the
                                   router beside them
==================  ======  =====  ==================================================

The frozen check passed on all seven items: ports, pins, pin order,
outline and placement unchanged, and the clock tree changed only by the 14
flip-flops that ``frozen.except`` lists. The new core flip-flops went on
the nearest leaves with room under the fanout limit of 8, so no clock
buffer was added. The output copy and its counter spread over four leaves
of the north-east region, two on each, and the fullest of them now drives
8 sinks.

The register ring's logic sits in the north-east beside the ring node, the
ten reliability gates beside their port registers at the east edge, and
``block_erase`` with its multiplexer beside ``stage_start``. The
following picture shows the macros and supply straps with a square round
every added cell.

.. image:: eco_cells.png

The scan chains before and after the ECO are listed in the following
table. The ten north-east core flip-flops follow ``shadow_max_flips[0]``,
``block_erase`` follows ``stage_start`` and the three ring flip-flops follow
``frame_write_data[1]``. The scan shift simulation plans equal chains, so
every boundary between the seven core chains moved by one or two
flip-flops.

=========  ============  ==========  ==========
Chains     Clock         Before      After
=========  ============  ==========  ==========
0 to 5     ``core_clk``  492 each    494 each
6          ``core_clk``  491         490
7          ``ring_clk``  38          41
=========  ============  ==========  ==========

The moved boundaries changed the load of some functional outputs. A first
trial hung a 1,500 um scan-out wire on a functional net and lost 0.494 ns
of setup; the chain end now moves at the first buffer after the last
flip-flop. Another net lost load and left both reorder SRAMs'
``A_DIN[19]`` 0.103 ns short of the 0.05 ns hold margin, which the three
hold buffers restored.

Before and after
----------------

The main figures of release 1.0 (run 17, equal in run 20) and of the ECO
(run 20) are compared in the following table. Slack, skew, insertion,
power and drop are sign-off's, the ``acs_loop`` figures and SRAM leads the
flow's extraction.

=====================================  ===============  ===============
Figure                                 Release 1.0      Release 1.1
=====================================  ===============  ===============
Setup slack, func, slow                +0.107 ns        +0.123 ns
Setup slack, func, fast                +1.884 ns        +1.882 ns
Hold slack, func, slow                 +0.145 ns        +0.145 ns
Hold slack, func, fast                 +0.058 ns        +0.058 ns
Setup slack, shift, slow               +4.884 ns        +4.654 ns
``acs_loop``, slow (flow)              +0.271 ns        +0.270 ns
``acs_loop``, fast (flow)              +4.307 ns        +4.307 ns
``core_clk`` register skew, slow       0.273 ns         0.256 ns
``core_clk`` mean insertion, slow      1.965 ns         1.969 ns
SRAM lead, slow (flow)                 0.407 to 0.558   0.411 to 0.562
Port registers from the mean           0.085 ns         0.079 ns
Clock-pin slew, typical                63.9 ps          64.0 ps
Power, workload run                    70.70 mW         70.79 mW
Static drop ``VDD``                    0.120%, 1.44 mV  0.122%, 1.47 mV
Static drop ``VSS``                    0.158%, 1.90 mV  0.158%, 1.90 mV
Placed cells                           25,729           25,800
Registers                              3,491            3,505
Standard-cell area                     444,974 um2      446,455 um2
Wire length                            1,791,129 um     1,798,123 um
=====================================  ===============  ===============

Release 1.0's drop assumes every TopMetal1 strap held at the supply along
its whole length. Release 1.1's comes from ``power.sources`` at the TopVia2
crossings of the chip's TopMetal2 straps (integration notes, section 10.4):
368 points on ``VDD`` and 395 on ``VSS``. The drop lies almost all in the
Metal1 rails and their via stacks, so the feed points add 0.03 mV on
``VDD``. Setup in function mode is 0.016 ns better and the skew 0.017 ns
smaller than in release 1.0. The ECO changed the loads of the scan chain
ends and reads the whole block from a new extraction, and the cause of
the two gains was not traced further.

The worst setup path at slow through the changed logic runs from the
output copy to a reliability port register, across the block from the
register ring to the east edge::

    Startpoint: u_register_ring.erase_failed$_DFFE_PN0P_
    Endpoint: u_parity_postprocessor.decoded_reliability_0[1]$_DFFE_PN0P_
         0.000    1.986   clock network delay (propagated)
    0.839  0.907    2.893 ^ u_register_ring.erase_failed$_DFFE_PN0P_/Q
    0.628  0.858    3.752 ^ erasure_stage/X (sg13g2_mux2_1)
    0.565  0.714    4.466 v erasure_keep_0/Y (sg13g2_nand3_1)
    0.051  0.292    4.758 v erasure_reliability_0_1/X (sg13g2_and2_1)
                    3.774   slack (MET)

The output copy's wire is about 1 mm long with a slew of 0.84 ns at slow,
inside the limits. The worst hold on a changed endpoint is +0.070 ns at
fast.

Project checks
--------------

The project's own checks on the ECO gave::

    PASS skew         core_clk register skew 0.256 ns at slow, target 0.75
    PASS insertion    core_clk mean insertion 1.968 ns at slow, target 2.6
    PASS sram_lead    SRAM clocks 0.411 to 0.562 ns ahead of the register mean, target 0.3 to 0.8
    PASS acs_slow     acs_loop worst setup slack 0.270 ns at the slow corner
    PASS acs_fast     acs_loop worst setup slack 4.307 ns at the fast corner
    SCAN SHIFT PASS
    FOUR STATE PASS
    FOUR STATE FAULTS PASS
    check_views: every view agrees with the database and the flat timing

The outline, utilization and pin checks read release 1.0's floorplan
figures, which the ECO keeps. Sign-off's bench ran the twelve patched runs
on the RTL and, in gatesim, on the ECO's netlist (24 of 24). Coverage is
99.75% of lines and 99.38% of branches, mutants 29 of 30 (20 of 20
control), with release 1.0's survivor.

Not checked
-----------

* DRC density and the kit's extra rules, and the SRAMs' insides, as in
  release 1.0.
* The chip's TopMetal2 and TopVia2 themselves: sign-off holds each feed
  point ideal, and the TopVia2 array's resistance (about 0.37 ohm a
  crossing, 0.2 mV at the busiest) is an estimate from the current files.
* Equivalence and the RTL comparison in function mode only, without the
  scan outputs.
* Glitch power.
