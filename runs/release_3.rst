Release 1.2 run (release-3)
===========================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
b75bf5d, cloned beside the locked limits, with an empty build folder, from
02:35 to 04:28 UTC, 2026-12-25 (1 h 53 min). The commit carries the bench
of bench-1 (``bench_1.rst``), with the RTL, constraints, flow and ECO
scripts of release 1.1. The make rebuilt everything from synthesis, ran the
project's checks, signed off ``dde``, ran both revisions' ECO rounds with
their reports, self-test and equivalence checks and the hand-off views,
then signed off ``dde_eco`` and ``dde_173``, 8 cores each, one after the
other.

An earlier run of the same kind at commit 8cf51fc was stopped after the
base's sign-off, because the base's power read 252.74 mW against release
1.1's 252.97 mW. The cause was a check added to the end of the workload
run, which sign-off uses as the power workload. Commit b75bf5d takes that
check out of the workload (``bench_1.rst``), and this run starts again from
a new clone.

The same layouts
----------------

The synthesized netlist, the three routed DEFs and the three GDS are those
of release 1.1. The DEFs and the netlist compare by SHA-256 with the build
of release-2 (commit eee10d5). The GDS compare by
``scripts/gds_digest.py``, which leaves out the dates of the GDS headers,
since two writes of one layout differ only there.

===========================  ==========  ==============================
file                         compare     digest (first 16 hex digits)
===========================  ==========  ==============================
``synth/dde.v``              SHA-256     e5e871323b9f4925, equal
``flow/7_route.def``         SHA-256     46faf755eeb2adc1, equal
``eco/round_1/dde.def``      SHA-256     044478c2cf9a644b, equal
``eco_173/round_1/dde.def``  SHA-256     e85a5213fe9bd888, equal
``flow/dde.gds``             GDS digest  637297dbdc1ed842, equal
``eco/round_1/dde.gds``      GDS digest  0f3a256c143fcbee, equal
``eco_173/round_1/dde.gds``  GDS digest  115500b7b38a7c4b, equal
===========================  ==========  ==============================

Project checks
--------------

The floorplan and routing checks passed, the four-state run printed XCHECK
PASS, the scan shift printed SCAN PASS, and the bench runs and their
self-test passed::

    bench_runs: all 43 runs as expected
    bench_runs: 02  8 lanes  6.430 ns  reset   +test=short_resets                        PASS (failed as it must)
    bench-runs-selftest: the short resets failed on the reset monitor, every listed run passed

Both ECO reports passed, the report's self-test failed on its five bad
cases as intended, and both equivalence checks gave EQUIVALENT.

Sign-off
--------

Base, ``dde``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 830 s
    PASS  coverage     3 of 3 items passed, 868 s
    PASS  drc          3 of 3 items passed, 1475 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1848 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=252.97 period_ns=6.43 setup_slack_ns=0.59488 hold_slack_ns=0.091078 ...
    SIGNOFF PASS dde: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision, ``dde_eco``::

    PASS  frozen       6 of 6 items passed, 691 s
    PASS  drc          3 of 3 items passed, 1847 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=263.27 period_ns=6.176 setup_slack_ns=0.34088 hold_slack_ns=0.091078 ...
    SIGNOFF PASS dde_eco: 31 passed; not applicable: rebuilt, levels, faults

Speed grade, ``dde_173``::

    PASS  frozen       6 of 6 items passed, 634 s
    PASS  drc          3 of 3 items passed, 1620 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=280.8 period_ns=5.787 setup_slack_ns=0.041782 hold_slack_ns=0.091059 ...
    SIGNOFF PASS dde_173: 31 passed; not applicable: rebuilt, levels, faults

=====================  ==================  ==================  ==================
figure                 ``dde``             ``dde_eco``         ``dde_173``
=====================  ==================  ==================  ==================
checks passed          30                  31                  31
setup slack            +0.595 ns           +0.341 ns           +0.042 ns
hold slack             +0.091 ns           +0.091 ns           +0.091 ns
power (typical)        252.97 mW           263.27 mW           280.80 mW
IR drop VDD / VSS      0.248% / 0.275%     0.258% / 0.287%     0.276% / 0.306%
lines, branches        100%, 100%          100%, 100%          100%, 100%
mutants, control       96.667%, 95%        96.667%, 95%        96.667%, 95%
=====================  ==================  ==================  ==================

Every figure is that of release 1.1 in every digit given there. The mutant
survivors are the two known ones (9 and 97), in all three runs.

What this run did not cover: the kit's extra DRC rules, which a release of
this size leaves out. They ran with no marker on these same three layouts
in signoff-7 (``signoff_7.rst``). ``make signoff`` does not run the routed
netlist's own equivalence check against the RTL, which CI runs; sign-off's
equiv check passed in all three runs.
