Base laid out again for the drift mend
======================================

The drift readback mend (``rtl/dde_cdc.v``: the drift copy and its valid
flag take slot snapshots alone) changes the netlist function of every
configuration, so both levels were laid out again from synthesis, and the
three 8-lane rounds were run again on the new base. The mend adds two gates
in the register domain. The 8-lane netlist grew from 108,964 to 108,972
cells by the synthesis report (area +80 um2), with the logic of ``u_cdc``
and ``u_regs`` mapped and named anew, and the flow then placed the whole
block anew.
Each run below took the same netlist and reached the routed reports in
about 6 minutes on 8 threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
     - next
   * - route-14
     - the mended netlist through the flow as it stood
     - placement stopped in the scan stitch: the first stage of the pixel
       reset synchronizer fed no second stage. The timing repair inside
       global placement had placed the two stages 500 um apart, at (1722,
       1014) and (1914, 1341) um, and put a buffer between them
     - hold the nets between synchronizer stages from repair
   * - route-15
     - the net behind every synchronizer's first stage held from repair,
       except while the stitch moves its scan input
     - routed, but the clock check failed: ``clk_pix`` skew 1.306 ns slow
       (limit 0.30) and 0.566 ns fast, insertion 3.122 ns slow. The tree
       builder had made two copies of the root buffer, and the nine delay
       buffers that set the SRAM advance went ahead of the original alone,
       so 5,165 registers came about 0.8 ns late
     - keep the root whole while the tree is built
   * - route-15a (clock stage only)
     - the root held whole
     - no copy, but the advance loop stepped between 0.716 and 0.810 ns
       for all 16 delay buffers: one buffer moves the lead by about
       0.094 ns, wider than the window of 0.72 to 0.80 ns
     - widen the window past one step
   * - route-16 (kept)
     - advance window 0.70 to 0.80 ns at the clock stage (aim 0.75,
       tolerance 0.05)
     - lead 0.706 ns at the clock stage after two macro-side delay
       buffers; every figure below
     - ECO rounds, sign-off
   * - dde6-route-3
     - ``dde6`` through the same flow (all three changes)
     - every check passes; no synchronizer buffer and no root copy arose
       at 6 lanes, and the lead loop stopped at the same step as before
     - sign-off

Routed base (route-16)
----------------------

==================================  ===============  ===============
figure                              route-12         route-16
==================================  ===============  ===============
setup worst at 6.430 ns (ns)        +0.594           +0.080
setup worst at 6.176 ns (ns)        +0.340           -0.174
instances on paths failing at       0 (0.00%)        25 (0.02%)
6.176 ns (limit about 1%)
hold worst, fast (ns)               +0.091           +0.070
instances                           122,533          124,766
cell area (um2)                     1,956,146        1,976,116
utilization, fillers aside          66.61%           67.09%
bands A-B and C-D                   59.0%, 58.9%     58.9%, 58.9%
SRAM advance, slow / fast (ns)      0.839 / 0.382    0.809 / 0.371
``clk_pix`` skew, slow / fast (ns)  0.239 / 0.112    0.237 / 0.084
router, antenna violations          0, 0             0, 0
global-route overflow               1 edge, 1 track  1 edge, 1 track
==================================  ===============  ===============

The worst path of the new base runs from the test pipeline's last stage for
lane 3 (``u_input.test_pipe[908]``), which placement left at x = 516 um in
the west third, through two drive-1 inverters and about 2,000 um of wire to the
difference registers of lane 3 in both references at x = 1,716 to
1,799 um. In route-12 that flop stood at x = 1,822 um beside its loads. The
path meets 6.430 ns and carries 88% wire. At 6.176 ns it and one more
endpoint miss, on 25 instances, inside the review's bound of about 1%
(DR-9), so the base was kept and the ECO revision's round repairs them.

ECO rounds on route-16
----------------------

Run eco-2 is round 1 of ``dde_eco`` on route-16. It resized one cell (a
drive-1 inverter of the path above) and meets 6.176 ns with +0.276 ns by
its own timing on sign-off's parasitics.

Run eco-173-2 is round 1 of ``dde_173``. The base timed at 5.787 ns
(``make grade-budget``) misses on 11 endpoints, worst -0.563 ns, on 163
instances: the lane 3 path above (9 endpoints with the lane products and
sums) and two tracker sums. The round as it stood resized 7 cells and
left one tracker endpoint (``u_ref_r.u_track.g_axis[1].quad1_q[32]``) at
-0.061 ns after routing: its last cell is an ``xnor2_1``, which has no
stronger size, at x = 1,417 um, and drives 312 um of wire to the frozen
register at x = 1,714 um. The setup repair tried a buffer and took it
back. Three trials with other settings of the setup repair (a higher price
on period, a few cells at a time, sizing and buffering alone) ended at the
same -0.056 ns before routing. The round now puts a ``buf_4`` beside each
drive-1 cell on a missing path whose net carries more than 0.02 pF of
wire, then repairs setup again (``eco/repair.tcl``). It buffered that one
net, touched 32 cells, and meets 5.787 ns with +0.101 ns after routing.

Run eco-lp-2 is the power round of ``dde_lp`` on route-16. It downsized
2,912 cells (2.334% of the 124,754 standard-cell instances, -0.492% of the
cell area) and keeps +0.104 ns of setup at 6.430 ns.

==========================  ===========  ===========  ===========
round (its own timing)      eco-2        eco-173-2    eco-lp-2
==========================  ===========  ===========  ===========
period (ns)                 6.176        5.787        6.430
setup before / after (ns)   -0.174 /     -0.113 /     +0.080 /
                            +0.276       +0.101       +0.104
hold after, fast (ns)       +0.071       +0.071       +0.070
cells touched (total)       1            32 (33)      2,912
share of instances          0.001%       0.026%       2.334%
cell area                   +0.000%      +0.006%      -0.492%
router, antenna violations  0, 0         0, 0         0, 0
equivalence with the RTL    EQUIVALENT   EQUIVALENT   EQUIVALENT
==========================  ===========  ===========  ===========

The grade's round starts from the ECO revision's round, so its setup before
(-0.113 ns) is that of eco-2's layout at 5.787 ns.

One unconstrained endpoint
--------------------------

The routed report had read the count of unconstrained endpoints with a
pattern for the timer's plural warning alone, so a single unconstrained
endpoint read as 0 and passed the route check. It now reads both forms and
stops on any other text about unconstrained endpoints
(``flow/unconstrained.tcl``). ``make check-route-selftest`` shows it on
every run: the routed report of ``dde6`` with the output delay of
``diff_valid`` removed gave::

    Warning: There is 1 unconstrained endpoint.
      diff_valid
    route_report: unconstrained_endpoints 1
    check_route: FAIL unconstrained endpoints in func: 1

and of five texts, the two that give no count stopped the reading, while
the pattern as it was read the singular warning as 0.

What was not done
-----------------

The test pipeline's last stages were not pulled toward their lanes in
placement, so the base keeps 0.08 ns of setup where route-12 kept
0.59 ns. The flow's checks of route-16 and its rounds all pass, the routed
netlists are EQUIVALENT to the mended RTL, and sign-off of all five
configurations is in ``signoff_8.rst``.
