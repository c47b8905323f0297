Release 1.3 run (release-4)
===========================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
b679b06, cloned beside the locked limits, with an empty build folder, from
10:50 to 13:36 UTC, 2026-12-25 (2 h 45 min, exit status 0). The make
rebuilt everything from synthesis at both levels, ran the project's checks,
signed off ``dde``, ran both 8-lane revisions' ECO rounds with their
reports, self-test and equivalence checks and the hand-off views, signed
off ``dde_eco`` and ``dde_173``, checked the three revisions' views against
their runs, and then rebuilt ``dde6`` with its checks and views, signed it
off and checked its views. Each sign-off run used 8 cores, one after the
other. ``make prove`` ran on 4 threads during the first hour (run
formal-6), and nothing else ran on the machine.

Commit b679b06 adds to release 1.2 the derivative ``dde6`` (the RTL frozen
at 1f72ee2, its flow, checks and sign-off configuration), the locked
outline goal of ``dde6`` and the views check. The RTL, constraints, flow
and ECO scripts of the 8-lane revisions are those of release 1.2.

Sign-off
--------

Base, ``dde``::

    PASS  drc          3 of 3 items passed, 1865 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 2053 s
        note: survivor 9 (all): rtl/dde_clock_gate.v:10: u_ref_l.g_lane[0].u_lane.u_weight_gate.scan_en stuck at 1 ...
        note: survivor 97 (control): rtl/dde_input.v:126: u_input.since_q is never reset
    PASS  ir           2 of 2 items passed, 2261 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dde: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision, ``dde_eco``::

    PASS  frozen       6 of 6 items passed, 525 s
    PASS  drc          3 of 3 items passed, 2003 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dde_eco: 31 passed; not applicable: rebuilt, levels, faults

Speed grade, ``dde_173``::

    PASS  frozen       6 of 6 items passed, 1020 s
    PASS  drc          3 of 3 items passed, 2210 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dde_173: 31 passed; not applicable: rebuilt, levels, faults

Derivative, ``dde6``::

    PASS  drc          3 of 3 items passed, 1260 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1606 s
        note: survivor 10 (all): rtl/dde_clock_gate.v:10: ... u_weight_gate.scan_en stuck at 1 ...
        note: survivor 97 (control): rtl/dde_input.v:126: u_input.since_q is never reset
        note: survivor 105 (control): rtl/dde_sram.v:18: u_ref_r.u_linebuf.u_sram_hi1.write stuck at 0 in '~write', ...
    PASS  rtl          7 of 7 items passed, 1742 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dde6: 30 passed; not applicable: frozen, rebuilt, levels, faults

=====================  ================  ================  ================  ================
figure                 ``dde``           ``dde_eco``       ``dde_173``       ``dde6``
=====================  ================  ================  ================  ================
checks passed          30                31                31                30
period                 6.430 ns          6.176 ns          5.787 ns          6.430 ns
setup slack            +0.595 ns         +0.341 ns         +0.042 ns         +0.719 ns
hold slack             +0.091 ns         +0.091 ns         +0.091 ns         +0.088 ns
power (typical)        252.97 mW         263.27 mW         280.80 mW         201.79 mW
IR drop VDD / VSS      0.248% / 0.275%   0.258% / 0.287%   0.276% / 0.306%   0.163% / 0.149%
die area               4,396,467 um2     as ``dde``        as ``dde``        3,500,159 um2
lines, branches        100%, 100%        100%, 100%        100%, 100%        100%, 100%
mutants, control       96.667%, 95%      96.667%, 95%      96.667%, 95%      96.667%, 90%
=====================  ================  ================  ================  ================

The die area of ``dde6`` meets its locked goal of at most 3,500,200 um2
(goals: ``die_area_um2 3.5002e+06 (at most 3.5002e+06)``). Every figure of
the three 8-lane revisions is that of release 1.2 in every digit given
there, and every figure of ``dde6`` is that of dde6-signoff-3. The record
check compared each run's 17 figures with ``runs/signoff.csv`` and passed,
so that file gains no row: a release run compares the figures and does not
write them. The mutant survivors are the known ones, and ``make prove``
proves each of them equivalent (``formal_6.rst``).

The same layouts
----------------

``make check-released`` compares the rebuilt netlist and the three released
DEFs with ``tests/cases/released/dde.sha256``, and the GDS compare by
``scripts/gds_digest.py``, which leaves out the dates of the GDS headers.
``dde6`` is compared with the build of dde6-signoff-3 (commit 04c22a5).

=================================  ==========  ==================================
file                               compare     digest (first 16 hex digits)
=================================  ==========  ==================================
``synth/dde.v``                    SHA-256     e5e871323b9f4925, equal
``flow/7_route.def``               SHA-256     46faf755eeb2adc1, equal
``eco/round_1/dde.def``            SHA-256     044478c2cf9a644b, equal
``eco_173/round_1/dde.def``        SHA-256     e85a5213fe9bd888, equal
``flow/dde.gds``                   GDS digest  637297dbdc1ed842, equal
``eco/round_1/dde.gds``            GDS digest  0f3a256c143fcbee, equal
``eco_173/round_1/dde.gds``        GDS digest  115500b7b38a7c4b, equal
``dde6/synth/dde6.v``              SHA-256     4d4dab2ed9e9b294, equal
``dde6/flow/7_route.def``          SHA-256     764b26df521912e2, equal
``dde6/flow/dde6.gds``             GDS digest  ce26919406111a66, equal
=================================  ==========  ==================================

