.. ----------------------------------------------------------------------------
.. plan.rst
.. Cloncurry-SOVA block specification and plan
.. ----------------------------------------------------------------------------

==============================================
Cloncurry-SOVA soft-output Viterbi detector
==============================================

1 Design
========

Cloncurry-SOVA is the soft-output Viterbi detector and parity postprocessor of
an archival optical drive's read channel. It takes two 8-bit equalized samples
per core cycle, detects the channel bits on a PR(1,2,2,2,1) trellis with a
d=1 run-length limit, gives each bit a 5-bit reliability, corrects each
128-bit block with its 4-bit parity and delivers two corrected bits per cycle.
At 140 MHz this is 280 Mbit/s with no stall and no back pressure. A
byte-wide register ring on its own 25 MHz clock holds the configuration and
the error counters. The block is hardened flat on IHP SG13G2.

The reference model ``model/cloncurry_sova_model.py`` implements every rule
of this document bit for bit. Where the two differ, this document is wrong
and is corrected.

The units, in the order of the data flow, are listed in the following table.

=====================  ====================================================
Module                 Work per core cycle
=====================  ====================================================
branch_metric          port registers, 18 squared errors, 26 branch sums,
                       22 branch differences
add_compare_select     one radix-4 step over 10 states, 20 decisions and
                       20 metric differences
early_decision         best-state pick, register exchange, early bits
survivor_memory        framing, bank writes and rotation, trace-forward
                       training, pre-roll tracker
reliability_update     traceback, U competitor tracers, two min trees
parity_postprocessor   reorder buffer, block analysis, flip-set search,
                       output
register_ring          ring node, configuration, counters, crossings
=====================  ====================================================

2 Trellis
=========

2.1 Bits and samples
--------------------

Channel bits are NRZ bits :math:`a_t \in \{0,1\}`, numbered from 0 at the
first bit after reset. For the target the bit is taken as
:math:`x_t = 2a_t - 1`. The ideal sample is

.. math:: y_t = x_{t-4} + 2x_{t-3} + 2x_{t-2} + 2x_{t-1} + x_t

which takes the nine values -8, -6, ..., 8. Sample pair *n* carries
:math:`y_{2n}` on ``sample_0`` and :math:`y_{2n+1}` on ``sample_1``. The
ideal sample value, the target, is :math:`T = 14 y_t` (-112 to 112). Samples
are 8-bit two's complement (-128 to 127).

2.2 States
----------

A state holds the four newest bits :math:`(a_{t-3}, a_{t-2}, a_{t-1}, a_t)`,
written oldest first. The d=1 limit forbids the patterns 010 and 101, which
leaves the ten states of the following table. A state's index is its position
in this table, and every tie rule below uses it.

=====  ======  ===========================  ==========
Index  State   Radix-2 predecessors         Note
=====  ======  ===========================  ==========
0      0000    0000, 1000
1      0001    0000, 1000
2      0011    0001, 1001
3      0110    0011                         single
4      0111    0011                         single
5      1000    1100                         single
6      1001    1100                         single
7      1100    0110, 1110
8      1110    0111, 1111
9      1111    0111, 1111
=====  ======  ===========================  ==========

A radix-2 step goes from state :math:`(a_{t-4}, a_{t-3}, a_{t-2}, a_{t-1})`
at time *t*-1 to :math:`(a_{t-3}, a_{t-2}, a_{t-1}, a_t)` at time *t*, and its
branch output is :math:`y_t` computed from the five bits. The two possible
predecessors of a state differ only in their oldest bit. The decision bit of
a state at time *t* is the oldest bit :math:`a_{t-4}` of the predecessor that
its survivor comes from. Four states (0110, 0111, 1000, 1001) have a single
predecessor; their decision bit is fixed at that predecessor's oldest bit
(0, 0, 1, 1) and their metric difference is stored as 31.

Radix-4 step *n* takes the trellis from time :math:`2n-1` to :math:`2n+1`,
through the intermediate time :math:`2n`, using sample pair *n*. Survivor
word *n* holds its decisions and differences, and the bits of step *n* are
:math:`a_{2n}` and :math:`a_{2n+1}`, the newest bits of the states at times
2n and 2n+1.

3 Branch metrics
================

For each sample *s* and each ideal value *y* the error is :math:`e = s - 14y`
and the branch metric is

.. math:: b = \min(63, \lfloor e^2 / 32 \rfloor)

so the squared error is truncated, not rounded, and saturates at 63 (at
:math:`|e| \ge 46`). The two-step branch sum of a radix-4 candidate is the
branch metric of its intermediate branch on ``sample_0`` plus that of its
final branch on ``sample_1`` (0 to 126, 7 bits). Branch differences between
candidates are formed from these sums.

4 Add-compare-select
====================

4.1 Metrics
-----------

Path metrics are 12-bit unsigned values taken modulo 4096. They are 0 for
every state after reset. Metric *A* is smaller than metric *B* when
:math:`(A - B) \;\mathrm{mod}\; 4096 \ge 2048` (the value 2048 itself never occurs,
because of the spread bound below); they are equal when :math:`A = B`. The
difference of two metrics is :math:`D = (A - B) \;\mathrm{mod}\; 4096` read as a 12-bit
signed number. Because every state reaches every other within 6 radix-2
steps, the spread of the metrics stays below 6 x 63 = 378, far inside the
range of the modulo compare, and no normalization is needed.

4.2 Step rule
-------------

A radix-4 step is computed as one flattened compare over the 2 or 3
candidates of each state, but its result is defined as two radix-2 steps:

1. Intermediate step, for every state *p* at time 2n: each predecessor *q*
   gives the candidate :math:`M(q) + b_0(q \to p)`. The smaller candidate
   wins. On equal candidates the predecessor whose oldest bit is 0 wins. The
   decision bit is the winner's oldest bit, the intermediate metric is the
   winner's candidate, and the intermediate difference is
   :math:`\min(31, |D|)` with *D* the difference of the candidate with oldest
   bit 0 minus the one with oldest bit 1.
2. Final step, for every state *s* at time 2n+1: the same rule on the
   intermediate metrics plus the final branch metric :math:`b_1(p \to s)`.
   The winner's candidate is the new metric.

A single-predecessor state takes its only candidate, its fixed decision bit
and the difference 31. The flattened compare gives exactly this result
because it compares the same modulo sums with the same priorities; its loop
holds one carry chain per candidate pair (metric difference plus branch
difference) ahead of the select.

4.3 Survivor word
-----------------

Every radix-4 step produces one 128-bit survivor word. Fields by bit are
listed in the following table; a per-state field is indexed by the state
index of section 2.2, state *i* at the lowest bits first.

=========  ======================================================
Bits       Field
=========  ======================================================
9:0        intermediate decision bits, state *i* at bit *i*
19:10      final decision bits
69:20      intermediate differences, state *i* at 20+5i
119:70     final differences, state *i* at 70+5i
125:120    position of the step in its block (0 to 63)
126        framed
127        restart
=========  ======================================================

Bits 63:0 go to the ``bankN_low`` macro and bits 127:64 to ``bankN_high``.

5 Early decisions
=================

Each state keeps, by register exchange, the four bits of steps *k*-3 and
*k*-2 of its survivor path at step *k*; with the state's own four bits this
gives the path over steps *k*-3 to *k*. The best state at step *k* is the
state with the smallest metric, ties going to the lowest index. The early
bits of step *n* are the two oldest bits (step *n*) of the best state's path
at step *n*+3. Early bits are output for every step from step 0 on,
``early_bits[0]`` being :math:`a_{2n}`. The early-decision latency of step
*n* is the number of core cycles from the cycle in which sample pair *n* is
at the ports to the cycle in which ``early_valid`` carries its bits.

6 Survivor memory
=================

6.1 Segments and banks
----------------------

The stream is cut into segments of :math:`S = 256 - U/2` steps; segment *m*
holds steps *mS* to *mS+S-1*. U is the reliability window in bits and is a
multiple of 4 from 16 to 32, so S is even and every segment starts on an
even step. Segment *m* is written to bank *m* mod 3 at addresses 0 to S-1
(step *mS+c* at address *c*). The first U/2 steps of segment *m+1* are also
written to bank *m* mod 3 at addresses S to 255. A bank is two 256x64
single-port macros at one address.

In the core cycles of the writer's period *m+1* (while segment *m+1* is
written), the bank of segment *m* receives the copy, and then the pre-roll
tracker reads it; in period *m+2* the decoder reads it from address S-1 down
to 0; in period *m+3* it is written again. Every bank therefore has one role
in each period.

6.2 Training
------------

Let :math:`W_m = (m+1)S + U/2 - 1`, the last copied step. The start state
:math:`\sigma_m` of segment *m*'s traceback is the state at time
:math:`2W_m+1` on the survivor path of the best state (section 5) at step
:math:`W_m + 128`. The hardware finds it by trace-forward: at time
:math:`2W_m+1` each state's tag is set to its own index, and at every later
radix-4 step a state's tag becomes the tag of the state at time 2n-1 that its
survivor comes from. After step :math:`W_m + 128` the tag of the best state
is :math:`\sigma_m`.

6.3 Pre-roll and written flags
------------------------------

From :math:`\sigma_m` the pre-roll tracker traces the path back through
addresses 255 down to S of bank *m* mod 3 (steps :math:`W_m` down to
:math:`(m+1)S`), starts the competitors of those steps (section 7) and hands
the path state at time :math:`2(m+1)S - 1` and the U competitors to the
decoder, which continues with segment *m* at address S-1.

Each bank has a written flag, cleared by the core reset and set when all of
its S steps have been written. The pre-roll and the decoder work only on a
flagged bank, the framing bits read from an unflagged bank are taken as 0,
and nothing of a bank written before the reset reaches the output.

7 Reliability update
====================

7.1 Path and competitors
------------------------

Segment *m*'s path is the traceback from :math:`\sigma_m` at time
:math:`2W_m+1`: at each word, the final decision of the path state gives the
state at time 2n, and the intermediate decision of that state gives the
state at time 2n-1. The decoded bits of step *n* are the newest bits of the
path states at times 2n and 2n+1.

Each word *n* on the path starts two competitors:

* the final competitor, from the path state *s* at time 2n+1: the
  predecessor of *s* that was not chosen, with the difference
  :math:`\Delta_f(s)`. It is at time 2n, so on entry it is stepped once more
  through word *n*'s intermediate decision of that predecessor, to time 2n-1;
* the intermediate competitor, from the path state *p* at time 2n: the
  predecessor of *p* that was not chosen, at time 2n-1, with the difference
  :math:`\Delta_i(p)`.

A single-predecessor state starts no competitor (its difference is 31,
which cannot lower a reliability). Both competitors of word *n* enter the
tracer array at the word boundary, at time 2n-1, and are stepped back one
word per cycle through words *n*-1 down to *n*-U/2 by the stored decisions,
like the path. At each of these words each competitor is compared with the
path on the word's two bits.

