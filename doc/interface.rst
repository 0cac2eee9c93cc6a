.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, ring frames, registers and reset behaviour
.. ----------------------------------------------------------------------------

==================================
Cloncurry-SOVA interface datasheet
==================================

1 Design
========

Cloncurry-SOVA takes two equalized 8-bit samples in every cycle of
``core_clk`` (140 MHz), returns tentative early decisions to timing recovery
and delivers two corrected bits per cycle with a 5-bit reliability each and
block flags. It has no back pressure and no input valid: a sample pair is
taken at every core clock edge once the core reset has ended.

Configuration and error counters are reached through a byte-wide register
ring on ``ring_clk`` (25 MHz), which is asynchronous to ``core_clk``. The
block is ring node 3. The ring node runs in the ring domain, keeps the
configuration register and copies it into the core through a handshake. The
error counters run in the core domain and are copied into hold registers on
request, from which the ring reads them. Each clock domain has its own reset,
and either can be reset while the other runs.

Every rule below is stated at the rising clock edges. An output carries a
value at an edge when its port register loaded the value at the edge
before, so a receiver samples it at that edge. Where a rule names a bound in
clock periods, metastability resolution in a synchronizer can add one period
of the receiving clock in silicon. Simulation shows the bound exactly.
``core_clk`` may run slower than its rated frequency, down to a tenth of
it and so below ``ring_clk``, and every bound then holds in periods of each
clock.

2 Ports
=======

The ports are listed by group in the following table. Budgets are counted
from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 6 10 36

   * - Group
     - Port
     - Direction
     - Width
     - Clock
     - Description
   * - Core clock and reset
     - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 7.14 ns
   * - 
     - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, low active, asserted asynchronously, released through a
       two-stage reset synchronizer on ``core_clk``
   * - Samples
     - ``sample_0``
     - in
     - 8
     - core_clk
     - Earlier sample of the pair, two's complement, input delay 4.64 ns
   * - 
     - ``sample_1``
     - in
     - 8
     - core_clk
     - Later sample of the pair, two's complement, input delay 4.64 ns
   * - 
     - ``sample_sync``
     - in
     - 1
     - core_clk
     - Block-sync mark for the pair, input delay 4.64 ns
   * - Early decisions
     - ``early_bits``
     - out
     - 2
     - core_clk
     - Tentative bits of one step, ``[0]`` the earlier, output delay 4.64 ns
   * - 
     - ``early_valid``
     - out
     - 1
     - core_clk
     - ``early_bits`` carries a step, output delay 4.64 ns
   * - Decoded output
     - ``decoded_valid``
     - out
     - 1
     - core_clk
     - One decoded step is on the bus, output delay 3.2 ns
   * - 
     - ``decoded_bits``
     - out
     - 2
     - core_clk
     - Corrected bits, ``[0]`` the earlier
   * - 
     - ``decoded_reliability_0``
     - out
     - 5
     - core_clk
     - Reliability of ``decoded_bits[0]``, 0 to 31
   * - 
     - ``decoded_reliability_1``
     - out
     - 5
     - core_clk
     - Reliability of ``decoded_bits[1]``, 0 to 31
   * - 
     - ``decoded_block_start``
     - out
     - 1
     - core_clk
     - The step is at position 0 of its block
   * - 
     - ``decoded_block_corrected``
     - out
     - 1
     - core_clk
     - The step belongs to a block that the parity correction changed
   * - 
     - ``decoded_block_failed``
     - out
     - 1
     - core_clk
     - The step belongs to a block that could not be corrected or was cut
       short
   * - Register ring
     - ``ring_clk``
     - in
     - 1
     - 
     - Ring clock, 40 ns, asynchronous to ``core_clk``
   * - 
     - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, low active, asserted asynchronously, released through a
       two-stage reset synchronizer on ``ring_clk``
   * - 
     - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - A ring byte is on ``ring_in_data``, input delay 16 ns
   * - 
     - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - Ring byte from the previous node, input delay 16 ns
   * - 
     - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - A ring byte is on ``ring_out_data``, registered, output delay 16 ns
   * - 
     - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - Ring byte to the next node, registered, output delay 16 ns
   * - Test
     - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable; also the test enable of every clock gate
   * - 
     - ``test_mode``
     - in
     - 1
     - static
     - Test mode; reset synchronizers pass the reset pins straight through
   * - 
     - ``scan_in``
     - in
     - 8
     - both
     - Scan chain inputs, seven on ``core_clk`` and one on ``ring_clk``
   * - 
     - ``scan_out``
     - out
     - 8
     - both
     - Scan chain outputs; tied low in the RTL and connected by scan
       insertion