Project checks
--------------

At both levels the floorplan and routing checks passed, the four-state run
printed XCHECK PASS and the scan shift printed SCAN PASS (11,521 flip-flops
of ``dde6`` in 14 chains, 0 wrong). The bench runs passed (43 at 8 lanes,
12 at 6 lanes), and the runs with short resets failed as they must. Both
ECO reports passed, the report's self-test failed on its five bad cases,
and both rounds' equivalence checks gave EQUIVALENT.

The views of all four configurations were written, each timing view in a
session with its corner alone, and each was checked against its routed DEF
and its sign-off run (``scripts/check_views.py``)::

    check_views: layout dde6: size 2292.0 x 1527.12 um, 416 signal pins and 2 supply pins compared
    check_views: timing dde6_slow.lib setup: 370 ports compared, gaps allowed clk_pix 0.350 ns,
                 clk_reg 0.231 ns, least room left 0.068 ns; untimed in both: scan_en scan_mode
    check_views:   input  238 ports, view minus sign-off from -0.040 to +0.246 ns
    check_views:   output 132 ports, view minus sign-off from +0.053 to +0.163 ns
    check_views: timing dde6_fast.lib hold: 402 ports compared, gaps allowed clk_pix 0.240 ns,
                 clk_reg 0.184 ns, least room left 0.140 ns; untimed in both: rst_pix_n rst_reg_n scan_en scan_mode
    check_views:   input  270 ports, view minus sign-off from +0.021 to +0.062 ns
    check_views:   output 132 ports, view minus sign-off from -0.003 to +0.038 ns
    check-views-selftest: the moved pin and the short period failed, the dde6 views passed

How the views were seen to agree
--------------------------------

The check reads the abstract and the routed DEF and holds every signal and
supply pin of the DEF to the LEF's pin of the same name: the same
direction, layer and rectangles, and the LEF's size equal to the die. So
the sides and layers are those of the layout: ``dde6`` has 224 pin shapes
on Metal3 on the west edge, 85 on Metal3 on the east edge and 107 on
Metal2 on the north edge, and ``dde`` 296, 113 and 113.

For the timing it predicts each port's slack from the view, as a timer at
the chip would. The inputs take the setup and hold tables, the outputs the
clock-to-output tables at the pin's own capacitance plus the 10 fF load.
The run's budgets, clock periods, uncertainties and reference latencies
come from sign-off's own timing tables. The prediction must meet the
budget and lie within the allowed gap of sign-off's slack for that port.
The allowed gap is the 10% spread of the reference latency under the 5%
derates, which the view cannot carry, since the chip's timer takes the
latency as one figure, plus 0.15 ns for the port driver, which sign-off
models and the views leave to the chip. At the slow corner the views read
up to 0.30 ns more setup slack than sign-off at the 8-lane inputs and
0.25 ns at ``dde6``'s, most of it at ports that drive a buffer tree
(``ref_l_sol``, ``test_valid``). At the fast corner they read 0.02 to
0.07 ns more hold slack at the inputs. The parts of the gap were read from
the paths of two ports in the flow's own timer: the port driver's delay
(0.12 ns at ``ref_l_sol``, which drives a buffer tree) and the early and
late latency of the reference pin (0.77 and 0.82 ns on ``clk_reg``, at
``reg_rdata[0]``). They were not traced on every port. The first version of the check took the load without the pin's
own capacitance and read 0.3 ns of extra slack at ``reg_rdata``, which the
pin capacitance removed.

The self-test moves one pin to Metal4 in a copy of the LEF and sets the
pixel clock's period to 1 ns in a copy of the timing table, and both must
fail. The check was also run on the views and sign-off tables of
dde6-signoff-3 before this run, with the same figures.

Full rule deck on dde6
----------------------

After the run, the DRC check alone (``signoff run signoff/dde6.toml --only
drc``, not a sign-off) ran on ``dde6``'s GDS from this build with the main
and the kit's extra rules, in 44 min on 8 cores while CI ran beside it::

    PASS  drc          3 of 3 items passed, 2670 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
        note: density was not checked

What did not run
----------------

- The kit's extra DRC rules on the three 8-lane layouts of this build,
  which a release of this size leaves out. They ran with no marker on the
  same DEFs in signoff-7.
- ``make signoff`` does not run the routed netlists' own equivalence with
  the RTL at either level, the early sign-off, or the floorplan, routing
  and clock self-tests; CI runs them on every landing. Sign-off's own
  equivalence and RTL checks passed in all four runs.
- ``make prove`` is not part of ``make signoff``. It ran beside this run
  (formal-6).
