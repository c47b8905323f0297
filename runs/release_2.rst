Release 1.1 runs (release-2)
============================

``make signoff SIGNOFF_FLAGS=--release`` on the checkout of signoff-7,
advanced to commit eee10d5 (which adds only records and documents to
818c811), with the machine to itself, from 21:24 UTC, 2026-12-24. Every
flow stage, both revisions' ECO rounds, their GDS and the hand-off views
were up to date by the content of their inputs, so the layouts are those
that signoff-7 built from a clean checkout of 818c811. The four-state and
scan checks passed again, the ECO reports passed, the ECO report's
self-test failed on its five bad cases as intended, and both equivalence
checks stood at EQUIVALENT. Then ``signoff run --release`` ran on each
configuration in turn, 8 cores each.

Base, ``dde`` (21:24 to 22:04)::

    PASS  lock design size structure equiv placement grid antenna crossings coverage macros
          electrical parasitics corners slack drc bench rtl lvs power routing gatesim clocks
          exceptions constrained sdc mutants ir goals record
    PASS  drc          3 of 3 items passed, 1659 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    figures: power_mw=252.97 period_ns=6.43 setup_slack_ns=0.59488 hold_slack_ns=0.091078
    SIGNOFF PASS dde: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO revision, ``dde_eco`` (22:04 to 22:46)::

    PASS  lock design size structure equiv antenna grid coverage frozen macros placement
          parasitics electrical slack corners crossings rtl lvs bench routing exceptions
          constrained clocks sdc power gatesim mutants drc ir goals record
    PASS  drc          3 of 3 items passed, 2374 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    figures: power_mw=263.27 period_ns=6.176 setup_slack_ns=0.34088 hold_slack_ns=0.091078
    SIGNOFF PASS dde_eco: 31 passed; not applicable: rebuilt, levels, faults

Speed grade, ``dde_173``: its first ``--release`` run, from 22:46, was
stopped before its verdict and was run again on the same build. It ran
again from 23:14 to 23:59 UTC, 2026-12-24, on the same checkout at
eee10d5, with no file of the build written since the make above
except sign-off's own logs (``signoff run signoff/dde_173.toml
-j 8 --release``, the machine to itself)::

    PASS  lock design size structure equiv antenna placement grid frozen bench coverage
          parasitics electrical slack corners macros crossings rtl routing power drc
          exceptions constrained clocks sdc gatesim mutants lvs ir goals record
    PASS  frozen       6 of 6 items passed, 452 s
    PASS  drc          3 of 3 items passed, 1602 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    figures: power_mw=280.8 period_ns=5.787 setup_slack_ns=0.041782 hold_slack_ns=0.091059
    SIGNOFF PASS dde_173: 31 passed; not applicable: rebuilt, levels, faults

With this, all three revisions pass under the release bars at eee10d5,
from the layouts that signoff-7 rebuilt from a clean checkout.

What this run did not cover: the kit's extra DRC rules, which a release of
this size leaves out. They ran, with no marker, on all three layouts in
signoff-7 (``signoff_7.rst``), whose layouts this run reused unchanged.
