Seventh sign-off run: the three revisions from a clean checkout
===============================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 818c811,
cloned beside the locked limits (the lock copied first, and the lock check
passed in every configuration), with an empty build folder, 16:54 to
21:24 UTC, 2026-12-24 (4 h 30 min; the largest process held
12.3 GB). The make rebuilt everything from the committed
files: synthesis, the flow to the routed and filled base, extraction, GDS,
the four-state and scan checks, the ECO revision's round, report,
self-test and equivalence, the grade's budget, round, report and
equivalence, and the hand-off views of the three revisions. Then it ran
``signoff run`` on ``dde``, ``dde_eco`` and ``dde_173`` one after the other
with 8 cores each.

The rebuilt layouts equal the earlier ones: the base's routed DEF, the ECO
revision's round 1 DEF and the grade's round 1 DEF hash as in the working
build that signoff-6 judged. The ECO report passed (0 cells touched) and
its self-test failed on its five bad cases as intended; the grade's report
passed with the same 74 resized cells, 21 of them moved, +264.9 um2. Both
equivalence checks gave EQUIVALENT (202 s and 203 s). ``--record`` wrote
each configuration's figures to ``runs/signoff.csv``, and the file did not
change: every recorded figure came out in every digit as before.

Base, ``dde`` (79 min, DRC with the kit's extra rules 4,739 s)::

    PASS  lock design size structure equiv placement grid crossings antenna parasitics
          electrical corners slack rtl lvs routing coverage macros power bench exceptions
          constrained clocks sdc gatesim mutants ir drc goals
    SIGNOFF PASS dde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO revision, ``dde_eco`` (88 min, frozen 629 s, DRC with the extra rules 5,256 s)::

    PASS  lock design size structure equiv crossings antenna frozen placement power grid
          bench electrical parasitics corners slack rtl lvs coverage exceptions constrained
          clocks sdc ir routing macros gatesim mutants drc goals
    SIGNOFF PASS dde_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Speed grade, ``dde_173`` (85 min, frozen 686 s, DRC with the extra rules 5,099 s)::

    PASS  lock design size structure equiv placement crossings grid antenna bench coverage
          frozen lvs electrical parasitics corners slack macros power routing gatesim rtl
          constrained exceptions clocks sdc ir mutants drc goals
    SIGNOFF PASS dde_173: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ====================  ====================  ====================
figure                          ``dde``               ``dde_eco``           ``dde_173``
==============================  ====================  ====================  ====================
``clk_pix``                     6.430 ns              6.176 ns              5.787 ns
setup, func, slow               +0.595 ns             +0.341 ns             +0.042 ns
setup, func, typical / fast     +2.527 / +2.763 ns    +2.273 / +2.509 ns    +1.884 / +2.120 ns
setup, shift, slow              +2.114 ns             +2.114 ns             +2.115 ns
hold, fast                      +0.091 ns             +0.091 ns             +0.091 ns
power on the workload           253.0 mW              263.3 mW              280.8 mW
worst static drop               0.275% (3.30 mV)      0.287% (3.44 mV)      0.306% (3.67 mV)
DRC markers (main and extra)    0                     0                     0
cells touched against the base  n/a                   0                     74 (0.060%)
==============================  ====================  ====================  ====================

CI (``.ci/run`` with an empty ``HOME``) ran on a clean clone of commit
eee10d5, which adds only records and documents to 818c811, while the base's
sign-off ran, and passed in 28 min.

Not run here: the release bars, which run release-2 (``release_2.rst``).
