001 First synthesis at five steps
=================================

Synthesis of the first complete RTL with ``NUM_STEPS = 5`` at 680 ps, slow
corner, LVT, RVT and SLVT cells (the first synthesis after the bench fixes,
RTL of commit 833e9dd).

====================================  ========
figure                                value
====================================  ========
cells                                 50,808
logic cells without buffers or ties   50,456
flops                                 9,127
cell area                             12,849 um2
SLVT share                            20%
estimated slack (layout estimate)     -25 ps
====================================  ========

The count is well short of the planned 85,000. Trial runs on scratch copies of
the package put one candidate at 6,000 to 8,600 cells, against the plan's
9,000, and synthesis adds only a few hundred buffers before layout, against the
plan's 15,000.

============  ======  ==========================
NUM_STEPS     cells   estimate against 680 ps
============  ======  ==========================
4             43,275  4 ps short
5             51,901  9 ps short (earlier RTL)
6             58,044  64 ps short, on the step entry fan-out
============  ======  ==========================

Six steps comes nearest 85,000, so the package was set to six (run 002).
