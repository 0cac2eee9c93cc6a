Runs 22 and 23: first layouts of the 150 MHz grade
==================================================

The 150 MHz grade (``core_clk`` 6.66 ns, port budgets 4.33 ns) was first
built from release 1.1's RTL with release 1.0's floorplan, fences, clock
trunk and repair, and no family margins. Run 22 timed it with the kit's
standard-cell Liberty, the flow's default, and was stopped in global
route. Run 23 is the same build timed with the flow platform's copy, which
sign-off reads, through the ECO stage, the views and a sign-off trial.

1 Liberty of the flow (run 22)
------------------------------

Run 22 placed at -0.568 ns, and the tree stage repaired it to -0.021 ns::

    place    setup WNS -0.568 ns  TNS -4.52 ns  acs_loop -0.107 ns  hold WNS -0.723 ns
    tree     setup WNS -0.745 ns  TNS -20.15 ns  acs_loop -0.209 ns  hold WNS -0.313 ns
    cts      setup WNS -0.021 ns  TNS -0.02 ns  acs_loop 0.001 ns  hold WNS 0.050 ns

While it routed, a re-timing of run 17's final database at 7.14 ns put
the flow's ``acs_loop`` figure (+0.271 ns) 0.23 ns below sign-off's
(+0.500 ns), all of it from the standard-cell Liberty. The kit's newer
copy gives every input pin a capacitance range whose upper bound lies a
median 10% above the nominal value, and the timer takes that bound on late
paths, about 7 ps on each of the loop's 31 stages (specification, section
15.2). Repair on that copy would work on paths that sign-off finds met, so
run 22 was stopped, and from run 23 on the grade's settings read the
platform's copy. Releases 1.0 and 1.1 keep the kit's copy, so that their
databases rebuild equal. The two runs are compared in the following table
(placement parasitics).

==============================  ==================  ==================
Stage                           Run 22, kit copy    Run 23, platform
==============================  ==================  ==================
Placed, WNS and ``acs_loop``    -0.568, -0.107 ns   -0.547, -0.074 ns
Tree before repair              -0.745, -0.209 ns   -0.671, -0.158 ns
Tree repaired                   -0.021, +0.001 ns   -0.146, 0.000 ns
Hold buffers of the tree stage  1,564               1,355
==============================  ==================  ==================

2 Flow (run 23)
---------------

The following table gives the flow's own figures at each stage of run 23.

==========================  ============  =========  ========  ========  ==============
Stage                       Parasitics    WNS ns     TNS ns    Hold ns   Slew, cap pins
==========================  ============  =========  ========  ========  ==============
placed, repaired            placement     -0.547     -2.72     -0.719    n/a
tree, repaired              placement     -0.146     -0.15     +0.049    n/a
global route                global route  -5.153     -751.22   +0.053    311, 129
repaired at global route    global route  -0.014     -0.01     +0.050    0, 0
detailed route              extracted     -0.214     -0.60     +0.032    0, 0
ECO round 1                 extracted     -0.574     -5.05     +0.048    0, 1
ECO round 2                 extracted     +0.064     0.00      +0.051    0, 0
sign-off trial              sign-off      +0.064     0.00      +0.051    0, 0
==========================  ============  =========  ========  ========  ==============

Global routing left no overflow, and the detailed router and the antenna
rounds no violation. Repair at 6.66 ns upsized the weak drivers of every
wire-bound family, bank control included, with no RTL change. The ECO's
first round left ``bank_address[18]`` at -0.574 ns after its reroute, and
the second round closed it.

3 Clock arrivals (run 23)
-------------------------

The following table gives run 23's ``core_clk`` arrivals at slow.

==============  ==============  ==============  ==============  ==========
Figure, ns      Tree            Routed          After ECO       Target
==============  ==============  ==============  ==============  ==========
Register skew   0.242           0.276           0.274           0.30
Mean insertion  1.995           2.014           2.014           2.2
SRAM lead       0.441 to 0.483  0.429 to 0.508  0.439 to 0.547  0.3 to 0.8
==============  ==============  ==============  ==============  ==========

