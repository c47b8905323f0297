Fifth full sign-off run: both revisions, from a clean checkout
================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
3e6deda, cloned beside the locked limits so that the lock check ran, with
``build/`` a link to an empty folder. One run, with the machine to itself,
2 h 33 min in all. The flow rebuilt the base to GDS (route-12 again), the
floorplan, route, clock, four-state and scan checks passed, then the base's
sign-off, then ECO round 1 with its report, the report's self-test (five bad
cases fail), the equivalence check (EQUIVALENT), the ECO GDS and the
hand-off views of both revisions, then the ECO revision's sign-off.

Base, ``dde``: SIGNOFF PASS, 29 checks passed, DRC 3,932 s::

    PASS  lock, design, size, structure, antenna, crossings, grid, placement, equiv,
          coverage, bench, macros, parasitics, electrical, corners, slack, exceptions,
          clocks, constrained, sdc, gatesim, power, mutants, rtl, routing, lvs, ir, drc, goals
    SIGNOFF PASS dde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal those of signoff-4 (commit dfd552a) in every digit
recorded, so ``runs/signoff.csv`` did not change.

ECO revision, ``dde_eco``: SIGNOFF FAIL, 28 checks passed, power failed and
IR drop could not run::

    PASS  lock, design, size, structure, antenna, equiv, placement, bench, coverage, grid,
          macros, parasitics, electrical, corners, slack, crossings, frozen, exceptions,
          clocks, constrained, sdc, mutants, gatesim, routing, rtl, lvs, drc, goals
    FAIL  power   fail period/clk_pix: the workload test=workload runs clk_pix at 6.43 ns,
                  and the mode func signs it off at 6.176 ns
    ERROR ir      the workload's power is not known
    SIGNOFF FAIL dde_eco (not signed off): 28 passed; failed: power, ir

Cause: the power check runs the workload at the period that the mode signs
off, and the ECO configuration did not pass the bench that period (the bench
takes ``+period_ns``). Commit 68f7068 names the workload run with
``+period_ns=6.176`` in the ECO configuration; nothing else changed.

==============================  ===========================  ===========================
figure                          ``dde`` (6.430 ns)           ``dde_eco`` (6.176 ns)
==============================  ===========================  ===========================
setup, func, slow               +0.595 ns                    +0.341 ns
hold, func, fast                +0.091 ns                    +0.091 ns
shift setup / hold              +2.114 / +0.091 ns           +2.114 / +0.091 ns
DRC (main and extra rules)      0 markers, 3,932 s           0 markers, 4,616 s
LVS                             10 of 10                     10 of 10
frozen (against the base)       not applicable               6 of 6
mutants                         96.7%, control 95%           96.7%, control 95%
coverage                        lines and branches 100%      lines and branches 100%
clock skew, port skew           0.239 ns, 0.094 ns           0.239 ns, 0.094 ns
power (workload, typical)       253.0 mW                     failed, see above
static drop VDD / VSS           0.248% / 0.275%              not run
==============================  ===========================  ===========================

Power and IR drop of ``dde_eco`` at commit 68f7068, run alone with the
machine to itself (``signoff run signoff/dde_eco.toml --only power,ir
--record``, 835 s, on the same build folder, so the same layout and
parasitics)::

    PASS  power        4 of 4 items passed, 483 s
    PASS  ir           2 of 2 items passed, 835 s
        drop/VDD: 0.25833 % (at most 3), 3.1 mV at clkbuf_8_276__f_clk_pix_root30661 (2367.91, 736.822)
        drop/VSS: 0.28658 % (at most 3), 3.44 mV at clkbuf_leaf_1589_clk_pix_root30661 (2338.92, 733.697)
    figures: power_mw=263.27

The ECO revision's power on the workload at 6.176 ns is 263.3 mW (the
workload's energy, 33.24 uJ, equals the base's within 0.02%: the same work
in 4% less time), and the drop is 0.258% / 0.287%. This renewed the power
figure of ``dde_eco`` in ``runs/signoff.csv``. The whole ECO configuration
was then run again in the release run (``release_1.rst``).
