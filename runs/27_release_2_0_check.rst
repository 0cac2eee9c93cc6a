Run 27: release check of release 2.0
====================================

``signoff run signoff/cloncurry_sova_150.toml --release`` ran on run 26's
build in the same clean checkout, brought to commit 62b1d79 (run 26's
record, the grade's rows of ``runs/signoff.csv`` and the README). The
commit changed no input of the grade's stages. The release bars allow no
open item, and ``tb/pending`` holds none. The run ended::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cloncurry_sova_150: 31 passed; not applicable: frozen, levels, faults

The committed abstract and slow and fast models in ``views/2.0/`` equal the
rebuilt ones, and every recorded figure equals run 26's. The goals are the
locked ones: throughput 300.3 Mbit/s (at least 300), early decisions in
10 cycles (at most 12) and the die of 2,178,260 um2 (2,178,000 to
2,178,500).

In the same checkout at the same commit, ``make signoff`` and
``make eco-signoff`` ran again, because the views' check that they run had
changed since run 26 (the earliest output of each group). Their results are
given in the following table. Their ``--record`` left ``runs/signoff.csv``
unchanged, and their own scripts (targets, scan shift, four-state) passed.

==================  ====================================================================
Release             Verdict
==================  ====================================================================
1.0                 ``SIGNOFF PASS cloncurry_sova: 30 passed; not applicable: frozen, levels, faults, record``
1.1                 ``SIGNOFF PASS cloncurry_sova_erasure: 31 passed; not applicable: levels, faults, record``
==================  ====================================================================

Nothing of the release bars was waived. Density DRC and the chip's
TopMetal2 and TopVia2 were not checked, as for releases 1.0 and 1.1.