In function mode ``scan_en`` and ``test_mode`` are held at 0.

3 Samples and early decisions
=============================

Let E1 be the first rising edge of ``core_clk`` at which ``core_rst_n`` is
high. The sample pair at the ports at E3 is step 0, and every following edge
takes the next step. Pairs at earlier edges, and every pair while the core is
in reset, are not used. Step *n* carries :math:`y_{2n}` on ``sample_0`` and
:math:`y_{2n+1}` on ``sample_1``. A mark on ``sample_sync`` with step *n*
says that bit :math:`a_{2n}` is the first bit of a block.

Marks are ignored after a core reset until the configuration has been
applied in the core (section 6.5). A mark is judged at the survivor writer,
so a mark sampled at edge *t* is accepted if the configuration was applied
at edge *t* + 6 or earlier. The configuration is applied at most 5
``ring_clk`` periods plus 8 ``core_clk`` periods after ``core_rst_n`` rises
(253 ns with ``core_clk`` at 6.66 ns), provided that the ring is out of
reset. In releases 1.0 to 2.1 the bound is 5 ``ring_clk`` periods plus 7
``core_clk`` periods (250 ns with ``core_clk`` at 7.14 ns).
While the ring is held in reset no configuration is applied, so marks stay
ignored. STATUS bit 1 tells the drive controller that the configuration has
been applied.

The early decisions of step *n* are the bits :math:`a_{2n}` on
``early_bits[0]`` and :math:`a_{2n+1}` on ``early_bits[1]``, with
``early_valid`` high. They are given for every step from step 0 on, one step
per cycle, in order. The early-decision latency is the number of
``core_clk`` cycles from the edge at which step *n* is at the sample ports
to the edge at which ``early_valid`` carries it. It is the same for every
step and is 10 cycles, against the specification's limit of 12.

4 Decoded output
================

Every framed step is output once, in forward order, one step per cycle with
``decoded_valid`` high. Steps before the first accepted mark after a core
reset are unframed and are not output. ``decoded_bits[0]`` and
``decoded_reliability_0`` belong to the earlier bit of the step.
``decoded_block_start`` marks position 0 of a block.
``decoded_block_corrected`` or ``decoded_block_failed`` is high with every
step of a corrected or failed block, and neither is high for a block whose
parity check passed. A block cut short by a restart is failed. The largest
flip set of the correction is the CONTROL value applied in the core when the
block's analysis begins.

The decoded latency is the number of ``core_clk`` cycles from the edge at
which step *n* is at the sample ports to the edge at which the decoded
output carries it. It is a constant of the design, 3S + 121 cycles, which is
841 cycles at U = 32 (S = 240).

Release 2.0, the 150 MHz grade, has the same latencies in cycles: 10 cycles
to the early decisions and 3S + 121 = 841 cycles to the decoded output at
U = 32. With ``core_clk`` at 6.66 ns these are 66.6 ns and 5.60 us.

5 Register ring
===============

5.1 Byte timing
---------------

The node takes a ring byte at each rising edge of ``ring_clk`` at which
``ring_in_valid`` is high, and puts it, or its answer in place of it, on
``ring_out_data`` with ``ring_out_valid`` high after that same edge. Every
byte therefore leaves exactly one ring cycle after it arrived. After an
edge at which ``ring_in_valid`` is low, ``ring_out_valid`` is 0 and
``ring_out_data`` is 0x00.

5.2 Frame format
----------------

A frame is four consecutive bytes with ``ring_in_valid`` high. Its bytes are
listed in the following table.

======  ================  ====================================================
Byte    Name              Content sent by the master
======  ================  ====================================================
0       header            [7:4] node address, [3] 1 for a write and 0 for a
                          read, [2:0] 000
1       address           register address
2       data              write data; any value for a read
3       status            0x00
======  ================  ====================================================

The first valid byte after a cycle with ``ring_in_valid`` low, or after the
ring reset (section 8.1), is a header. Frames may follow each other with no
gap, and the fifth consecutive valid byte is then the next header.

