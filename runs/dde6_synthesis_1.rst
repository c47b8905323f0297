Synthesis of the 6-lane derivative
==================================

``make LEVEL=dde6 synth`` on commit a166430 synthesized ``dde6`` with the
libraries, constraints and period (6.176 ns) of the base's synthesis. The
level sets ``LANES`` to 6, the scan ports to 14 chains and the ``hi`` line
macros to the 256x32 through its text macros, and reads the 256x32's slow
Liberty and LEF beside the 256x48's. Cells are counted as in the trial
synthesis record, with synthesis buffers left out and tie cells counted.

These lines end ``build/dde6/synth/area_by_module.rpt``::

    standard cells without buffers     81118
    buffers left out                    1519
    flops                              11521
    tie cells                             14
    macros                                12
    standard-cell area                 1221425.4 um2
    standard-cell area, scan flops     1395506.2 um2
    macro area                          722030.4 um2

Units
-----

Each row counts one instance and includes the modules below it. The 8-lane
column is the released ``build/synth/area_by_module.rpt``.

================  =================  ========  ========  =======  =======  ============  ============
instance          module             cells 6   cells 8   flops 6  flops 8  area 6 (um2)  area 8 (um2)
================  =================  ========  ========  =======  =======  ============  ============
top               ``dde6``, ``dde``  81,118    106,752   11,521   14,815   1,221,425     1,596,090
``u_ref_l``       dde_ref_path       38,559    51,136    4,762    6,200    553,107       729,706
``u_ref_r``       dde_ref_path       38,575    51,136    4,762    6,200    553,300       729,706
``g_lane[0]``     dde_lane           5,306     5,399     589      589      73,580        74,509
``u_track``       dde_track          5,484     6,495     546      614      73,253        85,546
``u_linebuf``     dde_linebuf        1,034     1,356     580      772      32,456        42,782
``u_sram_hi0``    wrapper            24        48        24       48       1,176         2,352
``u_input``       dde_input          1,156     1,465     1,043    1,355    52,088        67,347
``u_arbiter``     dde_arbiter        1,368     1,781     325      431      24,996        32,969
``u_cdc``         dde_cdc            543       543       469      469      23,838        23,829
``u_regs``        dde_regs           637       626       156      156      11,957        11,927
================  =================  ========  ========  =======  =======  ============  ============

The ``hi`` wrappers of ``dde6`` are ``dde_sram_narrow``. Each keeps 24
read-data flip-flops: the 256x32 captures bits 0 to 31, and synthesis
removes the eight flip-flops of bits 24 to 31 because nothing reads them.
The six ``hi`` macros take 296,930 um2 against 425,099 um2 for six 256x48,
so the twelve macros take 722,030 um2.

Against the trial at 6 lanes
----------------------------

The trial synthesis at 6 lanes (``make synth-lanes LANES=6``, with the
256x48 in every row) gave 80,973 cells, 11,521 flip-flops and
1,220,691 um2. ``dde6`` has the same flip-flops and 145 cells (0.18%) and
735 um2 more, 111 of the cells in the two trackers. Its RTL differs from the
trial's only in the ``hi`` wrappe  r and the scan port width, so the spread
is that of the mapper's choices on a different netlist, not of the logic.

The worst path of the synthesis estimate is the one that the trial named:
from the loop gain's exponent register in ``u_cdc`` through the tracker's
shift and saturation to its offset step (``delta_q``). That estimate uses
ideal clocks and wires by fan-out. At placement (``dde6_place_1.rst``) the
same path has 1.73 ns of slack at 6.430 ns, so it needs no fix.

The outline from this netlist by the base's rule is 2292.00 by 1527.12 um
(``dde6_place_1.rst``).
