ECO round 1 on the route-12 base
================================

Round 1 (``eco/round_1.tcl``, ``make eco``) started from the routed base of
route-12 and timed it at 6.176 ns in func mode on the parasitics that
sign-off extracts, slow corner for setup and fast for hold. It found no
endpoint that misses, so it targeted nothing and changed no cell. The flow
now times at sign-off's corner parasitics and keeps its setup repair margin
of 0.2 ns, and the arbiter is fenced (``route_3.rst``), so the base already
meets the ECO period.

Before and after
----------------

==================================  ========  ========
figure (6.176 ns, sign-off RC)      before    after
==================================  ========  ========
setup worst, slow (ns)              +0.340    +0.340
setup failing endpoints             0         0
instances on failing paths          0         0
hold worst, fast (ns)               +0.091    +0.091
router / antenna violations         0 / 0     0 / 0
==================================  ========  ========

Ten worst setup paths before the round, as the round reports them (wire
share here counts the net delays and the part of each driver's delay that
its wire's capacitance causes, so it reads higher than the router's own
split in ``route_3.rst``)::

     slack ns wire % stages  startpoint -> endpoint
        0.340   30.5     28  u_ref_l.g_lane[7].u_lane.diff11_q[8] -> u_ref_l.g_lane[7].u_lane.px12_q[23]
        0.366   22.4     32  u_ref_r.g_lane[4].u_lane.gx11_q[1] -> u_ref_r.g_lane[4].u_lane.px12_q[23]
        0.386   30.1     27  u_ref_l.g_lane[7].u_lane.diff11_q[8] -> u_ref_l.g_lane[7].u_lane.px12_q[21]
        0.388   26.8     30  u_ref_r.g_lane[0].u_lane.gx11_q[2] -> u_ref_r.g_lane[0].u_lane.px12_q[23]
        0.394   25.2     26  u_ref_r.g_lane[3].u_lane.weights_q[22] -> u_ref_r.g_lane[3].u_lane.prod_m1_q[20]
        0.399   26.7     30  u_ref_r.g_lane[4].u_lane.gx11_q[1] -> u_ref_r.g_lane[4].u_lane.px12_q[22]
        0.428   25.2     27  u_ref_r.g_lane[3].u_lane.weights_q[2] -> u_ref_r.g_lane[3].u_lane.prod_p2_q[20]
        0.435   24.2     25  u_ref_l.g_lane[1].u_lane.weights_q[22] -> u_ref_l.g_lane[1].u_lane.prod_m1_q[19]
        0.447   21.4     30  u_ref_r.g_lane[4].u_lane.gx11_q[1] -> u_ref_r.g_lane[4].u_lane.px12_q[17]
        0.455   26.6     32  u_ref_r.g_lane[4].u_lane.diff11_q[3] -> u_ref_r.g_lane[4].u_lane.py12_q[23]

All ten are gradient and cubic products inside a lane. The weight nets from
the coefficient unit to the lanes' weight registers and the SRAM read-data
nets are not among the failing or near paths, so the buffered topologies of
the reference document on interconnect topology optimization (bounded-radius
and Steiner Elmore routing trees) were not applied.

Cells touched
-------------

``scripts/eco_report.py`` (``make eco-report``) against the base's 122,521
standard-cell instances and 1,956,146 um2 of cell area::

    step               added removed resized   moved touched touched %   area um2  area %
    round_1                0       0       0       0       0     0.000       +0.0  +0.000
    round_1 total          0       0       0       0       0     0.000       +0.0  +0.000

    PASS: within the limits, and macros, flip-flops, clock trees, pins and power grid as in the base

The round removes and places the filler cells again, so the fill of its
rows differs from the base's, which the report leaves out. Equivalence of
the round's netlist with the frozen RTL: EQUIVALENT (``make
eco-equivalence``, 210 s).

The trial on the earlier base
-----------------------------

While the scripts were written, the round ran on a copy of the second
routed base (route-8), which was timed on sign-off's parasitics at -0.147 ns
at 6.176 ns: one failing endpoint, the arbiter path
``u_arbiter.g_lane[6].e13_q[2]`` to ``out14_q[13]`` (54% wire, a
``sg13g2_buf_1`` driving about 550 um to five loads), with 31 instances on
failing paths. The round resized 3 cells and moved 2 of them (0.002% of the
instances, +7.3 um2), and sign-off's ``--only slack,electrical`` then read
+0.126 ns setup and +0.079 ns hold, with ``--only lock,frozen`` passing. That
base is no longer the one signed off.

Not tested: the round's retry after a pin without access point in detailed
routing, and its antenna repair loop, neither of which occurred. Hold repair
ran only in a trial with a forced 0.12 ns margin.
