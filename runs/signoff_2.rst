Second full sign-off run: first complete verdict
================================================

The whole sign-off command on the routed base of commit ad01ff8's flow
(die 2567.52 x 1712.34 um, rows B and C 0.58 um apart), started at commit
c6dadee with the machine to itself (12 cores, 3,666 s for the DRC decks).
The bench, coverage and mutant checks built the bench of c6dadee; the
gate-level runs built it a few minutes later and so included the
blanking-reset section of the resets run (commit f865c0d).

Verdict and checks, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  bench        15 of 15 items passed, 302 s
    PASS  grid         7 of 7 items passed, 308 s
    PASS  crossings    13 of 13 items passed, 324 s
    PASS  antenna      1 of 1 items passed, 329 s
    PASS  placement    3 of 3 items passed, 344 s
    PASS  macros       7 of 7 items passed, 354 s
    PASS  parasitics   3 of 3 items passed, 451 s
    PASS  electrical   19 of 19 items passed, 451 s
    PASS  slack        36 of 36 items passed, 453 s
    PASS  corners      12 of 12 items passed, 453 s
    PASS  routing      6 of 6 items passed, 807 s
    PASS  constrained  19 of 19 items passed, 896 s
    PASS  exceptions   3 of 3 items passed, 896 s
    PASS  clocks       16 of 16 items passed, 897 s
    OPEN  sdc          21 of 23 items passed, 897 s
    PASS  gatesim      22 of 22 items passed, 951 s
    PASS  mutants      2 of 2 items passed, 984 s
    PASS  power        4 of 4 items passed, 1007 s
    PASS  lvs          10 of 10 items passed, 1075 s
    PASS  rtl          7 of 7 items passed, 1154 s
    PASS  ir           2 of 2 items passed, 1310 s
    FAIL  drc          3 of 4 items passed, 3666 s
            fail rule/NW.b1: 3276 of '5.1.NW.b1 : Min. PWell width between
            NWell regions (different net) is 1.8 um' at (1751.55, 856.45)
            in dde, (1751.55, 856.16) in dde, (1949.65, 856.17) in dde and
            3273 more
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dde: run once with
            --record, and commit it
    SIGNOFF FAIL dde (not signed off): 27 passed; failed: drc, record;
    open: sdc; not applicable: frozen, rebuilt, levels, faults

Figures of this run (report of the command):

==========================  ==================================================
figure                      value
==========================  ==================================================
setup, hold slack           +0.533 ns, +0.081 ns
power                       250.7 mW on the workload run, typical corner
                            (internal 195.5, switching 55.1, clock 31.7,
                            macros 61.1 mW); no glitch power
static IR drop              0.157% VDD, 0.144% VSS (at most 3%), ideal
                            supplies at the TopMetal2 feed points
clock                       latency 2.015 ns, skew 0.172 ns, port-register
                            skew 0.059 ns, slew 61 ps (typical)
coverage                    100% of 443 lines and 213 branches
mutants                     29 of 30 (96.7%), control 19 of 20 (95%)
LVS                         10 of 10 items; the SRAM is a black box
rtl                         not a full proof: 2,388 of 47,207 compare points
                            rest on 20,000 random cycles (lane products)
==========================  ==================================================

Diagnosis and fixes that followed:

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - fix
   * - drc ``rule/NW.b1``
     - 4,437 markers in the wells deck (3,276 after the command merged
       them), all in macro rows B and C and the 0.58 um gap between them;
       none in rows A and D, which hold the same macro. The macros' NWell
       stripes run to their edges and reach 0.225 um past the outline, and
       the deck takes the stripes of two macros as different nets. A test
       layout of two macros faced as B and C gave 196 markers at 0.58 um
       and none at 4.36 um.
     - the floorplan keeps at least 2.25 um between rows B and C (4.36 um,
       one row more), and the floorplan check requires it (route-4)
   * - record
     - no row of this design in ``runs/signoff.csv`` yet
     - the next full run is made with ``--record``
   * - sdc ``input_delay/shift``, ``output_delay/shift``
     - the locked limits give the functional ports a budget in func only
     - stay pending
   * - lvs
     - passed; the internal error of the first run did not recur
     - its pending row was removed
   * - mutants: survivor 97, ``u_input.since_q`` never reset
     - no run reset the pixel domain between a line's last beat and its
       slot
     - the resets run now does (commit f865c0d). It fails on a hand-made
       variant in which the timer holds its value through the reset
       (DRIFT_COUNT moved by 1, the model made 0 slots), but the sign-off
       mutant lets the timer run on during the reset, and still survives
       (signoff_3.rst): within a reset of the specified 25 cycles the
       timer passes 18 while the slot register is held, stops at 33, and
       after the release nothing reads it until the next line's last beat
       sets it to 1 (``short`` needs ``done_q``, which the reset clears).
       A reset shorter than the specification allows would show it; no
       in-specification test can (reasoned, not proved)
   * - mutants: survivor 9, SCE of a lane weight clock gate stuck at 1
     - the lane's weights come from the group register, which changes only
       in the cycle before the lane's load, and ``diff_data`` is zero while
       invalid, so the mutant changes no output (reasoned, not proved)
     - listed as a survivor that no port-level test reaches

Other notes of the run: mode shift is not searched for crossings; the RC
corners are the nominal extraction rules scaled by 1.12 and 0.88; density
was not checked; the equivalence and the RTL comparison hold scan_en and
scan_mode at 0.
