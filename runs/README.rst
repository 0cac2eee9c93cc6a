Implementation runs
===================

Each run that decided something has a record beside this file. Slack is at
the slow corner for setup and the worse of both corners for hold, on the
parasitics that the row names: placement estimates, global-route
estimates, the flow's extraction with the kit's rules, or sign-off's own.
The two rows marked * give detailed-routed layouts on placement estimates,
a figure that means nothing for routed nets; from run 10 on, every routed
stage is given on extracted parasitics. Overflow is the global router's total; DRC
is the detailed router's marker count. Area is the standard-cell area
without fill.

The table lists the runs in order.

====  ===========================  =============  ========  ========  ========  ========  =====  =========  ==========
Run   Stage and change             Parasitics     WNS ns    TNS ns    Hold ns   Overflow  DRC    Area um2   Record
====  ===========================  =============  ========  ========  ========  ========  =====  =========  ==========
01    place, no fences             placement      -0.070    -0.88     -0.725    1,389     n/a    369,566    02
01    global route on it           global route   -7.95     -331.7    -0.718    1,389     n/a    n/a        02
02    place, channel fences        placement      -0.296    -5.27     -0.723    0         n/a    n/a        02
02    global route on it           global route   -2.44     -133.8    -0.711    0         n/a    n/a        02
03    clock tree and repair        placement      0.000     0.00      0.048     n/a       n/a    n/a        03
04    global route after tree      global route   -2.639    -130.37   -0.237    0         n/a    n/a        04
04    repaired at global route     global route   0.010     0.00      -0.037    0         n/a    n/a        04
04    detailed route, fill         placement *    0.041     0.00      0.016     0         0      n/a        04
05    sign-off on run 04           sign-off       -2.17     -54.84    -0.170    0         0      n/a        05
06    tree with ungated SRAM taps  placement      0.000     0.00      0.046     n/a       n/a    n/a        03
06    repaired at global route     global route   -0.373    -0.98     -0.183    0         n/a    n/a        05
07    tree, gated roots split      placement      0.000     0.00      0.046     n/a       n/a    n/a        07
07    global route after tree      global route   -3.318    -170.72   -0.308    0         n/a    n/a        07
07    repaired at global route     global route   -0.324    -0.72     0.034     0         n/a    n/a        07
07    detailed route, fill         placement *    0.024     0.00      0.046     0         0      n/a        07
07    same, extracted              extracted      -3.148    -83.54    -0.192    0         0      n/a        07
07    ECO round, extracted         extracted      -1.412    -38.30    0.023     0         0      446,710    07
07    second ECO round, trial      extracted      -0.318    -4.76     0.029     0         0      n/a        07
08    sign-off on run 07           sign-off       -1.264    -29.04    0.034     0         0      446,710    08
09    clean checkout, to routing   as that run    as 07     as 07     as 07     as 07     as 07  n/a        09
09    ECO round 2, extracted       extracted      -0.274    -3.94     0.033     0         0      n/a        09
09    ECO round 3, extracted       extracted      -1.150    -2.67     0.038     0         0      n/a        09
09    sign-off                     sign-off       -1.021    -2.27     0.065     0         0      447,050    09
10    place, fitted RC             placement      -0.308    -4.80     -0.722    n/a       n/a    n/a        10
10    repaired at global route     global route   -1.117    -2.21     -0.099    0         n/a    n/a        10
10    detailed route, extracted    extracted      -0.520    -10.03    -0.056    0         0      n/a        10
10    ECO round 2, extracted       extracted      0.057     0.00      0.049     0         0      n/a        10
11    place, clean checkout        placement      -0.308    -4.80     -0.722    n/a       n/a    n/a        11
11    repaired at global route     global route   -1.333    -4.90     -0.033    0         n/a    n/a        11
11    detailed route, extracted    extracted      -1.450    -5.73     -0.072    0         0      n/a        11
11    ECO round 1, extracted       extracted      0.112     0.00      0.039     0         0      n/a        11
11    sign-off                     sign-off       0.164     0.00      0.065     0         0      447,221    11
12    rebuild of run 11, new host  as that run    as 11     as 11     as 11     as 11     as 11  n/a        12
13    trunk, tree stage            placement      0.008     0.00      0.049     n/a       n/a    n/a        13
13    repaired at global route     global route   -2.671    -4.81     0.044     0         n/a    n/a        13
13    routed, extracted            extracted      -1.842    -3.51     -0.014    0         0      n/a        13
14    wide trunk, routed, extr.    extracted      -1.017    -3.13     -0.007    0         0      n/a        13
15    region taps, global route    global route   -6.395    -439.05   0.040     0         n/a    n/a        13
15    repaired at global route     global route   -1.277    -13.16    0.049     0         n/a    n/a        13
15    routed, extracted            extracted      -1.232    -15.52    -0.001    0         0      n/a        13
15    ECO round 2, extracted       extracted      -0.041    -0.07     0.015     0         0      n/a        13
15    ECO round 3, extracted       extracted      -0.135    -0.15     0.051     0         0      n/a        13
16    clean run, global route      global route   0.000     0.00      0.051     0         n/a    n/a        16
16    routed                       extracted      -0.060    -0.47     0.035     0         0      n/a        16
16    ECO round 1                  extracted      0.047     0.00      0.031     0         0      n/a        16
17    release run, global route    global route   -0.002    0.00      0.050     0         n/a    n/a        17
17    routed                       extracted      -0.818    -2.21     0.025     0         0      n/a        17
17    ECO round 1                  extracted      0.018     0.00      0.051     0         0      n/a        17
17    sign-off, SIGNOFF PASS       sign-off       0.107     0.00      0.058     0         0      444,974    17
18    release check on run 17      sign-off       0.107     0.00      0.058     0         0      444,974    18
19    ECO 1.1 on run 17's layout   extracted      0.033     0.00      0.052     n/a       0      n/a        19
20    clean 1.0 rebuild, sign-off  sign-off       0.107     0.00      0.058     0         0      444,974    19
20    ECO 1.1, SIGNOFF PASS        sign-off       0.123     0.00      0.058     n/a       0      446,455    19
21    release check on run 20      sign-off       0.123     0.00      0.058     n/a       0      446,455    21
22    place, kit Liberty           placement      -0.568    -4.52     -0.723    n/a       n/a    n/a        23
22    tree stage, kit Liberty      placement      -0.021    -0.02     0.050     n/a       n/a    n/a        23
23    place, platform Liberty      placement      -0.547    -2.72     -0.719    n/a       n/a    n/a        23
23    tree and repair              placement      -0.146    -0.15     0.049     n/a       n/a    n/a        23
23    global route after tree      global route   -5.153    -751.22   0.053     0         n/a    n/a        23
23    repaired at global route     global route   -0.014    -0.01     0.050     0         n/a    n/a        23
23    routed                       extracted      -0.214    -0.60     0.032     0         0      n/a        23
23    ECO round 1                  extracted      -0.574    -5.05     0.048     0         0      n/a        23
23    ECO round 2                  extracted      0.064     0.00      0.051     0         0      n/a        23
23    sign-off trial, FAIL         sign-off       0.064     0.00      0.051     0         0      449,060    23
24    place, RTL patch             placement      -0.234    -3.23     -0.719    n/a       n/a    n/a        24
24    tree and repair              placement      -0.452    -0.90     0.049     n/a       n/a    n/a        24
24    global route after tree      global route   -6.076    -410.54   0.054     0         n/a    n/a        24
24    repaired, run 17's margins   global route   -0.088    -0.13     0.052     0         n/a    n/a        24
24    routed                       extracted      -0.103    -0.56     0.012     0         0      n/a        24
24    ECO round 1                  extracted      0.067     0.00      0.050     0         0      447,253    24
25    place, run 23's flow         placement      -0.547    -2.72     -0.719    n/a       n/a    n/a        25
25    tree and repair              placement      -0.146    -0.15     0.049     n/a       n/a    n/a        25
25    repaired, family margins     global route   0.003     0.00      0.050     0         n/a    n/a        25
25    routed                       extracted      0.013     0.00      0.032     0         0      n/a        25
25    ECO round 1                  extracted      -0.781    -8.04     0.051     n/a       0      n/a        25
25    ECO round 2                  extracted      -0.021    -0.02     0.051     n/a       0      n/a        25
25    ECO round 3                  extracted      -0.609    -5.23     0.051     n/a       0      n/a        25
25    ECO round 4                  extracted      -0.245    -4.30     0.051     n/a       0      n/a        25
25    ECO round 5, not converged   extracted      -0.414    -8.71     0.051     n/a       0      n/a        25
26    release 1.0, clean checkout  sign-off       0.107     0.00      0.058     0         0      444,974    26
26    release 1.1 ECO              sign-off       0.123     0.00      0.058     n/a       0      446,455    26
26    release 2.0, routed          extracted      -0.214    -0.60     0.032     0         0      n/a        26
26    release 2.0, ECO, final      extracted      0.064     0.00      0.051     0         0      n/a        26
26    release 2.0, SIGNOFF PASS    sign-off       0.064     0.00      0.051     0         0      449,060    26
27    release check on run 26      sign-off       0.064     0.00      0.051     n/a       0      449,060    27
28    release check, antenna LEF   sign-off       0.064     0.00      0.051     n/a       0      449,060    28
29    ECO on run 25, channel bufs  extracted      0.062     0.00      0.051     n/a       0      n/a        29
29    ECO on run 26, channel bufs  extracted      0.063     0.00      0.048     n/a       0      n/a        29
30    2.0, port registers, final   extracted      0.095     0.00      0.050     0         0      n/a        30
32    tree trials on run 26        placement      -0.211    -0.23     0.049     n/a       n/a    n/a        32
33    2.1 place, repaired          placement      -1.047    -7.61     -0.718    n/a       n/a    n/a        33
33    2.1 tree and repair          placement      0.003     0.00      0.050     n/a       n/a    n/a        33
33    2.1 repaired at global rte   global route   -0.865    -9.20     -0.060    0         n/a    n/a        33
33    2.1 routed                   extracted      -0.633    -3.30     -0.013    0         0      n/a        33
33    2.1 ECO, skew and loop miss  extracted      0.019     0.00      0.050     0         0      n/a        33
34    2.1 tree, chains shortened   placement      -0.002    -0.00     0.047     n/a       n/a    n/a        34
34    2.1 repaired at global rte   global route   -0.970    -4.88     0.048     0         n/a    n/a        34
35    2.1 clean, place             placement      -1.199    -7.21     -0.717    n/a       n/a    n/a        35
35    2.1 clean, tree              placement      -0.002    -0.00     0.047     n/a       n/a    n/a        35
35    2.1 clean, global route      global route   -0.924    -8.30     0.048     0         n/a    n/a        35
35    2.1 clean, routed            extracted      -2.122    -20.09    0.034     0         0      n/a        35
35    2.1 clean, ECO, 2 rounds     extracted      0.078     0.00      0.050     0         0      n/a        35
35    2.1 SIGNOFF PASS, 68.17 mW   sign-off       0.078     0.00      0.050     0         0      453,448    35
35    2.1 release check            sign-off       0.078     0.00      0.050     n/a       0      453,448    35
37    3.0 place                    placement      -0.726    -7.03     -0.720    n/a       n/a    n/a        37
37    3.0 tree and repair          placement      -0.023    -0.02     0.050     n/a       n/a    n/a        37
37    3.0 global route, failed     global route   n/a       n/a       n/a       3,891     n/a    n/a        37
38    3.0 place, trial i           placement      -0.179    -2.96     -0.716    n/a       n/a    n/a        38
38    3.0 tree and repair          placement      -0.134    -0.41     -0.013    n/a       n/a    n/a        38
38    3.0 global route, failed     global route   n/a       n/a       n/a       5         n/a    n/a        38
39    3.0 global route, failed     global route   -4.172    n/a       0.020     0         n/a    n/a        39
40    3.0 tree, foot repeaters     placement      -0.043    -0.28     0.025     n/a       n/a    n/a        39
44    3.0 global route             global route   -4.624    -173.17   0.019     0         n/a    n/a        39
44    3.0 repaired at global rte   global route   -0.336    -3.10     0.052     0         n/a    n/a        39
44    3.0 routed                   extracted      -0.698    -8.11     -0.007    0         0      n/a        44
44    3.0 ECO, 2 rounds            extracted      0.119     0.00      0.016     0         0      n/a        44
44    3.0 sign-off trial, FAIL     sign-off       0.119     0.00      0.016     0         20     455,616    44
45    1.0 to 2.1, SIGNOFF PASS     sign-off       as 26/35  as 26/35  as 26/35  0         0      as 26/35   45
45    3.0 place                    placement      -0.744    -33.78    -0.713    n/a       n/a    n/a        45
45    3.0 repaired at global rte   global route   -4.459    -46.39    0.026     0         n/a    n/a        45
45    3.0 routed                   extracted      -3.209    -130.43   0.001     0         0      n/a        45
45    3.0 ECO stopped (GRT-0703)   extracted      n/a       n/a       n/a       n/a       n/a    n/a        45
46    3.0 place                    placement      -0.588    -34.64    -0.712    n/a       n/a    n/a        46
46    3.0 repaired at global rte   global route   -0.108    -1.41     0.041     0         n/a    n/a        46
46    3.0 routed                   extracted      -0.189    -0.68     -0.035    0         0      n/a        46
46    3.0 ECO, 5 rounds            extracted      0.099     0.00      0.051     0         0      n/a        46
46    3.0 sign-off, skew missed    sign-off       0.099     0.00      0.051     0         0      452,990    46
47    3.0 ECO, loop at +0.219      extracted      0.099     0.00      0.019     0         0      n/a        47
48    3.0 ECO, 2 rounds            extracted      0.096     0.00      0.032     0         0      n/a        47
48    3.0 sign-off                 sign-off       0.096     0.00      0.032     0         0      452,876    47
48    1.0 to 2.1, rebuilt equal    sign-off       as 26/35  as 26/35  as 26/35  0         0      as 26/35   47
49    3.0 place                    placement      -1.357    -46.69    -0.713    n/a       n/a    n/a        49
49    3.0 repaired at global rte   global route   -1.056    -15.73    0.051     0         n/a    n/a        49
49    3.0 routed                   extracted      -0.811    -2.95     0.009     0         0      n/a        49
49    3.0 ECO crashed (signal 11)  extracted      n/a       n/a       n/a       n/a       n/a    n/a        49
49    3.0 ECO, 3 rounds, sessions  extracted      0.085     0.00      0.052     0         0      n/a        49
49    3.0 sign-off                 sign-off       0.085     0.00      0.052     0         0      451,280    49
50    1.0, 2.0, 2.1 rebuilt equal  sign-off       as 17/26  as 17/26  as 17/26  0         0      as 17/26   49
====  ===========================  =============  ========  ========  ========  ========  =====  =========  ==========

