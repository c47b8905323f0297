Fourth full sign-off run: the base signs off
============================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
dfd552a (route-12 base, ECO round 1), run in a folder outside the project's
usual checkout, so the lock check had no locked files beside it and read
N/A (``signoff lock`` and the lock item of every other run here pass). The
flow, the floorplan, route, clock, four-state and scan checks, the ECO round,
its report and its equivalence all passed before the sign-off runs.

Base, ``dde``: SIGNOFF PASS, 28 checks passed, DRC 3,930 s::

    PASS  design, size, structure, antenna, placement, grid, equiv, bench, coverage,
          macros, crossings, parasitics, electrical, corners, slack, exceptions,
          constrained, clocks, sdc, routing, gatesim, mutants, power, rtl, ir, lvs, drc, goals
    SIGNOFF PASS dde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

==============================  ==============================
figure                          value
==============================  ==============================
setup, func, slow               +0.595 ns at 6.430 ns
hold, func, fast                +0.091 ns
shift setup / hold              +2.114 / +0.091 ns
power (workload, typical)       253.0 mW
static drop VDD / VSS           0.248% / 0.275%
DRC, LVS                        0 markers, 10 of 10
mutants                         96.7%, control 95%
coverage                        lines and branches 100%
clock skew, port skew           0.239 ns, 0.094 ns
==============================  ==============================

ECO revision, ``dde_eco``: not signed off. ``make signoff`` started the ECO
run 20 minutes after the base's so that the two would overlap. While both
ran their decks the machine ran out of memory, and the kernel killed the
ECO run's main process (about 44 GB in use at 23:34). ``make signoff`` now
runs the two one after the other. A second ECO run without the DRC decks
(``--only design,size,function,logic,timing,layout,lvs,project``) then
passed lock, design, size, structure, antenna, grid, crossings, placement,
equiv, bench, coverage, macros, parasitics, electrical, slack (at 6.176 ns),
corners and frozen before the session ended; its remaining checks and the
DRC of the ECO layout were not run.
