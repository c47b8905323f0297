Sign-off of the relaid configurations (signoff-8)
=================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
d1a7a6d, cloned beside the locked limits, with an empty build folder, from
07:30 to 09:40 UTC, 2026-12-26 (2 h 10 min, 12.5 GB peak resident
memory). The make rebuilt the 8-lane level from
synthesis with the drift readback mend, ran the project's checks, signed
off ``dde``, ran the three 8-lane rounds with their reports, self-tests and
equivalence checks, the workload's activity run and the hand-off views,
and signed off ``dde_eco`` and ``dde_173``. It then stopped with status 2
in the views check of the base (below), before ``dde6`` and ``dde_lp``. The
views checks of ``dde_eco`` and ``dde_173`` were then run by hand on the
same build and failed at the same two ports.

In the same checkout and build folder, from 09:41 UTC, ``make LEVEL=dde6
signoff SIGNOFF_FLAGS=--record`` rebuilt ``dde6`` with its checks and
views, signed it off and checked its views (09:41 to 10:14), and beside it
``signoff run signoff/dde_lp.toml -j 6 --record`` signed off ``dde_lp``,
followed by ``make check-views-dde_lp`` (09:41 to 10:22). These two ran side by
side, with 8 and 6 cores, on a machine of 15 cores and 47 GB, with 22 GB
of its memory in use at one reading. Every other sign-off used 8 cores,
one after the other, and each wrote its figures to ``runs/signoff.csv``, which
this record's commit holds.

A release run compares a configuration's figures with that file and
refuses to write it, so the figures that the drift mend moved had to be
recorded in a run of their own first. This run is that run, with the
sign-off configurations of commit d1a7a6d, which leave the kit's extra DRC
rules out as a release of this size does (``[decks] extra_rules =
false``). It is not a release run: sign-off's record check wrote the
figures and compared none.

``dde_lp`` ends in SIGNOFF OPEN on its listed power goal. Every sign-off
check of the five runs passed but that goal, and every project check of
the make passed but the views check.

Load beside the run: the formal proofs (``make prove``, 4 threads, about
4 minutes) near the start, the power breakdown of the base from this run's
figures (one core, under a minute), and CI on a clean clone of commit
efe2f16 (up to 14 threads, 08:39 to 09:16).

The views check
---------------

The layout compare passed on every view. The port-slack compare failed on
the base, ``dde_eco`` and ``dde_173`` at two ports::

    check_views: FAIL setup reg_req: view gives 17.481 ns, sign-off 20.338 ns, 0.246 ns allowed
    check_views: FAIL setup test_valid: view gives 2.295 ns, sign-off 1.923 ns, 0.347 ns allowed
    check_views: timing dde_slow.lib setup: 476 ports compared, gaps allowed clk_pix 0.347 ns,
                 clk_reg 0.246 ns, least room left -2.610 ns
    check_views:   input  313 ports, view minus sign-off from -2.856 to +0.372 ns
    check_views:   output 163 ports, view minus sign-off from +0.054 to +0.154 ns
    check_views: timing dde_fast.lib hold: 507 ports compared, least room left 0.144 ns

(``dde_eco``: test_valid 2.042 against 1.670 ns; ``dde_173``: 1.653 against
1.281 ns.) ``test_valid`` drives
1,215 um of wire to its first cell, a ``buf_2`` at x = 1,070 um, because
the repairs of the flow removed the input buffer that placement put at the
pin; the view gives the pin 0.219 pF, and sign-off's ``buf_4`` driving that
load costs more than the 0.15 ns that the check allows for the port
driver. With that driver on the pin the router's timer gives 1.927 ns, as
sign-off does, and the view, which leaves the driver to the chip, gives
2.295 ns. Release 1.4's layout had 1,065 um there, and its check passed
with input gaps up to +0.303 ns. For ``reg_req`` the view's worst path runs through the write
decode to ``u_regs.set_gain_mx[1]`` (the router's timer gives the same
17.458 ns), while sign-off lists only the worst start point of each end
point, and its one figure for ``reg_req`` is the path to ``u_regs.ack_q``.
The check compares both sides of the gap, which holds only where
sign-off's figure is the port's worst path.

``dde_lp``'s views fail at the same two ports with the same figures as the
base. ``dde6``'s fail at ``reg_req`` alone (view 16.958 ns against sign-off's
20.251 ns), and its ``test_valid`` agrees within the allowance. The views
self-test of ``dde6`` did not run, since the check before it failed.

Sign-off
--------

Base, ``dde``::

    PASS  crossings    13 of 13 items passed, 342 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  mutants      2 of 2 items passed, 1573 s
            note: survivor 9 (all): rtl/dde_clock_gate.v:10: u_ref_l.g_lane[0].u_lane.u_weight_gate.scan_en stuck...
            note: survivor 96 (control): rtl/dde_input.v:126: u_input.since_q is never reset
            note: survivor 109 (control): rtl/dde_ref_path.v:80: u_ref_l.load_lane_q inverted
    PASS  drc          3 of 3 items passed, 1619 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  ir           2 of 2 items passed, 1663 s
            note: static, with ideal supplies: VDD at the 396 points of power.sources; VSS at the 374 points of p...
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO revision, ``dde_eco``::

    PASS  frozen       6 of 6 items passed, 548 s
    PASS  drc          3 of 3 items passed, 1575 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dde_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Speed grade, ``dde_173``::

    PASS  frozen       6 of 6 items passed, 480 s
    PASS  drc          3 of 3 items passed, 1591 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dde_173: 30 passed; not applicable: rebuilt, levels, faults, record

