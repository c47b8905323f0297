First full pass of the 6-lane derivative
========================================

``dde6`` went from its synthesis through the clock tree, routing and
extraction to GDS (``make LEVEL=dde6 route-report gds``), and then through
one full sign-off run, every mode and every check
(``signoff run signoff/dde6.toml -j 8 --out ...``).

Routing
-------

The first route aimed the SRAM lead at the base's 0.76 ns. The clock stage
stopped at 0.721 ns by its own estimate, and the routed tree then failed
the clock report::

    clock_report: FAIL advance clk_pix slow 0.643 (limits 0.70 to 0.90)
    clock_report: pass advance clk_pix fast 0.307 (limits 0.30 to 0.60)

In the base the routed lead came out 0.04 to 0.10 ns over the stage's
estimate, here 0.08 ns under it. The level now aims at 0.80 ns, the
middle of the window. The stage then stopped at 0.815 ns after two
delay buffers on the macro branch, and the routed lead is 0.758 ns slow
and 0.356 ns fast. Setup and hold gained from the later capture of the
read data.

=============================  ==============  ==============
figure (flow, routed)          aim 0.76 ns     aim 0.80 ns
=============================  ==============  ==============
SRAM lead, slow / fast (ns)    0.643 / 0.307   0.758 / 0.356
setup WNS at 6.430 ns          +0.580          +0.719
setup WNS at 6.176 ns          +0.326          +0.465
hold WNS, fast corner          +0.030          +0.077
router violations              0               0
antenna violations             0               0
cell area (um2)                1,568,819       1,577,164
=============================  ==============  ==============

The routed database has 100,933 instances, all 14 chains stitched (857 to
859 flip-flops on ``clk_pix``, 372 on ``clk_reg``), no unconstrained
endpoint and no constraint that matches nothing in either mode, and the
project's checks pass on it: the floorplan and routing checks with their
self-tests, the clock report, the early sign-off on the placed DEF, the
four-state run after reset, the scan shift through all 14 chains on the
routed netlist (11,521 flip-flops, 0 wrong) and the equivalence of the
routed netlist with the RTL (EQUIVALENT).

Sign-off, run 1
---------------