7.2 Reliability
---------------

The reliability of a path bit in word *k* is the smallest difference among
the competitors from words *k* + 1 to *k* + U/2 whose bit at that position
differs from the path's, and 31 where none differs.

7.3 Worked example
------------------

Take U = 24 and word n = 100, whose bits are :math:`a_{200}` and
:math:`a_{201}`. Let the path state at time 201 be 0011, with final
decision 0, so the path is at 0001 at time 200; and let the intermediate
decision of 0001 be 1, so the path is at 1000 at time 199.

* The final competitor is 1001 at time 200, with :math:`\Delta_f(0011)`.
  On entry it is stepped through word 100's intermediate decision of 1001
  (a single-predecessor state, fixed decision 1) to 1100 at time 199.
* The intermediate competitor is 0000 at time 199, with
  :math:`\Delta_i(0001)`.

Both are then compared on words 99 down to 88, bits :math:`a_{199}` down to
:math:`a_{176}`: 24 bits each. The bits of word 100 itself are never
compared, because a competitor shares the newest three bits of the state it
leaves. The final competitor first can differ at :math:`a_{197}` (the oldest
bit of 1001 against 0001) and the intermediate one at :math:`a_{196}` (the oldest bit of 0000
against 1000).

8 Block framing
===============

A block is 64 steps (128 bits). Framing runs forward at the survivor writer.
A sync mark given with sample pair *n* says that bit :math:`a_{2n}` is the
first bit of a block, so word *n* has position 0. Before the first accepted
mark after reset every word is unframed. Afterwards each word's position is
the previous word's plus one, modulo 64. A mark on a word whose position
would be 0 changes nothing. A mark on any other word (an early or late mark)
restarts framing: the word gets position 0 and the restart flag, and one
sync fault is counted when the word is written. The first accepted mark
after reset starts framing with position 0 and no restart flag, and is no
sync fault. The block that the restart cuts short leaves
uncorrected with ``decoded_block_failed``. A missing mark changes nothing,
because framing continues on the grid.

Marks are ignored after a core reset until the core has received and applied
the configuration from the ring (section 10), so that every block is
decoded with the programmed configuration.

9 Parity postprocessor
======================

9.1 Block analysis
------------------

The decoded steps arrive newest first by segment. They are written to the
reorder buffer (two 256x32 two-port macros, two steps to a 32-bit word, 1,024
steps) and read back in forward order twice: once to analyse each block and
once to output it. A block is a run of framed steps that starts at position
0 and ends at position 63 or at the step before a restart. A block of fewer
than 64 steps is failed and is not corrected.

In a full block, bit :math:`a_{2\cdot pos+j}` of the step at position *pos*
(*j* = 0 for the earlier bit) has block position :math:`p = 2\,pos + j`. The
syndrome is the remainder of :math:`\sum_p a_p x^{127-p}` by
:math:`x^4 + x + 1`; zero means no error. A transmitted block is a multiple
of :math:`x^4 + x + 1`.

9.2 Flip-set search
-------------------

The list holds the eight block positions with the smallest pairs
(reliability, *p*), ordered by that pair; its entries have ranks 0 to 7. A
flip set is a set of 1 to *F* list entries, where *F* is the configured
largest flip set (0 to 3, 3 after reset), so there are at most 92 sets. A set
clears the syndrome when the sum of :math:`x^{127-p} \;\mathrm{mod}\; (x^4+x+1)` over
its positions equals the syndrome. Among the sets that clear it, the one
with the smallest sum of reliabilities is chosen; on equal sums the smaller
set, then the set whose ranks, in ascending order, come first
lexicographically. Its bits are inverted and the block is marked corrected.
If the syndrome is not zero and no set clears it, or *F* is 0, the block is
marked failed and left as decoded. A block with a zero syndrome is neither
corrected nor failed. Reliabilities are output as decoded, also for inverted
bits. Flipped bits are not checked against the run-length limit.

9.3 Output
----------

Every framed step is output once, in forward order, one step per core cycle,
with ``decoded_valid``. ``decoded_bits[0]`` and ``decoded_reliability_0``
belong to the earlier bit. ``decoded_block_start`` marks position 0, and
``decoded_block_corrected`` and ``decoded_block_failed`` are asserted with
every step of a corrected or failed block. The configuration that a block
uses is the one applied in the core when its analysis begins, so a change
takes effect at one block boundary in forward order.

10 Configuration, resets and clock domains
==========================================

The register ring, its frames and its registers are specified in the
interface document. Configuration is written in the ring domain and copied
into the core by a toggle handshake. After either reset ends, the ring node
sends the whole configuration again.

Both resets are low active, asserted asynchronously and released through a
two-stage reset synchronizer in their own domain. Let E1 be the first rising
edge of ``core_clk`` at which ``core_rst_n`` is high. The synchronized core
reset releases after E2, and the sample pair at the ports at E3 is step 0, the
first step after reset. Samples at earlier edges are not used. While the core
is in reset the sample port accepts nothing, ``early_valid`` and
``decoded_valid`` are 0 and every core counter is cleared.

A reset of one domain alone acts on the registers, counters and ports of the
block as the following table shows. The ring cycles in which the node takes
its first byte after a ring reset, and those in which it refuses core
registers around a core reset, are given in the interface document,
section 8.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Register, counter or port
     - Core reset alone
     - Ring reset alone
   * - Sample port
     - accepts nothing; step 0 is the pair at E3
     - unaffected
   * - ``early_valid``, ``decoded_valid``
     - 0 until the steps after reset reach them
     - unaffected
   * - Path metrics
     - 0 for every state
     - unaffected
   * - Survivor banks
     - written flags cleared; contents kept but never used
     - unaffected
   * - Block framing
     - unframed; marks ignored until the configuration is applied, then
       framing starts at the first accepted mark
     - unaffected
   * - Reorder buffer
     - slots written before the reset are never read
     - unaffected
   * - Event counters (blocks, corrected, failed, sync faults)
     - cleared
     - keep counting
   * - Counter hold registers
     - unchanged (no reset), except by a capture request that the reset
       meets (row "Capture request in flight")
     - unchanged (no reset)
   * - Applied largest flip set
     - 3 until the resent CONTROL value is applied
     - kept until the resent value, CONTROL's reset value 3, is applied
   * - Framing enable
     - 0 until the resent configuration is applied
     - unchanged
   * - CONTROL register
     - unchanged and accessible
     - 3
   * - STATUS register
     - core-in-reset bit set; capture-pending bit cleared, in release 3.0
       only while the node sees the core in reset (F3 to R4, interface
       document, section 8.2)
     - capture-pending bit cleared
   * - Capture request in flight
     - cancelled; in release 3.0 copied once the core runs again
       (section 17.13)
     - cancelled
   * - Configuration transfer in flight
     - abandoned; the whole configuration is sent again
     - the captured word is discarded when the reset asserts before the
       second core edge after its capture; the whole configuration is sent
       again
   * - Ring ports
     - unaffected; frames for other nodes pass
     - ``ring_out_valid`` 0 and ``ring_out_data`` 0x00; input bytes are
       dropped
   * - Core registers on the ring (CAPTURE, held counters)
     - refused
     - not reachable while the ring is in reset

11 Sizes, latencies and margins
===============================

11.1 Reliability window
-----------------------

U was set from the first synthesis of the whole block. At U = 24 it counted
18,816 logic cells, buffers (1,570) and tie cells (2) apart, with 3,329
flip-flops and 26 clock gates. The units that depend on U (tracer arrays,
min trees, pre-roll handoff) grow by about 130 cells for each bit of U, so
no U from 16 to 32 reaches 30,000 cells, and U = 32 comes nearest. U is
therefore 32, and S = 240. U must be a multiple of 4 so that S is even and
the reorder buffer can pack two steps to a word.

11.2 Bank schedule
------------------

In one period of S = 240 cycles the bank of segment *m* takes the copy of
U/2 = 16 steps, waits for 128 training steps and a few pipeline cycles, and
is then read by the pre-roll tracker for 16 cycles: about 16 + 128 + 16 plus
pipeline, well inside 240 for every allowed U. The decoder reads S words in
the next period, one a cycle.

11.3 Reorder buffer
-------------------

A decoded step is written at the earliest S + 1 cycles after its word and
read for output 3S + 115 cycles after it, so a slot holds a step for at most
2S + 114 = 594 cycles at U = 32 (at most 610 at U = 16), against 1,024
steps of capacity.

The output pass trails the analysis pass by 51 words, an odd number so that
the two passes read different macros in every cycle. A step is therefore
read for output exactly 102 cycles after it was read for analysis, and a
block's first step reaches the output stage 102 cycles after the block
analyzer took it. It is loaded into the decoded port registers one edge
later, 103 edges after its analysis began.

11.4 Latencies
--------------

Latencies are counted in core cycles from the rising edge that takes a
sample pair into the port register to the edge at which the output carries
the result. The pipeline gives the figures in the following table.

=====================================  ===========================  ===========
Path                                   Cycles                       At U = 32
=====================================  ===========================  ===========
Port register to survivor word bus     6                            6
Word bus to decoder output             3S + 6                       726
Decoder output to decoded port         109                          109
Sample pair to ``decoded_valid``       3S + 121                     841
Sample pair to ``early_valid``         10                           10
=====================================  ===========================  ===========

The decoded latency is the same for every step. The early-decision latency
of 10 cycles meets the limit of 12.

11.5 Timing budgets
-------------------

The add-compare-select loop (path group ``acs_loop``) has 7.14 ns less
0.2 ns of uncertainty and 5% derate, about 6.6 ns, at the slow corner. It
holds the clock-to-output of the metric register, one 12-bit carry chain for
each candidate pair (metric difference plus the precomputed branch
difference), the select of up to three candidates and the 12-bit metric
multiplexer. It takes no pipeline stage and no timing exception.

The sample and early-decision ports have input and output delays of
4.64 ns, which leave 7.14 - 4.64 - 0.2 = 2.3 ns inside the block, counted
from the mean clock arrival. Their port registers are plain flip-flops with
nothing between them and the pins. The decoded output has 3.2 ns of output
delay and the ring ports 16 ns of their 40 ns period.

The SRAM read takes 5.22 ns (single-port) and 5.30 ns (two-port) at the slow
corner, so read data goes straight into a capture flip-flop, and every macro
address and data input comes from a flip-flop with no logic after it.

12 Floorplan and clocking
=========================

12.1 Outline
------------

The outline is a rectangle 1.4 times as wide as it is high, sized for a
starting utilization of 53%: standard-cell area after scan insertion plus
macro area, over core area. The first placement at U = 32 gave 369,566 um2
of cells and 751,616 um2 of macros, so the core is 1,726.08 x 1,224.72 um
inside a die of 1,746.24 x 1,247.40 um (53.0%). The cells came out well
under the plan's 560,000 um2, so the core is lower than the planned
1,330 um. The flow computes the outline from the synthesized netlist in
``flow/floorplan.tcl``.

