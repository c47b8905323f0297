Trial synthesis and the lane count
==================================

Synthesis at the ECO period (6.176 ns) against the slow Liberty and the
technology LEF, on commit 9ddc0dc, with ``LANES`` at 8 and at 5. Cells are
counted with synthesis buffers removed and tie cells counted.

======  ========  ==========  ==========================
LANES   cells     registers   source
======  ========  ==========  ==========================
8       106,752   14,815      ``build/synth/area_by_module.rpt``
5       71,007    not kept    a hierarchical build of the RTL at LANES = 5
======  ========  ==========  ==========================

The cell count grows by about 11,900 a lane, since the lanes are 82% of the
cells. Eight lanes give 106,752 cells against the plan's 105,000, so
``LANES`` stays at 8. Values 6 and 7 were not synthesized, since they lie
between the two counts and farther from the plan.

The lanes hold 1.19 mm2 of the 1.60 mm2 of cells (16 instances of about
74,300 um2). The two trackers are the next largest unit at 0.17 mm2,
because each holds 16 lane accumulators of 33 bits and a 36 by 8 bit gain
product per axis.

At 4.8 ns every logic stage still met in synthesis, and only the SRAM read
path failed, which needs the clock advance of the tree. The slowest stages
are the gradient products and the tap products.
