Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--release`` on the checkout of signoff-5, at
commit 904ea68, with the machine to itself, 46 minutes (06:08 to 06:54
UTC, 2026-12-24). Every flow stage, the ECO round, its GDS and the
hand-off views were up to date by the content of their inputs, so the
layouts are those that signoff-5 built from a clean checkout of 3e6deda.
The floorplan, route, clock, four-state and scan checks passed again, the
ECO report passed and its self-test failed on its five bad cases as
intended, and the equivalence check gave EQUIVALENT. Then ``signoff run
--release`` ran on each configuration in turn.

Base, ``dde``::

    PASS  lock rebuilt(N/A) frozen(N/A) design size placement structure antenna grid crossings
          equiv bench coverage macros electrical parasitics corners slack constrained clocks
          exceptions sdc gatesim power mutants routing rtl lvs ir drc goals record
    PASS  drc          3 of 3 items passed, 1231 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    figures: power_mw=252.97 period_ns=6.43 setup_slack_ns=0.59488 hold_slack_ns=0.091078
    SIGNOFF PASS dde: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision, ``dde_eco``::

    PASS  lock rebuilt(N/A) design size placement structure antenna grid equiv bench coverage
          macros crossings parasitics electrical corners slack mutants frozen exceptions
          constrained clocks sdc gatesim power routing rtl ir lvs drc goals record
    PASS  frozen       6 of 6 items passed, 731 s
    PASS  drc          3 of 3 items passed, 1380 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    figures: power_mw=263.27 period_ns=6.176 setup_slack_ns=0.34088 hold_slack_ns=0.091078
    SIGNOFF PASS dde_eco: 31 passed; not applicable: rebuilt, levels, faults

==============================  ===========================  ===========================
figure                          ``dde``                      ``dde_eco``
==============================  ===========================  ===========================
``clk_pix``                     6.430 ns (155.5 MHz)         6.176 ns (161.9 MHz)
setup, func, slow               +0.595 ns                    +0.341 ns
hold, func, fast                +0.091 ns                    +0.091 ns
power (workload, typical)       253.0 mW                     263.3 mW
static drop VDD / VSS           0.248% / 0.275%              0.258% / 0.287%
DRC, LVS                        0 markers, 10 of 10          0 markers, 10 of 10
frozen (against the base)       not applicable               6 of 6
ECO cells touched, area         not applicable               0 of 122,521, +0.0%
==============================  ===========================  ===========================

What this run did not cover: the kit's extra DRC rules, which a release of
this size leaves out. They ran, with no marker, on both layouts in
signoff-5 (``signoff_5.rst``), whose layouts this run reused unchanged.
The ECO configuration as a whole passed only under the release bars here;
in signoff-5 it passed every check but power, which commit 68f7068 then
fixed and signoff-5p passed.
