Integration notes
=================

The difference engine ``dde`` is one hardened block of 2,567.52 by
1,712.34 um in IHP SG13G2. The image ASIC carries four copies, one for each
2,048-column quarter of the sensor line. This note gives what you need to
place, power, clock and test a copy at the chip level. The ports and their
behaviour are specified in the interface document (Ports, Register port,
Resets).

Revisions and views
-------------------

Four revisions ship. They have the same RTL, netlist function, floorplan,
macros, pins, power grid, flip-flops and clock tree, so they are
interchangeable at the chip level. They differ in the pixel clock that they
are signed off at and in the cells that an ECO round resized, added or
moved. Choose the revision by the line rate of the sensor that the chip
serves. A line takes 288 pixel-clock cycles. ``dde_lp`` serves the base's
line rate with combinational cells downsized for power. It is not signed
off: it misses its power goal (253.25 mW against at most 247.0 mW,
0.46 mW below the base) while every other check of its sign-off passes
(signoff-8). Where a signed-off block is needed at 155.5 MHz, take the
base.

==========  ===========================  ================  ==============================
revision    ``clk_pix``                  line rate         views (``make views``)
==========  ===========================  ================  ==============================
base        6.430 ns (155.5 MHz)         up to 540 kHz     ``build/handoff/base``
ECO         6.176 ns (161.9 MHz)         up to 562 kHz     ``build/handoff/eco``
dde_173     5.787 ns (172.8 MHz)         up to 600 kHz     ``build/handoff/dde_173``
dde_lp      6.430 ns (155.5 MHz)         up to 540 kHz     ``build/handoff/dde_lp``
==========  ===========================  ================  ==============================

The 6-lane derivative ``dde6`` ships beside them as a block of its own
(Derivative at 6 lanes, below).

A faster revision also serves every slower sensor. Its power at the lower
clock is lower than the figure that it is signed off with, since that is
taken on the workload at its own period. ``clk_pix`` may run at
any period from 5.787 ns to 40 ns. The bounds in ns and the 160 ns pixel
reset hold over that range.

Each folder holds the same set of views:

==========================  ===================================================
file                        content
==========================  ===================================================
``dde.gds``                 layout, standard cells and SRAMs merged
``dde.lef``                 abstract: outline, pins, obstructions
``dde_slow.lib``            timing view at slow, 1.08 V, 125 C
``dde_typ.lib``             timing view at typical, 1.20 V, 25 C
``dde_fast.lib``            timing view at fast, 1.32 V, -40 C
``dde.v``                   routed netlist, fillers left out
``dde_slow.spef`` (and      parasitics of the routed layout for each corner
``_typ``, ``_fast``)
``dde_func.sdc``            constraints of functional mode
``dde_shift.sdc``           constraints of scan shift
==========================  ===================================================

The views were timed as sign-off times the block: the layout is extracted
with the kit's nominal rules, and the slow corner takes 12% more wire
capacitance, the fast corner 12% less and the typical corner none. The SRAM
model at the fast corner is characterized at -55 C. Each timing view is
written in a session with its corner alone. The SDC files leave out the
drivers of the ports, since your drivers replace them.

Pins
----

Every signal pin is on Metal3 (west and east edges) or Metal2 (north edge).
No pin is on the south edge.

===================================  ======  ==================================
interface                            edge    stretch (um from the south or west)
===================================  ======  ==================================
``ref_l_*`` (98 pins)                west    173.3 to 707.4
``test_*`` (98 pins)                 west    746.8 to 843.5
``clk_pix``, ``rst_pix_n``           west    853.2 to 862.9
``ref_r_*`` (98 pins)                west    1,008.5 to 1,539.2
``diff_data``, ``diff_valid``        east    741.9 to 974.2, 2.06 um apart
``scan_*`` (36 pins)                 north   52.0 to 306.6
``clk_reg``, ``rst_reg_n``,          north   2,260.4 to 2,515.5
``reg_*`` (77 pins)
===================================  ======  ==================================

The pixel inputs face the alignment block, which must abut the west edge,
and the difference bus faces east towards the defect merger. The pin
positions are fixed for every revision.

Most inputs load their driver with under 0.1 pF. Eight carry more, since
their nets run far into the block before the first cell: ``scan_mode``
(0.293 pF), ``test_valid`` (0.219 pF), ``test_sol`` (0.161 pF),
``ref_r_valid`` (0.150 pF), ``rst_pix_n`` (0.122 pF), ``ref_l_sol``,
``ref_r_sol`` and ``ref_l_valid`` (0.105 to 0.117 pF), by the base's slow
view. Size the alignment block's drivers of these pins for that load. The
views give each pin's capacitance, and the port budgets assume a
``sg13g2_buf_4`` driver.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide at a pitch of
75.6 um for each net, over the full height of the block. Each strap is a pin
over its whole length. Connect ``VDD`` and ``VSS`` from the chip's TopMetal2
grid with vias wherever your straps cross the block's. TopMetal2 is left to
the chip. The block's signals use Metal1 to Metal5, and its grid uses
Metal1, Metal5 and TopMetal1.