12.2 Macros
-----------

The macros are placed as listed in the following table. Every SRAM has its
signal pins on one long edge, so R0 faces them down and MX up.

=====================  ======  ==========================  ==============
Macros                 Orient  Place                       Between
=====================  ======  ==========================  ==============
``bankN_low``          R0      column, bank 0 at the top   60 um channel
``bankN_high``         MX      below its ``bankN_low``     10 um to next
``reorder0``           R0      south-east, above           70 um channel
``reorder1``           MX      south-east, south edge      20 um to east
=====================  ======  ==========================  ==============

The bank column (913 um) and the reorder pair (344 um) together are taller
than the core, so the column stands west of the reorder pair, 60 um from it,
which leaves a west band of 158 um. The plan's 400 um west band does not fit
at this core height. Each bank channel is an exclusive placement fence that
holds only the bank's write registers, read-capture flip-flops, clock gates
and tie cells, and the logic that feeds only that bank. The SRAMs block
Metal1 to Metal4 and Metal5 runs across them, so no net crosses the column
upright; write data enters each channel from the west and read data leaves
it to the east, where the bank selects sit in a fence beside bank 1's
channel. The corridor between the column and the reorder pair takes no
cells, so that its tracks carry the nets between the south-west and the
east band.

12.3 Pins
---------

Samples, early decisions, ``core_clk`` and ``core_rst_n`` are on the west
edge at mid-height, the decoded output on the east edge beside the reorder
pair, the ring on the north edge at its east end, and the test ports on
the south edge. Pins are on Metal2 and Metal3.

12.4 Power grid
---------------

Metal1 rails feed the rows and are strapped to TopMetal1, whose straps are
the block's supply pins. Metal5 straps cross every SRAM's Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and reach the TopMetal1 straps.
Metal5 carries no power over the channels, which need its tracks for
signals. TopMetal2 is left to the chip.

12.5 Clocks
-----------

The top of the ``core_clk`` tree is laid out from the floorplan, because the
tree builder places its upper buffers as if the bank column were open and
the router then takes their wires around it. A root buffer beside the pin
drives one trunk for each sink region, as listed in the following table.

==============  ===================================================  ===========
Region          Trunk path from the root                             Registers
==============  ===================================================  ===========
``west``        west band                                            225
``southwest``   down the west band, then east under the column       977
``bank0`` to    west band to the channel's west mouth, then along    170 each
``bank2``       the channel
``reorder``     down the west band, east under the column, then      152
                along the reorder channel
``east``        through bank 2's channel to the east band            787
``northeast``   through bank 1's channel to the east band north of   797
                bank 1's channel, with the ring corner
==============  ===================================================  ===========

A trunk has a repeater at each bend and at most 600 um between repeaters,
so that its wire follows the path that was placed. The bank channels are
784 um long, so repeaters stand inside their fences. A clock cell placed
inside a fence joins the fence's group, which keeps the legaliser from
pushing it out. At the end of each trunk a driver at the
centre of the region's sinks feeds the region's clock gates and one buffer
for its registers, and the tree builder builds only below these, within the
kit's fanout limit of 8. Delay buffers then balance the branches of each
region (the register buffer and every gate) to the latest of them, and the
trunks to the latest trunk, on placement estimates. The register counts
above are from the placement of run 12.

The SRAM clock pins are held off the tree while it is built and then
taken from a tree net in the pair's own region whose arrival is about
0.5 ns earlier than the register leaves, because the SRAMs' read delay and their input hold both
favour an early macro clock. After routing, the ECO stage measures each
SRAM branch on extracted parasitics and moves a branch whose lead is more
than 0.15 ns from 0.5 ns to another tap in the same region, and gives a
trunk whose registers' mean is more than 0.08 ns from the mean of all
registers delay buffers added or taken off at its start. Registers that the tree builder
leaves on an upper net of the tree move to a leaf net of the same tree, or
to a new leaf buffer fed beside the nearest leaf, so that no register hangs
on a trunk wire. ``ring_clk`` has its own small tree. The run records in
``runs/`` give the register and SRAM arrivals of each run, and the mean
arrival and spread of each region.

The tree's own targets, at the slow corner on extracted parasitics and
held by ``scripts/check_targets.py``: ``core_clk`` register skew at most
0.75 ns, mean insertion delay at most 2.6 ns, and every SRAM clock pin 0.3
to 0.8 ns ahead of the register mean.

The SRAM lead is measured against the mean arrival of every ``core_clk``
register, not of the registers in the SRAM's own channel. The ECO's band of
0.35 to 0.65 ns is where it leaves a branch alone, and the target of 0.3 to
0.8 ns is what the check holds. In run 17 a bank channel's mean lies within
0.06 ns of the overall mean and its spread is at most 0.115 ns, so a
channel's earliest register can arrive up to about 0.16 ns before the
overall mean, and the lead against it can be that much smaller than the
figure given. Sign-off's hold and setup checks on the SRAM
pins judge the outcome directly.

13 RTL freeze and release
=========================

The RTL is frozen at commit c694dd3. At that RTL the outline that the 53%
rule yields is a die of 1,746.24 x 1,247.40 um with a core of
1,726.08 x 1,224.72 um (section 12.1), and the outline is fixed from here
on. The routed runs call for no RTL change: their misses were in repair,
clock structure and the SRAM clock taps. A later change to the RTL needs a
reason from a report, a review or a failing test, named in its commit.

Release 1.0 is commit e0badfd (tag ``v1.0``). Its layout is the one that
commit fd30d38 builds, signed off by run 17, and it adds the committed
views and their comparison with the rebuilt ones.

Release 1.1 is commit 009eaaa (tag ``v1.1``): release 1.0 with the ECO of
section 14, signed off by run 20 and checked for release by run 21. Its
RTL is release 1.0's with the patch in ``eco/``.

14 Release 1.1: erasure of failed blocks
========================================

14.1 Function
-------------

The drive's outer decoder treats a bit of reliability 0 as an erasure.
Release 1.1 adds ERASE_FAILED, CONTROL[2], which is 0 after a ring reset.
Under a setting of 1, every step of a block that is output with
``decoded_block_failed`` high carries reliability 0 on both
``decoded_reliability_0`` and ``decoded_reliability_1``. A block that is cut
short by a restart is failed and is erased as well. Bits, block flags,
passed and corrected blocks, the latencies and the throughput are those of
release 1.0. The interface document, section 10, gives the register and
port behaviour as a difference from release 1.0.

The setting travels with the largest flip set in the configuration word,
which grows from two bits to three, and applies to a block by the same rule:
the value applied in the core when the block's analysis begins (section
9.3).

14.2 Logic
----------

The analysis pass reads a step exactly 102 cycles before the output pass
(section 11.3), so the value that a block's analysis began with is the
applied value 102 cycles before the block's first step reaches the output
stage. The register ring keeps an output copy of the applied bit, which
follows it through a 7-bit counter, and the postprocessor takes the copy
with a block's first step at its port stage.

Let A be the edge at which a word that changes ERASE_FAILED is applied. The
counter is loaded at A + 1 and the copy changes at A + 103. A block whose
analysis begins at edge A + 1 or later, which is the first block that uses
the new largest flip set as well, has its first step loaded into the port
registers at A + 104 or later and uses the new value. A block whose first
step is loaded at A + 103 or earlier uses the old value. The largest flip
set and ERASE_FAILED therefore change at the same block boundary.

The copy can follow one change at a time. Every word that is captured after
A and before the copy has caught up waits in the core with its apply
counter at 2, and is applied at edge max(K + 4, A + 105), where K is its
capture edge, whether or not it changes ERASE_FAILED again. The core
discards a waiting word when it sees a ring reset, as release 1.0 does
before K + 4, so a reset that asserts before edge max(K + 2, A + 103)
discards it. The word sent after the ring reset follows the same rule. A core reset
clears the applied value, the copy and the counter together, so no change
is on its way after a core reset. Words captured more than 100 edges after
a change, and every word while the setting keeps its value, are applied at
K + 4 as in release 1.0.

The change adds 14 flip-flops, which are listed in the following table.

=============================================  ========  ==================  ========
Register                                       Domain    Clock               Reset
=============================================  ========  ==================  ========
``u_register_ring.frame_write_data[2]``        ring      data byte gate      ring
``u_register_ring.control_erase_failed``       ring      CONTROL gate        ring
``u_register_ring.transfer_erase_failed``      ring      transfer gate       ring
``u_register_ring.shadow_erase_failed``        core      shadow gate         none
``u_register_ring.applied_erase_failed``       core      configuration gate  core
``u_register_ring.erase_delay[6:0]``           core      ``core_clk``        core
``u_register_ring.erase_failed``               core      ``core_clk``        core
``u_parity_postprocessor.block_erase``         core      ``core_clk``        core
=============================================  ========  ==================  ========

The data inputs of 13 existing flip-flops change. The two bits of
``apply_wait`` hold while a word waits. The ten reliability port registers
are cleared for a failed block under a setting of 1. ``ring_out_data[2]``
carries CONTROL[2] in the data byte of a CONTROL read. No other register and
no port changes.

14.3 ECO
--------

Release 1.0 stays as it is: ``make signoff`` rebuilds and signs it off. The
RTL, model and testbench changes are a patch in ``eco/``, which ``make``
applies to a copy of the sources in ``build/eco/src``. Synthesis of the
patched RTL with release 1.0's script is the reference netlist for the
equivalence check, and gives the new registers their names.

A scripted stage reads release 1.0's final database and makes the change in
place. The new flip-flops are placed in free sites beside their loads, the
register ring's flip-flops in the north band and ``block_erase`` beside the
reliability port registers at the east edge. Only fill cells make way for
them, and every existing cell keeps its place. The new logic is built in
front of the changed data pins from the output pins of existing flip-flops
and ports. Each new flip-flop is a scan flip-flop on the leaf net of its own
clock region, or of its gate, that is nearest to it and still has room
under the kit's fanout limit of 8. Many leaves of release 1.0 already
drive 8 sinks, so a new flip-flop whose nearest leaf is full takes the
nearest one with room, or a new leaf buffer on the same branch. It joins a scan chain of
its own clock domain, at the link beside it. The touched nets are then
routed again incrementally, with antenna repair after the last reroute, and
are extracted. Repair is limited to the new and changed nets. The stage
writes its own database, GDS and views.

The ECO has its own sign-off configuration, with the same limits as release
1.0. Its ``[frozen]`` table keeps the ports, pins, pin order, outline,
placement and clock tree of release 1.0, except the cells that the change
adds. Its goals, set before the first run, follow from the change. The
following table gives them.

====================  =======  ====================================================
Figure                Bound    Basis
====================  =======  ====================================================
``cells_moved``       0        no start cell moves
``cells_removed``     0        logic is added in front of existing pins; fill cells
                               are not counted
