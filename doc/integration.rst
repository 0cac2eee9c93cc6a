.. ----------------------------------------------------------------------------
.. integration.rst
.. Hand-off views and integration of the block
.. ----------------------------------------------------------------------------

================================
Cloncurry-SOVA integration notes
================================

1 Design
========

Cloncurry-SOVA is the soft-output Viterbi detector and parity postprocessor
of the read channel, hardened as one flat block on IHP SG13G2 with eight
SRAM macros inside. It runs on ``core_clk`` at 140 MHz and on ``ring_clk``
at 25 MHz (releases 2.0 to 3.0: ``core_clk`` at 150 MHz), two asynchronous
clocks, and has one supply pair, ``VDD`` and ``VSS``, on TopMetal1 straps.
The chip places it as a hard macro, feeds the straps from TopMetal2,
balances the clocks to it and times it from the models below. Its ports,
registers and reset behaviour are specified in the Cloncurry-SOVA
interface datasheet, and its function and budgets in the Cloncurry-SOVA
block specification.

Each figure in these notes names the run that gave it. The figures of the
views are those of run 17, the release run, which built the block with
``make signoff`` at commit fd30d38 (section 2.6). The block is signed off
by run 17, whose sign-off ended SIGNOFF PASS (section 9).

Release 1.1 adds the erasure of failed blocks as an ECO on release 1.0's
layout, and release 2.0 is release 1.1's function laid out anew at
150 MHz in the same outline. Release 2.1 is the same grade laid out again
within release 1.1's workload power, and release 3.0 is release 2.1 laid
out again in a compact outline for a second drive chip. Sections 1 to 9
describe release 1.0, section 10 gives what release 1.1 changes for the
chip, section 11 what release 2.0 changes, section 12 what release 2.1
changes, and section 13 what release 3.0 changes.

2 Hand-off views
================

2.1 Files
---------

``make views`` writes the hand-off views to ``build/flow/views/``. They are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - File
     - Content
     - Written by
   * - ``cloncurry_sova.gds``
     - Layout with the kit's cell and SRAM layouts, as sign-off's DRC and
       LVS read it
     - ``flow/gds.py`` (gds stage)
   * - ``cloncurry_sova.lef``
     - Abstract: outline, pins, obstructions
     - ``flow/views.tcl``
   * - ``cloncurry_sova.v``
     - Sign-off netlist, fill cells left out
     - ``flow/views.tcl``
   * - ``cloncurry_sova_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` connected, for the chip's
       LVS
     - ``flow/views.tcl``
   * - ``cloncurry_sova_{slow,typ,fast}.spef``
     - Extracted parasitics of each corner
     - ``flow/extract.tcl`` (eco stage)
   * - ``cloncurry_sova_{func,shift}_{slow,typ,fast}.lib``
     - Timing model of each mode at each corner
     - ``flow/views.tcl``
   * - ``cloncurry_sova_{func,shift}.sdc``
     - Constraints of each mode as applied
     - ``flow/views.tcl``
   * - ``check_views_flat.json``
     - Flat timing figures of the views' own check
     - ``scripts/check_views.py``

The abstract and the slow and fast timing models of run 17 are committed
in ``views/``, each with a header that names its generator. The sign-off
configuration lists them under ``[[rebuilt]]``, so that sign-off compares
them with the ones that ``make views`` rebuilds: the abstract word for
word, the models within 1% or 0.5 ps. Run 17 itself ran before they were
committed, so its sign-off compared none (its ``rebuilt`` check reported
N/A), and the committed files are byte for byte those that it built. The
release check (run 18, ``signoff run --release`` at the release commit
e0badfd) compared all five and passed. GDS,
netlists, parasitics and constraints are built, never committed.

2.2 Building
------------

``make views`` runs every stage up to the GDS and then the views stage, in
which every OpenROAD session reads ``build/flow/final.odb``:

* the abstract, in one session
* both netlists, in one session
* the constraints of each mode, at the slow corner
* a timing model for each mode and corner, each in a session of its own,
  because with several corners loaded a model takes the slow corner's
  clock-to-output into every corner

The parasitics are copied from the eco stage's closing extraction of the
same database, and the GDS from the gds stage. The views' check
(section 2.5) follows as a stage of its own. Both stages run again only
when the content of their inputs changes. ``make test-views-check`` plants
faults in copies of the views and requires the check to fail on each.

2.3 Parasitics
--------------

``flow/extract.tcl`` writes the SPEF from ``final.odb`` in an OpenROAD
session of its own. OpenRCX extracts with the kit's rules
(``IHP_rcx_patterns.rules``), which are nominal only. The typical file is
the extraction as written, and the slow and fast files scale every
capacitance by 1.12 and 0.88 (``*C_UNIT``), with the wire resistance as
extracted. Via resistances are those of the technology LEF: 20 Ohm for
Via1 to Via4, 4.0 Ohm for TopVia1 and 2.2 Ohm for TopVia2.

Sign-off extracts afresh from the same database with the same rules and
scales, and with the via resistances of the flow platform's technology
LEF, which are the same values, so the files are expected to carry the
same parasitics. They differ in the header's date line. Sign-off also changes
the hierarchy divider to ``|`` where a name holds a slash, and no name of
this block does. The two files were not compared one against the other.

2.4 Timing models
-----------------

Each model is written by OpenSTA's ``write_timing_model`` from the routed
database with the corner's parasitics, propagated clocks and the mode's
SDC. It holds the following:

* setup and hold at every input against its clock pin, for each edge of
  the data
* the latest clock-to-output at every output, as a table over the whole
  load of the output net, the block's own wire to the pin included
* the capacitance of every pin, with the wire and cell pins behind it
* the insertion delay of each clock pin, as ``min_clock_tree_path`` and
  ``max_clock_tree_path``, the earliest and the latest clock sink (clock
  gates and SRAM clock pins included)
* ``VDD`` and ``VSS`` as supply pins at the corner's voltage

Every figure counts from a sharp edge at the input pin. The models leave
the following to the chip, which applies its own:

* on-chip-variation derates (the block is signed off with 5%, early and
  late, on cells and nets)
* clock uncertainty
* the drivers, loads and port budgets of the SDC
* the earliest clock-to-output, which section 5.3 gives from the flat
  block
* ``scan_en`` and ``test_mode``, held by case analysis in both modes, so
  that they have no arc (section 7 gives the timing of ``scan_en``)

``core_rst_n`` and ``ring_rst_n`` carry the setup arcs of their bounded
paths into the reset synchronizers of both domains. The ``func`` models
time function and the ``shift`` models time scan shift.

2.5 Check of the views
----------------------

``scripts/check_views.py`` runs at the end of ``make views``. It fails on
any miss and on anything it cannot read or parse, and checks the
following:

* the abstract against ``final.odb``: die size, pin names, directions,
  uses, layers, shapes and edges (each group on the edge that the
  specification gives it), supply pins on TopMetal1 alone, obstructions
  that with the pins cover the die on Metal1 to Metal5 and TopMetal1, no
  obstruction over a strap, and nothing on TopMetal2
* the pins' antenna areas where the release gives them (section 11.2),
  summed again from the cells' LEF and the routed DEF, and none where it
  does not
* every model: read by the check and by OpenSTA, the library name, the
  nominal voltage and temperature of its corner, the database's pins and
  directions, and the supply pins
* each port group's setup, hold and clock-to-output in each model against
  the flat block's own timing at the same corner, within 10 ps
* the sample, early-decision and decoded budgets met by the model's
  figures at every corner of the ``func`` mode

The flat timing runs one OpenROAD session for each mode and corner on
``final.odb`` with the corner's SPEF. The port delays of the SDC are
replaced by zero delays on each port's clock, and the derates and
uncertainty are taken out, so that the flat figures count as the model's
do. A clock-to-output is read from the model's table at the pin's own
capacitance plus the SDC's 20 fF. The 10 ps tolerance covers that reading
and the model's rounding. A budget counts the model's setup or
clock-to-output from the flat block's mean register arrival and must leave
the uncertainty of 0.2 ns: at most 2.30 ns for the samples and early
decisions, and 3.74 ns for the decoded output. Clocks, resets,
``scan_en`` and ``test_mode`` are not compared, and the check says so in
its report.

``make test-views-check`` plants four faults in copies of the views:
``sample_sync`` moved from Metal3 to Metal2 in the abstract, a wrong gate
area of 9.9 um2 on ``sample_sync`` in the abstract, its setup value raised
to 1.5 ns in the ``func`` slow model, and the slow model put in the place
of the fast one. Each must fail the check with its own message.

2.6 Release run
---------------

The figures of sections 3 to 8 that come from the views are those of
run 17, the release run. It ran ``make signoff`` at commit fd30d38 with
8 threads in every OpenROAD stage, and every stage ran from synthesis.
Its stages took the times given in the following table, from the run's
log.

==================================  ==============
Stage                               Time
==================================  ==============
synth                               0.3 min
floorplan                           0.1 min
place                               0.6 min
cts                                 3.8 min
groute                              2.4 min
route                               11.0 min
eco                                 6.3 min
gds                                 0.1 min
views                               1.7 min
views-check                         1.3 min
scan shift simulation               0.5 min
four-state simulation               under 0.1 min
sign-off (``signoff run``)          about 17 min
==================================  ==============

The eco stage ended with setup +0.018 ns and hold +0.051 ns on the flow's
extracted parasitics, with no slew, capacitance or antenna violation.
``scripts/check_targets.py`` passed every target, with a register skew of
0.272 ns and a mean insertion delay of 1.964 ns at slow. The scan shift
simulation flushed every chain, and the four-state simulation found no
unknown control output. Sign-off ended
``SIGNOFF PASS cloncurry_sova: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` (section 9).

The views' check passed all of its 122 items, and the largest difference
between a model and the flat block was 1 ps (a clock-to-output).
``make test-views-check`` is not part of ``make signoff`` and did not run
in run 17. Its three faults were planted afterwards in copies of run 17's
views and checked by ``scripts/check_views.py`` against the run's own
flat figures, and each failed the check with its own message
(``FAIL lef-layers`` on ``sample_sync``, ``FAIL timing`` on the ``func``
slow sample setup, and 13 ``FAIL timing`` items at ``func`` fast).

3 Outline and pins
==================

3.1 Outline
-----------

The die is 1,746.24 x 1,247.40 um with its origin at the lower-left
corner, and the core is inset by 10.08 um at the sides and 11.34 um at the
bottom and top. The abstract's class is ``BLOCK``. The block was
implemented and checked at R0. The chip may place it at R0 or MX, since
mirrored about the horizontal axis every SRAM stays at R0 or MX, the
orientations of the floorplan. Other orientations are not supported.

Metal1 to Metal5 and TopMetal1 are obstructed over the whole die, except
for the supply straps on TopMetal1, so nothing inside the block is
routable to the chip. TopMetal2 is free over the whole block.

3.2 Pin map
-----------

Every signal pin is a rectangle 0.20 um wide and 0.72 um deep, flush with
its edge. The pins are placed as the following table shows. Positions are
the pin centres along the edge, in um from the die's lower-left corner,
and each group lists its pins in the order of rising position.

