Power round 1: dde_lp at 6.430 ns
=================================

The revision ``dde_lp`` starts from the routed base (``build/flow/7_route``,
the layout of route-12) and must reach at most 247.0 mW on the workload at
6.430 ns, typical corner, within the ECO limits and with the frozen set of
the ECO revision (``doc/plan.rst``, Power recovery at 155.5 MHz). The base
uses 252.967 mW there by sign-off's figures (release-4).

Activity
--------

``make lp-activity`` runs the bench's workload (``+test=workload
+period_ns=6.430 +seed=1``, 70 lines of 288 cycles) on the routed netlist of
the base in the compiled simulator and writes the toggle count and time high
of every net as SAIF. This is the run that sign-off's power check makes. It
took 9 min 10 s on one core, checked 17,408 outputs with no failure and
measured one pixel per lane per cycle and a latency of 14 cycles. The round
annotates 123,033 of the 123,085 driver pins from it (0.04% left to
propagation). On the one flip-flop where they were compared, its clock, data
and output activities agree with sign-off's within 0.5%.

The router's power of the base and sign-off's
---------------------------------------------

The router's own power analysis of the base gives 220.705 mW, 12.8% below
sign-off's 252.967 mW. By group:

================  ==============  ==============
group             router (mW)     sign-off (mW)
================  ==============  ==============
clock tree        33.351          33.351
macros            61.104          61.102
flip-flops        85.217          117.131
combinational     41.033          41.384
total             220.705         252.967
================  ==============  ==============

The whole difference lies in the flip-flops. For one scan flip-flop
(``u_arbiter.g_lane[0].e13_q[10]``), the same pin activities set by hand in
both tools, on the same layout and parasitics, gave 3.69 uW of internal power
in the router and 5.90 uW in the open timer that sign-off runs. The
flip-flops are frozen, so the round changes none of them. The combinational
cells, which it ranks, agree within 0.9%, and the cell families within
0.2 mW each, so the ranking was trusted.

Budget
------

The round's first step writes the budget (``reports/budget.rpt``). The
first run of the round, which still downsized the drivers of macro pins
(below), gave::

    best candidates                                 cells  saving mW
    500 downsized to the smallest size                500      0.393
    2000 downsized to the smallest size              2000      0.751
    4900 downsized to the smallest size              4515      0.845
    4900 repair buffers removed                      4900      0.786

    all power of the highest-power cells             4900     11.603

With the 356 drivers of macro pins left out, as the round now does::

    500 downsized to the smallest size                500      0.268
    2000 downsized to the smallest size              2000      0.562
    4900 downsized to the smallest size              4159      0.623
    4900 repair buffers removed                      4900      0.630

Only 4,515 combinational cells outside the frozen set and the hold buffers
have a smaller size. Downsizing all of them would save 0.85 mW. The target
asks for 5.97 mW, half of all the power of the 4,900 highest-power
combinational cells, most of which is the switching of their output nets.

Three attempts
--------------

Each attempt ran the round up to its changes (``LP_METHOD``,
``LP_STOP=changes``) with the round's final settings and was judged by the
router's power on the base's wires and by its own timing, before routing.
The second was then also routed and timed on its extracted parasitics.

====================================  =======  ===========  ==========  =========
attempt                               cells    power (mW)   setup (ns)  hold (ns)
====================================  =======  ===========  ==========  =========
base                                  0        220.705      +0.594      +0.091
1 downsizing by activity (the round)  2,710    220.189      +0.200      +0.091
2 router's power recovery by slack    4,155    219.993      +0.208      +0.091
3 downsizing and buffer removal       2,759    220.202      -0.231      +0.091
====================================  =======  ===========  ==========  =========

1. Downsizing ranked by the power saved per cell, in batches of 250 with the
   design timed after each. A cell that leaves a path under 0.2 ns of setup
   slack, whose output slew passes 0.35 ns at the slow corner, or that drives
   a pin over a limit steps back one size at a time. Drivers of macro pins
   are left alone. It saves 0.516 mW with 2,710 cells.