``cells_added``       100      14 flip-flops, about 45 logic cells, and room for
                               hold buffers and antenna diodes
``nets_rerouted``     300      about 70 new nets, about 90 existing nets that gain
                               a pin, and room for the router's neighbours
``clock_skew_ns``     0.30     release 1.0's 0.273 ns at slow, with at most 8 sinks
                               on a leaf after the new flip-flops join
``clock_latency_ns``  2.0      release 1.0's 1.965 ns at slow
====================  =======  ====================================================

14.4 Tests
----------

The patched testbench keeps release 1.0's ten runs, with ERASE_FAILED at 0
throughout, and adds the two runs in the following table. Both compare
every output step with the patched reference model.

=================  ===========================================================
Run                Contents
=================  ===========================================================
``erase_failed``   CONTROL read-back of bit 2 and of bits 7:3; the setting off
                   and on with failed blocks at *F* = 0 and *F* = 3; 27
                   writes among the values 0, 3, 4 and 7, 20 of them timed on
                   a block's analysis start, so that the block boundary of
                   each change is checked to the edge; two quick writes whose
                   second word waits, with STATUS read while it waits;
                   blocks cut by restarts under the setting
``erase_resets``   ring reset alone and core reset alone in mid-traffic with
                   the setting at 1, each followed by an access in the first
                   cycle after it ends; a cut block at the start of the
                   second stream
=================  ===========================================================

The register-ring unit bench checks that the output copy trails the
applied bit by exactly 103 edges and that two changes are applied at least
105 edges apart, under four pairs of clock periods. The postprocessor unit
bench toggles the copy at every cycle to fix the cycle at which a block
takes it. Coverage and mutants run on the patched RTL at the bars of
release 1.0, gatesim on the ECO's netlist, the scan shift simulation
through every chain of the ECO's netlist and the four-state simulation on
the patched RTL.

15 Release 2.0: 150 MHz speed grade
===================================

15.1 Scope
----------

Release 2.0 is release 1.1's function, ERASE_FAILED included, closed at
150 MHz (``core_clk`` 6.66 ns), which decodes 300.3 Mbit/s for the drive's
read speed of 300 Mbit/s. It keeps release 1.0's outline and pin edges, so
that it takes the place of the 1.x block in the chip. The grade is a new
implementation from synthesis, not an ECO. Release 1.0's stages run again
on the grade's sources with the grade's settings.

The grade's limits differ from release 1.1's in the rows of the following
table. Every other limit, the die-area window included, is release 1.0's.

=================================  ===========  ===========
Target                             Release 1.1  Release 2.0
=================================  ===========  ===========
``core_clk`` in function mode      7.14 ns      6.66 ns
Sample and early-decision budgets  4.64 ns      4.33 ns
Throughput                         280 Mbit/s   300 Mbit/s
=================================  ===========  ===========

The sources are release 1.1's patched copy (``eco/erasure.patch``), built
into ``build/grade/src`` with the 6.66 ns period in the copy's design
description. The testbench, the reference model and the cases are release
1.1's. The RTL patch that the plan below proposed was built and measured
(run 24) and is not used (section 15.3). The grade's other inputs are
listed in the following table.

===================================  ==============================================
File                                 Contents
===================================  ==============================================
``flow/settings_150.tcl``            reads ``flow/settings.tcl`` and replaces the
                                     period, port budgets, die, standard-cell
                                     Liberty, clock targets and family margins
``constraints/``                     both modes' SDC, which take ``core_period_ns``
                                     and ``port_budget_ns``
``signoff/cloncurry_sova_150.toml``  sign-off configuration with the grade's locked
                                     limits
``grade/grade.mk``                   the ``grade-*`` make targets
===================================  ==============================================

15.2 Timing of the flow against sign-off
----------------------------------------

The flow times the grade with the standard-cell Liberty that sign-off
reads, the flow platform's copy, from synthesis to the views. The kit's
newer copy, which releases 1.0 and 1.1 keep so that their databases rebuild
equal, gives every input pin a capacitance range instead of one value.
Over 206 pins its upper bound lies a median 10% above the nominal value,
and the timer takes that bound on late paths, so the cost grows with logic
depth. On run 17's final database at 7.14 ns it added about 7 ps to
each of the loop's 31 stages, so the flow read the ``acs_loop`` group at
+0.271 ns against sign-off's +0.500 ns, 0.23 ns apart. With the platform's
copy the flow reads +0.500 ns as well, and its worst setup (+0.107 ns),
hold (+0.058 ns) and fast-corner loop (+4.439 ns) equal sign-off's.

Every other input of the two timers was compared on that database and
found equal: the parasitics, the SRAM models, the derates, reconvergence
pessimism removal, the extraction rules and the via resistances. Timing one
corner per session changed nothing. Run 17's layout re-timed at 6.66 ns
meets on the loop by +0.020 ns with sign-off's settings and misses by
-0.209 ns with the kit's copy.

15.3 Timing budget at 6.66 ns
-----------------------------

A path between registers has 6.66 ns less 0.2 ns of uncertainty and 5%
derate, about 6.15 ns at the slow corner, against 6.6 ns at 140 MHz. The
derate counts late on the data path and the launch clock and early on the
capture clock, and reconvergence pessimism removal returns it on the part
of the tree that both share. The add-compare-select stays one radix-4 step
per cycle, with no pipeline stage and no timing exception in its loop.

The sample and early-decision ports have 4.33 ns of input and output delay,
65% of the period, which leaves 6.66 - 4.33 - 0.2 = 2.13 ns inside the
block, counted from the mean clock arrival. Their port registers stay plain
flip-flops beside the pins. The decoded output keeps 3.2 ns of output
delay, which leaves 3.26 ns, and the ring ports keep 16 ns of their 40 ns
period. Run 17's layout re-timed at 6.66 ns meets at the sample ports by
+1.087 ns, at the early ports by +1.380 ns and at the decoded port by
+0.909 ns.

The SRAM read takes 5.22 ns (single-port) and 5.30 ns (two-port) at the
slow corner. A two-port macro clocked with the registers leaves
6.66 - 0.2 - 1.05 x 5.30 = 0.90 ns (single-port 0.98 ns), and after the
setup of a scan flip-flop, about 0.4 ns, about 0.5 ns remains to the
capture flip-flop, half of release 1.0's. The SRAM clock lead of section
15.5 adds to it. Run 17's layout re-timed at 6.66 ns meets on the bank
reads by +0.717 ns and on the reorder reads by +0.646 ns.

Every path family that run 17's layout, re-timed at 6.66 ns with
sign-off's settings, leaves below +0.6 ns of setup slack is listed in the
following table with the change planned for it. The data path is counted
from the launch clock pin, with derate. A family is wire-bound where most
of its delay lies in small cells driving 0.4 to 2.0 mm, and logic-bound
where it is spread over many stages with short wires. Repair is the flow's
timing repair at 6.66 ns, at first planned with run 17's margins (section
15.4). The grade's first run measures every family again on its own
netlist.

======================================  =======  ==========  ========  =====  ==============================
Family (start to end)                   Slack    Data        Depth     Cause  Planned change
                                        ns       ns
======================================  =======  ==========  ========  =====  ==============================
``write_bank`` to decode first pipe     -0.372   6.180       9         wire   registered per-bank roles
``issue_step`` to reorder read address  -0.257   6.215       10        wire   repair, 0.18 ns margin
``sample_1`` to ``error_1``             -0.163   5.778       18        wire   repair
``error_0`` to final branch difference  -0.137   5.913       10        wire   repair
``sample_0`` to ``error_0``             -0.133   5.815       17        wire   repair
``write_bank`` to trace-forward tags    -0.055   6.044       20        wire   registered per-bank roles
``issue_step`` to reorder read enable   -0.031   6.006       6         wire   repair, 0.18 ns margin
``write_bank`` to decode pipe           -0.023   5.986       9         wire   registered per-bank roles
Block analyzer entries                  -0.021   6.03        23 to 28  logic  repair
``acs_loop``                            +0.020   6.052       31        logic  fewer logic levels in the loop
Path metric to metric copy              +0.021   6.052       31        logic  fewer logic levels in the loop
Core reset recovery                     +0.083   5.92        13        wire   repair
Later min tree                          +0.146   5.695       24        logic  repair
Tracer path state to earlier min tree   +0.182   5.589       19        logic  repair
``step_address`` to bank address        +0.220   5.757       11        wire   repair
ACS decisions to exchange differences   +0.230   5.552       14        wire   repair
``write_bank`` to its other ends        +0.247   5.1 to 5.5  7 to 18   wire   registered per-bank roles
Earlier min tree                        +0.279   5.604       22        logic  repair
Best-state pick                         +0.292   5.428       28        wire   repair
Metric copy to finalists                +0.311   5.77        30        logic  none
Path metric to final decision           +0.379   5.594       23        logic  none
``issue_step`` to output pipe           +0.454   5.39        4         wire   repair
Flip-set search cost                    +0.474   5.61        26        logic  none
Tracer path state to later min tree     +0.497   5.249       21        logic  none
``step_address`` to write gate          +0.567   4.806       9         wire   repair
======================================  =======  ==========  ========  =====  ==============================

The bank roles and step-address compares, decoded from ``write_bank`` and
``step_address``, cross the column within one cycle on nets of 500 to
940 um driven by cells of size 1 and 2. The planned RTL patch registered
them in each bank's own copy. The loop's worst path has 31 stages and
0.06 ns of wire, and the planned patch restructured its compare and select,
with no pipeline stage and no exception. The reorder read address and
enable are driven by an ``xnor2_1`` on 465 um (1.83 ns) and by nets that
detour four to five times their pin spread round the reorder pair, and
were left to repair.

The loop's budget is counted on run 17's worst loop path at 6.66 ns. The
capture clock arrives 0.19 ns before the launch clock once derated, CRPR
returns 0.139 ns of it, and setup takes 0.337 ns, so the data path may
take 6.66 - 0.2 - 0.337 - 0.051 = 6.07 ns with derate, against run 17's
6.05 ns. To keep the loop met with the kit's own Liberty as well (0.23 ns
slower, section 15.2), its data path is held to 5.84 ns, that is a slack
of at least +0.23 ns with sign-off's Liberty.

The grade's first run on release 1.1's RTL (run 23, no patch) met the
loop by +0.319 ns and every family by +0.064 ns or more after the ECO
stage, with sign-off's settings: repair at 6.66 ns upsized the weak drivers
of every wire-bound family, bank control included. The run with the patch
(run 24) met by +0.067 ns, but its loop kept only +0.181 ns and the
add-compare-select decision registers (``intermediate_decision_held`` to
``exchange_difference_final``) lost 0.29 ns between global route and
routing and became its worst family. The patch therefore gave no margin
at the layout, and the grade is built from release 1.1's RTL unchanged.

