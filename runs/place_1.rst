First placement at full size
============================

The first run of the flow on the real RTL (commit cfee514): synthesis,
floorplan, grid, scan flop swap and timing-driven placement, about 25 s in
all on 8 threads.

Figures from ``build/flow/reports/place_summary.rpt``::

    clk_pix 6.430 ns: setup WNS 0.129 ns, TNS 0.0 ns (slow corner, OCV, uncertainty)
    clk_pix 6.176 ns: setup WNS -0.119 ns, TNS -4.4 ns (slow corner, OCV, uncertainty)
    hold WNS -0.596 ns (fast corner, ideal clocks)
    band A-B (143.6..737.1 um): cells 865253 um2 over free 1483925 um2, 58.3%
    band C-D (975.2..1564.9 um): cells 865039 um2 over free 1474381 um2, 58.7%
    global route overflow 0 tracks on 0 gcell edges

Placed setup at 6.430 ns is met, well inside the 5% that the first pass
needs, so no RTL change was made for timing. At 6.176 ns the worst path
misses by 0.119 ns before any repair. Hold fails at the SRAM data pins
with ideal clocks, as expected before the clock tree and hold repair.

Both bands stand at about 58%, under the 66% that DR-7 allows, and global
routing of the signal nets shows no overflow.

What failed or went unchecked: the power grid has no Metal5 core straps,
because the grid generator stopped with PDN-0179 when they were added, so
the grid is Metal1 rails and TopMetal1 straps only and IR drop is not yet
checked. Clock nets were left out of the overflow figure.
