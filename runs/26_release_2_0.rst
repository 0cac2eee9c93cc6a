Run 26: the three releases from one clean checkout
===================================================

A clean clone of commit 0967324 was placed beside the locked limits with an
empty build folder and an empty ``HOME``, and ``make signoff`` (release
1.0) started with 8 threads. While it ran, the clone was pulled to f5a09b4
and e98c3df (the views' check of the core period and its planted budget
fault), both ahead of release 1.0's views stage, and to d63faae (the grade
without family margins, its views and feed points, ``tb/pending``
emptied). ``make eco-signoff`` (release 1.1) and ``make grade-signoff``
(release 2.0) then ran side by side, and the clone was pulled to ebd405f
(the views' check of the earliest output) ahead of the grade's views
stage. Each stage computed its inputs' digest when it started, so every
layout is the one that a clean checkout of ebd405f builds. Stage times::

    release 1.0   synth 0.3, floorplan 0.1, place 0.7, cts 4.4, groute 3.4,
                  route 13.2, eco 7.9, gds 0.1, views 1.9, views-check 1.4 min
    release 1.1   eco-source 0.1, eco-synth 0.4, eco-layout 9.2, eco-gds 0.1,
                  eco-views 1.6, eco-views-check 1.5 min
    release 2.0   synth 0.4, floorplan 0.1, place 0.9, cts 5.5, groute 4.1,
                  route 11.0, eco 10.9, gds 0.1, views 2.2, views-check 1.9 min

Releases 1.0 and 1.1
--------------------

Release 1.0's floorplan and placement were byte-equal to run 20's, its tree
and global-route figures equal, and its sign-off ended::

    SIGNOFF PASS cloncurry_sova: 30 passed; not applicable: frozen, levels, faults, record

with ``--record`` leaving ``runs/signoff.csv`` unchanged, so every figure
equals run 17's. Release 1.1's ECO on that database ended::

    SIGNOFF PASS cloncurry_sova_erasure: 31 passed; not applicable: levels, faults, record

again with its rows unchanged. ``scripts/check_targets.py``,
``scripts/scan_shift_sim.py`` and ``scripts/four_state_sim.py`` passed on
both. The changes of this release to the shared scripts (the SDC's period
and budgets as settings, the given die, the settings file of a grade, the
family margins, the clock targets as settings) therefore leave both
releases' databases as they were.

Release 2.0
-----------

The grade's flow repeated run 23 stage by stage: the same figures at every
stage and a byte-equal final netlist. Its figures are therefore run 23's
(``runs/23_grade_first_run.rst``), and are given in the following table
against release 1.1.

=================================  ==================  ==================
Figure                             Release 1.1         Release 2.0
=================================  ==================  ==================
``core_clk``                       7.14 ns             6.66 ns
Setup, slow, function mode         +0.123 ns           +0.064 ns
Setup, slow, shift mode            +4.654 ns           +4.360 ns
Hold, fast                         +0.058 ns           +0.051 ns
``acs_loop``, slow and fast        +0.500, +4.439 ns   +0.319, +4.077 ns
Register skew, insertion (slow)    0.256, 1.968 ns     0.274, 2.014 ns
SRAM lead (slow)                   0.411 to 0.562 ns   0.439 to 0.547 ns
Port registers from the mean       0.079 ns            0.098 ns
Power, workload run                70.79 mW            75.72 mW
Static drop, VDD and VSS           0.122%, 0.158%      0.164%, 0.210%
Logic cells, placed cells          19,805, 25,800      19,805, 25,928
Cell area                          446,455 um2         449,060 um2
=================================  ==================  ==================

The project's own checks on the grade::

    PASS skew         core_clk register skew 0.274 ns at slow, target 0.3
    PASS insertion    core_clk mean insertion 2.014 ns at slow, target 2.2
    PASS sram_lead    SRAM clocks 0.439 to 0.547 ns ahead of the register mean, target 0.3 to 0.8
    PASS acs_slow     acs_loop worst setup slack 0.319 ns at the slow corner
    PASS acs_fast     acs_loop worst setup slack 4.077 ns at the fast corner
    CHAIN 0 PASS core_clk length 494 planned 494
    CHAIN 6 PASS core_clk length 490 planned 490
    CHAIN 7 PASS ring_clk length 41 planned 41
    check_views: every view agrees with the database and the flat timing

The six chains 0 to 5 have 494 flip-flops each, and the four-state
simulation passed with both of its planted faults caught. The views' check
held the port budgets at 6.66 ns (samples 1.468 ns and early decisions
0.616 ns of the 2.13 ns inside the block, decoded output 2.989 of
3.26 ns), and its earliest outputs are now each group's earliest pin.

Sign-off of the grade, with ``--record``, wrote the grade's rows of
``runs/signoff.csv`` and ended::

    SIGNOFF PASS cloncurry_sova_150: 30 passed; not applicable: frozen, levels, faults, record

Not run
-------

``make test-views-check`` and ``make test-targets-check`` did not run in
this clone. The grade's check of the targets was seen to fail on a planted
skew of 0.40 ns with the grade's settings (``--inject skew``) while the
settings were written, and the views' planted budget fault was seen to be
caught on run 23's views. DRC covers the kit's main rules, not density.