The full run on commit b6c6c6b (commit d1a2859 adds only the tools'
README) took 60 minutes with 8 jobs. It passed 28 checks and failed two::

    PASS  slack        36 of 36 items passed, 855 s
    PASS  power        4 of 4 items passed, 1208 s
    PASS  lvs          11 of 11 items passed, 1658 s
    PASS  gatesim      24 of 24 items passed, 1662 s
    PASS  ir           2 of 2 items passed, 1712 s
    FAIL  mutants      0 of 2 items passed, 2336 s
            fail all: 0 % (at least 85), 0 of 30 caught (0 others proved equivalent)
            fail control: 0 % (at least 70), 0 of 20 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 3585 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dde6: run once with --record, and commit it
    SIGNOFF FAIL dde6 (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, faults

=========================  ==========================  ====================================
figure                     specification               run 1
=========================  ==========================  ====================================
setup, func, slow          met at 6.430 ns             +0.719 ns (SRAM read to its capture)
hold, func, fast           met                         +0.088 ns
setup / hold, shift        met at 40 ns                +2.641 / +0.089 ns
port skew ``clk_pix``      at most 0.5 ns              0.109 ns slow
static IR drop             3% per rail                 0.163% VDD, 0.149% VSS
power                      reported                    201.8 mW, workload at 6.430 ns, typical
DRC                        no marker                   0 (862 rules, main and extra decks)
LVS                        clean                       pass (macros as black boxes)
gate-level runs            every run passes            24 of 24 (synthesis and final netlist)
coverage                   90% lines and branches      100% (445 lines, 213 branches)
throughput, latency        1.0, at most 15 cycles      1.0, 14
cells (sign-off's count)   162,000 at most             81,104 logic cells, 82,637 in all
die area                   fixed at RTL freeze         3,500,159 um2 (2292.00 x 1527.12 um)
=========================  ==========================  ====================================

Mutants
~~~~~~~

Every mutant survived, the caught ones of the 8-lane block included. The
mutant check builds its bench from the RTL without the file that declares
the top, which it finds by the text ``module dde6``, and adds the mutated
design under the top's name. Since commit a166430 the module line of
``rtl/dde.v`` read ``module `DDE_TOP``, so the check found no such file.
Both the unmutated and the mutated ``dde6`` went into the build, and the
simulator kept the first. The same build at 8 lanes held ``rtl/dde.v`` too,
and its mutant score fell to 0% (run bench-2). The fix in commit 1f72ee2
writes the module line in full, ``module dde6`` under the define ``DDE6``
and ``module dde`` otherwise. Both netlists keep their SHA-256. With it the
mutant check at ``dde6`` gives::

    PASS  mutants      2 of 2 items passed, 503 s
            note: survivor 10 (all): rtl/dde_clock_gate.v:10: u_ref_l.g_lane[0].u_lane.u_weight_gate.scan_en stuck at 1 at pin SCE of u_ref_r.g_lane[3].u_lane.u_weight_gate.u_cell
            note: survivor 97 (control): rtl/dde_input.v:126: u_input.since_q is never reset
            note: survivor 105 (control): rtl/dde_sram.v:18: u_ref_r.u_linebuf.u_sram_hi1.write stuck at 0 in '~write', in the logic of u_ref_r.u_linebuf.u_sram_lo1.read

that is 96.667% of all and 90% of control. The survivors are described in
the bench-2 record.

Record
~~~~~~

``runs/signoff.csv`` had no row for ``dde6``. The second run writes it.

Sign-off, run 2
---------------

A second full run (dde6-signoff-2) on commit 1f72ee2, with ``--record``,
took 47 minutes with 8 jobs, beside the documents that a7e4fb0 committed.
Every check passed, and the figures are those of run 1::

    PASS  mutants      2 of 2 items passed, 2173 s
    PASS  drc          3 of 3 items passed, 2826 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dde6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant survivors are 10, 97 and 105, as in the check at 1f72ee2 above.
Its record check was not applicable, since the run wrote the figures that
it would compare. ``signoff/pending`` holds no row for ``dde6``.

Sign-off, run 3, from a clean checkout
--------------------------------------

``make signoff LEVEL=dde6`` ran on a clean clone of commit 04c22a5 beside
the locked limits, with an empty build folder (dde6-signoff-3, 58 min). It
rebuilt ``dde6`` from synthesis to GDS, passed the project's checks (the
floorplan and routing checks, the four-state run, the scan shift through
all 14 chains, the 12 bench runs of ``tb/bench_runs_dde6.txt`` and their
self-test), wrote the hand-off views, and then gave::

    PASS  mutants      2 of 2 items passed, 1631 s
    PASS  drc          3 of 3 items passed, 3358 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dde6: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run 2's. The routed DEF of this build, of CI's build
and of the working tree have one SHA-256 (``764b26df521912e2``), and the
GDS of this build and of the working tree one date-free digest
(``ce26919406111a66``).

The run used ``LEVEL=dde6`` alone. The release bars (``--release``) and
one ``make signoff`` over all four levels have not run with the
derivative.

CI with both levels
-------------------

``.ci/run`` with an empty ``HOME`` ran on a clean clone of commit e6b057d
in 25 min 49 s, with ``dde`` at 8 threads and ``dde6`` at 6 threads side
by side on the 15 cores. Both levels' bench groups passed (``dde6``
96.667% and 90%, survivors 10, 97 and 105; ``dde`` 96.667% and 95%,
survivors 9 and 97, as released), and so did both flows through detailed
routing with their checks and self-tests, both early sign-offs and
equivalence checks, the four-state and scan checks, the ECO and grade
rounds with their reports and equivalence, and ``check-released`` with
its self-test. The same CI on a clean clone of commit 459571a passed in
30 min 57 s. Before the derivative, CI took 24 to 32 minutes for ``dde``
alone.

Released revisions
------------------

The derivative shares every script and RTL file with the three released
revisions, so they were rebuilt in a build folder of their own from commit
1f72ee2 (synthesis, the flow to the routed base, both ECO revisions' rounds
and their GDS) and compared with release 1.2::

    check_released: pass synth/dde.v e5e871323b9f4925
    check_released: pass flow/7_route.def 46faf755eeb2adc1
    check_released: pass eco/round_1/dde.def 044478c2cf9a644b
    check_released: pass eco_173/round_1/dde.def e85a5213fe9bd888
    check_released: all 4 files equal the release

The three GDS files match release 1.2's by the date-free digest
(``scripts/gds_digest.py``): ``637297dbdc1ed842`` for ``dde``,
``0f3a256c143fcbee`` for ``dde_eco`` and ``115500b7b38a7c4b`` for
``dde_173``. ``make check-released-selftest`` fails on a netlist with one
changed line, as it must.

Not checked here
----------------

- The density rules were not checked (sign-off's note), since the flow
  places no metal fill. The main and extra rule decks ran in full.
- The SRAM macros are black boxes in DRC and LVS, as in the base.
- 1,833 of 36,913 compare points of the RTL check rest on 20,000 random
  cycles, not on a proof.