5.3 Answer of the node
----------------------

A frame whose header has [7:4] = 0x3 and [2:0] = 000 is for this node and
is answered in place, as the following table shows. Every other frame,
including one with node address 0x3 and [2:0] not zero, leaves unchanged.

======  =============================  ======================================
Byte    Read                           Write
======  =============================  ======================================
0       unchanged                      unchanged
1       unchanged                      unchanged
2       register value if done,        unchanged
        else 0x00
3       status code                    status code
======  =============================  ======================================

The outcome of a read is decided at the edge that takes its data byte. The
outcome of a write is decided, and the write takes effect, at the edge that
takes its status byte. This edge is called the decision edge below.

5.4 Status codes
----------------

The status byte returns one of the codes in the following table.

=====  ===========  ==========================================================
Code   Name         Meaning
=====  ===========  ==========================================================
0x00   unanswered   no node took the frame (the master's own byte)
0x01   done         read or write carried out
0x02   refused      access to a core register while the core is in reset
0x03   no such      no register at the address, or a write to a read-only
                    register
0x04   busy         counter read or capture request while a capture is
                    pending
=====  ===========  ==========================================================

When more than one code applies, the first in this order is returned: no
such, refused, busy, done.

5.5 Malformed frames
--------------------

A cycle with ``ring_in_valid`` low ends any frame. A frame cut short before
its status byte returns no status. A write in it has no effect, and the
bytes it had leave as section 5.3 gives them, so a read's data byte may
already carry a register value. The next valid byte is taken as a header. A
frame for another node that is cut short leaves unchanged.

6 Registers
===========

6.1 Register map
----------------

The registers of node 3 are listed in the following table. Core registers
are refused while the core is in reset. Ring registers are always
accessible while the ring is out of reset.

=========  ===============  ======  ======  ==================================
Address    Name             Access  Domain  Content
=========  ===============  ======  ======  ==================================
0x00       IDENTITY         R       ring    0xC5
0x01       CONTROL          R/W     ring    [1:0] largest flip set, 3 after
                                            reset; [7:2] read 0, ignored on
                                            write
0x02       STATUS           R       ring    section 6.3
0x03       CAPTURE          W       core    [0] 1 requests a capture; reads
                                            0x00
0x10       BLOCKS_LOW       R       core    held blocks decoded, bits 7:0
0x11       BLOCKS_HIGH      R       core    held blocks decoded, bits 15:8
0x12       CORRECTED_LOW    R       core    held blocks corrected, bits 7:0
0x13       CORRECTED_HIGH   R       core    held blocks corrected, bits 15:8
0x14       FAILED_LOW       R       core    held blocks failed, bits 7:0
0x15       FAILED_HIGH      R       core    held blocks failed, bits 15:8
0x16       SYNC_LOW         R       core    held sync faults, bits 7:0
0x17       SYNC_HIGH        R       core    held sync faults, bits 15:8
=========  ===============  ======  ======  ==================================

Every other address answers no such. A write to IDENTITY, STATUS or a held
counter answers no such and changes nothing.

6.2 CONTROL
-----------

CONTROL[1:0] is the largest flip set *F* of the parity correction (0 to 3).
The value 0 turns correction off, so every block with a failing parity check
is output as failed. A write is done in every state of the core, and the
last value written always reaches the core (section 6.5).

6.3 STATUS
----------

STATUS bits are sampled at the read's decision edge. They are listed in the
following table, and bits 7:3 read 0.

=====  ==================  ===================================================
Bit    Name                1 when
=====  ==================  ===================================================
0      CORE_RESET          the node sees the core in reset (section 8.2)
1      CONFIG_APPLIED      the core is seen out of reset, no transfer is in
                           flight and none is waiting
2      CAPTURE_PENDING     the core is seen out of reset and a capture
                           request has not yet been acknowledged
=====  ==================  ===================================================

CONFIG_APPLIED reads 0 while CORE_RESET is 1 and at the first three
``ring_clk`` edges after a CONTROL write's decision edge. It reads 1 at
every decision edge more than 3 ``ring_clk`` periods after the configuration
is applied (sections 3, 6.5, 8.1 and 10.3), unless a later write or reset
has made a transfer wait. In release 3.0 it reads at F1 and F2 (section
8.2) as it would without the core reset, also where ``core_rst_n`` has risen
by then. In releases 1.0 to 2.1 CONFIG_APPLIED reads 0 from the fall of
``core_rst_n`` on, at F1 and F2 as well, and CAPTURE_PENDING reads 0 from
that fall until the next request.

6.4 Capture and held counters
-----------------------------

Four 16-bit counters in the core domain count the blocks decoded, the blocks
corrected, the blocks failed and the sync faults. Each counts the one-cycle
pulses of its event sampled at ``core_clk`` edges, wraps from 0xFFFF to 0,
and is cleared by the core reset only. A block is counted, with its
corrected or failed event, at the edge at which the decoded output carries
its first step. A sync fault is counted at the eighth ``core_clk`` edge
after the edge that takes the sample pair of its step.

A done write to CAPTURE with bit 0 set requests a capture, and CAPTURE_PENDING
is 1 from its decision edge on. The core copies all four counters into their
hold registers at one ``core_clk`` edge, the copy edge. Each held value is
the number of pulses, modulo 65536, sampled at edges after the last core
reset and before the copy edge. A pulse sampled at the copy edge itself is
counted after the copy and appears in the next capture. The acknowledge
returns to the ring after the copy, and CAPTURE_PENDING reads 1 at the two
``ring_clk`` edges after the request's decision edge and 0 at every decision
edge more than 3 ``ring_clk`` periods plus 4 ``core_clk`` periods after it
(3 ``core_clk`` periods in releases 1.0 to 2.1). In release 3.0 a request
that meets a core reset is copied once the core runs again, and in releases
1.0 to 2.1 it is cancelled (section 7). A counter read answered busy is
repeated.

Hold registers have no reset and change only at a copy edge. A counter read
returns the value held at its decision edge, so the low and high bytes of a
counter read in two frames belong to one capture unless a capture was
requested between them. Before the first capture after power-up the held
values are undefined.

6.5 Configuration transfer
--------------------------

The node sends CONTROL[1:0] to the core by a request toggle. The core
captures the word into a shadow register at a capture edge K, and applies it
to the correction and sets the framing enable at edge K+4, then acknowledges.
Only one transfer is in flight at a time. A transfer starts at the first
ring edge at which a transfer is waiting, none is in flight and the node
sees the core out of reset. A transfer is waiting after every CONTROL write
and after either reset ends, so the core always receives the whole
configuration again. After a core reset the transfer starts at R5 at the
earliest (section 8.2).

When no transfer is in flight, the written value is applied in the core at
most 1 ``ring_clk`` period plus 8 ``core_clk`` periods after the write's
decision edge (93 ns with ``core_clk`` at 6.66 ns). In releases 1.0 to 2.1
the bound is 1 ``ring_clk`` period plus 7 ``core_clk`` periods (90 ns with
``core_clk`` at 7.14 ns).

7 Requests that meet
====================

The following table gives the outcome wherever two requests meet on one
register or resource. A is the first event, B the one that meets it.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - A
     - B
     - Outcome
   * - Capture pending
     - Read of a held counter
     - Busy, data byte 0x00.
   * - Capture pending
     - Write to CAPTURE with bit 0 set
     - Busy. No second request is made; the pending capture completes.
   * - Capture pending
     - Write to CAPTURE with bit 0 clear, or a read of CAPTURE
     - Busy for the write, done for the read.
   * - Capture pending
     - Read of CONTROL, STATUS or IDENTITY, or a CONTROL write
     - Done; these registers do not depend on the capture.
   * - Copy edge
     - Count pulse sampled at the same edge
     - The pulse is counted, after the copy; it is not in the held value.
   * - Copy edge
     - Pulses of several counters at the same edge
     - Each counter counts its own pulse; the four held values are one
       snapshot taken at the copy edge.
   * - Transfer in flight
     - CONTROL write
     - Done. The transfer in flight completes with the older word, and the
       new value follows in the next transfer. Of several writes during one
       transfer only the last is sent.
   * - Transfer starting at a ring edge
     - CONTROL write decided at the same edge
     - The starting transfer carries the older value; the new one follows.
   * - CONTROL write
     - CONTROL read in the next frame
     - The read returns the new value, whether or not it has reached the
       core.
   * - Core reset asserted
     - Access to a core register
     - Refused from F3 to R4 (section 8.2). At F1 and F2 the access is
       decided as if the core ran.
   * - Core reset asserted
     - Capture pending, or a capture request decided at F1 or F2
     - The copy waits for the core. It is made at the first copy edge
       after the core reset ends, so the held values count the pulses
       since that reset (section 6.4), unless it was made before the
       reset. CAPTURE_PENDING reads 0 from F3 to R4 and 1 after that until
       the acknowledge returns. In releases 1.0 to 2.1 the request is
       cancelled, CAPTURE_PENDING clears when ``core_rst_n`` falls, and the
       hold registers keep the values of the last completed copy.
   * - Core reset asserted
     - Transfer in flight
     - Abandoned. The core returns to its reset configuration, and the
       whole configuration is sent again after the core reset ends.
   * - Core reset asserted
     - CONTROL write or read
     - Done, as in any other state.
   * - Ring reset asserted
     - Frame in flight
     - The frame is lost and no status is returned. A write whose status
       byte was taken before the reset has taken effect.
   * - Ring reset asserted
     - Capture pending
     - The request is cancelled. The hold registers keep the values of the
       last completed copy, or hold the new copy if it was made before the
       reset.
   * - Ring reset asserted
     - Transfer in flight
     - If the core captured the word at edge K and the ring reset asserts
       before edge K+2, the word is discarded and the core keeps its
       applied configuration. If it asserts later, the word is applied at
       K+4. In both cases CONTROL returns to 3 and 3 is sent after the ring
       reset ends.
   * - Either reset asserted
     - Copy edge of a capture
     - A reset that asserts within the setup and hold window of the copy
       edge leaves the held values undefined until the next completed
       capture.
   * - Configuration applied
     - Block analysis in progress
     - The block keeps the value applied when its analysis began; the new
       value takes effect at a block boundary.
   * - Sync mark
     - Configuration not yet applied since the core reset
     - The mark is ignored (section 3).

8 Resets
========

8.1 Ring reset alone
--------------------

Let N1 be the first rising edge of ``ring_clk`` at which ``ring_rst_n`` is
high. The node's registers are released after N2, and the byte at N3 is the
first that the node takes. While ``ring_rst_n`` is low, and through N2,
``ring_out_valid`` is 0, ``ring_out_data`` is 0x00 and bytes on the ring
input are dropped, not forwarded. Both outputs go to 0 as soon as
``ring_rst_n`` falls. The first valid byte at N3 or later is a header. The
node sees the core out of reset from N5 on, so every access of a frame whose
header is at N3 or later is served when the core runs.

The effect of a ring reset alone is listed in the following table.

=============================  ===============================================
Item                           Effect
=============================  ===============================================
Frame in flight                lost (section 7)
CONTROL                        3
STATUS                         CAPTURE_PENDING 0; CONFIG_APPLIED 0 until the
                               configuration has been sent again
Capture request                cancelled
Counters                       keep counting
Hold registers                 unchanged, unless a capture was cut
                               (section 7)
Applied configuration          kept until the resent configuration (3) is
                               applied, at most 5 ``ring_clk`` periods plus 8
                               ``core_clk`` periods after ``ring_rst_n`` rises
                               (7 in releases 1.0 to 2.1)
Framing enable, sample port,   unaffected; decoding continues
early and decoded outputs
=============================  ===============================================

8.2 Core reset alone
--------------------

Let F1 be the first rising edge of ``ring_clk`` after ``core_rst_n`` falls,
and R1 the first rising edge of ``ring_clk``, from F1 on, at which
``core_rst_n`` is high. A reset pulse that no ``ring_clk`` edge samples low
has R1 = F1. The node sees the core in reset at every
decision edge from F3 to R4, inclusive. An access to a core register decided
there is refused and STATUS reads CORE_RESET = 1. Decision edges up to F2 and
from R5 on see the core out of reset. A counter read whose data byte is at
R5 is the first that is served after the core reset, unless a capture that
met the reset is still pending, which answers busy.

When ``core_rst_n`` falls, the core's end of the configuration handshake and
the request line to it clear at once. The node's own copy of that handshake
clears at F3, when the node first sees the core in reset, and a transfer
then waits until R5. The capture handshake is not cleared by a core reset,
and a pending capture is copied once the core runs again. The node reads
the core reset only through ``u_core_ready_sync``, so an access decided at
F1 or F2 is decided as if the core ran. In releases 1.0 to 2.1 both ends
of each handshake clear at once when ``core_rst_n`` falls.

The effect of a core reset alone is listed in the following table.

=============================  ===============================================
Item                           Effect
=============================  ===============================================
Ring node, ring ports          unaffected; frames for other nodes pass
CONTROL, IDENTITY              unaffected and accessible
STATUS                         CORE_RESET 1 from F3 to R4; CAPTURE_PENDING
                               0 from F3 to R4; CONFIG_APPLIED 0 from F3
                               until the configuration has been sent again;
                               in releases 1.0 to 2.1 CAPTURE_PENDING and
                               CONFIG_APPLIED both 0 from the fall of
                               ``core_rst_n``
CAPTURE, held counter reads    refused from F3 to R4
Capture request                copied once the core runs again (section 7);
                               in releases 1.0 to 2.1 cancelled
Counters                       cleared; count again from E3
Hold registers                 unchanged, except by a capture that waited
                               for the reset or one that it cut (section 7)
Applied configuration          3 (correction on, largest flip set 3) until
                               the resent CONTROL value is applied
Framing enable                 0 until the resent configuration is applied
                               (section 3)
Sample port                    accepts nothing; step 0 is the pair at E3
``early_valid``,               0 while the core is in reset
``decoded_valid``
=============================  ===============================================

8.3 Both resets
---------------

When both resets are asserted, each domain behaves as in its own section.
The configuration is sent once both have ended, at the later of N5 and R5.

9 Clock-domain crossings
========================

Every signal that crosses between the two clock domains passes through a
named synchronizer or is qualified by one, as the following table shows.
Instance names are those inside ``register_ring``.

.. list-table::
   :header-rows: 1
   :widths: 28 12 22 38

   * - Signal
     - Direction
     - Scheme
     - Instance or qualifier
   * - ``core_rst_n``
     - to ring
     - reset synchronizer
     - ``u_core_reset_to_ring``; its output clears only
       ``config_request_core``
   * - ``ring_rst_n``
     - to core
     - reset synchronizer
     - ``u_ring_reset_to_core``; its output clears the core side of both
       handshakes
   * - core reset, read as data
     - to ring
     - synchronizer
     - ``u_core_ready_sync``
   * - ring reset, read as data
     - to core
     - synchronizer
     - ``u_ring_ready_sync``
   * - ``config_request_core``
     - to core
     - synchronizer
     - ``u_config_request_sync``
   * - ``transfer_max_flips[1:0]``
     - to core
     - qualified
     - shadow register behind ``u_shadow_gate``, enabled from
       ``config_capture`` after ``u_config_request_sync``
   * - ``config_acknowledge``
     - to ring
     - synchronizer
     - ``u_config_acknowledge_sync``
   * - ``capture_request``
     - to core
     - synchronizer
     - ``u_capture_request_sync``
   * - ``capture_acknowledge``
     - to ring
     - synchronizer
     - ``u_capture_acknowledge_sync``
   * - ``hold_count`` (64 bits)
     - to ring
     - qualified
     - read select gated by ``u_capture_acknowledge_sync`` and
       ``u_core_ready_sync``

A reset clears at once only registers whose readers it also clears, apart
from the first stage of a synchronizer. The hold registers and the shadow
register have no reset. Their gates are enabled from the flip-flops
``hold_load`` and ``config_capture``, which either reset clears, so a reset
changes an enable only at a copy or capture edge that it cuts (section 7).
In releases 1.0 to 2.1 the node's end of each handshake is cleared by
``u_core_reset_to_ring`` as well, so a core reset changes, asynchronously,
what the node's outcome and output registers sample, and both enables are
decoded from flip-flops that the resets clear.

10 Release 1.1
==============

Release 1.1 adds the erasure of failed blocks. Everything in sections 1 to
9 holds for release 1.1 except what this section changes. In function
mode, a drive controller that never sets ERASE_FAILED sees release 1.0's
behaviour at every port and in every register. In shift mode the scan
chains hold the new registers (section 10.7).

10.1 Register map
-----------------

Only CONTROL changes. Its row in the register map becomes the following.

=========  ===============  ======  ======  ==================================
Address    Name             Access  Domain  Content
=========  ===============  ======  ======  ==================================
0x01       CONTROL          R/W     ring    [1:0] largest flip set, 3 after
                                            reset; [2] ERASE_FAILED, 0 after
                                            reset; [7:3] read 0, ignored on
                                            write
=========  ===============  ======  ======  ==================================

10.2 CONTROL
------------

CONTROL[1:0] is the largest flip set *F*, as in section 6.2. CONTROL[2],
ERASE_FAILED, set to 1 makes every failed block leave with reliability 0
(section 10.4). A ring reset clears it. A CONTROL write sets both fields at
once, and a read returns both.

10.3 Configuration transfer
---------------------------

The transfer word carries CONTROL[2:0], and the core applies both fields at
one edge. Section 6.5 holds with one addition. Let A be the edge at which a
word that changes ERASE_FAILED is applied. Every word captured at an edge K
after A is applied at edge max(K + 4, A + 105) and acknowledged then,
whether or not it changes ERASE_FAILED again. A word captured more than 100
edges after A is applied at K + 4, as in release 1.0.

The bounds on the time from a CONTROL write, or from the end of a ring
reset, to the applied configuration (sections 3, 6.5 and 8.1) hold unless a
change of ERASE_FAILED was applied less than 105 ``core_clk`` periods
earlier. The word then takes up to 105 periods (750 ns at the nominal
clock) from that change, and CONFIG_APPLIED reads 0 until it is applied. A
ring reset that asserts before edge max(K + 2, A + 103) discards a waiting
word, as a reset before K + 2 does in section 7, and the word sent after the
reset follows the same rule.

A core reset returns the core to its reset configuration, *F* = 3 and
ERASE_FAILED = 0, and clears any change on its way, so the bound of section
3 after a core reset holds as in release 1.0. The whole configuration is
sent again after the reset ends, and marks are ignored until it has been
applied, so no block is framed with the reset value.

10.4 Decoded output
-------------------

Section 4 holds, with one addition. The block's ERASE_FAILED value is the
one applied in the core when the block's analysis begins, by the same rule
as the largest flip set, and both change at the same block boundary. For a
word applied at edge A, a block whose first step is loaded into the decoded
port registers at edge A + 104 or later uses the new values, and a block
whose first step is loaded at A + 103 or earlier uses the old ones. Under a
value of 1, every step of a block that is output with
``decoded_block_failed`` high carries 0 on both ``decoded_reliability_0``
and ``decoded_reliability_1``. This includes a block cut short by a
restart. Passed and corrected blocks keep their reliabilities. Bits, flags,
the decoded latency and the early decisions are unchanged.

10.5 Requests that meet
-----------------------

The following table adds release 1.1's rows to the table of section 7.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - A
     - B
     - Outcome
   * - Block analysis in progress
     - CONTROL write that changes ERASE_FAILED, applied meanwhile
     - The block keeps the value applied when its analysis began. The new
       value takes effect at a block boundary in forward order, for failed
       and cut blocks alike.
   * - Change of ERASE_FAILED applied at edge A
     - Next configuration word captured at edge K
     - Applied at edge max(K + 4, A + 105), whatever it carries.
   * - Configuration word captured at edge K, waiting for A + 105
     - Ring reset asserted
     - Discarded if the reset asserts before edge max(K + 2, A + 103), and
       applied at A + 105 if later. A discarded word is gone before the
       word sent after the ring reset can reach the core, which then
       applies that word by the same rule.
   * - ERASE_FAILED at 1
     - Core reset asserted
     - The core returns to 0. CONTROL keeps 1, which is sent again and
       applied after the reset ends, before the first mark is accepted.
   * - ERASE_FAILED at 1
     - Ring reset asserted
     - CONTROL returns to 0 with *F* = 3, and that word is sent after the
       ring reset ends. Until it is applied, blocks keep the core's
       applied value 1. A word captured at K with the ring reset before
       K + 2 is discarded, as in section 7.

10.6 Clock-domain crossings
---------------------------

``transfer_erase_failed`` crosses to the core beside
``transfer_max_flips[1:0]`` and is qualified in the same way: its shadow
register ``shadow_erase_failed`` sits behind ``u_shadow_gate``.