.. list-table::
   :header-rows: 1
   :widths: 16 40 8 9 16 11

   * - Group
     - Pins, in order
     - Edge
     - Layer
     - Position
     - Pitch
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n``
     - west
     - Metal3
     - y 619.08 to 621.18
     - 2.10
   * - Samples
     - ``sample_0[7]`` to ``sample_0[0]``, ``sample_1[7]`` to
       ``sample_1[0]``, ``sample_sync``
     - west
     - Metal3
     - y 623.28 to 656.88
     - 2.10
   * - Early decisions
     - ``early_bits[1]``, ``early_bits[0]``, ``early_valid``
     - west
     - Metal3
     - y 658.98 to 663.18
     - 2.10
   * - Decoded output
     - ``decoded_valid``, ``decoded_bits``, ``decoded_reliability_0``,
       ``decoded_reliability_1``, ``decoded_block_start``,
       ``decoded_block_corrected``, ``decoded_block_failed``, each bus
       from its highest bit
     - east
     - Metal3
     - y 159.18 to 190.68
     - 2.10
   * - Register ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[7]`` to ``[0]``, ``ring_out_valid``,
       ``ring_out_data[7]`` to ``[0]``
     - north
     - Metal2
     - x 1,127.52 to 1,173.12
     - 2.40
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``
     - south
     - Metal2
     - x 203.52 to 244.32
     - 2.40

The outline, pin shapes and supply straps given in this section and in
section 4.1 are those of run 17's abstract. The pin capacitances of
run 17's ``func`` models are given in the following table, as the range
over each group's pins.

======================  ==================  ==================
Pins                    Slow                Fast
======================  ==================  ==================
``core_clk``            24.4 fF             25.6 fF
``ring_clk``            42.1 fF             46.1 fF
``test_mode``           379.6 fF            304.0 fF
``scan_en``             14.1 fF             12.1 fF
Resets                  4.4 to 5.8 fF       4.3 to 5.4 fF
Samples                 5.8 to 10.7 fF      5.4 to 9.2 fF
Ring and scan inputs    3.7 to 6.5 fF       3.7 to 6.0 fF
Outputs                 1.0 to 4.8 fF       0.8 to 3.8 fF
======================  ==================  ==================

4 Power
=======

4.1 Supply pins
---------------

The block's supply pins are its TopMetal1 straps, 3.6 um wide, which run
north to south over the core. ``VDD`` and ``VSS`` alternate every 37.8 um.
The straps are listed in the following table, with positions in um from
the die's lower-left corner.

=============  ======  ===============  ==========  =========================
Net            Straps  First centre x   Pitch       Extent in y
=============  ======  ===============  ==========  =========================
``VDD``        23      61.48            75.6        11.12 to 1,236.28
``VSS``        23      23.68            75.6        10.71 to 1,236.69
``VSS``        2       1,731.98                     10.71 to 155.61 and
                                                    214.83 to 359.73
=============  ======  ===============  ==========  =========================

Each full ``VSS`` strap starts at 10.71 or 11.12 um and ends at 1,236.28
or 1,236.69 um. The two short ``VSS`` straps stand east of the last
``VDD`` strap, beside the reorder SRAMs. Metal1 rails feed the rows and
reach the straps through via stacks, and Metal5 straps over the SRAMs
reach them as well. The chip joins every strap from TopMetal2, which the
block leaves free, with straps that cross them east to west and TopVia2 at
each crossing.

4.2 Current and drop
--------------------

Sign-off's power check of run 17 ran on the testbench's workload run,
with ``core_clk`` at 7.14 ns and ``ring_clk`` at 40 ns, in function mode
at the typical corner, with activity annotated on every pin. Its figures
are given in the following table. The activity comes from a simulation
without cell delays, so glitch power is not included.

==================================  ==========
Figure                              Run 17
==================================  ==========
Total power                         70.70 mW
Current from ``VDD`` at 1.20 V      58.9 mA
SRAM macros                         28.53 mW
Clock network                       13.57 mW
Sequential cells                    19.84 mW
Combinational cells                 8.76 mW
Leakage, included above             0.008 mW
==================================  ==========

The specification allows a static drop of 3% on each rail. In a hierarchy
the drops of the levels add, so these 3% are the block's own share,
counted from its straps to its cells, and the chip's drop up to the straps
comes on top of them. The block's figure assumes that every strap is held
at the supply along its whole length, which is how sign-off feeds the
nets. The static drop that run 17's sign-off found on each rail is given
in the following table, with the cell where it is largest and its
position in um.

=========  ========  ==========  ==================================
Rail       Drop      Of 1.20 V   Worst cell
=========  ========  ==========  ==================================
``VDD``    1.44 mV   0.120%      ``fanout1312`` at 13.4, 620.1
``VSS``    1.90 mV   0.158%      ``fanout1354`` at 418.5, 321.1
=========  ========  ==========  ==================================

5 Clocks and port timing
========================

5.1 Clocks
----------

The two clocks are asynchronous to each other. They are listed in the
following table.

=============  =========  ==========  =======================  ==============
Clock          Function   Shift       Uncertainty setup/hold   Pin
=============  =========  ==========  =======================  ==============
``core_clk``   7.14 ns    40 ns       0.2 / 0.05 ns            west
``ring_clk``   40 ns      40 ns       0.8 / 0.05 ns            north
=============  =========  ==========  =======================  ==============

The block is signed off with these uncertainties and with 5% derates,
early and late, on cells and nets. Every path between the clocks is
bounded by one core period (``set_max_delay 7.14 -ignore_clock_latency``),
with no hold check.

``core_clk`` drives a single root buffer (``clock_root``, sg13g2_buf_16)
beside its pin on the west edge. The root feeds one trunk for each of
eight sink regions, laid out from the floorplan as the block
specification, section 12.5, describes: the west band, the region under
the bank column, the three bank channels, the reorder channel, the east
band and the north-east corner. Each trunk has a repeater at each bend and
at most every 600 um. A driver at the centre of each region feeds the
region's clock gates and a buffered tree for its registers. Delay buffers
balance the trunks to one another on placement estimates, and the ECO
rebalances any trunk whose registers end more than 0.08 ns from the mean
on extracted parasitics. In run 17 the SRAM clock pins arrive 0.407 to
0.558 ns ahead of the register mean at slow. ``ring_clk`` has its own
small tree beside its north pin. Each clock pin therefore drives one or
two buffer inputs inside the block. The chip balances its clock to the
mean register arrival of section 5.2, not to the earliest or latest sink.

5.2 Insertion delay
-------------------

The insertion delays of run 17 are given in the following table, in ns
from the clock pin. The model rows are the models' clock tree paths, and
the register rows the flat block's from the views' check, each with a
sharp edge at the pin. The last row is the mean with the SDC's
``sg13g2_buf_4`` driving the pin, as sign-off times the block. It was
measured on run 17's ``final.odb`` and SPEF in an OpenSTA session of its
own for each corner.

==============================  ========  ========  ========  ========
Figure                          core_clk  core_clk  ring_clk  ring_clk
                                slow      fast      slow      fast
==============================  ========  ========  ========  ========
Earliest sink (model)           1.216     0.530     0.589     0.264
Earliest register               1.768     0.757     0.595     0.270
Mean register arrival           1.900     0.822     0.615     0.276
Latest register                 2.041     0.886     0.644     0.285
Latest sink (model)             2.055     0.894     0.656     0.296
Mean, ``sg13g2_buf_4`` driver   1.964     0.845     0.713     0.312
==============================  ========  ========  ========  ========

The root buffer stands about 33 um from the ``core_clk`` pin, so the pin
carries only the buffer's input and a short wire, 24 fF at slow. The
``sg13g2_buf_4`` of the SDC drives it in 0.032 ns with a slew of 0.062 ns
at the pin, and the root buffer answers that slew 0.034 ns later than a
sharp edge. Together they add about 0.06 ns to the mean at slow and
0.02 ns at fast. ``ring_clk`` carries two buffer inputs (42 fF), and the
driver adds about 0.10 ns to its mean at slow. Any clock buffer of the
chip can therefore drive either pin.

5.3 Port budgets
----------------

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The chip therefore balances its clock
so that the block's mean register arrival lines up with its own registers
at the other end of each port. In the models' terms, a setup value plus
the mean arrival, and a clock-to-output less the mean arrival, are the
block's share of a path. Its share from run 17's models, which carry no
derate, is given in the following table in ns, with the limit that each
budget leaves after the uncertainty.

====================  ===================  ========  ========  ========
Ports                 Budget               Limit     Slow      Fast
====================  ===================  ========  ========  ========
Samples               input 4.64 ns        2.30 ns   0.806     0.324
Early decisions       output 4.64 ns       2.30 ns   0.733     0.268
Decoded output        output 3.2 ns        3.74 ns   2.264     0.841
Ring inputs           input 16 ns          23.2 ns   3.563     1.350
Ring outputs          output 16 ns         23.2 ns   1.038     0.379
====================  ===================  ========  ========  ========

The check of section 2.5 holds the first three rows. Every input has a
minimum delay of 0 from the mean arrival, so its hold value less the mean
arrival must stay below -0.05 ns, and every output holds its data for its
earliest clock-to-output after the mean arrival. Those figures are given in
the following table, in ns. The earliest clock-to-output is the flat
block's, since the models do not carry it, and is that of the group's
earliest pin (``early_bits[1]``, ``decoded_reliability_0[2]`` and
``ring_out_data[7]``).

==========================================  ========  ========
Figure                                      Slow      Fast
==========================================  ========  ========
Samples, hold less the mean                 -0.465    -0.209
Ring inputs, hold less the mean             -0.354    -0.143
Early decisions, earliest output            0.624     0.223
Decoded output, earliest output             0.585     0.253
Ring outputs, earliest output               0.503     0.206
==========================================  ========  ========

Earlier issues of these notes gave the latest of the pins' earliest
figures for each group (decoded output 2.017 ns at slow), because the
views' check kept the largest figure of every kind. The check now keeps
the smallest for the earliest output, and the table above was taken from
run 26's rebuild of release 1.0, which equals run 17.

6 Resets
========

Both resets are low active, asserted asynchronously and released through a
two-stage reset synchronizer in their own clock domain. Each reset also
reaches the other domain through a reset synchronizer that asserts at once,
so each side knows when the other is in reset. The chip may assert and
release the two resets in any order and at any time, and a release takes
effect once the clock of its domain runs. In function mode each reset pin
is bounded by one core period (``set_max_delay 7.14``) to its
synchronizers. In shift mode ``test_mode`` passes the reset pins straight
to every flip-flop, bounded by 30 ns, and the tester holds them still
while it shifts.

The first access after each reset is given in the following table. The
edges are named as in the interface datasheet, section 8.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Reset
     - Edge
     - First access
   * - ``core_rst_n``
     - E1, the first rising edge of ``core_clk`` with ``core_rst_n`` high
     - The sample pair at E3 is step 0. Sync marks are ignored until the
       configuration has been applied, at most 5 ring periods and 7 core
       periods (250 ns) after ``core_rst_n`` rises, and in release 3.0
       5 ring periods and 8 core periods (253 ns).
   * - ``core_rst_n``, ring side
     - R1, the first rising edge of ``ring_clk``, from F1 on, with
       ``core_rst_n`` high
     - Core registers are refused up to R4. A counter read whose data byte
       is at R5 is the first that is served.
   * - ``ring_rst_n``
     - N1, the first rising edge of ``ring_clk`` with ``ring_rst_n`` high
     - The byte at N3 is the first that the node takes, and it is taken as
       a header.

