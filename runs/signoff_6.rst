Sixth sign-off run: the speed grade dde_173
===========================================

``signoff run signoff/dde_173.toml -j 8 --record`` at commit c831ce4, in a
working checkout beside the locked limits, so that the lock check ran. Its
build folder already held the routed base, ECO round 1 and grade round 1,
each rebuilt at this commit's content with the DEFs of the base and of
round 1 hashing as before. CI (``.ci/run`` with an empty ``HOME``) ran on a
clean checkout of the same commit alongside and passed in 29 min, the grade
round and its equivalence check included (it touched the same 74 cells).

``dde_173``: SIGNOFF PASS, 30 checks passed, 76 min in all, DRC (the full
deck, main and extra rules) 4,551 s with 0 markers::

    PASS  lock, design, size, structure, equiv, coverage, crossings, antenna, grid,
          frozen, placement, bench, macros, power, electrical, parasitics, slack,
          corners, lvs, rtl, routing, constrained, exceptions, clocks, sdc, gatesim,
          ir, mutants, drc, goals
    SIGNOFF PASS dde_173: 30 passed; not applicable: rebuilt, levels, faults, record

The run wrote this revision's first rows to ``runs/signoff.csv``. With 8
cores the decks ran side by side, but the longest of the extra rules alone
took 65 min, so the run took about as long as the earlier ones.

==============================  ===========================
figure                          ``dde_173`` (5.787 ns)
==============================  ===========================
setup, func, slow               +0.042 ns
setup, func, typical / fast     +1.884 / +2.120 ns
setup, shift, slow              +2.115 ns
hold                            +0.091 ns
power on the workload           280.8 mW (clock 37.0, macros 67.8)
static drop VDD / VSS           0.276% / 0.306% (3.31 / 3.67 mV)
cells touched                   74 resized, 21 of them moved, +264.9 um2
DRC                             0 markers, full deck
==============================  ===========================

The bench, coverage and mutants ran on the locked bench and model, as they
stand for release 1.0. The mutant survivors are those of the earlier runs
(9, the SCE of a lane weight clock gate stuck at 1, and 97, ``u_input.since_q``
never reset). The goals check measured 1.0 lane pixels per cycle and a
latency of 14 cycles on the workload at 5.787 ns. Power is 6.7% above the
ECO revision's 263.3 mW, about the ratio of the clock rates (7%).

Not run here: the base and ECO revision's sign-off (their layouts did not
change), and the release bars.