15.4 Global route against routed parasitics
-------------------------------------------

Repair at global route judges the layout on parasitics estimated from the
global routes, and the routed, extracted database differs from them by
path family. Across runs 10, 11, 13, 15 and 17 the worst slack moved by
+0.60, -0.12, +0.83, +0.05 and -0.82 ns between the two, so no single
margin fits every path. The difference was therefore measured for each
family, on run 17 at 7.14 ns and on the grade's first run (run 23, no
margins) at 6.66 ns, both from the global-route database estimated again
from its saved routes and the routed database with the flow's extraction,
endpoint by endpoint. The following table gives it at each family's most
affected endpoint, with the margin that run 25 took from run 23.

================================================  ==========  ==========  ==========
Family                                            Run 17      Run 23      Run 25
                                                  ns          ns          margin ns
================================================  ==========  ==========  ==========
``acs_loop`` (all 120 endpoints)                  +0.263      +0.251      0
``write_bank`` to decode pipes                    -0.82       -0.30       0.30
``error_0``, ``error_1`` to final branch          +0.009      -0.49       0.49
difference
``finalist_index`` and samples to ``error_0``,    -0.41       -0.31       0.31
``error_1``
``issue_step`` to reorder read address, enable    -0.18       -0.27       0.27
Best-state pick                                   n/a         -0.045      0
Every other family                                -0.12 or    -0.12 or    0
                                                  more        more
================================================  ==========  ==========  ==========

A margin stands as extra setup uncertainty on the family's capture
flip-flops during the setup repair at global route only
(``family_setup_margins`` in the grade's settings). With these margins
run 25's routed database met by +0.013 ns, against -0.214 ns in run 23.
Its ECO stage then did not converge: each round's repair buffered the
2 mm ``step_address`` net to the three banks' address registers with a
small buffer sized on placement estimates, the reroute failed it again
(-0.781, -0.609 and -0.245 ns in later rounds), and the stage ended at
-0.414 ns after five rounds. Run 23's ECO met in two rounds. The grade is
therefore built with no family margins, which is run 23's flow, and the
ECO's behaviour on that net stays an open weakness.

The drop has two causes. The first is weak drivers on long nets. Cells of
size 1 and 2 drive 0.5 to 0.9 mm at 100 to 230 fF, so a stage takes 0.7 to
1.8 ns and multiplies any error in its load. The second is that the
estimate underrates those loads. It misses detours (1.39 and 1.79 times the
pin spread on bank-control and early-decision nets in run 17, four to five
times round the reorder pair), and nets mostly on Metal5 extract at 0.22 to
0.23 fF/um against the 0.188 fF/um of the flow's Metal5 fit. On short local
nets the estimate is pessimistic instead, so the loop gained about 0.25 ns
at every endpoint in both runs.

The two runs differ by family (the branch-metric differences lost 0.49 ns
in run 23 and nothing in run 17), so a margin from one run is a sample and
not a bound. The ECO stage repairs what is left on extracted parasitics,
and each routed run's record in ``runs/`` gives every family's difference
again.

15.5 Clock and port-register targets
-------------------------------------

The clock targets of section 12.5 and the window of the port registers are
derived again for 6.66 ns from what each protects.

Register skew is taken whole from the setup budget of a path whose launch
and capture registers lie in different regions. The budget table of
section 15.3 was measured on run 17's tree, whose skew was 0.272 ns, and
seven families lie within 0.1 ns of zero there. A tree with more skew takes
the difference from those families, so the grade holds the skew to
0.30 ns, the bound that release 1.1's ECO also held.

The 5% derate acts late on the launch clock and early on the capture clock
over the part of the two clock paths that they do not share, so a path
loses a tenth of that part. Between regions the shared part is little more
than the root and the trunk's start, so the loss grows by about 0.01 ns for
every 0.1 ns of insertion delay above run 17's 1.964 ns, on which the
budget table stands. The grade holds the mean insertion delay to 2.2 ns,
which costs such a path at most 0.024 ns more than run 17's tree. Inside a
region most of the tree is shared. On run 17's worst loop path CRPR
returns 0.139 ns of the 0.19 ns by which derate separates the two clocks.

The SRAM clock lead adds to the read path of section 15.3, whose 0.90 ns
before setup at 6.66 ns is 0.48 ns shorter than at 140 MHz. It also covers
part of the SRAM input hold of up to 1.07 ns at slow, which does not depend
on the period. Run 17's leads of 0.407 to 0.558 ns give the reads +0.646 ns
or more at 6.66 ns, so a lead at 0.3 ns still leaves them about +0.39 ns,
and the lower bound stays 0.3 ns. The lead is taken from the setup of the
SRAM inputs, which had over 4 ns left in run 17 and keep over 3.5 ns at
6.66 ns, so the upper bound stays 0.8 ns.

Sign-off's clock check holds port registers within 3% of the period of the
mean clock arrival, or within 500 ps where the block has macros. 3% of
6.66 ns is 0.20 ns, less than 500 ps, so the window stays 500 ps. A port
register at its edge takes up to 0.5 ns from the 2.13 ns inside the block,
which the sample and early ports can give (section 15.3).

The grade's targets, at the slow corner on extracted parasitics, are given
in the following table with run 17's figures.

==================================  =============  =============  ==============  ============================
Target                              140 MHz        150 MHz        Run 17          Held by
==================================  =============  =============  ==============  ============================
``core_clk`` register skew          0.75 ns        0.30 ns        0.272 ns        ``scripts/check_targets.py``
``core_clk`` mean insertion delay   2.6 ns         2.2 ns         1.964 ns        ``scripts/check_targets.py``
SRAM clock lead on register mean    0.3 to 0.8 ns  0.3 to 0.8 ns  0.407 to        ``scripts/check_targets.py``
                                                                  0.558 ns
Port registers from the mean        0.5 ns         0.5 ns         0.085 ns        sign-off's clock check
==================================  =============  =============  ==============  ============================

15.6 Floorplan
--------------

The grade is given release 1.0's die of 1,746.24 x 1,247.40 um as a fixed
die (``fixed_die`` in the grade's settings), not one derived from its cell
area. A die derived from the cell area grows in whole rows of 3.78 um, and
one row moves it by about 13,000 um2, far past the 500 um2 window of the
die-area goal. Release 1.0 still derives its die, so that its database
rebuilds equal.

The floorplan check holds the grade to the starting utilization of 53%,
within one point, in that die's core of 1,726.08 x 1,224.72 um
(2,113,965 um2). With 751,616 um2 of macros, the standard-cell area at
floorplan must therefore lie between about 347,600 and 389,900 um2. The
grade's first synthesis gave 370,292 um2 (53.1%).

Macro and pin placement are release 1.0's (section 12). The grade's runs
gave no reason to change them: the families that lose most between global
route and routing (the branch metrics, bank control, the reorder read)
are repaired by driver sizing and the ECO stage, and the abstract stays
byte-equal to release 1.0's, so the chip keeps its pin map.

15.7 Latencies
--------------

The grade is release 1.1's RTL, so its latencies in cycles are those of
section 11.4: 10 cycles from a sample pair to its early decisions and
3S + 121 = 841 cycles to its decoded output. At 6.66 ns they are 66.6 ns
and 5.60 us.

16 Release 2.1: the grade within release 1.1's power
=====================================================

16.1 Scope
----------

Release 2.1 is release 2.0 at release 1.1's workload power. The chip's
supply, drop and thermal plan were made for the 1.x block, whose workload
run draws 70.79 mW at 140 MHz, and release 2.0 draws 75.72 mW at 150 MHz
on the same run. Release 2.1 keeps release 1.1's function, the testbench,
model and cases, release 2.0's die, pin positions, order and layers and its
supply feed points, and every target of release 2.0 (section 15). Its own
limit is the workload power at sign-off, given in the following table with
the two figures that are only recorded.

=====================  =============  ==================================================
Figure                 Limit          Measured as
=====================  =============  ==================================================
``power_mw``           at most 70.79  function mode, typical corner (``typ_1p20V_25C``),
                                      the bench's ``test=workload`` run from its start
                                      to its end
``macro_power_mw``     recorded       the eight SRAMs' share of it
``cell_power_mw``      recorded       ``power_mw`` less ``macro_power_mw``
=====================  =============  ==================================================

Release 2.1 is a new implementation from synthesis. Its sources are release
1.1's patched copy with the power patch ``grade/power.patch`` applied after
``eco/erasure.patch``, in ``build/lp/src``. Its settings file
``flow/settings_150_lp.tcl`` reads the grade's and adds the settings of
sections 16.4 to 16.6, and its sign-off configuration is
``signoff/cloncurry_sova_150_lp.toml``, with release 2.0's feed points. The
make targets are the grade's, named ``lp-*``, and ``make lp-power-report``
gives the flow's own power analysis of the final database.

16.2 Power of release 2.0
-------------------------

The flow's power analysis (``make power-report``) simulates the final
netlist on the bench's workload run and on an idle run (clock running, no
samples), and reports the typical corner on the final database's
parasitics. On release 2.0 (run 31) it gives 75.32 mW against sign-off's
75.72 mW, by class as in the following table. The 0.41 mW between them lies
in the cells behind the SRAM data outputs, which the flow's timer leaves
without activity.

=========================  ==========  ========  ========  ====================================
Class                      Sign-off    Flow mW   Idle mW   Contents
                           mW
=========================  ==========  ========  ========  ====================================
SRAM macros                30.52       30.49     31.84     six single-port 28.25, two two-port
                                                           2.27
Clock network              14.09       14.09     14.04     trunk 1.50, tree buffers 12.22
Sequential                 21.24       20.91     17.23     3,505 flip-flops
Combinational              9.87        9.82      2.36      logic, repair and hold buffers
Total                      75.72       75.32     65.47
=========================  ==========  ========  ========  ====================================

A flip-flop's power is mostly its clock pin's, about 6.3 uW at every edge
whether its data changes or not. With data and outputs held still the
flip-flops still draw 12.87 of their 20.91 mW. On average 17.3% of them
load new data in a cycle, and the 1,835 ungated ``core_clk`` flip-flops,
which draw 15.6 mW, load their own value at three of every four edges.
Registers with an enable are built as flip-flops that reload their output
through a multiplexer, because synthesis infers no clock gate.

The clock network's 984 cells draw 14.09 mW, of which 8.57 mW is the
buffers' internal power and 5.53 mW the switching of the clock nets
(wire 2.50, buffer inputs 1.46, register and SRAM clock pins 1.56 mW).
The tree builder gives each branch of a net too small for sink clustering
(the 26 gated nets) its root buffer, a ``buf_16``, and each leaf a
``buf_8``. Idle, the block still draws 65.47 mW, since the clock, the SRAM
accesses and the clock pins do not depend on the data.

16.3 SRAM share
---------------

The macros' share is fixed by the bank schedule (sections 6.1, 11.2 and
11.3): in every cycle one bank pair is written and one decoded, the third
pair copies and pre-rolls 32 words in each 240 cycles, and the reorder
pair takes half a write and two reads. At the typical corner a single-port
write costs 63.44 pJ, a read 49.63 pJ and an edge with only the read enable
high 0.31 pJ (two-port: 33.45, 26.01 and 0.30 pJ). Counted by access this is
284.5 pJ a cycle in steady operation (42.7 mW at 6.66 ns), and 269.6 pJ over
the whole workload run, which includes the reset and start.