The ECO took one of bank1's five trunk delay buffers out, which moved
bank1's registers 0.118 ns earlier and its SRAM lead to 0.547 ns.

4 Global route against routing (run 23)
---------------------------------------

Each family's routed slack less its global-route slack, endpoint by
endpoint at slow, is given in the following table. These differences set
the grade's family margins (specification, section 15.4).

========================================  =========  =========  =========
Family                                    Routed     Change at  Lowest
                                          worst, ns  worst, ns  change, ns
========================================  =========  =========  =========
``acs_loop`` (120 endpoints)              +0.321     +0.289     +0.251
``error_*`` to final branch difference    -0.214     -0.255     -0.494
``finalist_index`` to ``error_*``         +1.255     -0.217     -0.312
Samples to ``error_*``                    -0.094     -0.160     -0.240
Bank control to decode pipes              +0.428     -0.193     -0.298
``issue_step`` to reorder read address    +0.348     -0.249     -0.272
Best-state pick                           -0.056     -0.045     -0.045
========================================  =========  =========  =========

5 Sign-off trial (run 23)
-------------------------

Sign-off with the grade's configuration ran on run 23's layout. Its worst
setup path, at slow in function mode::

    Startpoint: u_branch_metric.error_0[31]$_DFF_PN0_
    Endpoint: u_branch_metric.final_branch_difference[134]$_DFF_PN0_
                             -0.4581    8.0171   library setup time
                                        0.0636   slack (MET)

The worst ``acs_loop`` path (``path_metric[63]`` to ``path_metric[25]``)
has +0.3195 ns at slow, and the worst hold at fast is +0.0509 ns at
``bank0_low``'s data input. The run ended::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.committed: there is no file views/2.0/cloncurry_sova.lef
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL cloncurry_sova_150 (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

``rebuilt`` failed because the grade's views were not yet committed, and
``record`` because ``runs/signoff.csv`` had no row for the grade. The
other 29 checks passed, and so did the views' own check.

6 Before and after
------------------

Release 1.1 (run 20) and the sign-off trial of run 23 are compared in the
following table.

==================================  ===============  ===============
Figure                              Release 1.1      Run 23
==================================  ===============  ===============
``core_clk`` period                 7.14 ns          6.66 ns
Setup slack, func, slow             +0.123 ns        +0.064 ns
Hold slack, func, fast              +0.058 ns        +0.051 ns
``acs_loop``, slow                  +0.500 ns        +0.319 ns
``core_clk`` register skew, slow    0.256 ns         0.274 ns
``core_clk`` mean insertion, slow   1.969 ns         2.014 ns
Port registers from the mean        0.079 ns         0.098 ns
Logic cells                         19,805           19,805
Placed cells                        25,800           25,928
Standard-cell area                  446,455 um2      449,060 um2
Power, workload run                 70.79 mW         75.72 mW
Throughput                          280.1 Mbit/s     300.3 Mbit/s
==================================  ===============  ===============

The following picture shows run 23's final layout: cells and fill in dark
blue, the six survivor SRAMs in the west column, the reorder pair south-east.

.. image:: grade_route_23.png

7 Failed or not checked
-----------------------

* Run 22 stopped in global route. Run 23's sign-off failed as above.
* The views' check held the port budgets to a 40.0 ns period (``limit
  35.47 ns (4.33 ns at 40.0 ns)``), so it did not check them at 6.66 ns.
  Its figures at slow (1.468, 0.616 and 2.989 ns) lie inside the grade's
  2.13 ns and 3.26 ns, computed by hand.
* The family differences were not taken in sign-off's own session.
* The source log in run 23's build folder lists the RTL patch's two files
  from a later source build. Those files equal release 1.1's, and the
  netlist has release 1.1's 19,805 logic cells and 3,505 flip-flops.
* DRC density and the SRAMs' insides, as in release 1.1.
