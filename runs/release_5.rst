Release 1.4 run (release-5)
===========================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
16b136a, cloned beside the locked limits, with an empty build folder, from
20:07 to 22:29 UTC, 2026-12-25 (2 h 21 min 44 s wall clock, 521% CPU on
average, 11.7 GB peak resident memory). The make rebuilt everything from
synthesis at both levels, ran the project's checks, signed off ``dde``, ran
the three 8-lane ECO rounds (``dde_eco``, ``dde_173``, ``dde_lp``) with
their reports, self-tests and equivalence checks, the workload's activity
run and the hand-off views, signed off ``dde_eco`` and ``dde_173``, checked
the three released revisions' views, rebuilt ``dde6`` with its checks and
views, signed it off and checked its views, and last signed off ``dde_lp``
and checked its views. Each sign-off used 8 cores, one after the other.

The make exited with status 2, as it must while the power goal of
``dde_lp`` is open: under the release bars nothing may be open, so
``dde_lp`` ends in SIGNOFF FAIL on that one goal, and ``make signoff``
passes its status on after the views check has run. Every other check of
the run passed.

Load beside the run: at 20:11 to 20:20, the power round's setup trace
(run trace-lp-1, ``runs/eco_lp_1.rst``) ran in the working copy's own build
folder, and its first call rebuilt that copy's activity run and power round
(one to two cores, 9 min); its two timing sessions took 10 s each on one
thread. ``make prove`` did not run. Nothing else ran.

Commit 16b136a adds to release 1.3 the power revision ``dde_lp`` (its
round, activity run, sign-off configuration and views), the listed power
goal, the short README and ``doc/releases.rst``. The RTL, constraints, flow
and ECO scripts of the four released configurations are those of
release 1.3.

Sign-off
--------

Base, ``dde``::

    PASS  drc          3 of 3 items passed, 928 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1152 s
        note: survivor 9 (all): rtl/dde_clock_gate.v:10: u_ref_l.g_lane[0].u_lane.u_weight_gate.scan_en stuck at 1 ...
        note: survivor 97 (control): rtl/dde_input.v:126: u_input.since_q is never reset
    PASS  ir           2 of 2 items passed, 1223 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dde: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision, ``dde_eco``::

    PASS  frozen       6 of 6 items passed, 458 s
    PASS  drc          3 of 3 items passed, 1027 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dde_eco: 31 passed; not applicable: rebuilt, levels, faults

Speed grade, ``dde_173``::

    PASS  frozen       6 of 6 items passed, 884 s
    PASS  drc          3 of 3 items passed, 1056 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dde_173: 31 passed; not applicable: rebuilt, levels, faults

Derivative, ``dde6``::

    PASS  drc          3 of 3 items passed, 788 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1135 s
        note: survivor 10 (all): rtl/dde_clock_gate.v:10: ... u_weight_gate.scan_en stuck at 1 ...
        note: survivor 97 (control): rtl/dde_input.v:126: u_input.since_q is never reset
        note: survivor 105 (control): rtl/dde_sram.v:18: u_ref_r.u_linebuf.u_sram_hi1.write stuck at 0 in '~write', ...
    PASS  rtl          7 of 7 items passed, 1209 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS dde6: 30 passed; not applicable: frozen, rebuilt, levels, faults

