Run 07: rebuild with split gated roots, and an ECO round on extracted parasitics
================================================================================

The layout was rebuilt from placement with the corrected SRAM tap search of
run 06 and a change to the clock-tree stage. Placement had to run again
because ``flow/fences.tcl`` had changed since run 06 placed the block; the
result matched run 06 (setup -0.296 ns, hold -0.723 ns). The routed database
then went through a new ``eco`` stage, which repairs on extracted parasitics
and writes the final views.

Gated clock roots
-----------------

Behind the clock gates ``u_flip_set_search.engine_clk`` and
``u_register_ring.hold_clk`` the tree builder left one root buffer driving 16
loads, against the kit's fanout limit of 8. ``flow/cts.tcl`` now walks the
tree from both clock ports through buffers, inverters and clock gates, and
gives every net with more than ``cts_cluster_size`` loads an
``sg13g2_buf_8`` for each group of at most 8 nearby loads (halved along the
wider side until each group fits). The SRAM branch taps only tree nets with
room for one more load::

    CTS: clknet_0_u_parity_postprocessor.u_flip_set_search.engine_clk  16 loads split into 2 groups
    CTS: clknet_0_u_register_ring.hold_clk                             16 loads split into 2 groups
    CTS: 4 buffers added to keep clock fanout within 8

Sign-off found no fanout miss afterwards. The clock-slew miss at
``metric_copy[104]`` and six neighbours did not move (399 ps against 436 ps
before), so it has another cause.

ECO stage
---------

``make eco`` runs ``flow/eco.tcl`` on ``route.odb``. A separate OpenROAD
session (``flow/extract.tcl``) extracts the database with the kit's rules and
writes the slow and fast SPEF, with the capacitance scaled by 1.12 and 0.88
as sign-off does. Extraction drops the router's patches in memory, so it never
runs in the session that writes the database. The ECO session reads both SPEF
files by corner and then runs repair_design (10% slew and capacitance
margin), repair_timing for setup (0.05 ns margin) and hold at both corners
(0.05 ns margin). Unchanged cells are set LOCKED around detailed_placement
and PLACED after it. The wires of every net whose pins changed or moved are
destroyed, and incremental global routing, detailed routing, up to two
antenna rounds, fill and global_connect follow. The database is written as
``eco.odb`` and ``final.odb`` with ``final.def`` and ``final.v``; it is then
extracted again for the stage's timing report and metrics.

Two attempts failed first:

* On run 04's database the resizer had no parasitics source after
  ``read_spef`` (``EST-0027``) and took wire-load models for the nets it
  changed. It inserted ``sg13g2_buf_1`` drivers on nets of 435 fF, and setup
  went from -2.26 ns to -2.70 ns once routed and extracted. The stage now
  sets the source to placement after reading the SPEF, so untouched nets keep
  their extracted values and changed nets get Steiner estimates.
* ``repair_timing`` moves some existing cells. Locking them where they stood
  failed ``check_placement`` (``DPL-0033``, a buffer off the site grid); only
  cells whose master and location are unchanged are locked now.

The round on this layout::

    eco_in1  setup WNS -3.148 ns  TNS -83.54 ns  acs_loop 0.119 ns  hold WNS -0.192 ns
    [INFO RSZ-0038] Inserted 24 buffers in 136 nets.
    [INFO RSZ-0032] Inserted 415 hold buffers.
    eco_repaired1 setup WNS 0.052 ns  TNS 0.00 ns  acs_loop 0.119 ns  hold WNS 0.050 ns
    ECO: round 1, 26483 cells held, wires of 453 nets removed
    ECO: 3 nets break the antenna rules
    eco      setup WNS -1.412 ns  TNS -38.30 ns  acs_loop 0.123 ns  hold WNS 0.023 ns

The router ended with no marker. Its two antenna rounds added 18 and 15
diodes, and 3 nets still break the rule.

Results
-------

The table compares the stage's own figures with sign-off's slack, electrical
and clocks checks on the same ``final.odb``.

======================  ==============  ==============  ==============
Figure                  Before ECO      After ECO       Sign-off
======================  ==============  ==============  ==============
Setup WNS (slow)        -3.148 ns       -1.412 ns       -1.264 ns
Setup TNS               -83.54 ns       -38.30 ns       -29.04 ns
Setup endpoints         n/a             n/a             61
Hold WNS                -0.192 ns       0.023 ns        0.034 ns
acs_loop slow / fast    0.119/4.207 ns  0.123/4.209 ns  n/a
Slew pins over          n/a             n/a             55 (3.98 ns)
Capacitance pins over   n/a             n/a             61 (520 fF)
Clock fanout over 8     n/a             n/a             0
======================  ==============  ==============  ==============

The flow reads setup 0.15 ns worse and hold 0.01 ns worse than sign-off.
The ECO's own estimate after repair (+0.052 ns) was 1.5 ns short of the
routed result. The nets that still miss run from the west band into the bank
channels (``step_address`` to ``bank_address``, ``write_bank`` to the
trace-forward tags, ``in_word`` and ``stage_bits``), and their routes go
around the SRAM column, far longer than a Steiner tree. Their new buffers were
sized for the short estimate. A second round reads those nets extracted and
is the next step.

Clock arrivals on extracted parasitics, both corners in one session:

=======================  ===============  ===============
Figure                   Slow             Fast
=======================  ===============  ===============
core_clk register mean   2.441 ns         0.993 ns
core_clk register skew   1.065 ns         0.634 ns
SRAM lead                0.248-0.451 ns   0.128-0.310 ns
ring_clk mean / skew     0.722/0.054 ns   0.314/0.018 ns
=======================  ===============  ===============

``scripts/check_targets.py`` now reads the ECO stage's metrics. It fails two
targets on this layout: the register skew (1.065 ns against 0.75 ns) and the
SRAM lead (0.248 ns for bank 0 against at least 0.3 ns). The tree and the
SRAM branch were balanced on placement estimates, and the extracted clock
wires spread the arrivals further. ``make signoff`` therefore stops at
``check-targets``.

A second round was tried on a copy of ``eco.odb`` (4 threads, beside
sign-off). It found the long nets on their extracted values and changed far
less::

    eco_in1  setup WNS -1.412 ns  TNS -38.30 ns  acs_loop 0.123 ns  hold WNS 0.023 ns
    eco_repaired1 setup WNS 0.068 ns  TNS 0.00 ns  acs_loop 0.123 ns  hold WNS 0.051 ns
    ECO: round 1, 26998 cells held, wires of 32 nets removed
    ECO: 0 nets break the antenna rules
    eco      setup WNS -0.318 ns  TNS -4.76 ns  acs_loop 0.123 ns  hold WNS 0.029 ns

Setting ``eco_rounds`` to 2 in ``flow/eco.tcl`` is the next step; it was
not done here, because that layout could not be signed off in the time left.

Not done in this run: the second ECO round in the flow, the 3 antenna nets,
and moving registers that hang on trunk nets of the tree onto leaf buffers
(the clock-slew miss). The rebuild was not repeated from a clean checkout.