2. The router's own power recovery (``repair_timing -recover_power 100``
   with a setup margin of 0.2 ns), which gives all spare slack to smaller
   cells and fewer buffers without regard to activity. It touches 4,155
   cells for 0.712 mW. Routed and extracted, it kept setup +0.152 ns and
   hold +0.088 ns with no limit broken, and read 219.974 mW (0.731 mW
   saved).
3. Downsizing and the removal of repair buffers, ranked together by the
   saving per cell touched (2,701 cells downsized, 58 buffers removed). The
   buffers removed in the first batch left their drivers with the whole
   load, and setup fell to -0.231 ns. A removal cannot be taken back in the
   round, so the attempt failed its margin with 0.503 mW saved.

No attempt comes near 5.97 mW, which the budget explains. The round keeps
attempt 1, which ranks by the workload's activity as the revision asks.
Attempt 2 saved 0.22 mW more after routing, mostly on weak drivers of long
nets that the round's slew bound keeps back. It was not signed off.

Two earlier versions of the round
---------------------------------

The first version had no slew bound and downsized the drivers of macro
pins. It downsized 3,389 cells and routed with setup +0.130 ns and hold
+0.087 ns, and sign-off read 252.008 mW on it (0.959 mW saved). Sign-off's
electrical check then failed on two SRAM data pins, whose slew at the slow
corner was 0.644 and 0.620 ns against the macro's limit of 0.595 ns
(``u_ref_r.u_linebuf.u_sram_lo2.u_macro/A_DIN[1]`` and
``u_sram_lo1.u_macro/A_DIN[15]``, each behind an inverter taken to size 1).
The round had not seen them, since it judged the limits on the base's wires.
The fix leaves every driver of a macro pin alone, and the routed power
report now fails on any pin over a slew, capacitance or fanout limit other
than the macros' read-data pins, which miss their output load limit in the
base too. On the first version's routed database it fails with those two
pins, as it must.

The second version left the macro drivers alone and downsized 3,044 cells.
Routed, it missed setup by 0.051 ns on the SRAM address path from
``u_input.ref_l_sol_q`` to ``u_ref_l.u_linebuf.u_sram_hi0.u_macro/A_ADDR[1]``
(1.734 ns of slack in the base). Two inverters of its repeater chain had
been taken from size 2 to size 1. On the rerouted net of one of them the
load grew from 0.187 to 0.234 pF, its delay reached 1.445 ns and its output
slew 1.468 ns, and the chain lost 1.7 ns in all. The round's timing on the
base's wires had kept 0.2 ns there. The third version, which is the round,
adds the bound of 0.35 ns on a downsized cell's output slew, so that no
weak driver is left on a long net.

The routed round
----------------

``make lp`` ran the round on the routed base, extracted its DEF and timed it
at 6.430 ns on those parasitics.

==================================  ========  ========
figure (6.430 ns, sign-off RC)      before    after
==================================  ========  ========
setup worst, slow (ns)              +0.594    +0.143
setup failing endpoints             0         0
hold worst, fast (ns)               +0.091    +0.091
router / antenna violations         0 / 0     0 / 0
unrouted nets                       0         0
limits broken (slew, cap, fanout)   0         0
power, router (mW)                  220.705   220.242
combinational power, router (mW)    41.033    40.585
==================================  ========  ========

The routed round keeps +0.143 ns, 0.057 ns less than the margin that the
round held on the base's wires. The worst path is a tracker sum
(``u_ref_r.g_lane[0].u_lane.acc_x_q[2]`` to
``u_ref_r.u_track.g_axis[0].g_pair[0].g_add.pair_q[32]``, 30 stages, 23%
wire).

