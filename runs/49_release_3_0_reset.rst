Run 49: release 3.0 with the register ring's reset crossings mended
=====================================================================

Run 49 built release 3.0 from a clean clone of the repository, placed
beside the locked limits with an empty build folder and its own ``HOME``,
with ``make compact-signoff`` at 8 threads. Its sources are release 2.1's
with ``grade/reset_domains.patch`` (block specification, section 17.13).
Releases 1.0 to 2.1 were not rebuilt, since their sources, settings and
stages up to the ECO are unchanged.

The clone started at commit 531e483 and was stopped in the tree stage,
when the patch was changed so that a capture that meets a core reset is
copied once the core runs again (commit 22af7cf). It was then built again
from an empty build folder at 22af7cf.

The ECO's crash
---------------

The ECO stage stopped twice in its second round, at commits 22af7cf and
4cf4851, each time with::

    ECO: round 2, 26943 cells held, wires of 28 nets removed
    Signal 11 received
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
     4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    ...
    11# drt::FlexPA::updateDirtyInsts()
    12# drt::TritonRoute::updateDirtyPAData()
    13# grt::GlobalRouter::updateDirtyRoutes(bool)
    14# grt::GlobalRouter::endIncremental(bool)

The crash lies in the incremental global route that closes the round,
where the router updates the pin access of the changed cells. That update
exists only once a detailed route has run in the session, so the first
round never reaches it. Copies of the build ran the same stage at 4 and 2
threads and crashed at the same place, with the same figures up to it. The
17 cells that the second round changed or added were ordinary buffers and
gates (listed from a copy that printed them before the crash), so no cell
could be named as the cause.

Commit 3accdd3 starts every round after the first in a session of its own
(``eco_round_session``, set for release 3.0 only), which reads the
database that the round before wrote, as the first round reads the routed
one. A copy of the build resumed at round 2 in a new session and routed
it. Commit c20abab keeps the router's violation count of the last round,
since a closing session that routes nothing cannot ask the router for it.

Determinism
-----------

The settings change made every stage run again. Synthesis and the
floorplan repeated exactly, but the detailed placer's mirroring step
mirrored 9,953 cells where the first build had mirrored 9,951, and from
there the layouts differ (routed setup WNS -0.811 against -0.878 ns). The
two builds ran on the same machine at the same thread count, so the flow's
placement does not repeat exactly here either. Only the second build was
carried on.

Results
-------

The ECO met setup, hold, slew, capacitance, the skew and the loop's margin
in three rounds, each in a session of its own, and a fourth session read
the result and stopped::

    eco_in1  setup WNS -0.811 ns  TNS -2.95 ns  acs_loop -0.140 ns  hold WNS 0.009 ns
    ECO: eco_in1 register skew 0.366 ns at slow
    eco_in2  setup WNS -0.366 ns  TNS -1.84 ns  acs_loop 0.180 ns  hold WNS 0.036 ns
    ECO: eco_in2 register skew 0.284 ns at slow
    eco_in3  setup WNS 0.085 ns  TNS 0.00 ns  acs_loop 0.190 ns  hold WNS 0.036 ns
    ECO: eco_in3 register skew 0.255 ns at slow
    eco_in4  setup WNS 0.085 ns  TNS 0.00 ns  acs_loop 0.299 ns  hold WNS 0.052 ns
    ECO: round 4 not needed

``scripts/check_targets.py`` passed every target::

    PASS skew         core_clk register skew 0.255 ns at slow, target 0.3
    PASS insertion    core_clk mean insertion 2.192 ns at slow, target 2.2
    PASS sram_lead    SRAM clocks 0.477 to 0.562 ns ahead of the register mean, target 0.3 to 0.8
    PASS acs_slow     acs_loop worst setup slack 0.299 ns at the slow corner, target 0.23
    PASS acs_fast     acs_loop worst setup slack 4.026 ns at the fast corner, target 0.00