Sign-off and the flow's timer give 203 pJ (30.52 mW), because they weight
each of the clock pin's ``when`` conditions by the product of the single
pins' duties, as if MEN, WEN and REN were independent. The wrappers drive
them from one or two signals: on the single-port macros REN is the
complement of WEN and WEN is high only with MEN, and on the two-port macros
MEN is the same net as WEN (port A) or REN (port B). Of the 70.2 pJ
difference, 36.6 pJ comes from REN taken as independent of WEN, 9.1 pJ from
MEN on the single-port macros and 24.5 pJ from the two-port macros (run
31). The modelled figure moves with the pins' duties at a fixed number of
accesses, so no change of the macros' control pins or clocks is made for
power. By access the macros draw 41.0 mW over the workload run and 42.8 mW
in steady operation. The integration notes give the chip both figures, and
its supply plan takes the higher.

The limit is judged on sign-off's figure, so the cells must save 4.93 mW,
10.9% of release 2.0's 45.20 mW. Taken with both releases' macros counted
by access (39.8 mW for release 1.1 at 140 MHz, 42.6 mW at 150 MHz), release
2.1 must save 5.78 mW in its cells to stay within release 1.1's total.

16.4 Power changes
------------------

Each change, the figure that it reduces and the measurement of its saving
are listed in the following table. Runs 32 and 33 are the measurements
(the flow's analysis, typical corner, workload run).

==========================================  ==============  =========  ==================================================
Change                                      Figure          Saving mW  Measured on
==========================================  ==============  =========  ==================================================
Clock buffers sized for their loads: root   clock network   4.1        run 32, tree stage of run 26's placement with run
``buf_8``, branches and leaves ``buf_4``                               26's activity (13.1 to 9.0 mW)
Clock gates on registers that reload their  sequential      3.2        run 33 against run 31, routed (20.91 to 17.75 mW)
own value (power patch, 53 gates)
The same gates' closed leaves, less the     clock network   0.7        run 33 against run 31, the clock network's 4.77 mW
gates and their delay buffers                                          less the first row
Delay buffers of a gated branch behind      clock network   in the     run 33 (299 delay buffers, 0.40 mW)
its gate                                                    row above
==========================================  ==============  =========  ==================================================

Together the changes took run 33 from 75.32 to 67.24 mW in the flow's
analysis, 8.08 mW, against the 4.93 mW needed on sign-off's basis and
5.78 mW on the access count. The reserve is 3.15 mW and 2.30 mW on the two
bases, before the fixes of section 16.5, which cost power: the metric loop's
48 leaves back at ``buf_8`` (about 0.3 mW) and 22 gates whose delay buffers
toggle at every edge again (about 1 mW at most, by run 33's 7.5 uW for a
delay buffer at every edge).

Clock buffers. A leaf drives at most eight clock pins of 2.9 fF and up to
60 um of wire, about 40 fF, and a branch of the tree two branch inputs and
at most 150 um of wire, which a ``buf_4`` drives well inside the 150 ps
slew limit. On a net too small for clustering the tree builder takes the
root buffer for every branch, and a ``buf_16`` there loads its driver with
17 fF, so ``buf_8`` makes that tree faster as well as smaller (run 32).

Clock gates. The power patch puts a clock gate in front of each register
group that reloads its own value in most cycles, with an enable that is
exactly the group's load condition, so that no register misses a load.
The groups, with the fraction of cycles that their gates open on the
workload run, are the tracers' metric differences (3.6%), the block
analyzer's entries (7.2%), the minimum trees' stored nodes (3%), the
difference fields of the survivor memory's input and decode words (29 to
36%), the reorder buffer's capture and write registers (46%), the block's
flip positions and flags (1.2%), the reliability fields of the analysis and
output records (3%), and the erasure delay and segment top. Each gate is a
``clock_gate`` wrapper whose test enable is ``scan_en``, as release 1.0's
gates are, so it opens in scan shift. A gate in front of registers with an
asynchronous reset is also open while the reset is asserted, so that the
registers take their reset value.

Gated branches. The tree stage balances every gated branch of a region to
the region's latest branch with delay buffers. Ahead of a gate they toggle
at every edge. Behind it, between the gate and its tree, they toggle only
while it is open, and they stand beside the gate, so that its weak output
drives no long wire.

The following were measured and not taken:

- Timing repair for power (``repair_timing -recover_power``) on the tree
  stage resized 295 cells for 0.05 mW and left the ``acs_loop`` group at
  -0.211 ns (run 32). Release 2.1 takes no power from setup margin, and
  release 2.0's cells are mostly of size 1 already.
- A root ``buf_4`` saved 0.9 mW more and left 0.05 ns less of the
  insertion target, with 0.234 ns of skew at the tree stage (run 32).
- A gate on the SRAM clocks would save about 0.1 mW, since a bank's
  enables are already low in its idle part of the period, and would cost
  the SRAM lead and the hold at the macros' inputs.

16.5 Clock targets and the gates' enables
-----------------------------------------

A delay buffer behind a gate leaves the gate's own clock pin early, by up to
about 1 ns against the register mean, and the enable's setup pays for it.
The tree stage therefore measures each gate's enable slack with the tree as
built, before any delay buffer, and a gate with less than 0.8 ns
(``gate_enable_margin``) keeps its delay buffers ahead of it. The margin
covers the delay buffers that the enable's launching registers take later
and the loss from the tree stage to routing. In run 34, 22 of the 79 gates
kept them ahead, among them the block analyzer's list gate, whose enable
is 26 cells deep, the minimum trees' and the counter gates.

The balance measures each branch with its delay buffers stacked where they
were placed, and legalizing spreads them. After legalization the stage
measures every branch again, and a chain whose branch lies more than half
a delay step after the latest branch without delay buffers loses buffers
from its end, the other cells keeping their places. In run 34 this took
the tree stage's skew from run 33's 0.355 ns to 0.273 ns, with 2.020 ns of
mean insertion.

The metric loop's 48 leaves take ``buf_8`` (``loop_leaf_buffer``). Behind
a ``buf_4`` leaf the loop registers' clock pins see 0.085 ns of slew
against 0.050 ns, their clock-to-output grows by 0.063 ns, and run 33's
loop ended at +0.205 ns. The grade holds the loop to +0.23 ns at slow
(section 15.3), which ``scripts/check_targets.py`` checks for release 2.1
(``acs_loop_margin``).

16.6 Decoded output and the ECO stage
-------------------------------------

In release 2.0 the decoded output kept 0.27 of its 3.26 ns at slow. The
time went on distance: the placer stood 11 of the 17 decoded port registers
100 to 367 um from their pins, behind the reorder pair, and their routes
were 1.7 to 6.4 mm long (run 30). Release 2.1 fixes each decoded port
register against the east edge in the free rows nearest its pin before
global placement (``port_registers_at_pins``), and moves a far load of such
a register behind a buffer beside it. The erasure select lies ahead of the
reliability registers, so it needs no change. On release 2.0's sources
this left every decoded port at +2.58 ns or more.

The ECO stage failed to converge in run 25 because the kit's fanout limit
counts antenna diodes. A fanout-9 net was split each round by a small
buffer whose placement estimate crossed the bank column while its route
went round it. Release 2.1 sizes such a buffer, one that drives loads in
more than one bank channel, to the detour buffer (``eco_channel_buffers``),
which ended run 25's ECO in one round at +0.062 ns (run 29). Global-route
estimates for the changed nets cannot serve in this OpenROAD build: the
resizer's legalization needs a detailed placement first, and the routes
rebuilt from a routed database's guides reach only some pins.

16.7 Result
-----------

Run 35 built release 2.1 from a clean checkout and signed it off. Its
figures against release 2.0's (run 26) are given in the following table,
at sign-off unless the flow's analysis is named.

=========================================  ==============  ==============
Figure                                     Release 2.0     Release 2.1
=========================================  ==============  ==============
Workload power                             75.72 mW        68.17 mW
SRAM macros, modelled                      30.52 mW        30.52 mW
Cells                                      45.20 mW        37.65 mW
Clock network                              14.09 mW        9.66 mW
Sequential                                 21.24 mW        17.98 mW
Combinational                              9.87 mW         10.01 mW
Idle power (flow)                          65.47 mW        56.01 mW
Setup, function mode, slow                 +0.064 ns       +0.078 ns
Hold, fast                                 +0.051 ns       +0.050 ns
``acs_loop``, slow (flow)                  +0.319 ns       +0.300 ns
Register skew, mean insertion (flow)       0.274, 2.014    0.275, 2.040
                                           ns              ns
SRAM lead (flow)                           0.439 to        0.407 to
                                           0.547 ns        0.471 ns
Decoded output's share of 3.26 ns          2.989 ns        0.872 ns
=========================================  ==============  ==============

The cells saved 7.55 mW, 2.62 mW more than the 4.93 mW needed on
sign-off's basis and 1.77 mW more than the 5.78 mW on the access count.
The clock network gave 4.43 mW and the flip-flops 3.26 mW, while the
combinational cells took 0.14 mW more for the gates' enables and the
closure's buffers. The ECO stage of release 2.1 also takes out chains of
rebuffer cells that its repair strings on long nets, trims gated branches
that came out more than 0.12 ns after the register mean, and repairs the
metric loop to the grade's +0.23 ns (runs 33 to 35).

17 Release 3.0
==============

17.1 Scope
----------

Release 3.0 is release 2.1 in a compact outline for a second drive chip,
whose slot for the detector is at most 80% of release 1.0's die area and
still a 1.4:1 rectangle, with the same pin edges and layers. Its function,
clock (6.66 ns), power limit (70.79 mW on the workload run) and every other
target are release 2.1's. Its sources are release 2.1's (release 1.1's
patched copy with the power patch) with the register ring's reset crossings
mended (section 17.13), and its floorplan, pin placement, power grid and
clock distribution are new. Its settings are
``flow/settings_compact.tcl``, which reads release 2.1's, and every script
change that could move releases 1.0 to 2.1 stands behind a setting whose
default keeps them.

17.2 Outline
------------

The slot allows 1,742,600 um2 at 1.4:1, so at most 1,561.9 x 1,115.7 um.
The largest die on the site (0.48 um) and row (3.78 um) grids inside
release 1.0's margins (10.08 um and 11.34 um) is 3,210 sites by 289 rows,
as listed in the following table.