A core reset alone clears the core: the sample port accepts nothing,
``early_valid`` and ``decoded_valid`` are 0, the counters are cleared, and
the ring node refuses core registers while it passes frames for other
nodes. A ring reset alone holds ``ring_out_valid`` and ``ring_out_data`` at
0 and drops the bytes on the ring input, while decoding goes on. After
either reset ends, the node sends the whole configuration to the core
again. The interface datasheet, section 8, gives the effect on every
register, counter and port. In releases 1.0 to 2.1 a core reset that
falls within the setup and hold window of a ``ring_clk`` edge can corrupt
the ring answer decided there, and either reset can pass a clock pulse to
the hold registers after an odd number of captures (block specification,
section 17.13). Release 3.0 has neither fault, so a chip that may reset
one domain while the other runs should take release 3.0.

7 Scan
======

Scan is full: every flip-flop is a scan flip-flop except the first stages
of the synchronizers. Chain *n* runs from ``scan_in[n]`` to
``scan_out[n]``, and no chain changes clock, so there is no lockup latch.
The chains of run 17 are listed in the following table. Its scan shift
simulation flushed each of them.

=========  ============  ============
Chains     Clock         Flip-flops
=========  ============  ============
0 to 5     ``core_clk``  492 each
6          ``core_clk``  491
7          ``ring_clk``  38
=========  ============  ============

In shift mode both clocks come from their pins at 25 MHz (40 ns), with
``scan_en`` and ``test_mode`` held at 1. The scan ports have a quarter of
the shift period, 10 ns, as input and output delay from the mean clock
arrival, and the functional ports keep their function-mode budgets. The
``shift`` models time this mode. In function mode both pins are held at 0,
and the scan ports have half a period (3.57 ns on ``core_clk``, 20 ns on
``ring_clk``).

``scan_en`` is also the test enable of every clock gate. The models hold
it by case analysis and carry no arc for it. Its timing into the
flip-flops and clock gates of each clock, from the flat block of run 17
with the case analysis lifted, is given in the following table, in ns
before (setup) and after (hold) the clock edge at the clock pin. A
negative hold lets ``scan_en`` change before the edge.

================  ========  ========  ========  ========
Figure            core_clk  core_clk  ring_clk  ring_clk
                  slow      fast      slow      fast
================  ========  ========  ========  ========
Setup             4.148     1.419     3.278     1.187
Hold              0.414     0.318     -2.134    -0.715
================  ========  ========  ========  ========

``test_mode`` selects the reset bypass. It must be set before the test
begins and held while it runs, and it is not timed.

8 Register ring
===============

The block is node 3 of the byte-wide register ring. ``ring_in_valid`` and
``ring_in_data`` come from the previous node, and ``ring_out_valid`` and
``ring_out_data`` go to the next. Every byte leaves exactly one ring cycle
after it arrived, from a register, and a frame for another node leaves
unchanged. The ring ports have 16 ns of input and output delay in the
40 ns ring period, counted from the mean arrival of ``ring_clk`` at the
block's registers. Between two nodes that keep these budgets,
40 - 16 - 16 - 0.8 = 7.2 ns are left for the wire.

While ``ring_rst_n`` is low, and up to N3 after it rises, the node drops
every byte and sends zeros, so the chain is broken at this node. The chip
therefore resets the ring's nodes together, or holds frames back until N3.
A core reset leaves the chain intact. The frame format and the register
map are in the interface datasheet, sections 5 and 6.

9 Known limits and open items
=============================

9.1 Sign-off
------------

The block is signed off. Run 17's sign-off ended
``SIGNOFF PASS cloncurry_sova: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, and the target check, the scan shift simulation
and the four-state simulation of the same run passed. Its report shows no
failed check, and ``signoff/pending`` holds no row at commit fd30d38. The
release check, ``signoff run --release`` on the same build at the release
commit e0badfd (run 18), ended ``SIGNOFF PASS cloncurry_sova: 31 passed;
not applicable: frozen, levels, faults``: its ``rebuilt`` and ``record``
checks passed as well.

The checks that had nothing to judge in run 17 are listed in the
following table with the reason that the report gives.

==============  ==============================================================
Check           Reason in the report
==============  ==============================================================
``frozen``      the configuration freezes nothing
``rebuilt``     no ``[[rebuilt]]`` view is listed (section 2.1)
``levels``      no macro is a hardened block with a GDS and no netlist
``faults``      no ``[[fault]]`` is listed for this run
``record``      16 figures were written to ``runs/signoff.csv``, not compared
==============  ==============================================================

Sign-off also notes what its checks leave out. The notes that bear on
integration are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Left out
   * - DRC
     - Density was not checked (release 2.1's densities, measured apart
       from sign-off, are in section 12.6). The SRAM macros are the kit's black boxes
       and were not checked inside, in DRC and in LVS.
   * - Static drop
     - Both supplies are ideal at the TopMetal1 straps (section 4.2).
   * - Power
     - Glitch power, because the activity comes from a simulation without
       cell delays.
   * - Equivalence
     - Compared with ``scan_en`` and ``test_mode`` at 0 only, and the scan
       outputs were not compared.

9.2 Limits of the views
-----------------------

The views have the limits listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Item
     - Figure
     - Source
   * - ``test_mode`` pin
     - 380 fF at slow, a long wire from the south pin to the register ring
       in the north-east
     - models, run 17
   * - Sharp input edges
     - the models count from a sharp edge at each pin. With the SDC's
       ``sg13g2_buf_4`` at ``core_clk`` the clock path inside the block
       to ``early_valid``'s register is 35 ps longer at slow, and the
       mean register arrival 0.06 ns later (section 5.2)
     - flat timing, run 17
   * - Earliest clock-to-output
     - not in the models, given from the flat block in section 5.3
     - ``write_timing_model``
   * - Signal pins in the obstruction
     - the signal pins lie inside the Metal2 and Metal3 obstructions, as
       ``write_abstract_lef`` writes them, and are reached across the die
       edge. Only the TopMetal1 obstruction is cut back, around the straps.
     - abstract
   * - Parasitics
     - the SPEF was not compared with sign-off's own extraction
     - section 2.3
   * - Antenna areas
     - the abstract gives no antenna areas on the pins, so the chip's
       antenna check counts no gate behind an input pin. An antenna diode
       (``sg13g2_antennanp``) beside each of the block's inputs, or a
       check of the chip's GDS, covers the nets that cross the edge.
       Release 2.0's abstract gives them (section 11.2).
     - abstract

10 Release 1.1
==============

10.1 Change
-----------

Release 1.1 adds ERASE_FAILED, CONTROL[2], which is 0 after a ring reset.
Set to 1, it makes every step of a block that leaves with
``decoded_block_failed`` high carry reliability 0 on both
``decoded_reliability_0`` and ``decoded_reliability_1``, so that the outer
decoder treats those bits as erasures. Only CONTROL changes in the register
map, as the following table shows.

=========  ===========  ======  =============================================
Address    Register     Access  Content in release 1.1
=========  ===========  ======  =============================================
0x01       CONTROL      R/W     [1:0] largest flip set, 3 after reset;
                                [2] ERASE_FAILED, 0 after reset;
                                [7:3] read 0, ignored on write
=========  ===========  ======  =============================================

The configuration transfer, the block rule and the new rows of the
requests-that-meet table are given in the interface datasheet, section
10. A drive controller that
never sets the bit sees release 1.0 in function mode. Note that release
1.0 ignored CONTROL[7:2] on write, so software that writes ones into the
unused bits must clear bit 2 for release 1.1. The one new timing
to know is that a configuration word which follows a change of
ERASE_FAILED within 105 ``core_clk`` periods waits until then, so
CONFIG_APPLIED can read 0 for up to 750 ns after such a pair of writes.

The change is an ECO on release 1.0's final database. Outline, pins,
supply straps, placement of every existing cell and the clock tree are
release 1.0's. The ECO adds 14 flip-flops and 51 gates, with 3 hold
buffers and 3 antenna diodes, in free sites (runs 19 and 20).

10.2 Views
----------

``make eco-views`` writes release 1.1's views to ``build/eco/views/``, with
the same files and generators as section 2.1. The abstract and the slow
and fast timing models are committed in ``views/1.1/``, apart from release
1.0's in ``views/``, and the ECO's sign-off configuration compares them
with the rebuilt ones. The abstract is the same as release 1.0's. The
views' check (``scripts/check_views.py``) passed on them in run 20, and the
release check of release 1.1 (run 21, ``signoff run --release`` at commit
009eaaa, SIGNOFF PASS with 32 checks) found the committed views equal to
the rebuilt ones.

10.3 Scan
---------

The new flip-flops join the chains of their clock, and the chain lengths
of release 1.1 are listed in the following table. Run 20's scan shift
simulation flushed each chain.

=========  ============  ============
Chains     Clock         Flip-flops
=========  ============  ============
0 to 5     ``core_clk``  494 each
6          ``core_clk``  490
7          ``ring_clk``  41
=========  ============  ============

10.4 Supply feed
----------------

Release 1.0's drop was computed with every TopMetal1 strap held at the
supply along its whole length. Release 1.1's sign-off feeds the straps
only where the chip's TopMetal2 straps cross them, which is the chip's
obligation, stated in the following table.

======================  =====================================================
Item                    Obligation
======================  =====================================================
TopMetal2 straps        east to west over the whole block, 12 um wide
Order and pitch         ``VSS`` and ``VDD`` alternating every 37.8 um, 75.6 um
                        between straps of one net
Offset                  ``VSS`` centred at 18.9 um + 75.6 *k* um and ``VDD``
                        at 56.7 um + 75.6 *k* um from the block's lower edge
                        (17 ``VSS`` and 16 ``VDD`` straps), within 1.7 um
TopVia2                 an array of 1 x 6 cuts at every crossing of a strap of
                        the same net
======================  =====================================================

The die is 33 x 37.8 um high and the plan is symmetric about its middle,
so it holds unchanged when the chip mirrors the block about the horizontal
axis. Every TopMetal1 strap, the two short ``VSS`` straps included, gets at
least two crossings. The feed points, 368 on ``VDD`` and 395 on ``VSS``, are
written by ``scripts/power_sources.py`` from the routed DEF into
``signoff/cloncurry_sova_erasure_power.toml``, which the ECO's
configuration includes. The generator refuses a plan that leaves a strap
without a crossing, crosses a strap only in part, or breaks the width or
spacing rules, also mirrored.

10.5 Current and drop
---------------------

Sign-off's power and drop figures of run 20 for release 1.1 are given in
the following table, on the same workload and corner as section 4.2.

==================================  ================  ===============================
Figure                              Run 20            Worst cell
==================================  ================  ===============================
Total power                         70.79 mW
Static drop on ``VDD``              0.122%, 1.47 mV   ``hold2437`` at 15.3, 620.1
Static drop on ``VSS``              0.158%, 1.90 mV   ``fanout1354`` at 418.5, 321.1
==================================  ================  ===============================

The drop lies almost all in the Metal1 rails and their via stacks, so
feeding the straps only at the crossings adds 0.03 mV on ``VDD``. Sign-off
holds each feed point ideal. The resistance of a TopVia2 array, about
0.37 ohm, adds about 0.2 mV at the busiest crossing (0.55 mA), estimated
from sign-off's current files. The chip's own drop up to the crossings
comes on top, within its share of the budget (section 4.2).

10.6 Timing
-----------