Derivative, ``dde6``::

    PASS  drc          3 of 3 items passed, 1384 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1726 s
            note: survivor 10 (all): rtl/dde_clock_gate.v:10: u_ref_l.g_lane[0].u_lane.u_weight_gate.scan_en stuc...
            note: survivor 96 (control): rtl/dde_input.v:126: u_input.since_q is never reset
            note: survivor 104 (control): rtl/dde_sram.v:18: u_ref_r.u_linebuf.u_sram_hi1.write stuck at 0 in '~w...
    PASS  goals        3 of 3 items passed, 0 s
            note: the design's goal.claimed (14) is not judged; this run gives 14
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dde6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Power revision, ``dde_lp``::

    PASS  frozen       6 of 6 items passed, 454 s
    PASS  power        4 of 4 items passed, 1866 s
            note: activity comes from a run without cell delays, so glitch power is left out
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dde_lp (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

=====================  ===============  ===============  ===============  ===============  ===============
figure                 ``dde``          ``dde_eco``      ``dde_173``      ``dde6``         ``dde_lp``
=====================  ===============  ===============  ===============  ===============  ===============
verdict                PASS             PASS             PASS             PASS             OPEN (power)
checks passed          29               30               30               29               29
period                 6.430 ns         6.176 ns         5.787 ns         6.430 ns         6.430 ns
setup slack            +0.080 ns        +0.277 ns        +0.101 ns        +0.803 ns        +0.104 ns
hold slack             +0.070 ns        +0.071 ns        +0.071 ns        +0.095 ns        +0.070 ns
scan shift setup       +1.984 ns        +1.983 ns        +1.983 ns        +2.954 ns        +1.975 ns
power (typical)        253.71 mW        264.05 mW        281.60 mW        202.28 mW        253.25 mW
IR drop VDD            0.224%           0.234%           0.249%           0.158%           0.224%
IR drop VSS            0.221%           0.230%           0.246%           0.183%           0.221%
cell area              1,976,116 um2    1,976,117 um2    1,976,237 um2    1,558,526 um2    1,966,401 um2
=====================  ===============  ===============  ===============  ===============  ===============

Against release 1.4 (run release-5), the base's setup slack at 6.430 ns
fell from +0.595 to +0.080 ns (``route_4.rst``), and its power rose
from 252.97 to 253.71 mW, mostly in the combinational cells
(41.38 to 42.05 mW).

The same layouts
----------------

The netlists and DEFs that this run built equal those of the working build
in which route-16 and the three rounds ran, and the 8-lane files equal
``tests/cases/released/dde.sha256`` (``scripts/check_released.sh`` on this
run's build folder: all 4 files equal).

=================================  ==========  ==================================
file                               compare     digest (first 16 hex digits)
=================================  ==========  ==================================
``synth/dde.v``                    SHA-256     4f00e05efceb26e7, equal
``flow/7_route.def``               SHA-256     45dbaa9f7f27d1b3, equal
``eco/round_1/dde.def``            SHA-256     545c15a8d96e8c27, equal
``eco_173/round_1/dde.def``        SHA-256     0c9dbb1f04d5abcf, equal
``flow/dde.gds``                   GDS digest  4ba2eba81563493d, this run
``eco/round_1/dde.gds``            GDS digest  f703a4e70919435a, this run
``eco_173/round_1/dde.gds``        GDS digest  7ef631ab8dc75488, this run
``dde6/synth/dde6.v``              SHA-256     d0dd7ff087d400a2, equal
``dde6/flow/7_route.def``          SHA-256     b602623b5534281a, equal
``dde6/flow/dde6.gds``             GDS digest  27922c37b360c866, this run
``eco_lp/round_1/dde.def``         SHA-256     fe4adfe00950547b, equal
``eco_lp/round_1/dde.v``           SHA-256     11ecbc8b36f9b60e, equal
``eco_lp/round_1/dde.gds``         GDS digest  18ce9b4604d750a0, this run
=================================  ==========  ==================================

Project checks
--------------

At both levels the floorplan and routing checks passed, the four-state run
printed XCHECK PASS and the scan shift printed SCAN PASS. The bench runs
passed (46 at 8 lanes, 13 at 6 lanes), and the runs with short resets
failed as they must. The three ECO reports passed, each report's self-test
failed on its bad cases, and the three rounds' equivalence checks gave
EQUIVALENT. The views of all five configurations were written, each timing
view in a session with its corner alone, and each was checked against its
routed DEF and its sign-off run (The views check, above). The views
self-tests of the base and of ``dde6`` did not reach their bad cases,
since the check of the real views before them failed.

What did not run
----------------

- A release run. The relaid configurations are not yet compared with this
  record under the release bars.
- The kit's extra DRC rules on any of the five layouts.
- ``make signoff`` does not run the routed netlists' own equivalence with
  the RTL at either level, the early sign-off, the floorplan, routing and
  clock self-tests. CI runs them on every landing (36 min 28 s at commit
  efe2f16, beside this run). Sign-off's own
  equivalence and RTL checks passed in all five runs.
- The power goal of ``dde_lp`` was not met, so ``dde_lp`` is not signed
  off.