Records:

* ``02_channel_fences.rst``: congestion over the bank column and its cure.
* ``03_clock_tree.rst``: clock trees, the early SRAM branch and repair.
* ``04_route.rst``: global and detailed routing, antennas, fill and GDS.
* ``05_signoff.rst``: the first full sign-off run and its misses.
* ``07_eco.rst``: split gated clock roots, the rebuild and the ECO stage.
* ``08_signoff.rst``: full sign-off of run 07, with the record written.
* ``09_clean_signoff.rst``: ``make signoff`` from a clean checkout, three
  ECO rounds, and the parasitic fit that explained the gap to extraction.
* ``10_rc_correlation.rst``: trial build with the fitted wire parasitics,
  leaf moves and SRAM re-taps.
* ``11_clean_signoff.rst``: ``make signoff`` from a clean checkout with the
  fitted parasitics; setup, hold and clock-pin slew met.
* ``12_stock_tree_regions.rst``: run 11 rebuilt on a new host, and its
  clock arrivals by sink region at the tree, global route and extraction.
* ``13_clock_trunk.rst``: runs 13 to 15, the clock trunk laid out from the
  floorplan, its balancing, and the SRAM taps within each region.
* ``16_release_candidate.rst``: the first clean run with the trunk and the
  new repair; nine open clock nets at sign-off and their two causes.
