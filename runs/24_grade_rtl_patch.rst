Run 24: the grade with an RTL patch and run 17's margins
========================================================

Run 24 is run 23's build (release 1.1's RTL at 6.66 ns, the platform's
standard-cell Liberty) with two changes. An RTL patch, applied after the
erasure patch, shortened the add-compare-select loop and the survivor
memory's bank control, and global-route repair took run 17's per-family
setup margins. The patch was committed as ``grade/speed.patch`` in
c8a0b90 and removed again in 0967324, so the current tree does not hold
it. It was not adopted, and the grade is built from release 1.1's RTL
(specification, section 15.3).

1 Change
--------

In the add-compare-select, each compare is one carry-save row followed by
a single adder, and the seven three-candidate states select their metric
with one-hot picks instead of two levels of multiplexers. In the survivor
memory, per-bank role flags (written, copy, decode) replace the decoded
``write_bank`` counter, and the step-address compares are registered one
cycle ahead. The step counter and the roles are enabled by ``in_valid``
alone, so the new survivor memory matches release 1.1's only from reset
and under the asserted rule that the word bus never pauses once started.
Run 24's synthesis counts 19,820 logic cells, 1,612 buffers and 3,515
flip-flops (run 23: 19,805, 1,671 and 3,505). In the patch's synthesis
trial without wires, the loop's worst path fell from 3.97 to 3.42 ns and
``decode_first_pipe`` from 1.54 to 0.50 ns.

Global-route repair held the three families at run 17's margins::

    Groute: 16 capture pins of u_survivor_memory.decode_*pipe* take 0.82 ns of setup margin
    Groute: 110 capture pins of u_branch_metric.error_* take 0.41 ns of setup margin
    Groute: 19 capture pins of u_parity_postprocessor.u_reorder_buffer.read_* take 0.18 ns of setup margin

2 Flow
------

The following table gives the flow's own figures at each stage of run 24.
Repair at global route is given on the plain constraint, after the
margins were removed.

==========================  ============  =========  ========  ========  ==============
Stage                       Parasitics    WNS ns     TNS ns    Hold ns   Slew, cap pins
==========================  ============  =========  ========  ========  ==============
placed, repaired            placement     -0.234     -3.23     -0.719    n/a
tree, repaired              placement     -0.452     -0.90     +0.049    n/a
global route                global route  -6.076     -410.54   +0.054    290, 120
repaired at global route    global route  -0.088     -0.13     +0.052    0, 0
detailed route              extracted     -0.103     -0.56     +0.012    0, 0
ECO round 1                 extracted     +0.067     0.00      +0.050    0, 0
==========================  ============  =========  ========  ========  ==============

Global routing left no overflow, the detailed router and the antenna
rounds no violation, and the ECO needed no second round::

    place    setup WNS -0.234 ns  TNS -3.23 ns  acs_loop -0.087 ns  hold WNS -0.719 ns
    route    setup WNS -0.103 ns  TNS -0.56 ns  acs_loop 0.174 ns  hold WNS 0.012 ns
    eco      setup WNS 0.067 ns  TNS 0.00 ns  acs_loop 0.181 ns  hold WNS 0.050 ns

The patch gained 0.31 ns at placement (run 23: -0.547 ns), but the loop
ended at +0.181 ns against run 23's +0.319 ns, below the +0.23 ns that the
loop must keep with sign-off's Liberty (specification, section 15.3).

3 Clock arrivals
----------------

The following table gives run 24's ``core_clk`` arrivals at slow.

==============  ==============  ==============  ==============  ==========
Figure, ns      Tree            Routed          After ECO       Target
==============  ==============  ==============  ==============  ==========
Register skew   0.311           0.365           0.375           0.30
Mean insertion  2.025           2.032           2.046           2.2
SRAM lead       0.474 to 0.512  0.438 to 0.492  0.467 to 0.512  0.3 to 0.8
==============  ==============  ==============  ==============  ==========

The skew is over the grade's target from the tree stage on. Run 24's
placement moved registers between regions (east 811 and west 320, against
784 and 214 in run 23), and after the ECO the east region spreads
0.367 ns, from 1.789 to 2.156 ns. The cause was not traced further.

4 Global route against routing
------------------------------