The static drop was signed off with the chip's TopMetal2 taken as pairs of
horizontal straps at a pitch of 151.2 um, ``VDD`` at 37.8 um above the
block's south edge and ``VSS`` 75.6 um above each ``VDD`` strap, which gives
about 390 feed points for each net. With a chip grid of that pitch or finer
the block's own drop stays at the signed-off figure or below, and the chip's
drop adds to it.

Fill
----

The rows are filled with filler cells (no decap cells). The block carries
no metal fill, and layer density is not checked at the block level. Metal
fill and density are left to the chip.

Clocks
------

============  ===========  ============  ===============================
clock         functional   scan shift    insertion delay (base, slow)
============  ===========  ============  ===============================
``clk_pix``   6.430 ns     40 ns         2.09 ns
              (base),
              6.176 ns
              (ECO),
              5.787 ns
              (dde_173),
              6.430 ns
              (dde_lp)
``clk_reg``   40 ns        40 ns         0.97 ns
============  ===========  ============  ===============================

The two clocks are asynchronous to each other. The port budgets below count
from the mean clock arrival at the block's own registers, which the base
has 1.97 ns (``clk_pix``) and 0.96 ns (``clk_reg``) after the clock pin at
the slow corner, below the latest arrival that the table gives. Balance the
chip's clock tree so
that the registers of the alignment block, the defect merger and the
register host are clocked at that same time. The SRAM clocks lead the register clocks inside the
block by 0.70 to 0.90 ns at the slow corner, which is internal to the block.

Resets
------

Both resets are active low, asynchronous in assertion and released through
a two-stage synchronizer of their own clock. Both clocks must run while
either reset is low.

==============  ===================================================
reset           minimum length
==============  ===================================================
``rst_reg_n``   4 ``clk_reg`` cycles (160 ns)
``rst_pix_n``   160 ns (4 ``clk_reg`` cycles; 25, 26 and 28 ``clk_pix``
                cycles at 6.430, 6.176 and 5.787 ns)
==============  ===================================================

These lengths are those of the interface document (Mandolino-DDE
interface, Resets), which states them.

After a pixel reset the settings must be applied again. The interface
document states what each reset alone does and what the other domain sees.

Scan
----

Full scan has 17 chains of ``sg13g2_sdfrbpq`` flip-flops, 14,815 in all.
Chains 0 to 15 hold 902 to 905 flip-flops each on ``clk_pix``, and chain 16
holds 372 on ``clk_reg``. No chain mixes clocks, so no lockup latch is
needed. Connect ``scan_in[i]`` and ``scan_out[i]`` to the chip's scan
controller or concatenate chains of one clock at the chip level.

In scan shift, hold ``scan_en`` and ``scan_mode`` at 1 and run both clocks at
40 ns. ``scan_mode`` holds the internal resets off and the SRAMs idle. In
functional mode both must be 0. The scan ports are timed with 2 ns of input
and output delay in both modes.

Port budgets
------------

Every port is timed with a driver of ``sg13g2_buf_4`` and a load of 10 fF,
and every minimum input and output delay is 0 ns.

==================================  ============  ====================
ports                               clock         budget
==================================  ============  ====================
``ref_*``, ``test_*``               ``clk_pix``   input 2.5 ns
``diff_*``                          ``clk_pix``   output 3.1 ns
``reg_*``                           ``clk_reg``   input and output 18 ns
``scan_*``                          both          input and output 2 ns
==================================  ============  ====================

The same figures hold in functional and shift mode and in every revision.

Derivative at 6 lanes
---------------------

``dde6`` is the block at 6 lanes, for a chip that carries more blocks than
the image ASIC's four. Each copy covers 1,536 columns of the sensor line
(six 256-column taps) at the base revision's ``clk_pix`` of 6.430 ns, which
serves line rates up to 540 kHz. A 2,048-column line therefore needs four
copies of ``dde`` or, with a line split into 1,536-column parts, one
``dde6`` for each part. It has no ECO revision or speed grade. Its top cell
and every view are named ``dde6``, so it can stand on one chip beside
``dde`` or other blocks without a name clash.

The outline is 2,292.00 by 1,527.12 um (3,500,159 um2), as stated in the
specification (Mandolino-DDE specification, Derivative at 6 lanes). The
clocks, resets, port budgets, scan modes and fill are as for ``dde``. These
items differ:

==================  ==========================  ==============================
item                ``dde``                     ``dde6``
==================  ==========================  ==============================
columns             2,048                       1,536
outline             2,567.52 x 1,712.34 um      2,292.00 x 1,527.12 um
pixel data ports    96 bits each                72 bits each
``diff_data``       112 bits                    84 bits
pins by edge        west 296, east 113,         west 224, east 85,
                    north 113                   north 107
scan chains         17 (16 on ``clk_pix``,      14 (13 on ``clk_pix``,
                    chain 16 on ``clk_reg``)    chain 13 on ``clk_reg``)
insertion delay     2.09 / 0.97 ns              1.84 / 0.98 ns
(slow, ``clk_pix``
/ ``clk_reg``)
ID register         0xDDE00008                  0xDDE00006
``hi`` line macros  256x48                      256x32
==================  ==========================  ==============================

Pins of dde6
~~~~~~~~~~~~

The signal pins are on Metal3 (west and east edges) and Metal2 (north
edge), and no pin is on the south edge. The positions below are pin centres
from the routed layout, and ``dde6.lef`` holds the same shapes.

===================================  ======  ==================================
interface                            edge    stretch (um from the south or west)
===================================  ======  ==================================
``ref_l_*`` (74 pins)                west    168.8 to 617.4
``test_*`` (74 pins)                 west    652.7 to 748.4
``clk_pix``, ``rst_pix_n``           west    759.4 to 767.8
``ref_r_*`` (74 pins)                west    909.7 to 1,358.3
``diff_data``, ``diff_valid``        east    648.9 to 878.2
``scan_*`` (30 pins)                 north   38.4 to 182.4
``clk_reg``, ``rst_reg_n``,          north   2,109.1 to 2,253.1
``reg_*`` (77 pins)
===================================  ======  ==================================

The alignment block abuts the west edge, as for ``dde``. Its three pixel
streams of 72 data bits must face the stretches above, which span 1,190 um
of the 1,527 um edge, and its ``clk_pix`` and ``rst_pix_n`` outputs enter
between the ``test_*`` and ``ref_r_*`` pins.

Power of dde6
~~~~~~~~~~~~~

The supply pins are TopMetal1 straps over the full height, as in ``dde``:
30 ``VDD`` straps from x = 71.56 um and 30 ``VSS`` straps from
x = 33.76 um, each net at a pitch of 75.6 um. Connect them from the chip's
TopMetal2 grid as for ``dde``. The drop was signed off with the same chip
grid (pairs of horizontal TopMetal2 straps at 151.2 um, ``VDD`` from
37.8 um above the south edge), which gives 300 feed points for each net.
The block's own static drop is 0.158% on ``VDD`` and 0.183% on ``VSS`` at
202.28 mW, which is 5.3% and 6.1% of the 3% limit, so about 2.8% of the
supply is left to the chip's grid and bumps.

Views of dde6
~~~~~~~~~~~~~

``make LEVEL=dde6 views`` writes ``build/handoff/dde6`` with the same set of
files as each revision of ``dde``, named ``dde6`` (``dde6.gds``,
``dde6.lef``, ``dde6_slow.lib`` and so on). They are written from the
routed database of the level with its extracted parasitics, each timing
view in a session with its corner alone, and their figures come from run
signoff-8 (``runs/signoff_8.rst``). The build of a level goes to
``build/dde6/`` otherwise, and without ``LEVEL`` the targets build ``dde``.

``make signoff`` checks every revision's views after its sign-off run
(``scripts/check_views.py``). The LEF must hold every pin of the routed DEF
on the same layer and rectangle, and the outline of the die. Each port's
slack is then predicted from the slow view for setup and from the fast view
for hold, with the sign-off run's budgets, load and reference latency, and
must meet the budget and agree with the sign-off slack. The allowed gap is
the derated spread of the reference latency (10% of it) plus 0.15 ns for
the ideal port driver, which sign-off adds and the views leave to your
drivers. Note that the views read up to 0.07 ns more hold slack at the
inputs than sign-off does, because your timer takes the reference latency
as one figure. Keep that margin when you balance the clock to the alignment
block.

On the present layouts the check fails at two setup figures of every
8-lane revision (run signoff-8, ``runs/signoff_8.rst``). At ``test_valid``
the view reads 0.372 ns more than sign-off, against 0.347 ns allowed,
because the pin's 0.219 pF makes sign-off's ``buf_4`` driver slower than the
allowance assumes. Time that pin with your own driver and its load. At
``reg_req`` the view reads 2.86 ns less than sign-off's figure, which
belongs to another path than the port's worst, so the view is the one to
use.
