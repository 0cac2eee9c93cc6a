Run 21: release check of release 1.1
====================================

The clone of run 20 was brought to commit 009eaaa, which adds the ECO's
record to ``runs/signoff.csv`` and the picture of its cells and changes no
input of either layout, and
``signoff run signoff/cloncurry_sova_erasure.toml --release`` ran on run
20's build (about 11 minutes). Its last line::

    SIGNOFF PASS cloncurry_sova_erasure: 32 passed; not applicable: levels, faults

Against run 20, the ``record`` check was judged as well and passed::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The first compares release 1.1's committed abstract and four timing models
in ``views/1.1/`` with those that ``make eco-views`` built; the second holds
the run's main figures to the ECO's rows of ``runs/signoff.csv``. Every
other check passed with run 20's figures (setup +0.123 ns, hold
+0.058 ns, 68 cells added and 0 moved), and the ``acs_loop`` group's worst
setup slack in sign-off's own timing report is +0.500 ns at slow and
+4.439 ns at fast.

What the run left unchecked, from its notes:

* DRC density, and the kit's extra rules ("this is a release of over
  10,000 cells").
* The insides of the SRAM macros, black boxes to DRC and LVS.
* Equivalence and the RTL comparison with ``scan_en`` and ``test_mode`` at
  0 only, without the scan outputs.
* Glitch power; and the feed points of ``power.sources``, held ideal.
