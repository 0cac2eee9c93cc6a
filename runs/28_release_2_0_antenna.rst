Run 28: release 2.0's abstract with antenna areas
=================================================

Release 2.0's abstract gave no antenna areas on its pins, as
``write_abstract_lef`` writes it, so a chip's antenna check would count no
gate behind an input pin of the block and no diffusion behind an output.
The views stage now adds them for the grade (``VIEW_ANTENNA=1``):
``flow/abstract_antenna.py`` sums the gate area of every cell input on a
pin's net and the diffusion area of its driver and diodes in the routed
database. The views' check sums them again from the cells' LEF, with the
layers from the routed DEF, and holds releases 1.0 and 1.1 to an abstract
without them.

Run 28 ran in run 26's clean checkout and build, brought to commit
808c608 for the views and to a347e77 for the release check. Only the views
and their check ran again. The slow and fast models of each release came
out byte for byte as committed, and so did the abstracts of releases 1.0
and 1.1. The grade's abstract differs from run 23's by the header line and
77 antenna statements, and was committed at a347e77. The check's lines
were::

    PASS lef-antenna      gate and diffusion areas of 76 signal pins as the cells on their nets give
    INFO lef-antenna      9 pins whose wire inside the block rises above the pin layer: ring_clk (Metal3),
                          ring_in_data[0] (Metal3), ring_in_data[3] (Metal3), ring_in_data[5] (Metal3),
                          ring_in_data[6] (Metal3), ring_rst_n (Metal3), scan_en (Metal3), scan_in[6] (Metal3),
                          test_mode (Metal5)
    PASS lef-antenna      no antenna areas on the pins, as this release was handed off    (1.0 and 1.1)

``make test-views-check`` on release 1.0 and ``make grade-test-views-check``
on the grade caught each planted fault, the new one (a gate area of
9.9 um2 on ``sample_sync``) included.

The release check, ``signoff run signoff/cloncurry_sova_150.toml
--release`` at a347e77, ended::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 57 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cloncurry_sova_150: 31 passed; not applicable: frozen, levels, faults

The figures equal run 26's, as given in the following table.

=========================  ============  ============
Figure                     Run 27        Run 28
=========================  ============  ============
Setup, slow                +0.064 ns     +0.064 ns
Hold, fast                 +0.051 ns     +0.051 ns
Power                      75.72 mW      75.72 mW
Throughput                 300.3 Mbit/s  300.3 Mbit/s
Committed views            5 equal       5 equal
=========================  ============  ============

Not run: the chip's own antenna check on an abstract with these areas, and
the block's metal on each pin's net as a partial area, which the abstract
does not give. Releases 1.0 and 1.1 were not signed off again at this
commit, because only their views stage and its check changed, and those
gave the committed files unchanged.
