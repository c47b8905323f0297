Mandolino-DDE specification
===========================

The die-to-die difference engine (``dde``) compares one 2,048-column quarter
of a TDI sensor line against two reference dies. It takes three pixel streams
of ``LANES`` 12-bit pixels per cycle, interpolates each reference to the test
pixel's position with a sub-pixel offset that a drift tracker keeps up to
date, and sends out a 13-bit arbitrated difference and a candidate flag for
every pixel. The block is one flat level in IHP SG13G2 with twelve SRAM
macros. It is signed off at 155.5 MHz and raised to 161.9 MHz by a timing ECO
on the routed database. The derivative ``dde6`` is the same block at six
lanes for a chip that carries more blocks (Derivative at 6 lanes).

The ports and the register map are specified in the interface document
(Mandolino-DDE interface). This document gives the function, the arithmetic,
the timing of the pipeline and the tracker loop, and the floorplan and
clocking with their derivations.

Sizing parameter
----------------

``LANES`` is the only size parameter. Lane ``k`` carries pixel ``k`` of a
beat, which is column ``256k + t`` of the quarter at beat ``t`` of a line.
Every lane is one 256-column sensor tap. The planned value is 8, and values
5 to 8 are accepted. The value is set from trial synthesis (see the run
table in ``runs/``). The testbench and its reference model take the same
parameter. Sign-off's bench runs at 8 lanes, and short runs at 5, 6 and 7
lanes are part of CI. For the derivative ``dde6`` it runs at 6 lanes.

Line structure
--------------

A line is 256 consecutive valid beats followed by at least 32 idle cycles,
so a line period is at least 288 ``clk_pix`` cycles. The start-of-line input
(``*_sol``) is high on the first beat of a line. A start-of-line input is
ignored while its valid is low, but reference misalign compares
``ref_l_sol`` and ``ref_r_sol`` in every cycle. The line timing is taken
from the left reference stream. The right reference must be cycle-aligned
with it. The test stream runs one line behind the references: test line
``m`` arrives together with reference line ``m + 1``. A compared scan of N
test lines therefore takes N + 2 reference lines, one before the first test
line and one after the last.

In this document, the reference line that arrives together with test line
``m`` is called the live row (row +1). The two lines before it, held in the
line buffers, are row 0 (reference line ``m``) and row -1 (reference line
``m - 1``).

Beats are counted from the start-of-line beat (column 0). The 256th beat is
column 255.

Stored lines and priming
~~~~~~~~~~~~~~~~~~~~~~~~

After a pixel reset, nothing is written and no column is counted until the
first start-of-line. A line counts as stored when its 256th beat arrives
with no stream error in the line. The stored-line count saturates at 2. It is
sampled at each start-of-line, and the line is primed when the count is 2.
Only primed lines produce valid outputs, so no output and no tracker sum
depends on unwritten SRAM.

Stream errors
~~~~~~~~~~~~~

Each error sets its own sticky bit in ``STATUS`` (interface document).

===================  =====================================================  ===========================
error                condition                                              breaks the line
===================  =====================================================  ===========================
early start-of-line  ``ref_l_sol`` before the 256th beat                    yes, the line before it (the
                                                                            new line is stored at its
                                                                            end)
long line            a valid beat without start-of-line after the 256th     yes
gap                  ``ref_l_valid`` low after start-of-line, before the    yes
                     256th beat
reference misalign   ``ref_r_valid`` or ``ref_r_sol`` differs from the      yes, inside a line
                     left reference's in any cycle
short blanking       start-of-line after fewer than 32 idle cycles          yes, the line that it starts
                     following the 256th beat (an ignored long-line beat
                     counts as idle)
test misalign        ``test_valid`` high while ``ref_l_valid`` is low, or   no
                     ``test_sol`` differs from ``ref_l_sol`` on a beat
                     where both streams are valid
===================  =====================================================  ===========================

A line that breaks is not stored, the stored-line count restarts at 0, and
the tracker update of the line is skipped. The count restarts before the
start-of-line that breaks a line is sampled, so a line begun by an early
start-of-line or after a short blanking is not primed. A reference misalign
outside a line sets its status bit and nothing else. A misalign on the
start-of-line beat or on the 256th beat is inside the line. A test misalign does
not keep a line from being stored. After a gap or a reference
misalign the rest of the line is ignored until the next start-of-line (no
writes, compares or slot, and no early start-of-line, long-line, gap or
short-blanking error). REF_MISALIGN and TEST_MISALIGN are still reported.
An early start-of-line starts the next line at once.
A long-line beat is ignored. A test misalign beat with no reference beat is
ignored, and otherwise the reference column count is used.

A reference-only line, with ``test_valid`` low on every beat, is a normal
line. It is stored, sets no error and produces no output. This is the line
that starts every scan.

Output validity
~~~~~~~~~~~~~~~

Let ``g`` be the number of good beats of a line, counted from start-of-line
up to the first missing or misaligned beat (``g = 256`` for a line that
reached its 256th beat). The output of column ``t`` is valid when all of the
following hold:

- the line is primed,
- ``test_valid`` was high on beat ``t``,
- ``g = 256``, or ``t <= g - 3``.

The last condition holds because the interpolation window of column ``t``
uses beats up to ``t + 2``. A line that is later broken by a long-line beat
keeps all of its 256 outputs.

Reference path arithmetic
-------------------------

All arithmetic is two's complement, and ``>>>`` is an arithmetic shift
right (rounding toward minus infinity). Every quantity has the width given
here, and no intermediate value can overflow it.

Offsets
~~~~~~~

Each reference has a horizontal offset ``ox`` and a vertical offset ``oy``,
16-bit signed, in units of 1/16384 pixel, limited to -16384 to +16384
(-1 to +1 pixel). The interpolation uses the offset in 1/32 pixel steps::

    o5 = o >>> 9                              -32 to +32

A reference pixel for test column ``t`` of line ``m`` is interpolated at
column ``t + ox/16384`` and line ``m + oy/16384``.

Vertical interpolation
~~~~~~~~~~~~~~~~~~~~~~

The row pair and the vertical weight come from ``oy5``::

    j  = (oy5 < 0) ? -1 : 0                   row pair (j, j + 1)
    py = oy5 - 32 * j                         0 to 32
    a  = row j at the column                  12 bits unsigned
    b  = row j + 1 at the column              12 bits unsigned
    v  = 32 * a + py * (b - a)                17 bits unsigned, 0 to 131040
    gy = b - a                                13 bits signed

At ``oy5 = +32`` the whole weight is on the live row, and no row beyond the
three held rows is used. ``v`` is computed for every column of the lane and
carries five fraction bits.

Horizontal interpolation
~~~~~~~~~~~~~~~~~~~~~~~~