Release 1.1's sign-off (run 20) met setup with +0.123 ns at slow and hold
with +0.058 ns at fast, in function mode, and +4.654 ns of setup in shift
mode. Register skew is 0.256 ns and the mean insertion 1.969 ns at slow,
and the port registers lie within 0.079 ns of the mean arrival. The port
budgets are release 1.0's. The models of ``views/1.1/`` are written from
release 1.1's own database and parasitics, and their values differ from
release 1.0's in many arcs by small amounts, so the chip must take the
models of the release whose GDS it places.

11 Release 2.0: 150 MHz grade
=============================

11.1 Change
-----------

Release 2.0 is release 1.1's function, ERASE_FAILED included, closed at
150 MHz. It is a new layout from synthesis, not an ECO, built into
``build/grade/`` from release 1.1's sources with the grade's settings. The
chip places it in the place of the 1.x block. Its abstract is byte for byte
release 1.0's and release 1.1's, so the outline, the pins and their order,
layers and positions (section 3), the supply straps (section 4.1) and the
feed points of section 10.4 are unchanged. The latencies in cycles are
release 1.1's, as the interface datasheet, section 4, gives them.

What changes for the chip is given in the following table.

==================================  ============  ============
Item                                Release 1.1   Release 2.0
==================================  ============  ============
``core_clk`` in function mode       7.14 ns       6.66 ns
Sample and early-decision budgets   4.64 ns       4.33 ns
Decoded output budget               3.2 ns        3.2 ns
Ring port budgets (40 ns period)    16 ns         16 ns
``core_clk`` in shift mode          40 ns         40 ns
Throughput of the testbench         280.1 Mbit/s  300.3 Mbit/s
==================================  ============  ============

The uncertainties, derates, port drivers and loads are those of
section 5.1. Each path between the clocks is bounded by one core period,
now 6.66 ns, and each reset pin by 6.66 ns to its synchronizers in
function mode.

The figures of this section are those of run 26, the release run from a
clean checkout, whose grade build repeated the grade's first full run
(run 23) stage by stage and gave a byte-equal netlist. Its sign-off ended
``SIGNOFF PASS cloncurry_sova_150: 30 passed``.

11.2 Views
----------

``make grade-views`` writes release 2.0's views to ``build/grade/views/``,
with the same files and generators as section 2.1. The abstract and the
``func`` and ``shift`` models at slow and fast are committed in
``views/2.0/``, and the grade's sign-off configuration
(``signoff/cloncurry_sova_150.toml``) lists them under ``[[rebuilt]]``. The
GDS, both netlists, the SPEF of each corner, the SDC of each mode and the
typical models are built, never committed. The committed models were built
by run 23, and sign-off's rebuilt check found run 26's equal to them. The
committed abstract was written again from run 26's database by run 28, with
the pins' antenna areas given below, and is otherwise run 23's.

The views' check passed on run 26's views, with no difference above 1 ps
between a model and the flat block, and held the port budgets at 6.66 ns
(section 11.4). Note that the
models of ``views/2.0/`` are written from the grade's own database, so the
chip must take the models of the release whose GDS it places.

Release 2.0's abstract also gives each signal pin its antenna areas, so
that the chip's antenna check counts the block's side of every net that
crosses the edge. ``flow/abstract_antenna.py`` sums them from the cells on
each pin's net in the routed database, and the views' check sums them again
from the cells' LEF. The rules are given in the following table.

=====================  =========================================  ==============================
Statement              Area                                       Layer
=====================  =========================================  ==============================
``ANTENNAGATEAREA``    gate area of every cell input on the net   the pin's layer
``ANTENNADIFFAREA``    diffusion area of the net's driver and     highest layer of the net's
                       its antenna diodes                         wire inside the block
=====================  =========================================  ==============================

The gate area is counted from the pin's layer up, which is never later than
the block's own wire joins the gate. The diffusion is counted only from the
highest layer of that wire, since the chip's wire cannot reach it earlier.
On the abstract that run 28 checked, the 40 input pins carry 0.18 to
0.73 um2 of gate, apart from ``core_clk`` with 1.45 um2 and ``ring_clk``
with 2.90 um2. The 36
output pins carry the 0.71 um2 of their output buffer, and ``test_mode``
carries 18.1 um2 of antenna diodes from Metal5 up. The wires of nine input
pins rise above their pin's layer inside the block, eight to Metal3 and
``test_mode`` to Metal5. The block's own metal on each pin's net is not
given as a partial area. Releases 1.0 and 1.1 were handed off without
antenna areas (section 9.2).

11.3 Clocks
-----------

The clock structure is that of section 5.1, a root buffer at the west pin
and one trunk for each of eight sink regions. The insertion delays of
run 26 are given in the following table, in ns from the clock pin. The
first five rows are the views' check, with a sharp edge at the pin. The
last two rows are with the SDC's ``sg13g2_buf_4`` at the pin, from the ECO
stage's clock report, and equal the means that sign-off's clock check
measured.

==============================  ========  ========  ========  ========
Figure                          core_clk  core_clk  ring_clk  ring_clk
                                slow      fast      slow      fast
==============================  ========  ========  ========  ========
Earliest sink (model)           1.274     0.555     0.599     0.270
Earliest register               1.819     0.784     0.599     0.270
Mean register arrival           1.950     0.846     0.622     0.278
Latest register                 2.094     0.903     0.647     0.286
Latest sink (model)             2.094     0.903     0.657     0.292
Mean, ``sg13g2_buf_4`` driver   2.014     0.868     0.730     0.317
Register skew, same driver      0.274     0.118     0.047     0.016
==============================  ========  ========  ========  ========

The grade holds the ``core_clk`` skew to 0.30 ns and the mean insertion to
2.2 ns at slow. Release 1.1 had 0.256 ns and 1.969 ns. The eight SRAM
clock pins arrive 0.439 to 0.547 ns ahead of the register mean at slow and
0.193 to 0.243 ns ahead at fast, within the grade's window of 0.3 to
0.8 ns at slow. The largest lead is bank1's pair, whose trunk lost one
delay buffer in the ECO.

Sign-off's clock check found every port register near the mean arrival,
as the following table shows in ns. The window is 0.5 ns on ``core_clk``
and 1.2 ns on ``ring_clk``.

=============  ========  ========  ========
Clock          Slow      Typical   Fast
=============  ========  ========  ========
``core_clk``   0.098     0.054     0.045
``ring_clk``   0.025     0.017     0.008
=============  ========  ========  ========

The chip balances its clock to the mean register arrival, as in
section 5.1.

11.4 Port timing
----------------

Every budget counts from the mean register arrival (section 5.3). At
6.66 ns with 0.2 ns of uncertainty, the samples and early decisions leave
6.66 - 4.33 - 0.2 = 2.13 ns inside the block, and the decoded output
6.66 - 3.2 - 0.2 = 3.26 ns. The block's share from run 26's models,
counted from the flat block's mean register arrival, is given in the
following table in ns.

====================  ===================  ========  ========  ========
Ports                 Budget               Limit     Slow      Fast
====================  ===================  ========  ========  ========
Samples               input 4.33 ns        2.13 ns   1.468     0.505
Early decisions       output 4.33 ns       2.13 ns   0.616     0.220
Decoded output        output 3.2 ns        3.26 ns   2.989     1.337
Ring inputs           input 16 ns          23.2 ns   3.405     1.260
Ring outputs          output 16 ns         23.2 ns   1.069     0.385
====================  ===================  ========  ========  ========

The decoded output keeps 0.27 ns of its limit, against 1.48 ns in
release 1.0 (section 5.3). Every
input's hold value less the mean arrival stays below -0.05 ns, at
-0.441 ns (slow) and -0.209 ns (fast) on the samples and -0.415 ns and
-0.164 ns on the ring inputs.

The models carry only the latest clock-to-output of each pin, so the
chip's hold check at the receiving registers must use the earliest figures
of the following table, from run 26's flat timing (``check_views_flat.json``)
at each corner. Each is the least over the group's pins, in ns from the
clock pin with a sharp edge, and in brackets less the mean register
arrival. The views' check reports the same figures for each group.

==================  ==============================  ==============  ==============
Outputs             Earliest pin                    Slow            Fast
==================  ==============================  ==============  ==============
Early decisions     ``early_bits[0]``               2.435 (0.485)   1.023 (0.178)
Decoded output      ``decoded_reliability_0[3]``    2.473 (0.522)   1.073 (0.228)
Ring outputs        ``ring_out_data[6]``            1.144 (0.522)   0.491 (0.213)
Core scan outputs   ``scan_out[1]``                 3.125 (1.175)   1.283 (0.437)
Ring scan output    ``scan_out[7]``                 2.384 (1.762)   0.979 (0.701)
==================  ==============================  ==============  ==============

Where the chip times from the models alone, it must add a hold margin at
each output group's receiving registers. The margin is the largest
difference at any pin of the group between the pin's latest
clock-to-output, which the model carries, and its own earliest. The margins,
and each group's spread from its earliest pin to the model's latest
clock-to-output, are given in the following table in ns.

==================  ========  ========  ========  ========
Outputs             Margin    Margin    Spread    Spread
                    slow      fast      slow      fast
==================  ========  ========  ========  ========
Early decisions     0.023     0.008     0.131     0.043
Decoded output      0.165     0.054     2.466     1.109
Ring outputs        0.089     0.029     0.547     0.172
Core scan outputs   0.145     0.046     1.366     0.606
Ring scan output    0.081     0.023     0.081     0.023
==================  ========  ========  ========  ========

The margins are taken from the flat block's latest and earliest figure of
each pin. The views' check holds each group's latest pin of the model to
the flat figure within 10 ps, and compares no other pin. A chip that
applies one figure to a whole group, for example as the minimum of an
output delay, must take the group spread.

11.5 Timing
-----------

Run 26's sign-off met setup with +0.064 ns at slow and hold with
+0.051 ns at fast in function mode, and +4.360 ns of setup in shift mode.
The ``acs_loop`` group kept +0.319 ns at slow and +4.077 ns at fast.
Release 1.1 had +0.123 ns, +0.058 ns and +4.654 ns.

The grade's sign-off, its flow and its timing models rest on the flow
platform's copy of the standard-cell Liberty
(``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_*.lib``, revision
0.1.3), which sign-off reads. The SRAM models are the kit's in every case.
The kit's newer copy (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/``,
revision 0.1.4) gives every input pin a capacitance range whose upper bound
lies about 10% above the nominal value, where the platform's copy gives one
value, and the timer takes that bound on late paths. The committed models
carry the platform's figures, so the chip reads the same block timing from
them whichever copy it takes for its own cells. A chip flow that times the
block flat from its netlist and SPEF with the kit's copy reads it slower.

Both copies were applied by the flow's own timer to run 26's final
database (release 2.0, commit a347e77) with its extracted parasitics, each
mode and corner in a session of its own (``flow/liberty_compare.tcl``).
The following table gives the slacks in ns. The platform's figures equal
sign-off's.

================================  ==============  ==========
Figure                            Platform copy   Kit copy
================================  ==============  ==========
Setup, function mode, slow        +0.064          -0.127
Setup, shift mode, slow           +4.360          +4.332
``acs_loop``, slow                +0.319          +0.102
``acs_loop``, fast                +4.077          +3.957
Hold, function mode, fast         +0.051          +0.036
================================  ==============  ==========

With the kit's copy, function-mode setup misses by 0.127 ns from the
sample port register ``port_sample_0[0]`` to the branch-metric register
``error_0[47]``. The loop stays met, because the specification
(section 15.3) holds it to at least +0.23 ns on the platform's copy for
this reason. The grade is signed off on the platform's copy only.

