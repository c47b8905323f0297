Grade round 1: dde_173 at 5.787 ns
==================================

The speed grade ``dde_173`` continues from the ECO revision's last round
(``build/eco/round_1``, the routed base of route-12 with no cell touched).
Before the round, ``make grade-budget`` timed the routed base at 5.787 ns in
func mode on the parasitics that sign-off extracts, slow corner with maximum
RC for setup and fast corner with minimum RC for hold. The round
(``eco/dde_173_round_1.tcl``, ``make grade``) timed its own start the same
way and found the same figures.

What the round targets
----------------------

Four endpoints miss, all top bits of a lane's cubic product sum
(``px12_q``), with 119 instances on their worst paths::

     slack ns wire % stages  startpoint -> endpoint
       -0.049   30.5     28  u_ref_l.g_lane[7].u_lane.diff11_q[8] -> u_ref_l.g_lane[7].u_lane.px12_q[23]
       -0.023   22.4     32  u_ref_r.g_lane[4].u_lane.gx11_q[1] -> u_ref_r.g_lane[4].u_lane.px12_q[23]
       -0.003   30.1     27  u_ref_l.g_lane[7].u_lane.diff11_q[8] -> u_ref_l.g_lane[7].u_lane.px12_q[21]
       -0.001   26.8     30  u_ref_r.g_lane[0].u_lane.gx11_q[2] -> u_ref_r.g_lane[0].u_lane.px12_q[23]
        0.005   25.2     26  u_ref_r.g_lane[3].u_lane.weights_q[22] -> u_ref_r.g_lane[3].u_lane.prod_m1_q[20]

They start at the lane's own gradient and difference registers. None runs
through a weight net (from the coefficient unit into a lane's weight
register) or an SRAM read-data net (from a macro to the flip-flop beside
it): the weight nets have more than 1 ns of slack and the SRAM read paths
+0.125 ns (``doc/plan.rst``, Speed grade at 172.8 MHz). The one net of
several loads on a failing path whose wire outweighs its pins is the lane
register net ``u_ref_r.g_lane[4].u_lane.gx11_q[1]`` (6 loads). The
buffered topologies of the reference document on interconnect topology
optimization (bounded-radius and Steiner Elmore routing trees) were
therefore not applied. The round repairs setup with 0.1 ns in hand by
sizing, buffering and copies of drivers, with registers, macros and the
clock tree locked, legalizes only the changed cells, removes their nets'
wires and routes them again incrementally.

The repair found 22 endpoints within its margin and resized 77 instances
(72 up, 5 down). It could not reach the full 0.1 ns on all of them, which
the round allows. Detailed routing ended with 0 violations and no antenna
or unrouted net.

Before and after
----------------

==================================  ========  ========
figure (5.787 ns, sign-off RC)      before    after
==================================  ========  ========
setup worst, slow (ns)              -0.049    +0.041
setup TNS (ns)                      -0.076    0
setup failing endpoints             4         0
instances on failing paths          119       0
hold worst, fast (ns)               +0.091    +0.091
router / antenna violations         0 / 0     0 / 0
==================================  ========  ========

Setup by path class after the round: lane products and sums +0.041 ns,
SRAM read +0.125, SRAM inputs +0.339, other +0.099, ports +0.941, weight
nets and arbiter above +1.0 ns.

Sign-off's own timing of the round (run so-173p, ``signoff run
signoff/dde_173.toml --only`` every check but the bench, coverage, mutants,
DRC and LVS, at commit e3fa81e's content) gave setup +0.042 ns and hold
+0.091 ns, 280.8 mW on the workload at 5.787 ns, and passed frozen, slack,
electrical, equiv, rtl, gatesim, power and IR drop. Its goals check failed
only because that run measured no bench figure.

Cells touched
-------------

``make grade-report`` counts both revisions' rounds against the base's
122,521 standard-cell instances and 1,956,146 um2 of cell area::

    step               added removed resized   moved touched touched %   area um2  area %
    round_1                0       0       0       0       0     0.000       +0.0  +0.000
    round_1 total          0       0       0       0       0     0.000       +0.0  +0.000
    dde_173_round_1        0       0      74      21      74     0.060     +264.9  +0.014
    dde_173_round_1 total       0       0      74      21      74     0.060     +264.9  +0.014

    PASS: within the limits, and macros, flip-flops, clock trees, pins and power grid as in the base

The report counts 74 resized instances against the repair's own count of
77 resizings. The repair's table counts resize steps over its passes: 31
after its first pass and 77 after its second, so a cell resized in both
passes counts twice. A comparison of the cell masters in the base DEF and
the round's DEF finds 74 cells with a new master, 70 larger and 4
smaller, against the repair's 72 up and 5 down; the difference, 2 steps up
and 1 down, fits cells resized in both passes. If no cell took three
steps, the counts allow either three cells with two steps each, none back
at its first master, or two such cells, one of them back at its first
master (and so not among the 74). Which cells these were was not traced: the repair does not list
its steps, and neither its verbose option nor a limit on its passes split
them in a repeat of its setup repair outside the flow. Equivalence of the round's netlist with the frozen
RTL: EQUIVALENT (``make grade-equivalence``, 234 s).