* ``17_release_signoff.rst``: ``make signoff`` from a clean checkout of
  fd30d38, SIGNOFF PASS, with its paths, clock arrivals and picture.
* ``18_release_check.rst``: ``signoff run --release`` on run 17's build at
  the release commit e0badfd, SIGNOFF PASS.
* ``19_release_1_1.rst``: runs 19 and 20, the release 1.1 ECO on release
  1.0's final database and the sign-off of both releases from one clean
  checkout, with the change list and the picture of the ECO's cells
  (``eco_cells.png``).
* ``21_release_1_1_check.rst``: ``signoff run --release`` of the ECO's
  configuration on run 20's build at commit 009eaaa, SIGNOFF PASS.
* ``23_grade_first_run.rst``: runs 22 and 23, the first layouts of the
  150 MHz grade, the standard-cell Liberty that the flow now shares with
  sign-off, the family differences that were measured as margins, and a
  sign-off trial, with the picture of the layout (``grade_route_23.png``).
* ``24_grade_rtl_patch.rst``: run 24, the grade with an RTL patch and run
  17's margins at global route, and why the patch was not adopted.
* ``25_grade_family_margins.rst``: run 25, the grade with run 23's family
  differences as margins at global route, its met routed database and the
  ECO stage that did not converge, with its cause.