Let ``V(c)`` be ``v`` at lane column ``clamp(c, 0, 255)``. A tap outside the
lane's columns 0 to 255 takes the lane's own edge column, so no blanking data
and no other lane's pixel enter the window. The integer shift and the phase
come from ``ox5``::

    ix = ox5 >>> 5                            -1, 0 or +1
    px = ox5 & 31                             0 to 31
    T[k] = V(t + ix + k)                      k = -1, 0, 1, 2
    acc  = W[-1](px) * T[-1] + W[0](px) * T[0] + W[1](px) * T[1] + W[2](px) * T[2]
    r    = clamp((acc + 2048) >>> 12, 0, 4095)

``ix = +1`` occurs only with ``px = 0``, where ``W[2]`` is zero, so the
window needs columns ``t - 2`` to ``t + 2`` only. ``acc`` fits in 27 bits
signed, and ``r`` is the interpolated reference pixel (12 bits unsigned).

The weights are the Catmull-Rom cubic at phase ``p/32``, quantized to 1/128.
``W[-1]``, ``W[1]`` and ``W[2]`` are the exact weights times 128, rounded to
the nearest integer with halves away from zero, and ``W[0]`` makes the sum
128. In integers, with ``rnd(n) = sign(n) * ((|n| + 256) / 512)``::

    W[-1](p) = rnd(-p^3 + 64 p^2 - 1024 p)
    W[1](p)  = rnd(-3 p^3 + 128 p^2 + 1024 p)
    W[2](p)  = rnd(p^3 - 32 p^2)
    W[0](p)  = 128 - W[-1](p) - W[1](p) - W[2](p)

The table below was printed by ``scripts/cubic_table.py``.

.. table:: Cubic weights by phase

   =====  ======  =====  =====  =====
   phase  W[-1]   W[0]   W[1]   W[2]
   =====  ======  =====  =====  =====
   0      0       128    0      0
   1      -2      128    2      0
   2      -4      127    5      0
   3      -5      126    8      -1
   4      -6      123    12     -1
   5      -7      120    16     -1
   6      -8      118    20     -2
   7      -9      115    24     -2
   8      -9      111    29     -3
   9      -9      107    34     -4
   10     -9      102    39     -4
   11     -9      98     44     -5
   12     -9      93     50     -6
   13     -9      88     55     -6
   14     -9      83     61     -7
   15     -8      77     66     -7
   16     -8      72     72     -8
   17     -7      66     77     -8
   18     -7      61     83     -9
   19     -6      55     88     -9
   20     -6      50     93     -9
   21     -5      44     98     -9
   22     -4      38     103    -9
   23     -4      34     107    -9
   24     -3      29     111    -9
   25     -2      24     115    -9
   26     -2      20     118    -8
   27     -1      15     121    -7
   28     -1      12     123    -6
   29     -1      9      125    -5
   30     0       5      127    -4
   31     0       2      128    -2
   =====  ======  =====  =====  =====

Difference and gradients
~~~~~~~~~~~~~~~~~~~~~~~~

For each reference, with ``s`` the test pixel of column ``t``::

    d  = s - r                                13 bits signed
    gx = (V(t + 1) - V(t - 1)) >>> 6          12 bits signed
    px_prod = d * gx                          24 bits signed
    py_prod = d * gy                          26 bits signed

``gx`` is the central difference of the vertically interpolated row in pixel
units, and ``gy`` is taken at the unshifted column ``t`` of the row pair.

Arbitration
-----------

For each lane the arbiter takes the left and right differences ``dl`` and
``dr``::

    e = (dl > 0 and dr > 0) ? min(dl, dr)
      : (dl < 0 and dr < 0) ? max(dl, dr)
      : 0
    flag = (e > THRESH.BRIGHT) or (-e > THRESH.DARK)

A masked column gives ``e = 0`` and ``flag = 0``. ``SEAM_MASK`` bits 0 to 3
mask lane columns 0, 1, 254 and 255 of every lane, and all four are masked
after reset. The columns next to the seam (1 and 254) are masked by default
because their cubic taps reach past the lane edge and take the edge column
in place of the neighbour, which both references do alike, so the sign test
does not reject the error.

Lane ``k`` of ``diff_data`` carries ``e`` in bits ``14k + 12`` to ``14k`` and
``flag`` in bit ``14k + 13``. While ``diff_valid`` is low, ``diff_data`` is
zero.

Drift tracker
-------------

Sums
~~~~

For each reference, every lane accumulates ``px_prod`` and ``py_prod`` over
the valid outputs of its columns 2 to 253, which are the columns whose taps
stay inside the lane. The lane sums are 33 bits signed. The reference sums
``SX`` and ``SY`` are the sums over all lanes, 36 bits signed.

Update
~~~~~~

The update slot of a line is the 20th rising edge of ``clk_pix`` after the
edge that captured the line's 256th beat. At the slot, for each reference
and each axis (``x`` and ``y``, with gain mantissa ``M`` and exponent ``E``
from ``GAIN``)::

    delta = (S * M) >>> (E + 12)              S: 36 bits, M: 8 bits unsigned
    o     = clamp(o + delta, -16384, 16384)

The update uses the settings that were active during the line. It is
skipped when the line broke, or when a valid beat of the left reference (a
long-line beat or a start-of-line) was captured on one of the 19 edges
between the 256th beat and the slot (edges 256 to 274 of the line). A beat
captured on the slot edge itself does not affect the update. A line that was not primed has sums of zero, so its update leaves
the offsets unchanged.

Settings and offset load
~~~~~~~~~~~~~~~~~~~~~~~~

The pixel domain holds an active settings set (thresholds, gains and seam
mask), which a pixel reset sets to the register defaults. An applied set
that has crossed from the register domain waits as a staged set. At every
update slot, in this order:

1. If the staged set carries the load-offsets bit, every offset is loaded
   from ``INIT_L`` and ``INIT_R`` of that set, clamped to -16384 to +16384,
   in place of the update. The load is made also at the slot of a line
   whose update is skipped. Otherwise the update above is made.
2. The staged set becomes the active set, and nothing is staged.

The new offsets and the new set are used from the first pixel of the next
line. A slot occurs after every line that reaches its 256th beat, whether
the update is made or skipped, so a set that is staged is always applied
at the next complete line. A pixel reset clears the offsets to zero, sets
the defaults and drops a staged set, so you must apply again after a pixel
reset.

Tracker loop timing
~~~~~~~~~~~~~~~~~~~

The offsets computed from a line's last pixel weight the next line's first
pixel. The loop is counted in ``clk_pix`` edges from the edge that captured
beat 0 of a line, and each entry is the edge that loads the register.

=========  =============================================================
edge       event
=========  =============================================================
255        last beat captured
266        last product accumulated (column 253)
267 - 269  registered lane sum tree
270        gain product
271        shift and saturation
272 - 274  spare
275        update slot: clamp and load into the offset registers
276        integer shifts, phases and the weight table
277        first distribution level, one copy for each macro row
278        weight registers of every lane, clock-gated
288        next line's beat 0 captured, at the shortest blanking
292        next line's column 0 in the row-pair register, the first use
           of the new weights