11.6 Power and drop
-------------------

Sign-off's power check of run 26 ran on the testbench's workload run with
``core_clk`` at 6.66 ns and ``ring_clk`` at 40 ns, in function mode at the
typical corner, with activity annotated on every one of 88,415 pins. Its
figures are given in the following table. Glitch power is not included, as
in section 4.2.

==================================  ==========  ===========
Figure                              Run 26      Release 1.1
                                                (run 20)
==================================  ==========  ===========
Total power                         75.72 mW    70.79 mW
Current from ``VDD`` at 1.20 V      63.1 mA
SRAM macros                         30.52 mW
Clock network                       14.09 mW
Sequential cells                    21.24 mW
Combinational cells                 9.87 mW
Leakage, included above             0.008 mW
==================================  ==========  ===========

The power grows by 7% against release 1.1, close to the ratio of the clock
frequencies (7.2%).

The grade's feed points (``signoff/cloncurry_sova_150_power.toml``) are
written by ``scripts/power_sources.py`` from the grade's routed DEF and
are those of release 1.1, 368 on ``VDD`` and 395 on ``VSS``. The chip's
obligation is therefore that of section 10.4: TopMetal2 straps east to
west over the whole block, 12 um wide, alternating every 37.8 um, with an
array of 1 x 6 TopVia2 cuts at every crossing of a strap of the same net.
Sign-off holds each feed point ideal. The static drop that run 26's
sign-off found on each rail is given in the following table.

=========  ========  ==========  =========================================
Rail       Drop      Of 1.20 V   Worst cell
=========  ========  ==========  =========================================
``VDD``    1.97 mV   0.164%      ``wire4054`` at 13.4, 423.8
``VSS``    2.52 mV   0.210%      ``u_branch_metric.error_1[47]`` flip-flop
                                 at 522.7, 321.0
=========  ========  ==========  =========================================

These figures are the block's own share of the 3% limit on each rail,
counted from the feed points to its cells. The rest of the 3%, 2.84% on
``VDD`` and 2.79% on ``VSS`` (34.0 mV and 33.5 mV), is left to the chip's
grid above the feed points, its TopMetal2 straps and TopVia2 arrays
included. The TopVia2 array of a crossing adds about 0.2 mV at the busiest
crossing, estimated from section 10.5 scaled by the power.

11.7 Scan
---------

The chains are built as in section 7, and run 26's placement gave them the
lengths listed in the following table, those of release 1.1. Ten
flip-flops, the first stages of the synchronizers, are not scanned. The
scan shift simulation (``scripts/scan_shift_sim.py``) of run 26's final
netlist flushed each chain.

=========  ============  ============
Chains     Clock         Flip-flops
=========  ============  ============
0 to 5     ``core_clk``  494 each
6          ``core_clk``  490
7          ``ring_clk``  41
=========  ============  ============

The shift mode is unchanged, with both clocks at 40 ns. The timing of
``scan_en`` from run 26's flat block, with the case analysis lifted, is
given in the following table in ns, as in section 7.

================  ========  ========  ========  ========
Figure            core_clk  core_clk  ring_clk  ring_clk
                  slow      fast      slow      fast
================  ========  ========  ========  ========
Setup             4.768     1.619     5.625     2.103
Hold              -0.174    0.110     -2.881    -1.062
================  ========  ========  ========  ========

12 Release 2.1: 150 MHz grade within release 1.1's power
========================================================

12.1 Change
-----------

Release 2.1 is release 2.0's grade, release 1.1's function at 150 MHz,
laid out anew from synthesis so that the workload run draws no more than
release 1.1's 70.79 mW (section 10.5), on which the chip's supply, drop and
thermal plan rest. It is built into ``build/lp/`` from release 1.1's
sources with a power patch applied after the erasure patch. The patch puts
a clock gate in front of each register group that reloads its own value in
most cycles, and the layout sizes the clock buffers for their loads and
stands the decoded output's registers beside their pins (Cloncurry-SOVA
block specification, sections 16.4 to 16.6). The function, the register
map and the latencies in cycles are release 1.1's. The die, the pins and
their order, layers and positions, the supply straps and the feed points
of section 11.6 are release 2.0's, and the abstract differs from release
2.0's only in the antenna areas of 13 pins (section 12.2).

What changes for the chip is given in the following table, at the slow
corner where no corner is named.

=======================================  ============  ============
Item                                     Release 2.0   Release 2.1
=======================================  ============  ============
Workload power at sign-off               75.72 mW      68.17 mW
Idle power, flow's analysis              65.47 mW      56.01 mW
``core_clk`` mean arrival                2.014 ns      2.040 ns
``ring_clk`` mean arrival                0.730 ns      0.637 ns
Decoded output's share of 3.26 ns        2.989 ns      0.872 ns
``ring_clk`` pin capacitance             44.4 fF       29.8 fF
``scan_en`` pin capacitance              13.3 fF       94.2 fF
``scan_en`` hold at ``core_clk``         -0.174 ns     0.700 ns
=======================================  ============  ============

The figures of this section are those of run 35, the release run from a
clean checkout at commit 8ffe8f1, which built release 2.1 from synthesis
with ``make lp-signoff``. Its sign-off ended
``SIGNOFF PASS cloncurry_sova_150_lp: 30 passed``, and the target check,
the scan shift simulation and the four-state simulation passed. Release
2.0's figures are run 26's (section 11), and its power in the flow's own
analysis is run 31's. Figures from the flow's own analysis are named as
such.

12.2 Views
----------

``make lp-views`` writes release 2.1's views to ``build/lp/views/``, with
the same files and generators as section 2.1. The abstract and the
``func`` and ``shift`` models at slow and fast are committed in
``views/2.1/``, and release 2.1's sign-off configuration
(``signoff/cloncurry_sova_150_lp.toml``) lists them under ``[[rebuilt]]``.
They were written by run 35, and its sign-off found the rebuilt views
equal to them. The views' check passed all 123 of its items on run 35's
views, with no difference above 1 ps between a model and the flat block,
and held the port budgets at 6.66 ns (section 12.4). The models are written
from release 2.1's own database, so the chip must take the models of the
release whose GDS it places.

Run 35's abstract was compared with release 2.0's committed one, header
line aside. The outline, the pins' names, order, directions, layers and
shapes, the obstructions and the supply straps are equal. The antenna
areas of 13 pins differ, as the following table gives them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - Release 2.0
     - Release 2.1
   * - ``decoded_bits[0]`` and ``[1]``, ``decoded_reliability_0[0]``,
       ``[2]`` and ``[4]``, ``decoded_reliability_1[1]``, ``[3]`` and
       ``[4]``
     - diffusion 0.71 um2 from Metal3
     - diffusion 0.71 um2 from Metal4
   * - ``decoded_block_start``
     - diffusion 0.7068 um2
     - diffusion 0.7086 um2
   * - ``ring_out_data[7]``
     - diffusion 0.71 um2 from Metal2
     - diffusion 0.71 um2 from Metal3
   * - ``ring_clk``
     - gate 2.90 um2
     - gate 1.45 um2
   * - ``scan_en``
     - gate 0.18 um2
     - gate 0.39 um2, diffusion 8.06 um2 from Metal5
   * - ``scan_in[4]``
     - gate 0.21 um2
     - gate 0.18 um2

The wires of 15 pins rise above their pin's layer inside the block (nine
in release 2.0), among them eight decoded outputs to Metal4 and
``scan_en`` and ``test_mode`` to Metal5. ``scan_en`` now carries antenna
diodes as ``test_mode`` does, and ``ring_clk`` drives one buffer input
instead of two. The input pins carry 0.18 to 0.73 um2 of gate, apart from
``core_clk`` and ``ring_clk`` with 1.45 um2 each.

The pin capacitances of the ``func`` models at slow are given in the
following table, as the range over each group's pins.

======================  ==================  ==================
Pins                    Release 2.0         Release 2.1
======================  ==================  ==================
``core_clk``            23.4 fF             23.3 fF
``ring_clk``            44.4 fF             29.8 fF
``test_mode``           340.8 fF            420.8 fF
``scan_en``             13.3 fF             94.2 fF
Resets                  5.1 to 6.4 fF       3.7 to 8.3 fF
Samples                 4.2 to 8.4 fF       4.9 to 9.3 fF
Ring and scan inputs    3.6 to 5.1 fF       3.5 to 4.4 fF
Outputs                 1.1 to 2.8 fF       1.4 to 9.5 fF
======================  ==================  ==================

``scan_en`` is the test enable of 79 clock gates, against 26 in release
2.0. The decoded outputs carry 3.4 to 9.5 fF, against at most 2.3 fF. Their
port registers take the rows beside the pins, and the output buffers stand
29 to 44 um from their pins, against 13 to 19 um in release 2.0.

12.3 Clocks
-----------

The clock structure is that of section 5.1. Inside each region the tree
builder's buffers are sized for their loads, and each gated branch is
balanced behind its gate. The insertion delays of run 35 are given in the
following table, in ns from the clock pin. The first five rows are the
views' check, with a sharp edge at the pin. The last two rows are with the
SDC's ``sg13g2_buf_4`` at the pin, from the ECO stage's clock report, and
equal the means that sign-off's clock check measured.

==============================  ========  ========  ========  ========
Figure                          core_clk  core_clk  ring_clk  ring_clk
                                slow      fast      slow      fast
==============================  ========  ========  ========  ========
Earliest sink (model)           1.355     0.587     0.518     0.227
Earliest register               1.839     0.787     0.518     0.227
Mean register arrival           1.976     0.839     0.560     0.243
Latest register                 2.114     0.913     0.604     0.261
Latest sink (model)             2.114     0.913     0.604     0.261
Mean, ``sg13g2_buf_4`` driver   2.040     0.861     0.637     0.270
Register skew, same driver      0.275     0.126     0.086     0.035
==============================  ========  ========  ========  ========

The grade's targets hold, as ``scripts/check_targets.py`` found:
``core_clk`` skew 0.275 ns against 0.30 ns, and mean insertion 2.040 ns
against 2.2 ns at slow (release 2.0: 0.274 ns and 2.014 ns). The eight SRAM clock pins arrive 0.407 to 0.471 ns ahead of the
register mean at slow and 0.162 to 0.195 ns ahead at fast, within the
window of 0.3 to 0.8 ns at slow. The smallest lead is bank2's pair.
``ring_clk`` reaches its registers 0.09 ns sooner than in release 2.0,
and its pin drives a single buffer input.

Sign-off's clock check found every port register near the mean arrival,
as the following table shows in ns. The window is 0.5 ns on ``core_clk``
and 1.2 ns on ``ring_clk``.

=============  ========  ========  ========
Clock          Slow      Typical   Fast
=============  ========  ========  ========
``core_clk``   0.128     0.061     0.045
``ring_clk``   0.045     0.029     0.018
=============  ========  ========  ========

The chip balances its clocks to the mean register arrival, as in
section 5.1.

12.4 Port timing
----------------

The budgets are those of section 11.4. The block's share from run 35's
models, counted from the flat block's mean register arrival, is given in
the following table in ns.

====================  ===================  ========  ========  ========
Ports                 Budget               Limit     Slow      Fast
====================  ===================  ========  ========  ========
Samples               input 4.33 ns        2.13 ns   0.818     0.341
Early decisions       output 4.33 ns       2.13 ns   0.631     0.223
Decoded output        output 3.2 ns        3.26 ns   0.872     0.345
Ring inputs           input 16 ns          23.2 ns   3.449     1.292
Ring outputs          output 16 ns         23.2 ns   1.011     0.366
====================  ===================  ========  ========  ========