* ``26_release_2_0.rst``: run 26, the three releases built and signed off
  from one clean checkout, SIGNOFF PASS for each.
* ``27_release_2_0_check.rst``: ``signoff run --release`` of the grade's
  configuration on run 26's build at commit 62b1d79, SIGNOFF PASS.
* ``28_release_2_0_antenna.rst``: the grade's abstract with the pins'
  antenna areas, and the release check again at commit a347e77, SIGNOFF
  PASS.
* ``29_eco_channel_buffers.rst``: the ECO's non-convergence of run 25
  explained, and a buffer on a net across bank channels sized to the
  detour buffer.
* ``30_decoded_port_registers.rst``: where the decoded output's time went
  in release 2.0, and its registers fixed beside their pins.
* ``31_power_baseline.rst``: release 2.0's power in the flow's own
  analysis, by class, unit, clock part and clock gate, idle, and the SRAM
  share by access against the modelled figure.
* ``32_clock_buffer_trials.rst``: the tree builder's buffers sized for their
  loads, five trials at the tree stage of run 26's placement.
* ``33_release_2_1_first_run.rst``: release 2.1's first full run, 67.24 mW,
  with the skew and the loop missed.
* ``34_release_2_1_second_run.rst``: the gates' enable margin and the late
  chains shortened at the tree stage, to global route.