Power revision, ``dde_lp``::

    PASS  frozen       6 of 6 items passed, 379 s
    PASS  drc          3 of 3 items passed, 1299 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  power        4 of 4 items passed, 1067 s
    PASS  ir           2 of 2 items passed, 1481 s
    FAIL  goals        3 of 4 items passed, 0 s
        fail power_mw: 252.51 (at most 247) [open: 252.51 mW against at most 247.0 after three attempts
             (runs/eco_lp_1.rst): the ECO limits leave only the combinational cells, 16% of the power,
             and downsizing all of them saves under 1 mW]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL dde_lp (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

=====================  ===============  ===============  ===============  ===============  ===============
figure                 ``dde``          ``dde_eco``      ``dde_173``      ``dde6``         ``dde_lp``
=====================  ===============  ===============  ===============  ===============  ===============
verdict                PASS             PASS             PASS             PASS             FAIL (power)
checks passed          30               31               31               30               30, 1 failed
period                 6.430 ns         6.176 ns         5.787 ns         6.430 ns         6.430 ns
setup slack            +0.595 ns        +0.341 ns        +0.042 ns        +0.719 ns        +0.143 ns
hold slack             +0.091 ns        +0.091 ns        +0.091 ns        +0.088 ns        +0.091 ns
power (typical)        252.97 mW        263.27 mW        280.80 mW        201.79 mW        252.51 mW
IR drop VDD / VSS      0.248% / 0.275%  0.258% / 0.287%  0.276% / 0.306%  0.163% / 0.149%  0.248% / 0.275%
cell area              1,956,146 um2    1,956,146 um2    1,956,411 um2    1,577,164 um2    1,946,573 um2
=====================  ===============  ===============  ===============  ===============  ===============

Every figure of the four released configurations is that of release 1.3
in every digit given there, and every figure of ``dde_lp`` is that of
so-lp-2. The record check compared each run's 17 figures with
``runs/signoff.csv`` and passed, so that file gains no row; its ``dde_lp``
rows come from the recording run so-lp-2. The mutant survivors are the
known ones (``formal_6.rst``).

The same layouts
----------------

``make check-released`` compares the rebuilt netlist and the three released
8-lane DEFs with ``tests/cases/released/dde.sha256``, and it ran on this
run's build folder after the run (``scripts/check_released.sh``: all 4
files equal the release). The GDS compare by ``scripts/gds_digest.py``,
which leaves out the dates of the GDS headers. ``dde6`` is compared with
release 1.3 (release-4), and ``dde_lp`` with so-lp-2.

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
``eco_lp/round_1/dde.def``         SHA-256     fdb1e12d6e71f333, equal to so-lp-2
``eco_lp/round_1/dde.v``           SHA-256     5b6a856867eb5dc2, equal to so-lp-2's build
``eco_lp/round_1/dde.gds``         GDS digest  d83b03f040a26334, equal to so-lp-2's build
=================================  ==========  ==================================

Project checks
--------------

At both levels the floorplan and routing checks passed, the four-state run
printed XCHECK PASS and the scan shift printed SCAN PASS. The bench runs
passed (43 at 8 lanes, 12 at 6 lanes), and the runs with short resets
failed as they must. The workload's activity run annotated 123,033 of
123,085 driver pins, and its check failed on the SAIF with renamed nets.
The three ECO reports passed, each report's self-test failed on its five
bad cases, and the three rounds' equivalence checks gave EQUIVALENT.

The views of all five configurations were written, each timing view in a
session with its corner alone, and each was checked against its routed DEF
and its sign-off run (``scripts/check_views.py``). For ``dde_lp``::

    check_views: layout dde: size 2567.52 x 1712.34 um, 522 signal pins and 2 supply pins compared
    check_views: timing dde_slow.lib setup: 476 ports compared, gaps allowed clk_pix 0.363 ns,
                 clk_reg 0.246 ns, least room left 0.033 ns; untimed in both: scan_en scan_mode
    check_views:   input  313 ports, view minus sign-off from -0.044 to +0.303 ns
    check_views:   output 163 ports, view minus sign-off from +0.066 to +0.214 ns
    check_views: timing dde_fast.lib hold: 507 ports compared, gaps allowed clk_pix 0.245 ns,
                 clk_reg 0.191 ns, least room left 0.140 ns; untimed in both: rst_pix_n rst_reg_n scan_en scan_mode
    check_views: pass

The views self-test (a pin moved to Metal4, a period of 1 ns) failed as it
must on the base's and on ``dde6``'s views.

What did not run
----------------

- The kit's extra DRC rules on the five layouts of this build, which a
  release of this size leaves out. They ran with no marker on the same
  8-lane base and ECO DEFs in signoff-7, on ``dde6`` after release-4, and
  on ``dde_lp``'s DEF in so-lp-2.
- ``make signoff`` does not run the routed netlists' own equivalence with
  the RTL at either level, the early sign-off, the floorplan, routing and
  clock self-tests, or the released-files check; CI runs them on every
  landing, and the released-files check ran on this build after the run.
  Sign-off's own equivalence and RTL checks passed in all five runs.
- ``make prove`` is not part of ``make signoff`` and did not run beside
  this run; its last run is formal-6.
- The power goal of ``dde_lp`` was not met, so ``dde_lp`` is not signed
  off in this release. The four other configurations are.