The decoded output keeps 2.39 ns of its limit at slow, against 0.27 ns in
release 2.0, because its registers stand beside their pins (block
specification, section 16.6). Every input's hold value less the mean arrival
stays below -0.05 ns, at -0.381 ns (slow) and -0.196 ns (fast) on the
samples and -0.330 ns and -0.135 ns on the ring inputs.

The earliest clock-to-output of each output group, which the chip's hold
check at the receiving registers must use, is given in the following table
from run 35's flat timing, in ns from the clock pin with a sharp edge, and
in brackets less the mean register arrival.

==================  ==============================  ==============  ==============
Outputs             Earliest pin                    Slow            Fast
==================  ==============================  ==============  ==============
Early decisions     ``early_bits[0]``               2.581 (0.605)   1.051 (0.213)
Decoded output      ``decoded_block_corrected``     2.515 (0.539)   1.075 (0.236)
Ring outputs        ``ring_out_data[5]``            1.038 (0.478)   0.440 (0.196)
Core scan outputs   ``scan_out[1]``                 3.242 (1.266)   1.287 (0.448)
Ring scan output    ``scan_out[7]``                 2.353 (1.793)   0.955 (0.712)
==================  ==============================  ==============  ==============

The hold margins and group spreads, taken as in section 11.4, are given in
the following table in ns.

==================  ========  ========  ========  ========
Outputs             Margin    Margin    Spread    Spread
                    slow      fast      slow      fast
==================  ========  ========  ========  ========
Early decisions     0.015     0.005     0.026     0.010
Decoded output      0.030     0.012     0.333     0.109
Ring outputs        0.082     0.027     0.533     0.169
Core scan outputs   0.147     0.048     1.626     0.960
Ring scan output    0.087     0.023     0.087     0.023
==================  ========  ========  ========  ========

The decoded output's spread falls from 2.466 ns to 0.333 ns at slow, so a
chip that applies one figure to the whole group loses little.

12.5 Timing
-----------

Run 35's sign-off met setup with +0.078 ns at slow and hold with
+0.050 ns at fast in function mode, and +4.601 ns of setup in shift mode.
The ``acs_loop`` group kept +0.300 ns at slow and +4.091 ns at fast, above
the +0.23 ns at slow to which the block specification (section 15.3) holds
it. Release 2.0 had +0.064 ns, +0.051 ns, +4.360 ns and +0.319 ns.

Release 2.1 rests on the same Liberty as release 2.0 (section 11.5). Its
flow and timing models read the flow platform's copy of the standard-cell
Liberty (revision 0.1.3), as sign-off does, and the SRAM models are the
kit's. Both copies were applied by the flow's own timer to run 35's final
database with its extracted parasitics, each mode and corner in a session
of its own (``flow/liberty_compare.tcl``), as they were to release 2.0's.
The following table gives the slacks of both releases in ns. Release
2.0's are those of section 11.5. The platform's figures equal
sign-off's.

================================  ==========  ==========  ==========  ==========
Figure                            2.0         2.0         2.1         2.1
                                  platform    kit         platform    kit
================================  ==========  ==========  ==========  ==========
Setup, function mode, slow        +0.064      -0.127      +0.078      -0.161
Setup, shift mode, slow           +4.360      +4.332      +4.601      +4.568
``acs_loop``, slow                +0.319      +0.102      +0.300      +0.069
``acs_loop``, fast                +4.077      +3.957      +4.091      +3.978
Hold, function mode, fast         +0.051      +0.036      +0.050      +0.038
================================  ==========  ==========  ==========  ==========

With the kit's copy, function-mode setup misses by 0.161 ns from the sample
port register ``port_sample_0[4]`` to the branch-metric register
``error_0[41]``, the same family as in release 2.0. The loop loses
0.231 ns to the kit's copy and stays met by +0.069 ns. Release 2.1 is
signed off on the platform's copy only.

12.6 Power and drop
-------------------

Sign-off's power check of run 35 ran on the testbench's workload run with
``core_clk`` at 6.66 ns and ``ring_clk`` at 40 ns, in function mode at the
typical corner, with activity annotated on every one of 92,414 pins. The
flow's own analysis (``make lp-power-report``) ran on the same run,
simulated on the final netlist, and on an idle run with the clocks running
and no samples. Their figures are given in the following table with
release 2.0's. Glitch power is not included, as in section 4.2.

==================================  ==========  ==========  ==========  ==========
Figure                              2.0         2.0         2.1         2.1
                                    sign-off    flow        sign-off    flow
                                    (run 26)    (run 31)    (run 35)    (run 35)
==================================  ==========  ==========  ==========  ==========
Total power                         75.72 mW    75.32 mW    68.17 mW    67.82 mW
Current from ``VDD`` at 1.20 V      63.1 mA     62.8 mA     56.8 mA     56.5 mA
SRAM macros                         30.52 mW    30.49 mW    30.52 mW    30.49 mW
Clock network                       14.09 mW    14.09 mW    9.66 mW     9.66 mW
Sequential cells                    21.24 mW    20.91 mW    17.98 mW    17.70 mW
Combinational cells                 9.87 mW     9.82 mW     10.01 mW    9.96 mW
Leakage, included above             0.008 mW    0.008 mW    0.008 mW    0.008 mW
Idle run, total                                 65.47 mW                56.01 mW
==================================  ==========  ==========  ==========  ==========

Release 2.1 draws 2.62 mW less than release 1.1's 70.79 mW at sign-off.
Against release 2.0 the clock network draws 4.43 mW less and the
flip-flops 3.26 mW less. Sign-off reads 0.35 mW more than the flow's
analysis. In release 2.0 the difference, 0.41 mW, lay in the cells behind
the SRAM data outputs, to which the flow gives no activity (941 pins in
run 35). The idle power is reported and is not a target.

The SRAM figure above is modelled, and it is the same in both releases,
since the bank schedule is unchanged. Counted by access, with each macro's
accesses per cycle taken from the bank schedule and multiplied by the
models' energies, the eight macros draw 41.04 mW over the workload run and
42.76 mW in steady operation, as the idle run counts them. The workload run
includes the core reset and the start before the first bank is decoded.
Run 31 counted the same figures for release 2.0. The modelled figure is
lower because both sign-off and the flow weight each ``when`` condition of
a macro's clock pin by the product of the single pins' duties, as if MEN,
WEN and REN were independent. The wrappers drive them from one or two
signals: on the single-port macros REN is the complement of WEN and WEN is
high only with MEN, and on the two-port macros MEN is the same net as WEN
or REN. The chip's supply plan takes the higher, access-counted figure,
42.8 mW for the macros. With sign-off's 37.65 mW for the cells, the block
then draws 80.4 mW (67.0 mA from ``VDD``) in steady operation.

Release 2.1's sign-off configuration takes release 2.0's feed points
(``signoff/cloncurry_sova_150_power.toml``), 368 on ``VDD`` and 395 on
``VSS``, since the die and the TopMetal1 straps are unchanged. The chip's
obligation is therefore that of section 10.4. Sign-off holds each feed
point ideal. The static drop that run 35's sign-off found on each rail is
given in the following table.

=========  ========  ==========  ==================================================
Rail       Drop      Of 1.20 V   Worst cell
=========  ========  ==========  ==================================================
``VDD``    1.36 mV   0.113%      ``hold2519`` at 14.4, 620.1
``VSS``    4.62 mV   0.385%      ``u_add_compare_select.final_compare_held[71]``
                                 flip-flop at 544.7, 321.0
=========  ========  ==========  ==================================================

The rest of the 3%, 2.89% on ``VDD`` and 2.62% on ``VSS`` (34.6 mV and
31.4 mV), is left to the chip's grid above the feed points, as in
section 11.6. The ``VSS`` drop is larger than release 2.0's 2.52 mV, at a
flip-flop 22 um from release 2.0's worst cell in the same row. That row's
``VSS`` rail, at y = 321.3 um under bank 2's high macro, reaches 0.14 um
into the macro's halo, so the grid gives it no via stack between x = 168
and 953 um and it is fed from its ends over 907 um; the worst drops of
releases 1.0 and 2.0 lie on the same rail. Release 2.1's cells along it
draw 0.140 mA, against 0.094 mA in release 2.0 (run 36). Away from that
rail the worst ``VSS`` node reads 1.28 mV.

The block carries no metal or Activ fill. The kit's density deck on release
2.1's GDS (run 36) gives the densities of the following table over the
block's area; no maximum is exceeded, and the minimum of 25% in any 800
by 800 um window gives 45 markers on Metal1 to Metal5. The chip's fill
must cover the block's area on these layers. The abstract obstructs Metal1
to TopMetal1 over the whole block, so a fill step that reads the abstract
instead of the block's GDS leaves the area empty.

===========  ========  ========
Layer        Density   Minimum
===========  ========  ========
Activ        33.26%    35%
GatPoly      23.87%    15%
Metal1       26.71%    35%
Metal2       17.33%    35%
Metal3       20.96%    35%
Metal4       19.71%    35%
Metal5       13.80%    35%
TopMetal1    9.36%     25%
TopMetal2    0.00%     25%
===========  ========  ========

12.7 Scan
---------

The chains are built as in section 7, and run 35's placement gave them the
lengths listed in the following table. Ten flip-flops, the first stages of
the synchronizers, are not scanned, and the block holds 3,507 flip-flops,
two more than release 2.0.

=========  ============  ============
Chains     Clock         Flip-flops
=========  ============  ============
0 to 5     ``core_clk``  494 each
6          ``core_clk``  492
7          ``ring_clk``  41
=========  ============  ============

The scan shift simulation (``scripts/scan_shift_sim.py``) of run 35's
final netlist flushed each chain.

The shift mode is unchanged, with both clocks at 40 ns. Every clock gate,
the 53 that release 2.1 adds among them, takes ``scan_en`` as its test
enable and is open while the chains shift. The timing of ``scan_en`` from
run 35's flat block, with the case analysis lifted, is given in the
following table in ns, as in section 7.

================  ========  ========  ========  ========
Figure            core_clk  core_clk  ring_clk  ring_clk
                  slow      fast      slow      fast
================  ========  ========  ========  ========
Setup             3.588     1.295     3.915     1.490
Hold              0.700     0.361     -2.038    -0.766
================  ========  ========  ========  ========

Unlike release 2.0, ``scan_en`` must be held for 0.70 ns after the
``core_clk`` edge at the pin at slow.

13 Release 3.0
==============

13.1 Change
-----------

Release 3.0 is release 2.1 laid out anew in a compact outline for a second
drive chip, whose slot for the detector holds at most 1,742,600 um2 as a
1.4:1 rectangle, with the pin edges and layers of the earlier releases. The
function, the register map, the clocks, the port budgets and the power
limit of 70.79 mW on the workload run are release 2.1's, and the latencies
in cycles are release 1.1's, as the interface datasheet, section 4, gives
them. Release 3.0 is built into ``build/compact/`` from release 2.1's
sources with the register ring's reset crossings mended, with the settings
``flow/settings_compact.tcl``, which read release 2.1's. Its floorplan, pin
places, power grid and clock distribution are new (Cloncurry-SOVA block
specification, section 17). The mend changes, for the drive controller,
when CAPTURE_PENDING and CONFIG_APPLIED clear at a core reset, lets a
capture that meets a core reset be copied once the core runs again, and
adds one ``core_clk`` period to the bounds of each capture and transfer
(interface datasheet, sections 6 to 9).