* ``35_release_2_1.rst``: the four configurations from one clean checkout,
  release 2.1 signed off.
* ``36_density_and_vss_rail.rst``: the kit's density deck on release 2.1's
  GDS, the cause of its ``VSS`` drop (a rail under bank 2 without via
  stacks over 907 um) and the enable slack of the gates with delay behind
  them; no new layout.
* ``37_compact_first_placement.rst``: release 3.0's first floorplan to
  global route, which overflowed where the foot's logic crossed the
  macros; the foot then keeps only the west pins' registers.
* ``38_compact_placement.rst``: the placement trials that led to a legal
  compact placement (blockages against fences, rows taken away whole, the
  foot's strip cleared), and the tree stage's insertion with three and six
  east regions.
* ``39_compact_global_route.rst``: runs 39 to 44, the repair buffers of the
  foot's long nets and of the SRAM read nets that found no legal site, and
  release 3.0's first clean global route.
* ``44_compact_route_eco.rst``: release 3.0 routed, repaired and signed off
  as a trial: setup, hold, power and IR met, skew, clock-pin slew and DRC
  missed; release 2.1's rail under bank 0.
* ``45_release_3_0.rst``: releases 1.0 to 2.1 rebuilt equal and signed off
  from one clean checkout, and release 3.0's last build, stopped in the ECO.
* ``46_compact_skew.rst``: release 3.0 routed with DRC and clock-pin slew
  met and the register skew missed inside two regions, and the ECO's
  branch balance that follows.
* ``47_release_3_0.rst``: runs 47 and 48, the five configurations from one
  clean checkout, release 3.0 signed off, and its families and figures
  against release 2.1.
* ``49_release_3_0_reset.rst``: runs 49 and 50, release 3.0 with the
  register ring's reset crossings mended, the ECO's crash in its second
  round and the session per round that followed, its figures against run
  48, and releases 1.0, 2.0 and 2.1 rebuilt equal after the change.

Pictures: ``place_baseline.png`` (placement before the fences),
``place_fenced.png`` (after) and ``route_final.png`` (run 11 after the ECO,
routed, with fill); ``compact_floorplan_37.png`` and
``compact_congestion_37.png`` (release 3.0's first floorplan, and its
placement with the global router's overflowing cells in red).