=========  =============================================================

The new weights are in place 14 edges before their first use, and 3 edges
before the slot are spare. No added pipeline stage can relieve the loop,
because the blanking is fixed.

Pipeline
--------

The pipeline is free-running. The interpolation window shifts every cycle,
so the last columns of a line finish during blanking at the normal latency.
Valid bits and the column count travel with the data. Each entry below is
the ``clk_pix`` edge that loads the stage's registers, counted from the edge
that captures a test pixel (edge 0).

========  ==============================================================
edge      stage
========  ==============================================================
0         input registers at the west edge; address and enables decoded
1         macros clocked at the live column's address
2         read data captured beside the macros
3         rows 0 and -1 selected by the write pointer
4         row pair by ``j``, and ``b - a`` (``gy``)
5         vertical interpolation ``v``
5 - 7     five-tap window; column ``t + 2`` arrives on edge 7
8         taps after the edge rule and the integer shift, ``gx``
9         four weighted taps
10        sum, rounding and clamp (``r``)
11        difference against the delayed test pixel (``d``)
12        arbiter input registers at the east edge, gradient products
13        arbitration, thresholds and seam mask; lane sums
14        output register (``diff_data``, ``diff_valid``)
========  ==============================================================

The difference of a test pixel captured at edge 0 is on ``diff_data`` from
edge 14, so the latency is 14 cycles against the limit of 15. The bench
measures it as the number of ``clk_pix`` edges from the capturing edge to the
edge that loads the output register.

Line buffers
------------

Each reference has three line buffers, and each buffer is two
``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros: ``lo`` holds lanes 0 to 3 and
``hi`` lanes 4 to 7, with lane ``k`` in bits ``12(k mod 4) + 11`` to
``12(k mod 4)``. Bits of lanes beyond
``LANES`` are written as zero.

The write pointer ``w`` is 0 after a pixel reset and steps by one (modulo 3)
at every start-of-line after the first. During a line, buffer ``w`` is
written at the column's address and the other two are read at the same
address in the same cycle, so every macro does one access per cycle: row 0
is buffer ``w - 1`` and row -1 is buffer ``w - 2`` (modulo 3). The live row
is taken from the input register directly. Every read bit is captured by a
flip-flop placed at the macro's pin, with no logic between.

The macros are idle (``A_MEN`` low) in blanking and while ``scan_mode`` is
high. ``A_DLY`` is tied high, the BIST inputs are tied off, and the bit mask
is all ones.

Clocks, resets and modes
------------------------

========  =============  =====================  ==========================
clock     period         uncertainty (setup)    use
========  =============  =====================  ==========================
clk_pix   6.430 ns       0.19 ns                pixel pipeline, tracker
          (ECO 6.176,
          grade 5.787)
clk_reg   40 ns          0.8 ns                 register port
========  =============  =====================  ==========================

Hold uncertainty is 0.05 ns on both. The clocks are asynchronous to each
other. In ``shift`` mode both run at 40 ns with ``scan_en`` and
``scan_mode`` high.

Each reset is active low and is synchronized to its own clock in both
assertion and release by a two-stage synchronizer, so every flip-flop of a
domain enters and leaves reset on a clock edge. A reset therefore needs its
clock running. The minimum length of each reset is stated in the interface
document (Mandolino-DDE interface, Resets). The pixel reset is given in
nanoseconds there, because it must also cover 4 ``clk_reg`` cycles. While a
domain is in reset and for the 2 cycles of the synchronizer after its reset
input rises, its port accepts nothing: ``reg_ack`` stays low and requests
wait, and pixel beats are ignored with ``diff_valid`` low.

A reset of one domain alone leaves the other domain and its port working.
What each domain sees of the other's reset is given in the interface
document. Both crossings are four-phase handshakes over held data. The held
copies on each side are load-only registers that no reset clears, and
their load enables change only on clock edges, so a transfer that a reset
cuts is applied whole or not at all.

While ``scan_mode`` is high both internal resets are held off and the
macros are idle. ``scan_en`` drives the test enable of every clock gate.

Floorplan
---------

The die is a rectangle in the ratio 3:2, long edges north and south, sized
for 66% starting utilization: standard cells of the scan-inserted netlist
(tie cells included and synthesis buffers removed) plus the macros, over the
core area. The figures were derived from trial synthesis in ``runs/`` and
were frozen at RTL freeze (below).

Trial synthesis at 8 lanes gives these areas (``runs/``, trial synthesis).
The layout column counts every flip-flop at the area of its scan twin.

==============  =========  =======  ============  =================
unit            instances  cells    area (um2)    layout area (um2)
==============  =========  =======  ============  =================
dde_lane        16         85,808   1,188,714     1,327,450
dde_track       2          12,990   171,092       189,018
dde_input       1          1,465    67,347        87,015
dde_arbiter     1          1,781    32,969        39,225
dde_cdc         1          543      23,829        30,672
whole block     1          106,752  1,596,090     1,813,215
==============  =========  =======  ============  =================

The outline follows from the cells at the start of placement of the frozen
netlist, with scan flip-flops and tie cells counted and synthesis buffers
removed (122,939 cells, 1,929,025 um2), and the twelve macros
(850,199 um2)::

    core area = (1,929,025 + 850,199) / 0.66 = 4.211 mm2
    core      = 2527.20 x 1666.98 um (4.213 mm2, 65.97%)
    die       = 2567.52 x 1712.34 um (3:2 within 0.1%)

The core width is a whole number of sites and its height a whole number of
rows. The first placement run of ``runs/`` (place-1) sized a slightly
earlier netlist (1,924,129 um2) to a die of 2565.12 x 1708.56 um; the
routed base and the full sign-off run use the figures above.

RTL freeze
~~~~~~~~~~

The RTL is frozen. The sources in ``rtl/`` are those from which the
figures above, the first routed database and the full sign-off run were
made; no RTL change was called for by those runs. The outline is frozen
with the netlist, and the floorplan takes it as given rather than sizing it:

==========  ==========================  ==============================
outline     width x height (um)         note
==========  ==========================  ==============================
die         2567.52 x 1712.34           3:2, long edges north and south
core        2527.20 x 1666.98           5,265 sites by 441 rows
margins     20.16 each side, 22.68      42 sites and 6 rows
            top and bottom
==========  ==========================  ==============================

From the freeze on, every RTL change carries its reason from a report, a
review finding or a failing test, and the bench's coverage and mutant runs
stay in CI.

The base revision is the layout of route-16, signed off in run signoff-8
after the drift readback mend. From then on its
RTL, netlist function, floorplan, macros, pins, power grid, flip-flops and
clock tree are frozen for the ECO revision, whose rounds may only resize,
buffer, copy drivers and move cells, and ``make`` rebuilds exactly that
database.

