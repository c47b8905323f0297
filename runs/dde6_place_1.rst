First placement of the 6-lane derivative
========================================

``make LEVEL=dde6 place-report`` placed ``dde6`` on the outline that the
floorplan sized from its netlist by the base's rule: 93,796 standard cells
of 1,481,009 um2 (scan flip-flops and tie cells counted, synthesis buffers
removed) and 722,030 um2 of macros over a core of 2251.68 by 1481.76 um at
66.03%, in a die of 2292.00 by 1527.12 um. The floorplan is the base's with
the level's settings: rows A and D of 256x48 span 1,870.08 um, and rows B
and C of 256x32 span 1,330.56 um, which leaves 460 um free beside each end
of the centre rows against 329 um in the base.

The first placement met timing and filled the bands below the limit, but
global routing left an overflow::

    clk_pix 6.430 ns: setup WNS 0.109 ns, TNS 0.0 ns (slow corner, OCV, uncertainty)
    clk_pix 6.176 ns: setup WNS -0.145 ns, TNS -4.6 ns (slow corner, OCV, uncertainty)
    band A-B (143.6..642.6 um): cells 661405 um2 over free 1111095 um2, 59.5%
    band C-D (884.5..1383.5 um): cells 660719 um2 over free 1111095 um2, 59.5%
    global route overflow 7 tracks on 3 gcell edges

Cause
-----

All three edges lay at x = 2081 to 2102 um, y = 1375 to 1382 um, just
below the east end of row D, and the nets over them were the register
port's (``reg_wdata[0]``, ``reg_rdata[11]``, ``reg_req`` and others). The
port buffers that placement inserts had been legalized there, at
(2050 to 2087, 1346 to 1368) um, while their pins stand on the north edge
at x = 2109 to 2254 um and their loads in the register corner at
x = 2091 to 2265 um. Each port route ran down the strip beside row D,
round the row's corner and back. The strip beside row D is 191 um wide in
``dde6`` against 329 um in the base, and the register block fills it, so
the legalizer found no room for the buffers next to their pins.

A register corner of 40 rows in place of 20 spread the register block
lower, but the buffers stayed below the row's corner and 4 tracks on 2
edges remained, so that setting was not kept.

Fix
---

A level setting, ``port_buffer_groups``, puts the buffers of the ports
that match ``reg_*`` into the register corner's group right after they are
inserted, so legalization keeps them inside the corner beside their pins.
It is empty for ``dde``, whose placement is unchanged.

===========================  =================  =================
figure                       first placement    with the fix
===========================  =================  =================
setup WNS at 6.430 ns        +0.109             +0.109
setup WNS at 6.176 ns        -0.145             -0.145
band A-B                     59.5%              59.5%
band C-D                     59.5%              59.4%
global-route overflow        7 tracks, 3 edges  0
===========================  =================  =================

The worst placed path at 6.430 ns is a lane's gradient product
(``diff11_q`` to ``py12_q``, +0.109 ns), as in the base. The path that the
synthesis estimate named, from ``u_cdc.act_gain_ex`` through the tracker's
shift and saturation to ``u_track.g_axis[0].delta_q``, has +1.734 ns at
placement, so neither the RTL nor the floorplan needed a change for it.
Both figures are at the slow corner with scan flip-flops, clock gates, 5%
OCV and the specification's uncertainty, with ideal clocks.

Chain ends
----------

The floorplan check then failed one item: chain 12, the easternmost
``clk_pix`` chain, ended on ``u_ref_l.u_track.g_axis[0].offset_q[15]``
367 um from the north edge, past the 350 um of the base. The register
corner fills the north 220 um of that chain's strip with ``clk_reg``
flip-flops, so its ``clk_pix`` flip-flops start further south. The level
sets the reach to 400 um. Chains 0 to 12 hold 857 to 859 flip-flops and
chain 13 holds 372, all within the base's longest (905).

With the outline above written into the level as its frozen outline, the
floorplan and the routed DEF came out identical (eight threads). The level
then moved to six threads, so that CI can run it beside the base on 15
cores. The placed and routed figures did not change, and global routing
after the clock tree ended with no overflow, where with eight threads one
Metal5 edge was one track over.