What changes for the chip is given in the following table, at the slow
corner where no corner is named.

=============================================  ======================  ======================
Item                                           Release 2.1             Release 3.0
=============================================  ======================  ======================
Die                                            1,746.24 x 1,247.40 um  1,560.96 x 1,115.10 um
West pins                                      y 619.08 to 663.18      y 49.98 to 94.08
Decoded output pins                            y 159.18 to 190.68      y 560.28 to 591.78
Ring pins                                      x 1,127.52 to 1,173.12  x 798.72 to 844.32
TopMetal1 straps, ``VDD`` and ``VSS``          23 and 25               20 and 20
Chip's TopMetal2 straps, ``VDD`` and ``VSS``   16 and 17               14 and 15
Feed points, ``VDD`` and ``VSS``               368 and 395             280 and 300
Standard cells after synthesis                 22,531                  22,477
Flip-flops                                     3,507                   3,510
=============================================  ======================  ======================

The measured figures of this section are those of run 49, the release
run, which built release 3.0 in a clean clone beside the locked limits
with ``make compact-signoff`` at 8 threads. The run was stopped when the
patch was changed, and started again from an empty build folder at commit
22af7cf. Its ECO stage then crashed twice in the second round, and the
flow was changed at commits 3accdd3 and c20abab (block specification,
section 17.10), which made every stage run again in the same build folder.
The last change to the code of the signed-off build is commit c20abab.
With its views committed, the build was signed off at commit a59cb32,
where sign-off ended ``SIGNOFF PASS cloncurry_sova_compact: 30 passed``,
and the target check, the scan shift simulation and the four-state
simulation passed. The cell and flip-flop counts above are its
synthesis's, and its floorplan placed the pins and straps as listed.
Release 2.1's figures are run 35's (section 12).

13.2 Outline
------------

The die is 1,560.96 x 1,115.10 um with its origin at the lower-left corner.
It is the largest 1.4:1 die on the site and row grids that fits the slot
(block specification, section 17.2). The core is inset by 10.08 um at the
sides and 11.34 um at the bottom and top, as in every earlier release, and
holds 289 rows of 3,210 sites. The outline is compared with the slot and
with release 2.1's in the following table.

=====================  ======================  ======================  ======================
Figure                 Slot, at most           Release 2.1             Release 3.0
=====================  ======================  ======================  ======================
Die                    1,561.9 x 1,115.7 um    1,746.24 x 1,247.40 um  1,560.96 x 1,115.10 um
Die area               1,742,600 um2           2,178,260 um2           1,740,626 um2
Aspect ratio           1.4:1                   1.3999:1                1.3998:1
Core                                           1,726.08 x 1,224.72 um  1,540.80 x 1,092.42 um
Core area                                      2,113,965 um2           1,683,201 um2
Starting utilization                           53.5%                   67.2%
=====================  ======================  ======================  ======================

The die takes 99.9% of the slot's area and 79.9% of release 2.1's die, and
each of its sides is 89.4% of release 2.1's. The starting utilization is
release 2.1's cell area at the floorplan and the eight macros over the new
core. Run 49's floorplan came to 67.2% as well, with its own cell area of
379,866 um2.

The abstract's class is ``BLOCK``. The chip may place the block at R0 or
MX, as section 3.1 describes, since mirrored about the horizontal axis
every SRAM stays at R0 or MX. Metal1 to Metal5 and TopMetal1 are obstructed
over the whole die, except for the supply straps on TopMetal1, and
TopMetal2 is free over the whole block, as in every earlier release. The
views' check (section 2.5) holds the abstract to this.

13.3 Pin map
------------

The pins keep release 2.1's names, order, directions, layers and shapes.
Every signal pin is a rectangle 0.20 um wide and 0.72 um deep, flush with
its edge, and each group lists its pins in the order of section 3.2. The
flow places the pins at the floorplan, inside the windows that the block
specification, section 17.6, gives them, and no later stage moves them.
The pin map is given in the following table. Positions are the pin centres
along the edge, in um from the die's lower-left corner.

======================  ======  ======  ======================  ======================  ======
Group                   Edge    Layer   Release 2.1             Release 3.0             Pitch
======================  ======  ======  ======================  ======================  ======
Core clock and reset    west    Metal3  y 619.08 to 621.18      y 49.98 to 52.08        2.10
Samples                 west    Metal3  y 623.28 to 656.88      y 54.18 to 87.78        2.10
Early decisions         west    Metal3  y 658.98 to 663.18      y 89.88 to 94.08        2.10
Decoded output          east    Metal3  y 159.18 to 190.68      y 560.28 to 591.78      2.10
Register ring           north   Metal2  x 1,127.52 to 1,173.12  x 798.72 to 844.32      2.40
Test                    south   Metal2  x 203.52 to 244.32      x 801.12 to 841.92      2.40
======================  ======  ======  ======================  ======================  ======

Only the positions differ from release 2.1. The bank column covers the
middle of the west edge, so the west groups stand 569.10 um lower, in the
foot under the column. The decoded output stands 401.10 um higher, at
mid-height of the east edge between the two reorder macros. The ring
stands 328.80 um further west, over the corridor between the bank column
and ``reorder0``. The test ports stand 597.60 um further east, on the
south edge under the corridor beside ``reorder1``. The east pins now lie on
x = 1,560.96 um and the north pins on y = 1,115.10 um. Run 49's floorplan
placed every pin as listed, and its final layout keeps them there.

13.4 Macros and supply straps
-----------------------------

The eight SRAM macros stand inside the block, the bank column flush with
the west edge and the two reorder macros in the north-east and south-east
corners (block specification, section 17.3). Each macro keeps release
2.1's halo of 2.0 um, and the macros' places keep every halo edge at least
0.43 um from the nearest Metal1 rail line (block specification,
section 17.5). The chip sees the macros only through the abstract's
obstructions.

The block's supply pins are its TopMetal1 straps, 3.6 um wide, which run
north to south over the whole core. ``VDD`` and ``VSS`` alternate every
37.8 um, with ``VSS`` centred at x = 46.0 + 75.6 *k* um and ``VDD`` at
x = 83.8 + 75.6 *k* um from the die's lower-left corner, for *k* = 0 to 19.
The straps are listed in the following table, with positions in um.

=========  ======  ======================  =========================
Net        Straps  Centre x                Extent in y
=========  ======  ======================  =========================
``VDD``    11      83.8 to 839.8           11.12 to 1,104.39
``VDD``    9       915.4 to 1,520.2        11.12 to 1,103.98
``VSS``    11      46.0 to 802.0           10.71 to 1,103.98
``VSS``    9       877.6 to 1,482.4        11.12 to 1,103.98
=========  ======  ======================  =========================

The offset puts a ``VSS`` strap at x = 802.0 um and a ``VDD`` strap at
x = 839.8 um, both over the corridor between the bank column and the
reorder macros (block specification, section 17.5). Release 2.1's straps
start 22.32 um further west, at x = 23.68 um for ``VSS`` and 61.48 um for
``VDD``, and it has two short ``VSS`` straps beside the reorder SRAMs
(section 4.1). Release 3.0 has no short strap.

13.5 Feed points
----------------

The chip feeds the straps from its TopMetal2, as in section 10.4, with the
pattern laid over the new outline. Its obligation is stated in the
following table.

======================  =====================================================
Item                    Obligation
======================  =====================================================
TopMetal2 straps        east to west over the whole block, 12 um wide
Order and pitch         ``VSS`` and ``VDD`` alternating every 37.8 um, 75.6 um
                        between straps of one net
Offset                  ``VSS`` centred at 18.9 um + 75.6 *k* um and ``VDD``
                        at 56.7 um + 75.6 *k* um from the block's lower edge
                        (15 ``VSS`` straps up to 1,077.3 um and 14 ``VDD``
                        straps up to 1,039.5 um), within 1.7 um
TopVia2                 an array of 1 x 6 cuts at every crossing of a strap of
                        the same net
======================  =====================================================

Each TopMetal2 strap crosses all 20 TopMetal1 straps of its net, so the
feed points are 280 on ``VDD`` and 300 on ``VSS``, against 368 and 395 in
release 2.1. ``scripts/power_sources.py`` writes them from release 3.0's
straps into ``signoff/cloncurry_sova_compact_power.toml``, which release
3.0's sign-off configuration includes, and sign-off holds each feed point
ideal. The generator refuses a plan that leaves a strap without a crossing,
crosses a strap only in part, or breaks the width or spacing rules, also
mirrored.

The die is 29.5 x 37.8 um high, so the pattern is not symmetric about its
middle as it is on the die of releases 1.0 to 2.1 (section 10.4). Placed at
MX, the block still gets a full crossing on every strap from the same
pattern counted from its lower edge as placed, but each crossing then lies
18.9 um along the strap from a feed point that sign-off held. Sign-off's
drop analysis (section 13.6) takes the block at R0.

13.6 Power and drop
-------------------

Sign-off's power check runs on the testbench's workload run with
``core_clk`` at 6.66 ns and ``ring_clk`` at 40 ns, in function mode at the
typical corner, as for release 2.1. The limit is release 1.1's 70.79 mW, on
which the chip's supply, drop and thermal plan rest. Glitch power is not
included, as in section 4.2. Run 49's sign-off power check annotated
activity on all 91,695 pins that it counts, and the flow's own analysis
(``make compact-power-report``) ran on the same workload run and on an
idle run, each simulated on the final netlist. Their figures are given in
the following table with release 2.1's.

==================================  ==========  ==========  ==========  ==========
Figure                              2.1         2.1         3.0         3.0
                                    sign-off    flow        sign-off    flow
                                    (run 35)    (run 35)    (run 49)    (run 49)
==================================  ==========  ==========  ==========  ==========
Total power                         68.17 mW    67.82 mW    69.93 mW    69.47 mW
Current from ``VDD`` at 1.20 V      56.8 mA     56.5 mA     58.3 mA     57.9 mA
SRAM macros                         30.52 mW    30.49 mW    30.53 mW    30.49 mW
Clock network                       9.66 mW     9.66 mW     11.26 mW    11.26 mW
Sequential cells                    17.98 mW    17.70 mW    17.82 mW    17.55 mW
Combinational cells                 10.01 mW    9.96 mW     10.31 mW    10.17 mW
Leakage, included above             0.008 mW    0.008 mW    0.008 mW    0.008 mW
Idle run, total                                 56.01 mW                57.59 mW
==================================  ==========  ==========  ==========  ==========

Release 3.0 draws 0.86 mW less than the limit of 70.79 mW at sign-off and
1.76 mW more than release 2.1, of which 1.60 mW is the clock network. The
flow's analysis splits release 3.0's clock network into 2.37 mW of
trunks, 7.83 mW of tree buffers, 0.73 mW of gate delays, 0.28 mW of clock
gates and 0.04 mW of SRAM branches. Sign-off reads 0.46 mW more than the
flow's analysis, which gives no activity to 1,201 pins behind the SRAM
data outputs (section 12.6).