The scan shift and four-state simulations passed. The sign-off run of
``make compact-signoff`` failed only on ``rebuilt``, since the committed
views were run 48's; its figures were::

    power_mw=69.928 setup_slack_ns=0.084598 hold_slack_ns=0.051716 synth_cells=22477 cell_area_um2=4.5128e+05

With run 49's views committed (commit a59cb32), ``make compact-signoff``
on the same build found every stage up to date and ended::

    SIGNOFF PASS cloncurry_sova_compact: 30 passed; not applicable: frozen, levels, faults, record

and with its rows committed in ``runs/signoff.csv`` (commit 133a3d2),
``signoff run --release`` ended::

    SIGNOFF PASS cloncurry_sova_compact: 31 passed; not applicable: frozen, levels, faults

Sign-off's own figures on the same build: clock-pin slew 107.9 ps at
typical, port registers within 0.080 ns of the mean, IR drop 0.234% on
``VDD`` and 0.246% on ``VSS``, coverage 99.76% of lines and 99.39% of
branches, 29 of 30 mutants and 20 of 20 control mutants caught. With the
kit's newer Liberty the flow reads setup at -0.093 ns and the loop at
+0.073 ns at slow (run 48: -0.138 and -0.039 ns).

.. image:: compact_route_49.png

Before and after
----------------

Run 48 (release 3.0 before the mend) and run 49 are compared in the
following table, at the slow corner unless named.

====================================  ====================  ====================
Figure                                Run 48                Run 49
====================================  ====================  ====================
Standard cells after synthesis        22,531                22,477
Flip-flops                            3,507                 3,510
Place, setup WNS / TNS                -0.588 / -34.64 ns    -1.357 / -46.69 ns
Repaired at global route              -0.108 / -1.41 ns     -1.056 / -15.73 ns
Routed, setup WNS / TNS               -0.189 / -0.68 ns     -0.811 / -2.95 ns
Routed, ``acs_loop`` / hold           +0.107 / -0.035 ns    -0.140 / +0.009 ns
Routed, register skew                 0.391 ns              0.366 ns
ECO rounds                            2                     3
Final setup / hold (sign-off)         +0.096 / +0.032 ns    +0.085 / +0.052 ns
Final ``acs_loop`` slow / fast        +0.247 / +4.047 ns    +0.299 / +4.026 ns
Register skew / mean insertion        0.212 / 2.170 ns      0.255 / 2.192 ns
SRAM lead                             0.400 to 0.600 ns     0.477 to 0.562 ns
Workload power (sign-off)             70.03 mW              69.93 mW
====================================  ====================  ====================

The mend adds three flip-flops (``config_request_core``, ``hold_load`` and
``config_capture``). Synthesis came out 54 cells smaller, and the new
placement started 0.8 ns worse on setup, from the survivor memory's bank
enables (``step_address`` to ``bank_enable[1]``, -1.056 ns after the
global route's repair), which the ECO repaired in its first round. The
mean insertion is 8 ps under its target of 2.2 ns.

Run 50: releases 1.0, 2.0 and 2.1 again
----------------------------------------

The ECO script changed for release 3.0 behind a setting, but it is an
input of every release's ECO stage. Run 50, a clean clone at commit
cedad98 beside the locked limits, rebuilt release 1.0 with ``make
signoff``, release 2.1 with ``make lp-signoff`` beside it, and then
release 2.0 with ``make grade-signoff``. Their routed figures repeated
runs 17, 26 and 35 exactly (release 1.0 -0.818 ns, release 2.1
-2.122 ns routed), their final DEFs equal those runs' (MD5
``6da954e2...``, ``b0b671f1...`` and ``511f6255...``), and each ended::

    SIGNOFF PASS cloncurry_sova: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS cloncurry_sova_150: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS cloncurry_sova_150_lp: 30 passed; not applicable: frozen, levels, faults, record

with ``runs/signoff.csv`` unchanged. Release 1.1, whose ECO is its own
script on release 1.0's database, was not rebuilt.
