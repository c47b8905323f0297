Proofs of the 6-lane survivors (formal-6)
=========================================

``make prove`` at commit f5d2d6f, 4 threads, 2026-12-25, on a machine that
ran the release run release-4 at the same time. It ended with::

    prove: all 8 checks gave their expected results

    real    3m41.167s

All 31 tasks gave their expected results: 16 proofs passed and 15 tasks
that must fail did fail. The table of tasks, steps and times is in
``formal/README.rst`` (Results). An earlier run of the same files gave the
same verdicts in 216 s, and a run with one task's expectation reversed
exited with status 2, so ``make prove`` fails on a wrong verdict.

What changed
------------

The sign-off mutant check at 6 lanes keeps three survivors (``bench_2.rst``).
Two of them are the 8-lane survivors, whose proofs had run with the units
at their 8-lane default only.

=========  ==================================  ===========================================
survivor   unit and lane count                 result
=========  ==================================  ===========================================
10         ``dde_lane`` (no lane parameter),   ``dde_lane`` and ``dde_clock_gate`` have no
           ``weight_drive`` and                parameter or define; their netlists with and
           ``slot_order`` at 6 lanes           without ``dde6``'s defines are the same, so
                                               ``mutant_9_lane`` holds as it is.
                                               ``weight_drive`` (all six lanes) and
                                               ``slot_order`` are proved again at 6 lanes,
                                               with their failing tasks
97         ``dde_input`` at 6 lanes            equivalence and margin proved, short reset
                                               and stuck timer fail at the same steps as
                                               at 8 lanes
105        line buffer, input unit, lane and   proved in four parts joined by a written
           arbiter at 6 lanes                  argument (``formal/README.rst``, Mutant 105)
=========  ==================================  ===========================================

Survivor 105 ties the read enable of one ``lo`` macro high in its write
cycles. No input sequence that the interface allows makes it visible at a
port. The rows of the line buffer differ only 3 cycles after a cycle
without a beat, and no valid or accumulating column uses the rows of such
a cycle. The proof's macro model gives the stored word in a pure read
cycle and any value in every other cycle, a write with read enable
included, so it rests neither on the kit model's write-through nor on its
hold.

Not covered
-----------

- The proofs hold with ``scan_en`` and ``scan_mode`` low. With
  ``scan_mode`` high and the streams running, the rows of mutant 105 do
  differ (task ``scan_mode``), and whether that reaches ``diff_data`` was
  not checked. The interface requires ``scan_mode`` low in functional
  mode.
- The proofs are on the RTL, before scan insertion.
- The four parts of mutant 105 and the three of mutant 9 are joined by
  written arguments, not by a tool.