Sign-off models the SRAM power below the power counted by access, because
it weights each ``when`` condition of a macro's clock pin as if MEN, WEN
and REN were independent (section 12.6). The chip's supply plan therefore
takes the macros' power counted by access, with sign-off's figure for the
cells. The bank schedule and the macros are release 2.1's, so counted by
access the eight macros draw 41.04 mW over the workload run and
42.76 mW in steady operation, as run 49's flow analysis counted them on
release 3.0's final netlist, the same as release 2.1's. With sign-off's
39.40 mW for the cells, the block draws 82.2 mW (68.5 mA from ``VDD``) in
steady operation on that basis, and 80.4 mW over the workload run. These
figures are reported to the chip and bound nothing.

Sign-off holds the block's static drop on each rail, counted from the feed
points of section 13.5 to its cells, as its own share of the 3% limit. The
rest of the 3% is left to the chip's grid above the feed points, its
TopMetal2 straps and TopVia2 arrays included (section 11.6). The static
drop that run 49's sign-off found on each rail is given in the following
table.

=========  ========  ==========  ==================================================
Rail       Drop      Of 1.20 V   Worst cell
=========  ========  ==========  ==================================================
``VDD``    2.80 mV   0.234%      ``u_early_decision.early_bits[1]`` flip-flop at
                                 18.3, 98.8
``VSS``    2.96 mV   0.246%      ``clock_bank1_trunk_0`` at 83.8, 101.7
=========  ========  ==========  ==================================================

Both worst cells stand in the foot under the bank column. The rest of the
3%, 2.77% on ``VDD`` and 2.75% on ``VSS`` (33.2 mV and 33.0 mV), is left to
the chip's grid above the feed points. The block specification,
section 17.5, had estimated the block's share at about 3.3 mV at worst.
The 580 feed points are 24% fewer than release 2.1's 763, so at equal
power each carries on average about 32% more current.

The flow inserts no metal or Activ fill in release 3.0 either, so the
chip's fill must cover the block's area from its GDS and not from the
abstract (section 12.6).

13.7 Clocks
-----------

The clocks are release 2.1's. ``core_clk`` runs at 6.66 ns in function
mode and 40 ns in shift mode, and ``ring_clk`` at 40 ns in both, with the
uncertainties of section 5.1. The two clocks are asynchronous, each path
between them is bounded by one core period of 6.66 ns, and each reset pin
is bounded by 6.66 ns to its synchronizers in function mode, as in
section 11.1.

``core_clk`` drives a single root buffer (``clock_root``) beside its pin in
the foot under the bank column. The root feeds one trunk for each of ten
sink regions, and the trunks run east along the foot and up the corridor
beside ``reorder1`` (block specification, section 17.8). The regions are
the foot, the three bank channels (``bank0`` to ``bank2``), which their
trunks enter by the east mouth, and the east region in three bands, south,
middle and north. Each band is halved at x = 1,172.7 um into a part near
the column (``south_inner``, ``middle_inner`` and ``north_inner``) and a
part near the east edge (``south_outer``, ``middle_outer`` and
``north_outer``), so that no region's tree is deeper than release 2.1's
largest. Run 49 built these ten trunks. Its ECO stage added one delay
buffer to each of the trunks of ``foot``, ``bank0``, ``bank2`` and
``south_outer``, padded the gated branches of input differences 7, 8 and
17 by one delay buffer each, took one from those of the decoded word's
differences 0 and 18, and sized up 14 tree buffers of the pre-roll
tracker's gated branch (block specification, section 17.10). Each bank
pair's SRAM clock pins hang on a buffer in its channel, and each reorder
macro's on a buffer of its own. ``ring_clk`` has its own tree from its
north pin. The chip balances its clocks to the mean register arrival, as
in section 5.1.

The clock targets are release 2.1's. At slow, the ``core_clk`` skew must
stay within 0.30 ns, the mean insertion within 2.2 ns, and every SRAM clock
pin must arrive 0.3 to 0.8 ns ahead of the register mean. The clock-pin
slew at typical must stay within 150 ps, and every port register must
stand within 0.5 ns of the mean arrival on ``core_clk`` and 1.2 ns on
``ring_clk``. Run 49's final figures are given in the following table,
from the flow's extraction for the arrivals and from sign-off for the slew
and the port registers.

==================================================  ==============  ==============
Figure                                              Release 2.1     Release 3.0
                                                    (run 35)        (run 49)
==================================================  ==============  ==============
``core_clk`` mean insertion, slow / fast            2.040 /         2.192 /
                                                    0.861 ns        0.959 ns
``core_clk`` register skew, slow / fast             0.275 /         0.255 /
                                                    0.126 ns        0.146 ns
``ring_clk`` mean insertion, slow                   0.637 ns        0.704 ns
SRAM lead, slow                                     0.407 to        0.477 to
                                                    0.471 ns        0.562 ns
SRAM lead, fast                                     0.162 to        0.192 to
                                                    0.195 ns        0.250 ns
Clock-pin slew, typical                             116.3 ps        107.9 ps
Port registers from the mean, ``core_clk``, slow    0.128 ns        0.067 ns
==================================================  ==============  ==============

The earliest SRAM pins at slow are ``reorder0``'s, 0.562 ns ahead of the
mean, and the latest ``bank0``'s, 0.477 ns ahead. The mean insertion lies
8 ps under its target. The worst port register on ``core_clk`` at slow is
``port_sample_1[5]``, at 2.125 ns against the mean of 2.192 ns, and on
``ring_clk`` ``frame_write``, 0.048 ns from its mean. Over the three
corners, the worst port register on ``core_clk`` stands 0.080 ns from the
mean, at typical.

13.8 Port timing
----------------

The budgets are those of section 11.4, counted from the mean register
arrival. At 6.66 ns with 0.2 ns of uncertainty, the samples and early
decisions leave 2.13 ns inside the block, and the decoded output 3.26 ns.
The sample and early-decision port registers stand beside their pins in
the foot, as the decoded output's stand beside theirs (block
specification, section 17.6). The ring ports keep release 2.1's budgets of
16 ns, which leave 23.2 ns inside the block, and every input's hold value
less the mean arrival must stay below -0.05 ns.

The models carry only the latest clock-to-output of each pin, so the
chip's hold check at the receiving registers must use the earliest
clock-to-output of each output group from the flat block. Where the chip
times from the models alone, it must add each group's hold margin at the
receiving registers, and a chip that applies one figure to a whole group
must take the group spread, as section 11.4 defines them.

Run 49's sign-off timed every port against these budgets in both modes
and at every corner, and each was met. The block's share of each budget,
the inputs' hold values, the earliest clock-to-output of each output
group, and the hold margins and group spreads were not tabulated from
run 49's models for these notes, as they were for release 2.1
(section 12.4). The models in ``views/3.0/`` carry them.

13.9 Views
----------

``make compact-views`` writes release 3.0's views to
``build/compact/views/``, with the same files and generators as
section 2.1. The views are listed in the following table, with those that
are committed in ``views/3.0/``.

=================================================  ===================  ========================
File                                               Committed in         Built in
                                                   ``views/3.0/``       ``build/compact/views/``
=================================================  ===================  ========================
``cloncurry_sova.lef``                             yes                  yes
``cloncurry_sova_{func,shift}_{slow,fast}.lib``    yes                  yes
``cloncurry_sova_{func,shift}_typ.lib``            no                   yes
``cloncurry_sova.gds``                             no                   yes
``cloncurry_sova.v``, ``cloncurry_sova_pg.v``      no                   yes
``cloncurry_sova_{slow,typ,fast}.spef``            no                   yes
``cloncurry_sova_{func,shift}.sdc``                no                   yes
``check_views_flat.json``                          no                   yes
=================================================  ===================  ========================

Release 3.0's sign-off configuration
(``signoff/cloncurry_sova_compact.toml``) lists the abstract and models
of ``views/3.0/`` under ``[[rebuilt]]``, so that sign-off compares them
with the ones that the build writes. ``views/3.0/`` holds the abstract and
slow and fast models of run 49, which passed the views' check against its
database, and its sign-off at commit a59cb32 found them equal to the
build's. Their antenna areas and pin capacitances were not tabulated
here. The abstract gives each signal pin
its antenna areas by the rules of section 11.2. The models are written
from release 3.0's own database, so the chip must take the models of the
release whose GDS it places.

13.10 Timing and Liberty
------------------------

Run 49's sign-off slacks are +0.085 ns of setup at slow in function mode
and +3.837 ns in shift mode, and +0.052 ns of hold at fast in either mode
(+0.145 ns at slow). The ``acs_loop`` group ends at +0.299 ns at slow and
+4.026 ns at fast in the flow's timing, against the +0.23 ns that the block
specification (section 15.3) holds it to at slow.

Release 3.0 rests on the same Liberty as releases 2.0 and 2.1
(sections 11.5 and 12.5). Its settings read release 2.1's, so its flow and
timing models read the flow platform's copy of the standard-cell Liberty
(revision 0.1.3), as sign-off does, and the SRAM models are the kit's. The
block's models carry the platform's figures. The kit's newer copy
(revision 0.1.4) gives every input pin a capacitance range whose upper
bound lies about 10% above the nominal value, and the timer takes that
bound on late paths, so a chip flow that times the block flat from its
netlist and SPEF with the kit's copy reads it slower. The two copies are
compared as in section 12.5, each applied by the flow's own timer to the
final database with its extracted parasitics (``flow/liberty_compare.tcl``).
Both copies were applied to run 49's final database, each mode and corner
in a session of its own. The following table gives the slacks of releases
2.1 and 3.0 in ns; release 2.1's are those of section 12.5. The platform's
figures equal sign-off's.

================================  ==========  ==========  ==========  ==========
Figure                            2.1         2.1         3.0         3.0
                                  platform    kit         platform    kit
================================  ==========  ==========  ==========  ==========
Setup, function mode, slow        +0.078      -0.161      +0.085      -0.093
Setup, shift mode, slow           +4.601      +4.568      +3.837      +3.803
``acs_loop``, slow                +0.300      +0.069      +0.299      +0.073
``acs_loop``, fast                +4.091      +3.978      +4.026      +3.889
Hold, function mode, fast         +0.050      +0.038      +0.052      +0.018
================================  ==========  ==========  ==========  ==========

With the kit's copy, function-mode setup misses by 0.093 ns in the
branch-metric unit, from the sample port register ``port_sample_0[7]`` to
``error_0[16]``. The loop loses 0.226 ns to the kit's copy, against
0.231 ns in release 2.1, and stays met by +0.073 ns, as release 2.1's does
by +0.069 ns. Release 3.0's sign-off reads the platform's copy only.

13.11 Scan
----------

The chains are built as in section 7, chains 0 to 6 on ``core_clk`` and
chain 7 on ``ring_clk``, and the shift mode is release 2.1's, with both
clocks at 40 ns. Every clock gate takes ``scan_en`` as its test enable and
is open while the chains shift. Run 49's final netlist has the chains of
the lengths listed in the following table. With the three flip-flops that
the mend adds, the ``core_clk`` chains hold two flip-flops more than
release 2.1's and the ``ring_clk`` chain one more. Ten flip-flops, the
first stages of the synchronizers, are not scanned.

=========  ============  ============
Chains     Clock         Flip-flops
=========  ============  ============
0 to 6     ``core_clk``  494 each
7          ``ring_clk``  42
=========  ============  ============

The scan shift simulation flushed every chain on run 49's final netlist
(``scripts/scan_shift_sim.py``). The timing of ``scan_en`` with the case
analysis lifted was not measured in run 49. Release 2.1's
``scan_en`` must be held for 0.70 ns after the ``core_clk`` edge at the
pin at slow (section 12.7). Release 3.0 has no measured figure for that
hold yet.