==========================  ======================  ======================
Figure                      Release 2.1             Release 3.0
==========================  ======================  ======================
Die                         1,746.24 x 1,247.40 um  1,560.96 x 1,115.10 um
Die area                    2,178,260 um2           1,740,627 um2
Aspect ratio                1.3999:1                1.3998:1
Core                        1,726.08 x 1,224.72 um  1,540.80 x 1,092.42 um
Core area                   2,113,965 um2           1,683,201 um2
Starting utilization        53.5%                   67.2%
==========================  ======================  ======================

One more site column (1,561.44 um) would also fit the slot but lies
further from 1.4:1 (1.4003 against 1.3998), so the die above is the
target. The
starting utilization is release 2.1's floorplan cell area (378,694 um2)
plus the macros (751,616 um2) over the core, 67.2%, held within one point
by the floorplan check. Release 2.0's cell area gives 66.6%. Releases 1.0
to 2.1 keep their 53%.

17.3 Macros
-----------

The bank column is 912.7 um tall with release 2.1's 60 um channels and
784.48 um wide, and the reorder pair 343.9 um tall and 702.83 um wide.
Stacked they need 1,256.6 um against a core of 1,092.4 um, so they stand
side by side, and their widths leave 53.49 um of the core's width (53.12 um
once the reorder macros stand on the site grid). That
is too little for release 1.0's west band of at least 100 um and its
60 um corridor, so release 3.0 has its own arrangement, derived from the
data flow:

- The bank column stands flush with the west edge. Every bank channel
  then opens only to the east, so its write data enters and its read data
  leaves by the east mouth.
- The reorder macros stand flush with the east edge, ``reorder0`` in the
  north-east corner with its pins down and ``reorder1`` in the south-east
  corner mirrored with its pins up. The east region between them, 754.5 x
  814.9 um (614,800 um2), is open from the column's east edge to the core's
  east edge and faces the east mouth of every bank channel.
- The top pair's lower edge (``bank0_low``) is level with ``reorder0``'s,
  so that bank 0's mouth lies under the east region and not against
  ``reorder0``.

A stacked reorder pair beside the column would face at least one bank
mouth whichever way the column were moved. With the column flush north
and the pair flush south, 47.4 of bank 2's 60 um mouth faces ``reorder0``
and leaves about 117 global-route tracks for some 210 nets. Split into the
two corners, the pair blocks no mouth and no upright path through the east
region, and its shared write bus and read data run about 400 um from the
parity postprocessor in the middle of the region to each macro.

The macros stand as listed in the following table (die coordinates of the
lower left corner).

================  ======  =================  ===================================
Macro             Orient  Place (um)         Faces
================  ======  =================  ===================================
``bank0_low``     R0      10.08, 966.79      bank 0's channel, 887.41 to 966.79
``bank0_high``    MX      10.08, 768.63      bank 0's channel
``bank1_low``     R0      10.08, 639.85      bank 1's channel, 560.47 to 639.85
``bank1_high``    MX      10.08, 441.69      bank 1's channel
``bank2_low``     R0      10.08, 312.91      bank 2's channel, 233.53 to 312.91
``bank2_high``    MX      10.08, 114.75      bank 2's channel
``reorder0``      R0      847.68, 966.79     east region, from the north
``reorder1``      MX      847.68, 11.34      east region, from the south
================  ======  =================  ===================================

The column's 179.7 um of spare height goes to wider channels (79.38 um,
21 rows, 19 of them clear of the halos) and to the foot under the column
(103.41 um, 26 rows), which holds the west pins. The 10 um gaps between
pairs and the 18.19 um strip over the column take no cells. The corridor
between the column and the reorder macros is 53.12 um wide, with 49.12 um
of rows inside the halos.

The foot reaches the east region only up the corridor beside
``reorder1``, whose 53 um carry about 124 upright global-route tracks
(Metal2 and Metal4 after the adjustments). Logic in the foot would send
hundreds of nets through it or across the macros, where Metal2 and Metal4
are blocked (run 37). Only an 80 um strip of the foot along the west edge
therefore keeps its rows, for the west pins' port registers and buffers,
and reaches a strap of each supply. Any other cell that global placement
leaves in the strip moves to the east region, to the point nearest its
loads, before legalizing. The rows under the rest of the foot, the strip
over the column and the pair gaps are cut away, each row keeping a part
elsewhere. Placement blockages would serve the legaliser, but the global
placer counts every blockage against each fence region and diverges, and
the legaliser's region check fails once a row is taken away whole, so the
corridor beside ``reorder1`` keeps its rows, and a placement blockage over
them is made only after global placement, with the cells left there moved
out as the strip's are. About 50 nets then leave the foot: the samples,
the early decisions, the resets and the clock trunks, with the test ports
under the corridor. Each signal net between the strip and the rest of the
block takes a ``buf_8`` repeater at the corridor's top on its far side's
pins (25 nets), so that no part of it is longer than the design repair's
1,000 um wire limit and no repair buffer falls where the foot has no rows
(run 39).

Each reorder macro has an exclusive fence four rows deep (15.12 um) off
its pin edge, as a bank channel has, for the registers that drive or
capture only its pins and their private fan-in (61 and 63 cells). The
shared write address and data registers stay free between the two macros.
The bank select fence takes its cells at half density, in half release
2.1's area, and the placement density is 0.85: outside the fences the
padded cells cover about 79% of the free rows (65% unpadded).

17.4 Channel mouths
-------------------

A channel's nets all leave or enter through its east mouth. In release
2.1's placement each bank channel's fence has 118 to 122 nets in (write
data, address, controls and scan) and 85 to 93 out (read data), 203 to
215 in all. The mouth's horizontal tracks are Metal3 and Metal5 at a
pitch of 0.42 um, with the global router's adjustments of 0.5 and 0.15,
so a 60 um mouth has about 192 tracks and falls short when writes also
enter from the east. At 79.38 um a mouth has 189 tracks on each layer, 94
on Metal3 and 160 on Metal5 after the adjustments, 254 in all, so the
busiest mouth uses about 85% of them. Metal5 carries no power over the
channels. The corridor needs no such count: the east region is open above
and below it, and only the ring's pins and the foot's nets use it.

17.5 Rows and power grid
------------------------

A Metal1 rail that reaches into a macro halo gets no via stack where the
halo lies, which fed one rail of every earlier release from its ends over
907 um (run 36). With 2.0 um halos and these positions, bank 2's high
macro and bank 1's low one would again reach 0.13 to 0.19 um into rails.
Release 3.0 sets the macros' places with the rails, and keeps release
2.1's 2.0 um halo. Every halo edge then lies 0.43 um or more from the
nearest rail line and 0.53 um or more from a rail that carries cells,
against the 0.05 um that the floorplan check holds
(``rail_halo_clearance``). A 1.8 um halo clears the rails too (0.23 um),
but the kit's NW.b1 rule, 1.8 um of PWell between NWell regions of
different nets, then failed 20 times between the corridor's row ends and
``reorder0`` (run 44). Rows
exist only where they reach a strap of each supply. The TopMetal1 straps
are 3.6 um wide and alternate every 37.8 um, so a row segment cut off at
both ends needs at least 41.4 um and the straps' offset must suit it. The
offset of 35.92 um puts a ``VSS`` strap at x = 802.0 um and a ``VDD`` strap
at x = 839.8 um, both inside the 49.12 um of the corridor's rows. The strip over the
column and the gaps between pairs take no cells, and their rails lie in
halos. The floorplan check holds every Metal1 rail segment to a via stack
of its own net within one strap pitch (75.6 um), whether the segment is
fed from both ends, one end or neither.

The chip feeds the straps from its TopMetal2, with straps 12 um wide
alternating every 37.8 um and a TopVia2 array at each crossing, over the
new outline (``signoff/cloncurry_sova_compact_power.toml``). Every rail
segment now has its own via stacks, so the drop is set by the straps, the
via stacks and the SRAMs' Metal5 grid as in release 2.0, which dropped
1.97 mV on ``VDD`` and 2.52 mV on ``VSS`` with the rail fed from its ends.
The same power on fewer and shorter straps (20 a net of 1,092 um against
23 of 1,225 um) gives each strap about 15% more current and 29% more per
micrometre, an estimated 3.3 mV (0.3%) at worst against the 36 mV
allowed.

17.6 Pins and port registers
----------------------------

The bank column covers the middle of the west edge, so release 2.1's pin
window (mid-height, within 40 um) lies wholly against ``bank1_high``.
Rows reach the west edge only in the foot and in the channels, whose
fences take only their bank's cells. The west pins (``core_clk``,
``core_rst_n``, the samples and the early decisions) therefore stand in
the foot, between y = 25 and 95 um. The sample and early-decision port
registers are fixed against the west edge in the rows nearest their pins
before global placement (``port_registers_at_pins``), since the front end
lies 1.5 to 2 mm from them. Each then has about 20 um of wire to
its pin, against the 2.13 ns that the budget leaves inside the block. The
decoded output stands at mid-height of the east edge (y = 525 to 605 um),
between the two reorder macros, with its port registers beside the pins
as in release 2.1. The ring's pins are on the north edge over the corridor
beside ``reorder0`` (x = 797 to 846 um), and the test ports on the south
edge under the corridor beside ``reorder1`` (x = 800 to 844 um).

17.7 Units and distances
------------------------

The front end (branch metrics, add-compare-select, early decisions and
survivor writers) is seeded in the foot and the southern half of the east
region, beside bank 2's and bank 1's mouths, and the reliability update,
bank selects, parity postprocessor and register ring in the northern half.
The bank select fence stands east of bank 1's mouth as before. The
estimates below take about 0.5 ns a millimetre for a net buffered with
``buf_8`` cells at the slow corner, from the flow's fitted wire parasitics
(0.44 ohm and about 0.2 fF a micrometre).

=====================================  ===============  ==========  ===========
Path                                   Distance         Wire delay  Budget
=====================================  ===============  ==========  ===========
``acs_loop``, metric to metric         local            as 2.1      +0.23 ns
                                                                    at slow
Sample pin to its port register        about 20 um      0.02 ns     2.13 ns
Sample register to the error           1.5 to 2.1 mm    0.8-1.1 ns  6.66 ns
registers
Early-decision logic to its port       about 1.5 mm     0.75 ns     6.66 ns
register
Early-decision port register to pin    about 20 um      0.02 ns     2.13 ns
Decoded port register to pin           about 20 um      0.02 ns     3.26 ns
Reorder read to its capture register   under 40 um      0.02 ns     0.90 ns
Reorder capture to decoded register    about 450 um     0.25 ns     6.66 ns
Survivor word, capture to bank select  up to 1.1 mm     0.55 ns     6.66 ns
Survivor word, writer to write         up to 1.4 mm     0.7 ns      6.66 ns
registers
``step_address`` to three banks        about 2 mm       1.0 ns      6.66 ns
=====================================  ===============  ==========  ===========