The macros stand in four rows of three, centred in x, with their pin edges
facing the logic.

===  =============  ===========================  ================
row  place          macros                       pins face
===  =============  ===========================  ================
D    north edge     right reference ``lo``       south
C    centre, upper  right reference ``hi``       north
B    centre, lower  left reference ``hi``        south
A    south edge     left reference ``lo``        north
===  =============  ===========================  ================

Rows B and C stand back to back with no cells between them, a whole number
of rows apart and at least 2.25 um: the macros' NWell stripes run to their
edges and reach 0.225 um past the outline, and the kit's deck takes the
stripes of two macros as different nets, which must keep 1.8 um (NW.b1).
At 0.58 um apart the first full sign-off run found 4,437 NW.b1 markers
there (runs/signoff_2.rst); the pair now stands 4.36 um apart. The band
between rows A and B holds the left reference path, and the band between C
and D the right one. Each band spans the full core width, because the lanes
are most of the logic. The input registers and write-data drivers of a
reference sit at its band's west end, the test input registers and
test-pixel delay beside the west ends of rows B and C, and the arbiter and
output registers beside their east ends. A region over the east ends of the
centre rows holds the arbiter there, so that its three register stages stay
together and the lanes' transfer cycle, which is wire only, carries the
distance from the lanes. The difference pins are spread evenly over their
stretch of the east edge, about 2 um apart, in bit order. The register block sits at the
north-east end of the right band, below the register pins. Signals use
Metal1 to Metal5.

Clock tree, power and scan
--------------------------

Clock trees
~~~~~~~~~~~

The ``clk_pix`` tree runs from the west pin along a buffered trunk to a
root buffer at the middle of the core in x, just north of the centre macro
rows, and fans out from there. Every leaf buffer drives at most 8 sinks,
which is the kit's fanout limit, and the tree builder is held to a skew of
0.1 ns. The clock gates' branches are balanced against the free ones.
``clk_reg`` has a tree of its own. The registers at ports need no branch of
their own, because the whole register tree stays within a few percent of
the period of its mean arrival.

The twelve SRAM clock pins are taken off the tree while it is built and
hang on a shallower branch from the root's input: one buffer for the
branch and one for each macro row. The flow then adds buffers in front of
the row buffers until the macros lead the mean register arrival by the
designed advance. The tree builder may not copy the root buffer, so every
register stays behind the delay buffers that set the advance.

The advance is derived at the slow corner for the ECO period (6.176 ns),
with the 5% late derate and 0.19 ns of setup uncertainty. The read data is
captured by a flip-flop at the macro pin, so the read path is the macro's
clock-to-output (5.26 to 5.55 ns, 5.83 ns derated), about 0.35 ns of setup
of the capturing flip-flop and the uncertainty. It meets the period when
the macro clock leads the register clock by at least
5.83 + 0.35 + 0.19 - 6.176 = 0.19 ns. The lead costs the paths into the
macro the same time: address, data and mask must arrive one period after
the register clock, less the advance, less the macro's input setup (up to
0.85 ns), which leaves them about 4.4 ns at an advance of 0.8 ns. The lead
also helps hold at the macro inputs, whose data and mask hold is 1.08 ns at
the slow corner and 0.42 ns at the fast one: with an advance of 0.8 ns the
launching register and its wire need only 1.08 + 0.05 - 0.8 = 0.33 ns
(slow), and at the fast corner the advance of about 0.36 ns leaves
0.42 + 0.05 - 0.36 = 0.11 ns. An advance of 0.8 ns therefore gives the
read path 0.6 ns of margin at the ECO period while the hold repair at the
macro inputs stays small. The flow's repairs keep 0.1 ns of hold margin,
which the SRAM inputs need.

The repairs after the tree and after global routing aim 0.2 ns past the
base period, toward the ECO period. The logic is sized for 6.176 ns in
synthesis, so the routed base misses 6.176 ns on 2 endpoints only, with
25 instances on their paths (0.02% of the instances, against a target of
about 1%), and repairs
aimed 0 or 0.1 ns past the base period gave the same slack.

``scripts/clock_report.tcl`` measures the figures below on a database
(arrivals midway between the early and late derates) and fails when a
figure lies outside its limits or is missing.

.. table:: Clock tree figures

   ==========  =======  ======  ===========  ==========
   figure      clock    corner  least (ns)   most (ns)
   ==========  =======  ======  ===========  ==========
   advance     clk_pix  slow    0.70         0.90
   advance     clk_pix  fast    0.30         0.60
   skew        clk_pix  slow    -            0.30
   skew        clk_pix  fast    -            0.15
   skew        clk_reg  slow    -            0.30
   skew        clk_reg  fast    -            0.15
   insertion   clk_pix  slow    -            2.50
   insertion   clk_pix  fast    -            1.20
   insertion   clk_reg  slow    -            2.50
   insertion   clk_reg  fast    -            1.20
   ==========  =======  ======  ===========  ==========

The advance is the mean register arrival less the mean macro clock
arrival. The skew is the spread of the register arrivals, macros left out,
and the insertion delay is the latest register arrival. A register skew of
0.30 ns keeps every register at a port within the sign-off bound of 3% of
the period (0.19 ns) of the mean.

Power grid
~~~~~~~~~~

