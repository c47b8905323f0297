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

From these two counts the cell count grew by about 11,900 a lane, since
the lanes are 82% of the cells. Eight lanes give 106,752 cells against the
plan's 105,000, so ``LANES`` stays at 8. Values 6 and 7 were not
synthesized for that choice, since they lie between the two counts and
farther from the plan. They were synthesized later, together with 5 again,
as the starting sizes of a derivative (see Other lane counts below). That
5-lane count differs from the 71,007 above.

The lanes hold 1.19 mm2 of the 1.60 mm2 of cells (16 instances of about
74,300 um2). The two trackers are the next largest unit at 0.17 mm2,
because each holds 16 lane accumulators of 33 bits and a 36 by 8 bit gain
product per axis.

At 4.8 ns every logic stage still met in synthesis, and only the SRAM read
path failed, which needs the clock advance of the tree. The slowest stages
are the gradient products and the tap products.

Other lane counts
-----------------

A derivative at another lane count starts from the sizes below. The block
was synthesized at 5, 6 and 7 lanes with ``make synth-lanes`` on commit
dd9f70e, with the libraries, constraints and period (6.176 ns) of
``make synth``. Only the lane count differs, set as the top-level parameter,
and the RTL is unchanged. The 8-lane column is the released
``build/synth/area_by_module.rpt``, whose inputs are those of dd9f70e.
Synthesis at 8 lanes on dd9f70e, once without the parameter into a separate
folder and once with ``LANES=8``, wrote a netlist identical to the released
one (sha256 of ``dde.v``
``e5e871323b9f4925b213e9f2c5cd5c9e44be8e912fb3a65c25b3e70a7653fb18`` in all
three).

These lines end ``build/synth_lanes/5/area_by_module.rpt``::

    standard cells without buffers     69249
    buffers left out                    1310
    flops                               9942
    tie cells                             12
    macros                                12
    standard-cell area                 1046390.1 um2
    standard-cell area, scan flops     1195657.1 um2
    macro area                          850198.7 um2

Cells are counted as in the table above, with synthesis buffers left out
and tie cells counted. Each row includes the modules below it, so
``dde_ref_path`` holds the lanes, tracker, line buffer and coefficients of
one reference, and the clock gates and synchronizers are also counted in
the units that hold them.

==================  ======================  ========  ========  ========  =========
module              instances               5 lanes   6 lanes   7 lanes   8 lanes
==================  ======================  ========  ========  ========  =========
``dde``             1                       69,249    80,973    93,083    106,752
``dde_input``       1                       997       1,150     1,310     1,465
``dde_ref_path``    2                       65,623    76,933    88,681    102,272
``dde_lane``        2 per lane              53,190    63,576    74,340    85,808
``dde_track``       2                       10,277    10,881    11,526    12,990
``dde_linebuf``     2                       1,744     2,064     2,407     2,712
``dde_sram``        12                      360       432       504       576
``dde_coef``        2                       269       270       266       272
``dde_arbiter``     1                       1,152     1,361     1,594     1,781
``dde_cdc``         1                       544       543       542       543
``dde_regs``        1                       633       634       634       626
``dde_clock_gate``  2 per lane, and 9       20        22        24        28
``dde_sync``        7                       14        14        14        14
``dde_reset_sync``  2                       4         4         4         4
==================  ======================  ========  ========  ========  =========

The standard-cell area of the same modules, in um2 and without buffers:

==================  ==========  ==========  ==========  ==========
module              5 lanes     6 lanes     7 lanes     8 lanes
==================  ==========  ==========  ==========  ==========
``dde``             1,046,390   1,220,691   1,405,039   1,596,090
``dde_input``       44,436      52,042      59,728      67,347
``dde_ref_path``    943,015     1,105,436   1,278,214   1,459,412
``dde_lane``        737,193     882,632     1,030,873   1,188,714
``dde_track``       139,860     146,082     159,918     171,092
``dde_linebuf``     54,102      64,872      75,583      85,564
``dde_sram``        17,636      21,163      24,690      28,218
``dde_coef``        5,022       5,017       5,008       5,069
``dde_arbiter``     20,949      24,958      29,011      32,969
``dde_cdc``         23,838      23,827      23,825      23,829
``dde_regs``        11,919      11,951      11,964      11,860
``dde_clock_gate``  599         660         722         802
``dde_sync``        686         686         686         686
``dde_reset_sync``  196         196         196         196
==================  ==========  ==========  ==========  ==========

The totals of the four reports:

================================  ==========  ==========  ==========  ==========
figure                            5 lanes     6 lanes     7 lanes     8 lanes
================================  ==========  ==========  ==========  ==========
cells                             69,249      80,973      93,083      106,752
registers (flops)                 9,942       11,521      13,236      14,815
buffers left out                  1,310       1,557       1,566       2,200
standard-cell area (um2)          1,046,390   1,220,691   1,405,039   1,596,090
the same with scan flops (um2)    1,195,657   1,394,438   1,604,485   1,813,215
macros                            12          12          12          12
macro area (um2)                  850,199     850,199     850,199     850,199
================================  ==========  ==========  ==========  ==========

Each added lane brings about 12,500 cells (11,724, 12,110 and 13,669 for the
three steps). A lane of one reference holds 5,298 to 5,319 cells at 5 to 7
lanes, where all lanes share one synthesized module. At 8 lanes each lane
was synthesized as a module of its own, with 5,324 to 5,402 cells, and the
trackers grow by 1,464 cells against about 620 at the other steps, so the
last step is the largest. The trackers register one pair sum of the lane
sums for every two lanes, so they hold 1,092 flops at 5 and 6 lanes and
1,228 at 7 and 8.

Every count keeps the twelve macros, because a line stays two macros wide.
Below 8 lanes the high macro of each line holds the pixels of the lanes
above the fourth, 12 bits a lane, and its other bits are written as zero
and never read. The macro area is therefore the same at every count, and
only the read registers in the SRAM wrappers shrink. The low macro uses all
48 bits at every count. The table gives the bits used of the two macros of
each line, as low plus high:

========================================  ========================================  =======  =======  =======  =======
low macro                                 high macro                                5        6        7        8
========================================  ========================================  =======  =======  =======  =======
``u_ref_l.u_linebuf.u_sram_lo0.u_macro``  ``u_ref_l.u_linebuf.u_sram_hi0.u_macro``  48 + 12  48 + 24  48 + 36  48 + 48
``u_ref_l.u_linebuf.u_sram_lo1.u_macro``  ``u_ref_l.u_linebuf.u_sram_hi1.u_macro``  48 + 12  48 + 24  48 + 36  48 + 48
``u_ref_l.u_linebuf.u_sram_lo2.u_macro``  ``u_ref_l.u_linebuf.u_sram_hi2.u_macro``  48 + 12  48 + 24  48 + 36  48 + 48
``u_ref_r.u_linebuf.u_sram_lo0.u_macro``  ``u_ref_r.u_linebuf.u_sram_hi0.u_macro``  48 + 12  48 + 24  48 + 36  48 + 48
``u_ref_r.u_linebuf.u_sram_lo1.u_macro``  ``u_ref_r.u_linebuf.u_sram_hi1.u_macro``  48 + 12  48 + 24  48 + 36  48 + 48
``u_ref_r.u_linebuf.u_sram_lo2.u_macro``  ``u_ref_r.u_linebuf.u_sram_hi2.u_macro``  48 + 12  48 + 24  48 + 36  48 + 48
========================================  ========================================  =======  =======  =======  =======

The earlier 5-lane count of 71,007 cells came from a hierarchical build on
9ddc0dc whose settings were not recorded. The new count is 69,249, which is
1,758 cells (2.5%) fewer. No RTL file has changed since 9ddc0dc, and the
8-lane count of that time is repeated exactly, so the difference lies in
how the earlier build was made. Synthesis with the lane count written into
a copy of the RTL, instead of passed as a parameter, gave 69,249 again.
Three one-off variants of the synthesis script at 5 lanes (hierarchy kept
without optimization across it, registers not kept, low effort) gave 68,769
to 69,796 cells, so none of them explains it, and the cause is not known.
The 71,007 in the first table stands as it was recorded, and 69,249
replaces it.

By the synthesis estimate of the layout, the pixel clock at 6.176 ns is
missed by 0.008 ns at 5 lanes, 0.52 ns at 6, 0.18 ns at 7 and 0.31 ns at 8.
At 5 and 8 lanes the latest path ends in a lane's gradient product, as
before. At 6 and 7 lanes it runs from the loop gain's exponent register in
``u_cdc`` through the tracker's shift and saturation to its offset step
(``u_track`` ``delta_q``). The 8-lane block meets timing after layout.

Only synthesis and the area report were run at 5, 6 and 7 lanes. No
floorplan, placement, routing, equivalence check, testbench run or sign-off
was made at those counts, so their timing, the outline and the pin plan are
unchecked there.
