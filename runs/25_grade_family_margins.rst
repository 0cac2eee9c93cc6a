Run 25: the grade with run 23's family margins
==============================================

Run 25 is run 23's build (release 1.1's RTL at 6.66 ns, the platform's
standard-cell Liberty) with per-family setup margins from run 23's own
routed-less-global-route differences (specification, section 15.4). Each
margin stood as setup uncertainty on the family's capture flip-flops in
place of the clock's 0.2 ns, for the setup repair at global route only,
so placement and the tree stage gave run 23's figures to the last digit::

    Groute: 96 capture pins of u_branch_metric.final_branch_difference* take 0.49 ns of setup margin
    Groute: 110 capture pins of u_branch_metric.error_* take 0.31 ns of setup margin
    Groute: 16 capture pins of u_survivor_memory.decode_*pipe* take 0.30 ns of setup margin
    Groute: 19 capture pins of u_parity_postprocessor.u_reorder_buffer.read_* take 0.27 ns of setup margin

1 Flow
------

The following table gives the flow's own figures at each stage of run 25.
Repair at global route is given on the plain constraint, after the
margins were removed, and each ECO round after its reroute.

==========================  ============  =========  ========  ========  ==============
Stage                       Parasitics    WNS ns     TNS ns    Hold ns   Slew, cap pins
==========================  ============  =========  ========  ========  ==============
placed, repaired            placement     -0.547     -2.72     -0.719    n/a
tree, repaired              placement     -0.146     -0.15     +0.049    n/a
global route                global route  -5.153     -751.22   +0.053    311, 129
repaired at global route    global route  +0.003     0.00      +0.050    0, 0
detailed route              extracted     +0.013     0.00      +0.032    0, 0
ECO round 1                 extracted     -0.781     -8.04     +0.051    0, 1
ECO round 2                 extracted     -0.021     -0.02     +0.051    0, 0
ECO round 3                 extracted     -0.609     -5.23     +0.051    0, 0
ECO round 4                 extracted     -0.245     -4.30     +0.051    0, 0
ECO round 5, final          extracted     -0.414     -8.71     +0.051    0, 0
==========================  ============  =========  ========  ========  ==============

Global routing left no overflow, and the detailed router and the antenna
rounds left no violation at routing or after any ECO round. The margins
worked on the routed database, which met at +0.013 ns (run 23: -0.214 ns)
at ``decoded_block_start``, with no margined family among its ten worst
``core_clk`` endpoints.

2 ECO stage
-----------

The ECO stage did not converge. Its first round, on a met database,
repaired two fanout violations with three buffers, buffered three drivers
and added 27 hold buffers. One fanout buffer, ``fanout4208`` (``buf_1``),
took the loads of ``step_address[7]`` towards the bank address registers.
During repair every changed net is estimated from placement
(``est::set_parasitics_src placement`` in ``read_extracted``), and the
estimate passed the new net. Routed and extracted, it failed::

    Startpoint: u_survivor_memory.step_address[7]$_DFFE_PN0P_
    Endpoint: u_survivor_memory.bank_address[18]$_DFF_P_
         2    0.015    0.065    0.185    2.634 ^ fanout1018/X (sg13g2_buf_2)
         9    0.362    2.268    1.688    4.321 ^ fanout4208/X (sg13g2_buf_1)
         5    0.033    0.615    0.865    5.186 v _24681_/Y (sg13g2_inv_1)
                                        -0.781   slack (VIOLATED)

Every later round buffered the newest stage of that chain again, met on
the estimates, and found the heavy load on the new net after its reroute.
Round 3's repair saw ``fanout4240`` drive 207 fF at 0.538 ns of slew,
and extracted after the round it drove 401 fF at 1.274 ns. The following table gives
each round's entry slack, its slack on estimates after repair, and its
``ECO: round N, ... cells held, wires of M nets removed`` line.

=====  ========  ========  ======  ========  ======================================  ===================================
Round  Entry     Repaired  Cells   Nets      New cells on the chain                  Worst endpoint after reroute
       ns        ns        held    rerouted
=====  ========  ========  ======  ========  ======================================  ===================================
1      +0.013    +0.063    25,905  33        ``fanout4208``                          ``bank_address[18]``, -0.781
2      -0.781    +0.062    25,949  1         ``detour_buffer4238``, ``fanout4239``   ``bank_address[18]``, -0.021
3      -0.021    +0.062    25,953  1         ``fanout4240``                          ``bank_address[18]``, -0.609
4      -0.609    +0.062    25,956  4         ``fanout4241``                          ``u_trace_forward.tag[28]``, -0.245
5      -0.245    +0.063    25,960  7         ``fanout4243``, ``fanout4244``          ``u_trace_forward.tag[28]``, -0.414
=====  ========  ========  ======  ========  ======================================  ===================================

Run 23's first ECO round made the same kind of buffer (``fanout4172``,
``buf_1``, 341 fF, 2.136 ns, -0.574 ns at ``bank_address[18]``), which its
second round closed, so the weakness lies in the ECO stage itself.

A trial of the ECO stage alone, on run 25's routed database with
global-route parasitics for the changed nets (``est::set_parasitics_src
global_routing``), crashed with a floating-point exception at the first
driver buffer of its first round (log ``build/eco26/eco.log``)::

    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
     4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin
    EXIT 136

The grade therefore takes no margins for release 2.0, which is run 23's
flow. The ECO's non-convergence stays an open weakness of the stage, with
the placement estimate of its own new nets as the cause.

3 Before and after
------------------

Run 23 and run 25 after their ECO stages (the flow's figures, extracted)
are compared in the following table.

==================================  =================  =================
Figure                              Run 23             Run 25
==================================  =================  =================
Repaired at global route            -0.014 ns          +0.003 ns
Routed, extracted                   -0.214 ns          +0.013 ns
ECO rounds                          2                  5, not converged
Setup slack, func, slow             +0.064 ns          -0.414 ns
Setup TNS, slow                     0.00 ns            -8.71 ns
Hold slack, func, fast              +0.051 ns          +0.051 ns
``acs_loop``, slow                  +0.319 ns          +0.286 ns
``acs_loop``, fast                  +4.077 ns          +4.063 ns
``core_clk`` register skew, slow    0.274 ns           0.286 ns
``core_clk`` mean insertion, slow   2.014 ns           1.971 ns
SRAM lead, slow                     0.439 to 0.547 ns  0.384 to 0.512 ns
Instances, fill included            99,630             99,631
==================================  =================  =================

4 Failed or not checked
-----------------------

* The ECO stage failed by 0.414 ns after five rounds. No views, sign-off
  trial, gate-level simulation or equivalence ran on run 25.
* Run 25's family differences were not measured endpoint by endpoint, so
  the margins are judged by the routed worst slack alone.
* Why the first ECO round found fanout violations on a met database was
  not traced. Run 25's cell area and placed cells were not counted.
* The trial with global-route parasitics crashed before any repair and
  gives no figure. Its log records the crash but not the setting.