The grid is Metal1 rails on the rows, Metal5 straps along the rows and
TopMetal1 straps across them, with Metal5 straps across each macro's
Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` both on ``VDD``). The
TopMetal1 straps are 2.2 um wide at a pitch of 75.6 um for each net and are
the block's supply pins over their whole length. TopMetal2 is not used.
The rails join TopMetal1 through stacked vias at every crossing.

Each Metal5 strap lies midway between two rails. A strap over a rail of
the other net would block that rail's via stack to TopMetal1, and the grid
generator then stops with PDN-0179, which is what a strap pitch of 75.6 um
with VDD and VSS half a pitch apart did: both straps then lie over rails of
one parity. The straps start 10.5 rows above the core's edge, so that every
strap near a macro row lies over the macros or at least 39 um clear of their
pin-edge channels, whose wiring fans out along Metal5.

The chip feeds the block where its TopMetal2 straps cross the TopMetal1
pins. The chip's straps are taken as horizontal pairs at a pitch of
151.2 um, VDD at 37.8 um above the block's south edge and VSS 75.6 um
above each VDD strap, which gives about 390 feed points for each net.
``scripts/power_sources.py`` writes these points from the routed DEF into
``signoff/dde_power.toml``.

The static drop is small next to the limit of 3% of the supply for each
rail. On the placed design at the fast corner (240 mW at an activity of
0.2, before the clock trees), the grid drops 5.2 mV (0.39%) with or without
the Metal5 core straps, and 6.3 mV (0.48%) when the chip's pitch is four
times as wide. The drop lies in the Metal1 rails next to the cells,
because the Metal5 straps run parallel to the rails and join them only
through TopMetal1. The Metal5 core straps are therefore made as narrow and
as sparse as the grid allows: 1.6 um at a pitch of 151.2 um (40 rows) for
each net, which takes about 9 of the 360 Metal5 tracks of each pitch
(2.5%). On the routed design with its clock trees (282 mW at the fast
corner, activity 0.2) the drop is 7.4 mV on ``VDD`` and 9.1 mV on ``VSS``
(0.56% and 0.69%). These are the flow's own estimates. The sign-off figure
comes from the workload's activity at the typical corner.

Scan
~~~~

Full scan uses ``sg13g2_sdfrbpq`` flip-flops, swapped in after the
floorplan and stitched by location after global placement
(``flow/scan_stitch.tcl``). There are 17 chains:

=======  =========  ===============  ===========================================
chains   clock      flip-flops       area
=======  =========  ===============  ===========================================
0 - 15   clk_pix    902 to 905 each  16 strips of equal count, west to east
16       clk_reg    372              all ``clk_reg`` flip-flops
=======  =========  ===============  ===========================================

Each chain runs through its flip-flops in two columns, the first south and
the second north, swept in bands of two rows, so that it crosses the centre
macro rows twice. Its first and last flip-flop are the northmost ungated
ones of its first and second half, no synchronizer stage and none in a
macro channel, within 350 um of the north edge. The first stage of each
synchronizer is followed by its own second stage, so that it feeds no other
flip-flop and never ends a chain. The net between the two stages gets no
buffer from any repair. The chains' outputs replace the tie cells
of ``scan_out``, and ``scan_en`` gets a buffer tree from the placement's
repair. The register block is held in the north-east corner, below its
pins, so that the ``clk_reg`` chain ends near the north edge too.

No chain mixes clocks, so no lockup latch is needed between domains. A
chain does cross between gated and ungated branches of its clock, but the
tree balances the gated branches against the free ones and the flow
repairs hold on every shift path, so no lockup latch is used there either.
``scripts/scan_chains.tcl`` prints the chains into
``build/flow/reports/scan_chains.rpt``, and the floorplan check holds them
to the rules above.

Speed grade at 172.8 MHz
------------------------

A sensor with a 600 kHz line rate needs 288 pixel-clock cycles a line at
172.8 MHz, so ``clk_pix`` runs at 5.787 ns. The revision ``dde_173`` gets
there by timing ECO rounds that continue from the ECO revision's last
round. The frozen set and the ECO limits are those of the 161.9 MHz
revision. The uncertainties, port budgets, latency, tracker loop, drop and
layers are unchanged. The tracker loop takes the same number of cycles at
any period, so it still fits the 32-cycle blanking.

Budgets at 5.787 ns
~~~~~~~~~~~~~~~~~~~

The budgets below are derived from the signed-off base. They are checked
against its routed database timed at 5.787 ns on sign-off's parasitics,
slow corner with maximum RC for setup and fast corner with minimum RC for
hold (``make grade-budget``).

The SRAM read path needs the macro clock to lead the registers by
5.83 + 0.35 + 0.19 - 5.787 = 0.58 ns at the slow corner. The routed mean
lead is 0.809 ns and the clock tree is frozen, so this margin of about
0.23 ns cannot grow. The worst read path has +0.119 ns. Its capturing
flip-flop is clocked only 0.66 ns after the macro, and that costs more than
its clock-to-output (5.61 ns derated) and setup (0.32 ns) save against the
figures above.

Paths into the macros keep about 5.787 - 0.809 - 0.85 = 4.13 ns. The worst
has +0.481 ns, a memory enable from the input register of the right
reference's valid.

The port paths keep 5.787 - 2.5 = 3.29 ns behind the input budget and
5.787 - 3.1 = 2.69 ns ahead of the output budget. The worst port path has
+0.97 ns.

The settings and drift handshakes keep their bound of 6.0 ns on every
crossing. A held set changes on the edge that raises its request and is
taken at least two receiving periods later, behind the request's two
synchronizer stages, which is over 11.5 ns at 5.787 ns and 80 ns in the
register domain. The bound therefore keeps the held set stable when it is
taken at every revision's clock, and the constraints give that reason.

The routed base timed at 5.787 ns gives:

.. table:: Setup of the routed base at 5.787 ns by path class

   ======================  ==========  ========  =========  ===========
   class                   worst (ns)  TNS (ns)  endpoints  instances
   ======================  ==========  ========  =========  ===========
   lane products and sums  -0.563      -1.580    9          129
   SRAM read               +0.119      0         0          0
   SRAM inputs             +0.481      0         0          0
   weight nets             above +1.0  0         0          0
   read-data nets          +0.119      0         0          0
   arbiter                 above +1.0  0         0          0
   ports                   +0.97       0         0          0
   other                   -0.114      -0.135    2          43
   ======================  ==========  ========  =========  ===========

The read-data nets are the SRAM read paths from the macro pin to the
capturing flip-flop beside it, so they share that class's figure. The
weight nets are the paths from the coefficient unit into the lanes' weight
registers. The worst failing endpoints are the difference registers of
lane 3 in both references, which the test pipeline's last stage for that
lane feeds over about 2 mm of wire through two drive-1 inverters, and the
top bits of lane product sums. The other two are tracker sums, whose last
cell (an ``xnor2_1``, which comes in no stronger size) drives 312 um of
wire to its register. Hold is +0.070 ns at the fast corner with no failing
endpoint. The grade therefore needs sizing and a buffer beside a few weak
drivers of long nets, well inside the ECO limits, and no new net topology.

Power recovery at 155.5 MHz
---------------------------

The revision ``dde_lp`` is the base with part of its power recovered, for a
chip that takes it in place of ``dde``. It runs at the base's 6.430 ns with
the base's limits, and its own target is at most 247.0 mW on the workload at
the typical corner, 2.6% below the base's 253.71 mW. Its frozen set and ECO
limits are those of the 161.9 MHz revision: the RTL, netlist function,
floorplan, macros, pins, power grid, flip-flops and clock tree stay as they
are, and a round may touch at most 4% of the base's 124,754 instances (4,990)
and add at most 2% to its 1,976,116 um2 of cell area. The base was sized for
6.176 ns and has +0.080 ns of setup slack at 6.430 ns, and most of its
logic far more, so it has slack to give back for power.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power figures of the base (run signoff-8, the workload at
6.430 ns, typical corner) fall into these groups (``make lp-breakdown``):

.. table:: Power of the base by group

   ======================  =========  =======
   group                   mW         share
   ======================  =========  =======
   flip-flops              117.173    46.2%
   macros                  61.101     24.1%
   clock tree              33.386     13.2%
   combinational cells     42.050     16.6%
   total                   253.710
   ======================  =========  =======

Only the combinational cells may change. Among them, cells of the smallest
drive take 89.8% of the group's power, drive 2 takes 7.0%, drive 4 2.1% and
drives 8 and 16 1.1%. By family, inverters take 21.3%, ``xnor2`` 10.8%,
``o21ai`` 10.2%, buffers 9.2%, ``a22oi`` 8.8% and ``xor2`` 6.2%, and no other
family more than 6.2%. Most of this power is the switching of the cells'
output nets, which the wires and the loads set, and a smaller cell does not
change it.

Budget
~~~~~~

The budget was taken on release 1.4's base (runs eco-lp-1 and release-4),
whose flip-flops, macros and clock tree drew within 0.05 mW of the figures
above and whose combinational cells drew 0.67 mW less. Every combinational cell outside the frozen set and the
hold buffers that had a smaller size in its family (4,515 cells) was downsized to its smallest
size one at a time, and the power of the cell, the drivers of its inputs and
its loads was compared on the workload's activity. The best 500 save
0.393 mW, the best 2,000 save 0.751 mW and all 4,515 save 0.845 mW. The 356
of them that drive a macro pin must keep their size (below), and without
them all save 0.623 mW. Removing the 4,900 repair buffers that save the most
would give about 0.63 to 0.79 mW by the same estimate. Every one of these
cells has at least +0.594 ns of setup slack before any change, so the setup
margin limits only what a cell may take once its neighbours have been
downsized. The whole power of the 4,900 highest-power combinational cells
is 11.6 mW, so even taking half of it away would be needed for the 6.0 mW
that the target asks.

The ECO limits therefore cannot reach 247.0 mW. Under 1 mW, or about
252 mW, is the most that resizing and buffer removal can give on this
layout. The target is kept as the revision's goal, and the miss stands in
the pending list with the best figure.

The round
~~~~~~~~~

``eco/dde_lp_round_1.tcl`` reads the routed base with sign-off's parasitics
and the activity of the workload that sign-off's power check runs, simulated
on the routed netlist (``make lp-activity``). It ranks the candidates by the
power saved per cell touched, downsizes them in batches of 250 and times the
design after each batch. A cell whose paths keep less than 0.2 ns of setup
slack at the slow corner, or that drives a pin over its slew, capacitance or
fanout limit, goes back one size at a time, and so does a cell whose output
slew passes 0.35 ns at the slow corner, where nine in ten of the base's
outputs stay under 0.24 ns (median 0.13 ns). A weak
driver on a long net makes the delay follow the wire that the router draws
again. Cells that drive a macro pin keep their size, since the macros' inputs
allow only 0.595 ns of slew. Clock-tree cells, clock gates,
flip-flops, synchronizers, macros, tie cells and hold buffers are never
touched. The smaller cells keep their place, so only their nets are routed
again. Hold is checked at the fast corner after the round.

On release 1.4's base the router's power figures were 12.8% below
sign-off's, all in the flip-flops. With the same pin activities and slews, the router gives a
scan flip-flop 3.69 uW of internal power where sign-off's timer gives
5.90 uW. The clock tree and the macros agree within 0.01 mW, and the
combinational cells within 0.9% (41.03 against 41.38 mW), so the ranking of
combinational cells rests on figures that agree with sign-off's.

Derivative at 6 lanes
---------------------

``dde6`` is the block at ``LANES`` = 6, for a chip that carries more blocks
than the image ASIC's four. Each copy covers 1,536 columns, which are six
256-column sensor taps. The line of 288 ``clk_pix`` cycles, the base clock
of 6.430 ns (155.5 MHz, a 540 kHz line rate), the latency of 14 cycles, the
tracker loop, the register map and the behaviour are those of ``dde``, and
so are the targets, the port budgets, the layers, the edges and the rule
for the outline (3:2 at 66% starting utilization). The ID register reads
0xDDE00006. No ECO revision or speed grade of ``dde6`` is planned, so it is
timed at 6.430 ns only. The top cell and every hand-off view are named
``dde6``, which lets a chip hold it beside other blocks. Its ports are given in the interface document
(Mandolino-DDE interface, Derivative at 6 lanes).

The derivative shares the RTL and the scripts of the released revisions
``dde``, ``dde_eco`` and ``dde_173``, which stay exactly as released.
Synthesis at 8 lanes writes the released netlist, and the three routed
databases rebuild with the same DEF and GDS.

Level selection
~~~~~~~~~~~~~~~

Four text macros select the level. Their defaults are the released values,
and the ``dde6`` level sets the values below for synthesis, simulation and
sign-off.

=====================  ============  =====================  ======================================
text macro             default       ``dde6``               selects
=====================  ============  =====================  ======================================
``DDE6``               not defined   defined                name of the top module, ``dde6``
``DDE_LANES``          8             6                      default of ``LANES``
``DDE_SCAN_CHAINS``    17            14                     width of ``scan_in`` and ``scan_out``
``DDE_SRAM_HI``        ``dde_sram``  ``dde_sram_narrow``    wrapper of the ``hi`` macros
=====================  ============  =====================  ======================================

The module line names the top in full (``module dde6`` under ``DDE6``,
else ``module dde``), because sign-off's mutant check finds the file of
the top by that text. Written as a macro, it left the unmutated top in the
mutant builds. A parameter cannot rename a module, and choosing the ``hi`` wrapper by
``LANES`` would need a generate block. A generate block adds its own scope
to every instance inside it, so every 8-lane macro (for example
``u_ref_l.u_linebuf.u_sram_hi0.u_macro``) would be renamed in the released
DEF, and the ECO rounds, which find cells by name, would no longer rebuild.
The equivalence check does not see such a change. With the text macros at
their defaults the 8-lane levels elaborate exactly as released, and
``dde6`` elaborates at 6 lanes with no parameter override, which is how
sign-off's bench runs it, with its own mutants and coverage.

Line buffers at 6 lanes
~~~~~~~~~~~~~~~~~~~~~~~

A line stays two macros wide, and the instance names are those of ``dde``.
Lane ``k`` is held in bits ``12(k mod 4) + 11`` to ``12(k mod 4)`` as in
the base.

=====  ====================================  ======================  =======================
macro  master                                bits used               wrapper
=====  ====================================  ======================  =======================
lo     ``RM_IHPSG13_1P_256x48_c2_bm_bist``   0 to 47, lanes 0 to 3   ``dde_sram``
hi     ``RM_IHPSG13_1P_256x32_c2_bm_bist``   0 to 23, lanes 4 and 5  ``dde_sram_narrow``
=====  ====================================  ======================  =======================

Bits 24 to 31 of the ``hi`` macro are written as zero and never read. The
narrow wrapper keeps the 48-bit ports of ``dde_sram``, so the line buffer
takes either wrapper. Only bits 0 to 31 of the write data reach the macro,
and the read data above bit 31 is zero. Everything else is as in
``dde_sram``: a read-data flip-flop at the macro pin, ``A_DLY`` high, the
BIST inputs tied off, the bit mask all ones and no access while
``scan_mode`` is high.

By the kit's LEF views the 256x32 is 416.64 by 118.78 um and the 256x48
596.48 by 118.78 um, and both have their signal pins along the same long
edge. The twelve macros take 722,030 um2, which is 128,170 um2 less than
twelve 256x48.

Size and outline
~~~~~~~~~~~~~~~~

Trial synthesis at 6 lanes gives the sizes below (Trial synthesis and the
lane count, Other lane counts). Areas are of standard cells without
synthesis buffers, and the lanes row counts every lane of both references.

==================  ===========  ===========  ===============  ===============
unit                cells (6)    cells (8)    area (6, um2)    area (8, um2)
==================  ===========  ===========  ===============  ===============
``dde_lane``        63,576       85,808       882,632          1,188,714
``dde_track``       10,881       12,990       146,082          171,092
``dde_linebuf``     2,064        2,712        64,872           85,564
``dde_input``       1,150        1,465        52,042           67,347
``dde_arbiter``     1,361        1,781        24,958           32,969
``dde_cdc``         543          543          23,827           23,829
whole block         80,973       106,752      1,220,691        1,596,090
==================  ===========  ===========  ===============  ===============

The block has 11,521 flip-flops against 14,815, and its standard cells take
1,394,438 um2 with every flip-flop at the area of its scan twin.

The synthesis of ``dde6`` itself, with the 256x32 in its ``hi`` rows, has
81,118 cells, 11,521 flip-flops and 1,221,425 um2 (run record Synthesis of
the 6-lane derivative). The outline follows the base's rule (Floorplan):
the standard cells at the start of placement, with scan flip-flops and tie
cells counted and synthesis buffers removed, plus the macros, over the core
at 66%, with a 3:2 die and a core of whole sites and rows inside the base's
margins. On the frozen netlist of ``dde6`` this gives::

    cells     = 93,796 cells, 1,481,009 um2 with scan flip-flops and tie cells
    macros    = 6 x 70,849.9 + 6 x 49,488.5 = 722,030 um2
    core area = (1,481,009 + 722,030) / 0.66 = 3.338 mm2
    core      = 2251.68 x 1481.76 um (4,691 sites by 392 rows, 66.03%)
    die       = 2292.00 x 1527.12 um = 3,500,159 um2 (3:2 within 0.1%)

The die is 80% of the base's 4,396,467 um2. This outline is fixed at the
RTL freeze of ``dde6`` (RTL freeze, below).

Floorplan at 6 lanes
~~~~~~~~~~~~~~~~~~~~

The base's arrangement is kept, with four rows of three macros centred in
x and the pin edges facing the bands. Rows B and C are shorter, because
they hold the 256x32.

===  =============  ====================================  =========  ===========
row  place          macros                                pins face  length (um)
===  =============  ====================================  =========  ===========
D    north edge     right reference ``lo``, 256x48        south      1,870.08
C    centre, upper  right reference ``hi``, 256x32        north      1,330.56
B    centre, lower  left reference ``hi``, 256x32         south      1,330.56
A    south edge     left reference ``lo``, 256x48         north      1,870.08
===  =============  ====================================  =========  ===========

Rows B and C stand back to back 4.36 um apart, as in the base, for the
macros' NWell spacing. Each band spans the full core width and is
499 um high. Lanes 0 to 3 lie along the ``lo`` row
and lanes 4 and 5 along the ``hi`` row, and the tracker and coefficient
unit sit at the band's centre. Beside each end of rows B and C 460 um stays
free, against 329 um in the base. The west area holds the test
input registers and the test-pixel delay, and the east area the arbiter and
output registers. The input registers and write-data drivers of each
reference sit at its band's west end, and the register block at the
north-east end of the right band, below the register pins. After global
placement the cells take 59.5% of the free area in band A-B and 59.4% in
band C-D, and global routing finds no overflow (run record First placement
of the 6-lane derivative).

The strip beside the east end of row D is 191 um wide, against 329 um in
the base, and the register block fills it. The buffers that placement puts
on the register port therefore join the register corner's group, so that
they stay beside their pins. Left free, they were legalized below the
row's corner, and the port routes overfilled three gcell edges there.

Every pin keeps its edge. The counts follow from the port widths.

=====  =====================================================  ======  =====
edge   ports                                                  dde6    dde
=====  =====================================================  ======  =====
west   ``ref_l_*``, ``ref_r_*`` and ``test_*`` (74 each),     224     296
       ``clk_pix``, ``rst_pix_n``
east   ``diff_data``, ``diff_valid``                          85      113
north  ``scan_*`` (30), ``clk_reg``, ``rst_reg_n`` and        107     113
       ``reg_*`` (77 together)
south  none                                                   0       0
=====  =====================================================  ======  =====

Scan at 6 lanes
~~~~~~~~~~~~~~~

The chains are stitched by location as in the base (Scan). The chain count
is a setting of the level, and the scan ports and the scan-port constraints
follow it, so that no constraint names a chain that the level lacks and no
scan output is left unconstrained in ``func``.

=======  =========  =======================  ===========================================
chains   clock      flip-flops               area
=======  =========  =======================  ===========================================
0 to 12  clk_pix    about 860 each           13 strips of equal count, west to east
13       clk_reg    about 372                all ``clk_reg`` flip-flops
=======  =========  =======================  ===========================================

The register domain does not depend on the lane count, so its chain keeps
the base's length. The stitched chains hold 857 to 859 flip-flops on
``clk_pix`` and 372 on ``clk_reg``, within the base's longest chain of 905,
which the floorplan check holds every level to. The chain ends follow the
base's rules, except that an end may lie up to 400 um from the north edge
in place of 350 um. The register corner fills the north 220 um of the
easternmost strip with ``clk_reg`` flip-flops, so that chain's
``clk_pix`` flip-flops start 370 um from the edge.

Clock advance of both macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock trees, the power grid and its feed follow the base (Clock tree,
power and scan), and the twelve macro clock pins hang on the shallower
branch with one buffer for each row. Rows A and D hold the 256x48 and rows
B and C the 256x32. The base derived its window from the 256x48 alone, so
it is derived again here from the kit's Liberty views of both macros, at
the slow (1.08 V, 125 C) and the fast corner (1.32 V, -55 C). Each figure
is the least and the greatest value over the view's tables, rise and fall,
in ns.

===============  ===============  ===============  ===============  ===============
figure           256x48 slow      256x32 slow      256x48 fast      256x32 fast
===============  ===============  ===============  ===============  ===============
clock to A_DOUT  5.15 to 5.57     5.02 to 5.44     1.89 to 2.05     1.84 to 2.00
A_DIN setup      -1.13 to -0.39   -0.96 to -0.22   -0.38 to 0.00    -0.32 to 0.06
A_DIN hold       0.50 to 1.25     0.33 to 1.08     0.10 to 0.49     0.04 to 0.43
A_ADDR setup     -1.27 to -0.07   -1.27 to -0.07   -0.54 to 0.11    -0.54 to 0.11
A_ADDR hold      0.17 to 1.38     0.17 to 1.38     -0.01 to 0.64    -0.01 to 0.64
A_MEN setup      -0.21 to 0.97    -0.21 to 0.97    -0.17 to 0.51    -0.17 to 0.51
A_MEN hold       -0.16 to 0.91    -0.16 to 0.91    -0.14 to 0.48    -0.14 to 0.48
A_WEN setup      -0.22 to 0.97    -0.22 to 0.97    -0.17 to 0.50    -0.17 to 0.50
A_WEN hold       -0.17 to 0.91    -0.17 to 0.91    -0.14 to 0.48    -0.14 to 0.48
A_REN setup      -0.61 to 0.65    -0.61 to 0.65    -0.30 to 0.38    -0.30 to 0.38
A_REN hold       -0.12 to 0.94    -0.12 to 0.94    -0.12 to 0.49    -0.12 to 0.49
===============  ===============  ===============  ===============  ===============

The two views differ only in the data input and the clock-to-output. The
256x32's data window lies 0.17 ns earlier at the slow corner (setup 0.17 ns
larger, hold 0.17 ns smaller) and 0.06 ns earlier at the fast one, and its
clock-to-output is 0.13 ns and about 0.05 ns shorter.

The derivation follows the base's, at ``dde6``'s period of 6.430 ns, with
the 5% late derate on the clock-to-output, about 0.35 ns of setup of the
capturing flip-flop, 0.19 ns of setup and 0.05 ns of hold uncertainty. The
advance is written ``a``.

- Read capture needs ``a`` >= 1.05 t(A_DOUT) + 0.35 + 0.19 - 6.430. The
  256x48 (5.57 ns, 5.85 ns derated) needs -0.04 ns and the 256x32 (5.71 ns
  derated) -0.18 ns, so both read paths meet without an advance. At
  6.176 ns the 256x48 would need 0.21 ns, which is the base's 0.19 ns with
  the whole table's 5.57 ns in place of 5.55 ns.
- Paths into the macros keep 6.430 - ``a`` - setup - 0.19 ns. The enables'
  setup of up to 0.97 ns is the same in both views and leaves 4.37 ns at
  ``a`` = 0.90 ns. The data setup of at most -0.39 ns (256x48) and
  -0.22 ns (256x32) leaves 5.73 and 5.56 ns, and the address keeps
  5.41 ns, so the enables set the limit in both views.
- Hold at the macro inputs needs hold + 0.05 - ``a`` from the launching
  register and its wire. At the kit's smallest slews, as in the base, the
  data hold is 1.08 ns (256x48) and 0.91 ns (256x32) at the slow corner and
  0.42 and 0.36 ns at the fast one. At the bottom of the window (0.70 ns
  slow, 0.30 ns fast) this needs 0.43 and 0.26 ns slow and 0.17 and
  0.11 ns fast. The address hold (0.85 ns slow, 0.34 ns fast) is the same
  in both views and needs 0.20 and 0.09 ns. Over the whole tables, which
  reach a 0.60 ns clock edge, the address hold rises to 1.38 ns in both
  views, and the flow's hold repair covers whatever the routed slews give.
- Hold at the read capture is not at risk. At the fast corner the 256x32's
  read data changes no sooner than 1.84 x 0.95 = 1.75 ns after its clock,
  which leaves 1.00 ns against an advance of 0.60 ns, the flip-flop's hold
  of at most 0.10 ns and the uncertainty.

Apart from its data setup, which stays well inside the enables' limit, every
constraint of the 256x32 is the same as the 256x48's or easier. One window
therefore suits both macros, and the base's is kept: 0.70 to 0.90 ns at the
slow corner and 0.30 to 0.60 ns at the fast one, with one target for all
four rows. The clock report holds ``dde6`` to the limits of the base's table
(Clock trees). The clock stage aims ``dde6``'s lead at 0.80 ns and the
base's at 0.75 ns, each with a window of 0.05 ns either side. The routed
lead of ``dde6`` is 0.842 ns slow and 0.392 ns fast. At the bottom of the window the read paths keep 0.74 ns
(256x48) and 0.88 ns (256x32) of setup margin at 6.430 ns.

Timing budget at 6 lanes
~~~~~~~~~~~~~~~~~~~~~~~~

``clk_pix`` runs at 6.430 ns and ``clk_reg`` at 40 ns, with the base's
uncertainties and 5% OCV. The port budgets leave 6.430 - 2.5 = 3.93 ns from
the pixel pins to the input registers and 6.430 - 3.1 = 3.33 ns from the
output registers to the difference pins, before the uncertainty, and
22 ns on each side of the register port. The pipeline and its 14 cycles do
not depend on the lane count. At 6 lanes the tracker's sum tree keeps its
three register levels (three pair sums, two partial sums and the total),
so the table in Tracker loop timing holds unchanged.

Trial synthesis ran at 6.176 ns, as the base's synthesis does. Its latest
path at 6 lanes runs from the loop gain's exponent register in ``u_cdc``
through the tracker's shift and saturation to its offset step (``u_track``,
``delta_q``). By the synthesis estimate it misses 6.176 ns by 0.52 ns, which
would be about 0.27 ns at 6.430 ns. The 8-lane block missed by 0.31 ns there
and met after layout. Placed timing at the slow corner, with scan
flip-flops, clock gates, OCV and uncertainty and ideal clocks, gives the
path 1.734 ns of slack at 6.430 ns, so it needs no fix. The worst placed
path is a lane's gradient product, at +0.109 ns, as in the base. After
routing the worst setup slack is +0.719 ns at 6.430 ns and the worst hold
slack +0.088 ns by sign-off (run record First full pass of the 6-lane
derivative).

RTL freeze
~~~~~~~~~~

The RTL of ``dde6`` is frozen at commit 1f72ee2. Its first full sign-off
called for one change to the RTL text, the top's module line written in
full, which leaves both netlists as they were. Synthesis of the frozen
RTL writes ``dde6.v`` with SHA-256 ``4d4dab2ed9e9b294...``, the netlist
that the outline above was derived from. The outline of ``dde6`` is
therefore fixed:

=====================  =======================================
die                    2292.00 x 1527.12 um, 3,500,159 um2
core                   2251.68 x 1481.76 um, 3,336,449 um2
starting utilization   66.03%
=====================  =======================================

The level's settings hold these figures (``frozen_die_width`` and
``frozen_die_height``), so the floorplan no longer sizes the outline from
the netlist. The die area joins the limits of ``dde6`` as a goal.