Each family's routed slack less its global-route slack, endpoint by
endpoint at slow, is given in the following table for the families that
moved most, with run 23's change at the worst endpoint beside it.

========================================  ===========  ==========  =============  ==========
Family                                    Routed       Change at   Most negative  Run 23
                                          worst, ns    worst, ns   change, ns     change, ns
========================================  ===========  ==========  =============  ==========
ACS decisions to exchange differences     -0.103       -0.138      -0.287         +0.022
``acs_loop`` (120 endpoints)              +0.174       +0.133      +0.102         +0.289
``error_*`` to final branch difference    +0.131       +0.122      +0.016         -0.255
``finalist_index`` to ``error_*``         +0.674       +0.070      -0.008         -0.217
Samples to ``error_*``                    +0.411       +0.006      -0.011         -0.160
``issue_step`` to reorder read address    +0.426       +0.162      +0.140         -0.249
Bank roles to ``decode_bank_pipe``        +3.552       -0.230      -0.230         -0.298
========================================  ===========  ==========  =============  ==========

The margined families finished at or above their global-route slack,
because repair rebuilt those paths at global route. The bank roles no
longer reach ``decode_first_pipe`` or ``decode_pipe``, so the 0.82 ns margin
had nothing near critical to act on. The ACS decision family, which had
no margin, lost 0.29 ns and became the worst of the run. Its worst path at
the route stage has its launch clock 0.215 ns after its capture clock,
and one ``nand3_1`` stage of 1.17 ns::

    Startpoint: u_add_compare_select.intermediate_decision_held[0]$_DFF_P_
    Endpoint: u_add_compare_select.exchange_difference_final[1]$_SDFF_PN1_
                                2.210    2.210   clock network delay (propagated)
         8    0.164    0.434    0.511    4.634 v fanout853/X (sg13g2_buf_2)
         1    0.096    1.333    1.174    7.266 v _33147_/Y (sg13g2_nand3_1)
                                1.995    8.655   clock network delay (propagated)
                                        -0.103   slack (VIOLATED)

The ECO upsized that 164 fF ``buf_2`` to ``buf_4`` and left the family at
+0.067 ns, logic-bound, with eight of the run's ten worst endpoints.

5 Before and after
------------------

Release 1.1 (run 20, sign-off at 7.14 ns), run 23 (sign-off trial at
6.66 ns) and run 24 (the flow after its ECO, extracted) are compared in
the following table.

==================================  ==============  ==============  ==============
Figure                              Release 1.1     Run 23          Run 24
==================================  ==============  ==============  ==============
Setup slack, func, slow             +0.123 ns       +0.064 ns       +0.067 ns
Hold slack, func, fast              +0.058 ns       +0.051 ns       +0.050 ns
``acs_loop``, slow                  +0.500 ns       +0.319 ns       +0.181 ns
``acs_loop``, fast                  +4.439 ns       +4.077 ns       +4.021 ns
``core_clk`` register skew, slow    0.256 ns        0.274 ns        0.375 ns
``core_clk`` mean insertion, slow   1.969 ns        2.014 ns        2.046 ns
Logic cells                         19,805          19,805          19,820
Placed cells                        25,800          25,928          25,848
Standard-cell area                  446,455 um2     449,060 um2     447,253 um2
Wire length                         1,798,123 um    1,866,201 um    1,797,801 um
==================================  ==============  ==============  ==============

Run 24's placed cells and area were counted from its final DEF with the
cells' LEF sizes, fill left out. The same count on run 23 gives sign-off's
25,928 cells and 449,060 um2. The patch gave 0.003 ns of setup at the
layout, cost 0.14 ns of the loop and put the skew over its target, so it
was not adopted.

6 Failed or not checked
-----------------------

* The register skew (0.375 ns) misses the grade's 0.30 ns target.
* No sign-off trial, views or views' check ran on run 24, and neither
  gate-level simulation nor equivalence ran on its netlist.
* The ECO's drop on ``finalist_index`` to ``error_0`` (+0.674 ns routed,
  +0.105 ns after the ECO) and the ACS decision family's loss were not
  traced beyond the stages named above.
* The margined families' changes show paths rebuilt at global route,
  not the estimate's error on an unchanged path, which run 23 shows.