The loop's registers sit in one unit, away from the macros, so its wires
are as short as in release 2.1, whose loop met at +0.300 ns. The long
control nets are no longer than release 2.1's, whose ECO buffered the
2 mm ``step_address`` net.

17.8 Clock distribution
-----------------------

The ``core_clk`` pin stands in the foot, so the root buffer does too.
Trunks run east along the foot, up the corridor between the column and
``reorder1``, and to a driver in each sink region, as listed in the
following table.

=============  ===============================================  ============
Region         Trunk path from the root                         Length
=============  ===============================================  ============
``foot``       along the foot's strip                           under 0.1 mm
``south_*``    foot, corridor, east region below the middle     1.2 to
               between bank 2's and bank 1's mouths             1.6 mm
``middle_*``   foot, corridor, east region up to the middle     1.5 to
               between bank 1's and bank 0's mouths             1.9 mm
``north_*``    foot, corridor, the rest of the east region      1.8 to
               and the corridor beside ``reorder0``             2.2 mm
``bank0`` to   foot, corridor, into the channel by its east     1.4 to
``bank2``      mouth                                            2.1 mm
=============  ===============================================  ============

Each band of the east region is halved at x = 1,172.7 um into its part
near the column (``_inner``) and its part near the east edge
(``_outer``), so that no region's tree is deeper than release 2.1's
largest (905 registers). With three east regions the tree stage of run 38
balanced every trunk to the southern region's 2.185 ns and came to a mean
insertion of 2.226 ns; with six it came to 2.153 ns on the same
placement. The run from the root to the corridor is one segment of about
900 um (``trunk_repeater_distance``), so that no repeater stands in the
foot's cut rows.

Beyond the corridor, ``buf_16`` repeaters stand at most 900 um apart and
at each bend, a stage of about 0.2 ns, so the longest trunk takes about
0.8 ns and the mean insertion was estimated at 1.9 to 2.1 ns, against
2.2 ns. Each bank pair's
SRAM branch hangs on a buffer in its channel, as before; each reorder macro
has its own buffer in the first free row off its pin edge, tapped in the
region that it faces (``macro_clock_groups``). The balance, the SRAM lead
and the clock targets are release 2.1's: skew at most 0.30 ns, mean
insertion at most 2.2 ns, SRAM lead 0.3 to 0.8 ns, port registers within
0.5 ns of the mean and clock-pin slew at most 150 ps at typical.

17.9 Gate enable margin and trimming band
-----------------------------------------

The tree stage decides, before any delay buffer is placed, which clock
gates take their branch's delay buffers behind them, and a gate whose
enable slack at that point is below the enable margin keeps them ahead
(section 16.5). Release 2.1 took 0.8 ns from runs 33 to 35. Release 3.0
derives the margin from the swing of that slack in run 35, read at the
slow corner at the tree stage's decision point (reproduced from the placed
database) and again on the final database with extracted parasitics. The
figures are given in the following table.

=================================================  ===============
Figure                                             Value
=================================================  ===============
Gates with delay behind, ahead, none               46, 22, 11
Worst fall, delay behind (input difference 18)     1.311 ns
Median change, delay behind                        -0.189 ns
Least gain, delay ahead                            +0.306 ns
Worst fall, no delay buffers (bank 2 write gate)   0.716 ns
Least final enable slack, delay behind             +0.777 ns
Delay step (``trunk_delay_step``)                  0.12 ns
=================================================  ===============

The worst fall came where the gate's worst enable path moved from its own
gated register to the add-compare-select registers across the die, so
gates far above the margin at the decision can still fall most, and the
swing is taken over every gate. The balance and the ECO place branches in
whole delay buffers, so a rebuild can put a launching branch one delay
step later against its gate than run 35 did. The margin is therefore the
swing plus one step, 1.431 ns (``gate_enable_swing`` in the settings; the
tree stage adds the step). On run 35's tree it keeps 33 delay buffers of
eight more gates ahead of their gates, about 0.25 mW. The ECO trims a gated
branch whose latest register lies more than one delay step after the
register mean, because one buffer fewer leaves it at or after the mean, so
its band is ``trunk_delay_step`` in every release. The swing comes from
release 2.1's layout and is measured again on release 3.0's.

17.10 ECO stage
---------------

The compact trunks reach the bank channels through the corridor and the
channels' east mouths, so their delay buffers drive long wires, and one
buffer there is worth about 0.175 ns against the nominal step of 0.12 ns.
Release 2.1's ECO takes off one buffer for each nominal step of a trunk's
error and rebalances in its first round alone, which in run 44 left bank
0's trunk 0.144 ns early and the register skew at 0.375 ns. Release 3.0's
ECO measures each chain's own step on the extracted database
(``trunk_measured_step``), and rebalances the trunks and trims late gated
branches in every round until the register skew meets its 0.30 ns target
(``eco_clock_every_round``). Releases 1.0 to 2.1 keep the first-round
rebalance at the nominal step.

Balanced trunks do not bound the skew within a region. In run 46 every
trunk came within 0.08 ns of the register mean after the first round, and
the skew still read 0.334 ns, from two causes. The registers that the
placer pulls to the column's east edge next to the channel mouths (step
address, write bank, decode bank pipe and the loop's synchronizers) stand
sparsely along it, so the tree builder gave them one subtree of the middle
band's register branch: a ``buf_4`` driving two leaves 120 um apart, and a
leaf with about 290 um of wire against the clustering's 60 um. Those twelve
registers arrived 0.12 to 0.18 ns after the mean. At the other end, the
gated branches of input differences 19, 2 and 0, balanced at the tree stage
on placement estimates, arrived 0.11 to 0.15 ns before it. In every round,
release 3.0's ECO therefore also adds one delay buffer to the chain of a
gated branch whose earliest register lies more than the trimming band
(``trunk_delay_step``) before the mean, where its latest register stays
within the band after the mean with one step more, and sizes up by one step
each tree buffer above a register later than the band whose own registers'
mean lies more than half the band after the mean (``eco_branch_balance``).
On run 46's second-round database and parasitics, with the new nets
estimated from placement, the two steps took the skew from 0.334 to
0.218 ns: two branches padded, and three buffers of the late subtree sized
up, ``buf_8`` to ``buf_16`` at the leaf and ``buf_4`` to ``buf_8`` above it.

The ECO's repair takes the loop's margin of +0.23 ns at slow as setup
uncertainty on the loop's registers (section 16.6), but its stop read
setup, hold, slew, capacitance and skew only. In run 47 the second round
met all five with the loop at +0.219 ns and stopped. A round now also
needs the loop at or above its margin before it stops. Releases 1.0 to
2.0 hold no loop margin, and release 2.1's last round read +0.300 ns, so
their rounds are unchanged.

Every round after the first starts in a session of its own, which reads
the database that the round before wrote (``eco_round_session``). In
run 49 the incremental global route that closes the second round crashed
in the router's update of pin access, which runs only once a detailed
route has run in the session. Releases 1.0 to 2.1 keep one session.

17.11 Checks
------------

The floorplan check holds the derivative's own rules as its settings: the
die within the slot's width, height and area, 1.4:1, the starting
utilization within one point, the macros' places and orientations, each
bank mouth clear of every macro and halo, the pin windows, rails clear of
halos, and a via stack of its own net within one strap pitch of every
point of every rail segment. Each rule has a planted fault that must make
it fail. CI runs release 3.0's design check and bench through sign-off, its
unit benches and four-state simulation, and its flow through placement
with the early sign-off run.

17.12 Result
------------

Release 3.0 is signed off (run 49, commit a59cb32), with the register
ring's reset crossings mended (section 17.13). Its figures are compared
with release 2.1's run 35 in the following table, at sign-off unless the
flow is named.

=========================================  ==============  ==============
Figure                                     Release 2.1     Release 3.0
                                                           (run 49)
=========================================  ==============  ==============
Die area                                   2,178,260 um2   1,740,626 um2
Workload power                             68.17 mW        69.93 mW
Clock network                              9.66 mW         11.26 mW
Setup, function mode, slow                 +0.078 ns       +0.085 ns
Hold, fast                                 +0.050 ns       +0.052 ns
``acs_loop``, slow (flow)                  +0.300 ns       +0.299 ns
Register skew (flow)                       0.275 ns        0.255 ns
Mean insertion (flow)                      2.040 ns        2.192 ns
SRAM lead (flow)                           0.407 to        0.477 to
                                           0.471 ns        0.562 ns
Clock-pin slew, typical                    116.3 ps        107.9 ps
Port registers from the mean               0.128 ns        0.080 ns
IR drop, worst rail                        0.38%           0.25%
DRC errors                                 0               0
=========================================  ==============  ==============

Run 44 had missed the register skew, the clock-pin slew at three
early-decision port registers and DRC. The 2.0 um halo (section 17.5) and
the foot's clock cells kept in place removed the last two (run 46), and
the ECO's branch balance and its stop on the loop's margin (section 17.10)
the first. Run 48 signed off release 3.0 before the mend. Run 49's ECO
took three rounds, each after the first in a session of its own. The run
records give the causes and figures.

17.13 Reset crossings of the register ring
------------------------------------------

Either reset may assert at any time, and a reset that clears some
flip-flops reaches them at slightly different times. A register or clock
gate that a reset does not clear must therefore never sample a signal that
this reset changes at once. Sign-off's crossings check does not judge
reset-domain crossings, so the rule is kept by the RTL and checked by the
register-ring unit bench. Releases 1.0 to 2.1 break it in three places:

- The node's end of each handshake is cleared by the core reset's
  synchronizer, which asserts at once, while the node's outcome and output
  registers, which only the ring reset clears, read it through
  ``capture_pending``, ``config_in_flight`` and ``config_applied``. A core
  reset just before a ring edge can turn a read that should be done into
  a mix of done, busy and a code that does not exist.
- The hold gate's enable is the exclusive-or of two flip-flops that both
  resets clear, so either reset can pass a clock pulse to the 64 hold
  registers, which have no reset, after an odd number of captures.
- The shadow gate's enable is decoded in the same way.

Release 3.0 applies its own patch, ``grade/reset_domains.patch``, after
the power patch. The node's copy of the configuration handshake
(``config_request`` and ``config_dirty``) is cleared and set from
``core_ready`` at F3, and a separate request line to the core
(``config_request_core``) is cleared at once with the core's end, so a
short core reset leaves no stale request at the core. A core reset leaves
the capture handshake alone: the copy of a pending capture waits until the
core runs again and counts the pulses since the reset. The hold and shadow
gates are enabled from the flip-flops ``hold_load`` and ``config_capture``,
which either reset clears and which change only at a copy or capture edge
that a reset cuts. CAPTURE_PENDING is shown only while the node sees the
core out of reset. The two enable flip-flops add one ``core_clk`` period
to each capture and each configuration transfer, so the bounds of the
interface datasheet, sections 3, 6.4 and 6.5, grow by one period.