Where the margin went (run trace-lp-1: ``make lp-trace`` at commit
962a6ba, whose rebuilt round DEF has the SHA-256 of so-lp-2's): the trace
times the routed round's 20 worst setup paths at the slow corner on the
round's own parasitics, and the same paths through the same pins on the
routed base given the round's 2,710 masters and the base's parasitics.

- The worst path reads +0.1434 ns routed and +0.2005 ns on the base's
  wires, so the whole loss of 0.057 ns is in the wires: the cells and their
  pin loads are the same in both. It is a ripple of downsized
  ``a21oi_1`` cells. Nine of its stages lost 2 ps or more each, 49 ps
  together, and each of them drives a net that the router drew again
  with 0.3 to 0.6 fF more wire (``u_ref_r.u_track._11606_/Y``: 1.39 to
  2.02 fF, 8.8 ps).
- Paths 1 to 5 lost 0.049 to 0.061 ns the same way. Of the 20 paths, 19
  lost between 0.005 and 0.061 ns, and one gained 0.012 ns.
- Over the whole design, at the slow corner, against the base:

  ============================  =======  =========  =====================  =====================
  nets                          count    changed    more wire              less wire
                                         over 5%
  ============================  =======  =========  =====================  =====================
  on the 2,710 resized cells    6,771    4,607      2,836 (+2.461 pF)      1,771 (-1.007 pF)
  all other nets                116,675  3,810      2,486 (+1.568 pF)      1,324 (-0.736 pF)
  ============================  =======  =========  =====================  =====================

  The rerouted nets came out longer on balance, and the router also moved
  3,810 nets that no resized cell touches to make room, so the loss is
  not only on the nets whose pins changed. The round's margin of 0.2 ns
  held with 0.143 ns to spare against sign-off's zero; a round that must
  keep a stated routed margin would need to allow about 0.06 ns for the
  reroute on chains of downsized cells.

Masters changed, the largest groups: 679 ``a21oi_2`` to ``a21oi_1``, 586
``inv_2`` to ``inv_1``, 468 ``nand2_2`` to ``nand2_1``, 195 ``a21o_2`` to
``a21o_1``, 166 ``nor2_2`` to ``nor2_1``, 111 ``and2_2`` to ``and2_1``, 109
``buf_2`` to ``buf_1`` (``reports/resized.rpt``).

Cells touched
-------------

``make lp-report`` counts the round against the base's 122,521
standard-cell instances and 1,956,146 um2 of cell area::

    step               added removed resized   moved touched touched %   area um2  area %
    dde_lp_round_1         0       0    2710       0    2710     2.212    -9572.8  -0.489

    PASS: within the limits, and macros, flip-flops, clock trees, pins and power grid as in the base

``make lp-report-selftest`` failed its five bad cases (a moved flip-flop, a
resized clock buffer, a shifted pin, a narrowed strap, every inverter
resized), and ``make lp-activity-selftest`` failed an activity file whose
unit nets and cells carry other names. ``make lp-equivalence`` proved the
round's netlist EQUIVALENT to the frozen RTL.

Sign-off
--------

Run so-lp-2 (``signoff run signoff/dde_lp.toml -j 8 --record`` on the
round of commit a5fd994, 57 min) passed 29 checks, DRC with the kit's extra
rules included, and recorded its figures in ``runs/signoff.csv``. It failed
only the revision's power goal::

    PASS  frozen       6 of 6 items passed, 420 s
    PASS  electrical   19 of 19 items passed, 674 s
    PASS  slack        36 of 36 items passed, 675 s
    PASS  power        4 of 4 items passed, 794 s
    PASS  ir           2 of 2 items passed, 1240 s
    PASS  drc          3 of 3 items passed, 3394 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 252.51 (at most 247)
    SIGNOFF FAIL dde_lp (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

==============================  ===========  ===========
figure (sign-off)               base         ``dde_lp``
==============================  ===========  ===========
setup, slow (ns)                +0.595       +0.143
hold, fast (ns)                 +0.091       +0.091
scan shift setup / hold (ns)    +2.114       +2.117
                                / +0.091     / +0.091
power (mW)                      252.967      252.509
static IR drop VDD / VSS        0.248% /     0.248% /
                                0.275%       0.275%
cell area (um2)                 1,956,146    1,946,573
==============================  ===========  ===========

Sign-off's saving, 0.458 mW, matches the router's 0.463 mW. The miss of
5.5 mW against the goal is listed in ``signoff/pending`` with this figure.
The hand-off views (``build/handoff/dde_lp``) passed the views check against
this run: setup from -0.044 to +0.303 ns above sign-off at the inputs and
+0.066 to +0.214 ns at the outputs, hold +0.016 to +0.067 ns at the inputs.

Not run: the routed round of attempt 2 was timed and its power read, but it
was not signed off. The release bars were not applied to ``dde_lp``.
