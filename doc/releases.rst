Release history
===============

The difference engine ships in configurations that are built from the same
RTL: the base ``dde`` at 155.5 MHz, the ECO revision ``dde_eco`` at
161.9 MHz, the speed grade ``dde_173`` at 172.8 MHz and the 6-lane
derivative ``dde6`` at 155.5 MHz, and the power-recovery revision
``dde_lp``, which is not signed off. The repository holds no release tag,
so each release is named by its commit. The drift readback mend after
release 1.4 changed the netlist function of every configuration, so all
five are laid out again and signed off in run signoff-8 (After release
1.4, below), and no release run has yet been made of those layouts.

===========  ==========  ==============================  =================================  ==================  ==============================
release      commit      run and its commit              configurations                     checks passed       time
===========  ==========  ==============================  =================================  ==================  ==============================
1.0          555cbfa     release-1 at 904ea68            ``dde``, ``dde_eco``               30, 31              46 min
1.1          c14f127     release-2 at eee10d5            as 1.0, and ``dde_173``            30, 31, 31          signoff-7 4 h 30 min
1.2          833a920     release-3 at b75bf5d            as 1.1                             30, 31, 31          1 h 53 min
1.3          6e66555     release-4 at b679b06            as 1.2, and ``dde6``               30, 31, 31, 30      2 h 45 min
1.4          c69e7b0     release-5 at 16b136a            as 1.3, and ``dde_lp`` (FAIL)      30, 31, 31, 30, 30  2 h 21 min
===========  ==========  ==============================  =================================  ==================  ==============================

Every release run is ``make signoff SIGNOFF_FLAGS=--release`` on the
commit named in the table, and the release commit adds records and
documents to it. As of release 1.4, the make builds everything to GDS, runs
the project's checks and the full sign-off of ``dde``, the ECO, grade and
power rounds with their reports, self-tests and equivalence checks, the
workload's activity run and the hand-off views of the four 8-lane
revisions, then the full sign-off of ``dde_eco`` and of ``dde_173`` and the
check of their views and the base's, then the checks, views, full sign-off
and views check of ``dde6``, and last the full sign-off of ``dde_lp`` and
the check of its views, one after the other. Only SIGNOFF PASS passes, so
the make fails while the power goal of ``dde_lp`` is open. ``SIGNOFF_FLAGS=--record`` or
``--release`` is passed to every run, and each run uses 8 cores
(``SIGNOFF_JOBS``).

Releases
--------

Release 1.0
~~~~~~~~~~~

Release 1.0 holds the base ``dde`` and the ECO revision ``dde_eco``. It is
commit 555cbfa, which adds only records to commit 904ea68.

One ``make signoff`` from a clean checkout of commit 3e6deda (run
signoff-5, 2 h 33 min) gave SIGNOFF PASS for the base ``dde`` with all 29
checks, DRC and LVS included, and passed every project check and the ECO
round's report, self-test and equivalence check. The ECO revision
``dde_eco`` passed 28 checks there and failed only power, because its
workload ran at the base's period. Commit 68f7068 runs the workload at
6.176 ns, and power and IR drop of ``dde_eco`` then passed (signoff-5p,
``runs/signoff_5.rst``).

Then ``make signoff SIGNOFF_FLAGS=--release`` at commit 904ea68 (46 min)
gave SIGNOFF PASS under the release bars for ``dde`` (30 checks) and
``dde_eco`` (31 checks, frozen included). Every project check, the ECO
round's report, its self-test and the equivalence check passed (run
release-1, ``runs/release_1.rst``).

Release 1.1
~~~~~~~~~~~

Release 1.1 adds the speed grade ``dde_173``. It is commit c14f127, which
records the last run of release-2 and adds only records and README text to
commit eee10d5, the commit of that run.

At commit 818c811, one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout beside the locked limits rebuilt everything and gave SIGNOFF PASS
for ``dde`` (29 checks), ``dde_eco`` (30) and ``dde_173`` (30). Every
project check, both revisions' ECO reports, the self-test and both
equivalence checks passed (run signoff-7, ``runs/signoff_7.rst``,
4 h 30 min).

Then ``make signoff SIGNOFF_FLAGS=--release`` at commit eee10d5, which adds
only records and documents to 818c811, gave SIGNOFF PASS under the release
bars for ``dde`` (30 checks) and ``dde_eco`` (31 checks, frozen included).
The ``--release`` run of ``dde_173`` was stopped before its verdict and was
run again by itself on the same build, where it gave SIGNOFF PASS with 31
checks, frozen included (run release-2, ``runs/release_2.rst``).

Release 1.2
~~~~~~~~~~~

Release 1.2 changes the bench only. The bench drives every reset for at
least its specified minimum, runs at 5 to 8 lanes, and checks DRIFT_COUNT
against its own count of lines (run bench-1, ``runs/bench_1.rst``). The
RTL, constraints, flow and layouts are those of release 1.1.

The release is commit 833a920, which records run release-3 and adds only
records and README text to commit b75bf5d. There, one ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout beside the locked limits
rebuilt everything and gave SIGNOFF PASS under the release bars for
``dde`` (30 checks), ``dde_eco`` (31) and ``dde_173`` (31). Every project
check, the bench runs at the three periods and at 5 to 8 lanes, both
revisions' ECO reports, the self-tests and both equivalence checks passed
(run release-3, ``runs/release_3.rst``, 1 h 53 min). Every figure is as in
release 1.1, and the rebuilt netlist, DEFs and GDS are equal to release
1.1's.

Release 1.3
~~~~~~~~~~~

Release 1.3 holds the three revisions of the block, the base ``dde``
(155.5 MHz), the ECO revision ``dde_eco`` (161.9 MHz) and the speed grade
``dde_173`` (172.8 MHz), and the 6-lane derivative ``dde6`` (155.5 MHz).
It adds to release 1.2 ``dde6`` (Derivative ``dde6`` at 6 lanes, below),
the check of every revision's hand-off views against its layout and
sign-off run, and the proofs of ``dde6``'s mutant survivors. The RTL,
constraints, flow and layouts of the 8-lane revisions are those of
release 1.2.

The release is commit 6e66555, which records run release-4 and adds only
records, documents and the proofs of ``make prove`` (run formal-6) to
commit b679b06. There, one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout beside the locked limits rebuilt both levels and gave
SIGNOFF PASS under the release bars for ``dde`` (30 checks), ``dde_eco``
(31), ``dde_173`` (31) and ``dde6`` (30, its outline goal met). Every
project check of ``make signoff``, both revisions' ECO reports, the
self-tests, both rounds' equivalence checks and the views of all four,
each checked against its layout and sign-off run, passed (run release-4,
``runs/release_4.rst``, 2 h 45 min). The 8-lane netlist, DEFs and GDS
equal release 1.2's, and ``dde6``'s netlist, DEF and GDS equal those of
dde6-signoff-3.

Release 1.4
~~~~~~~~~~~

Release 1.4 holds the four configurations of release 1.3 and adds the
power-recovery revision ``dde_lp`` (Power revision ``dde_lp``, below),
which is not signed off: it misses its power goal, and the miss is listed
in ``signoff/pending``. The release also cuts the README to a short one and
moves the release history and the configurations' narratives to this
document. The RTL, constraints, flow and layouts of the four released
configurations are those of release 1.3.

The release is commit c69e7b0, which records run release-5 and adds to
commit 16b136a only records, documents and the power round's setup trace
(``make lp-trace``, run trace-lp-1), a diagnostic that no build or check
uses. There, one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout beside the locked limits rebuilt both levels and gave SIGNOFF PASS
under the release bars for ``dde`` (30 checks), ``dde_eco`` (31),
``dde_173`` (31) and ``dde6`` (30, its outline goal met). ``dde_lp`` passed
30 checks and failed on its listed power goal alone (252.51 mW against at
most 247.0), so the make exited with status 2 after the views check of
``dde_lp``. Every project check of ``make signoff``, the three rounds'
reports, the self-tests, the three rounds' equivalence checks and the views
of all five configurations, each checked against its layout and sign-off
run, passed (run release-5, ``runs/release_5.rst``, 2 h 21 min). The 8-lane
netlist, the three released 8-lane DEFs and GDS and ``dde6``'s netlist, DEF
and GDS equal release 1.3's, and ``dde_lp``'s DEF, netlist and GDS equal
those of so-lp-2.

After release 1.4
~~~~~~~~~~~~~~~~~

A snapshot that the pixel domain sent for a stream error also loaded
DRIFT_L, DRIFT_R and PRIMED, while DRIFT_COUNT counts slot snapshots alone,
so the documented read procedure could return the two references of two
snapshots under one count. The mend (``rtl/dde_cdc.v``) loads the drift
registers and PRIMED with slot snapshots alone, in the unit that both
levels share, and the bench's ``drift_read`` test covers it. The mend
changes the netlist function of every configuration, so both levels were
laid out again from synthesis and the three 8-lane rounds ran again on the
new base (runs route-16, dde6-route-3, eco-2, eco-173-2 and eco-lp-2,
``runs/route_4.rst``). On the way the flow gained three fixes: no repair
buffers the net between two synchronizer stages, the tree builder does not
copy the pixel clock's root, and the SRAM advance window is wider than one
delay buffer's step. The timing rounds gained a buffer beside each weak
driver of a long wire on a path that still misses.

Run signoff-8 on a clean checkout of commit d1a7a6d gave SIGNOFF PASS for
``dde`` (29 checks), ``dde_eco`` (30), ``dde_173``
(30) and ``dde6`` (29), and wrote their figures to
``runs/signoff.csv`` (``runs/signoff_8.rst``). ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt the 8-lane level and signed off its three
revisions, then stopped in the views check of the base, which fails at two
ports (Open items). ``dde6`` and ``dde_lp`` were then signed off by their
own runs in the same checkout. ``dde_lp`` passed every check but its listed
power goal (253.25 mW against at most 247.0), so it is not signed
off. A release run compares the layouts
with that record under the release bars, and it has not been run on these
layouts, so release 1.4 remains the last release.

Configurations
--------------

.. list-table::
   :header-rows: 1

   * - revision
     - ``clk_pix``
     - line rate
     - sign-off
     - setup / hold
     - power
     - views
   * - base ``dde``
     - 6.430 ns (155.5 MHz)
     - up to 540 kHz
     - PASS, signoff-8
     - +0.080 / +0.070 ns
     - 253.71 mW
     - ``build/handoff/base``
   * - ECO ``dde_eco``
     - 6.176 ns (161.9 MHz)
     - up to 562 kHz
     - PASS, signoff-8
     - +0.277 / +0.071 ns
     - 264.05 mW
     - ``build/handoff/eco``
   * - grade ``dde_173``
     - 5.787 ns (172.8 MHz)
     - up to 600 kHz
     - PASS, signoff-8
     - +0.101 / +0.071 ns
     - 281.60 mW
     - ``build/handoff/dde_173``
   * - power revision ``dde_lp``
     - 6.430 ns (155.5 MHz)
     - up to 540 kHz
     - OPEN, signoff-8: the power goal is missed and listed, every other check passes
     - +0.104 / +0.070 ns
     - 253.25 mW
     - ``build/handoff/dde_lp``
   * - derivative ``dde6`` (1,536 columns)
     - 6.430 ns (155.5 MHz)
     - up to 540 kHz
     - PASS, signoff-8
     - +0.803 / +0.095 ns
     - 202.28 mW
     - ``build/handoff/dde6`` (``make LEVEL=dde6 views``)

The integration notes for the chip are in ``doc/integration.rst``.

Figures and their runs
~~~~~~~~~~~~~~~~~~~~~~

The figures of all five configurations come from run signoff-8 (a clean
checkout of commit d1a7a6d), the flow record route-16 and the round records
eco-2, eco-173-2 and eco-lp-2 (``runs/route_4.rst``). Every later commit
rebuilds the same layouts, and CI compares the 8-lane netlist and the
base's, ECO revision's and grade's DEFs with their checksums. There is one
level, so flat timing across a hierarchy does not apply.

Base and ECO revision
~~~~~~~~~~~~~~~~~~~~~

The signed-off base is the layout of route-16. Its RTL, netlist function,
floorplan, macros, pins, power grid, flip-flops and clock tree are frozen
for both ECO revisions.

The base was closed with the ECO period in view (DR-9). At 6.176 ns on
sign-off's parasitics it misses on 2 endpoints, with 25 instances on their
paths (0.02%): the difference registers of lane 3, fed from the test
pipeline's last stage for that lane through about 2 mm of wire and two
drive-1 inverters. Round 1 of ``dde_eco`` resized one of those inverters
and meets 6.176 ns with +0.276 ns by its own timing and +0.277 ns
by sign-off.

Speed grade ``dde_173``
~~~~~~~~~~~~~~~~~~~~~~~

The speed grade ``dde_173`` continues from the ECO revision's last round.
At 5.787 ns that layout misses on 6 endpoints, worst -0.113 ns, with 139
instances on their paths, tracker sums and lane products among them (``doc/plan.rst``,
Speed grade at 172.8 MHz). Its round 1 resized 31 cells and put one buffer
beside an ``xnor2_1`` that drives 312 um of wire to a tracker register,
and meets 5.787 ns with +0.101 ns by its own timing and +0.101 ns
by sign-off (``runs/route_4.rst``).

ECO rounds
~~~~~~~~~~

Each round is counted against the base's 124,754 standard-cell instances
and 1,976,116 um2 of cell area.

.. list-table::
   :header-rows: 1

   * - revision
     - round
     - targets
     - cells touched
     - area
     - result
   * - ``dde_eco``
     - 1 (``eco/round_1.tcl``)
     - 2 endpoints at -0.174 ns on 25 instances, at lane 3's difference registers
     - 1 resized and moved (total 1, 0.001%)
     - +0.000%
     - setup +0.276 ns, hold +0.071 ns by the round's own timing, +0.277 / +0.071 ns by sign-off, EQUIVALENT
   * - ``dde_173``
     - 1 of ``dde_eco``
     - as above
     - 1
     - +0.000%
     -
   * - ``dde_173``
     - 1 (``eco/dde_173_round_1.tcl``)
     - 6 endpoints at up to -0.113 ns on 139 instances (27 within the 0.1 ns margin), tracker sums and lane products
     - 31 resized, 1 buffer added, 3 moved (total 33 with the ECO round, 0.026%)
     - +0.006%
     - setup +0.101 ns, hold +0.071 ns by the round's timing, +0.101 / +0.071 ns by sign-off, EQUIVALENT
   * - ``dde_lp``
     - 1 (``eco/dde_lp_round_1.tcl``)
     - combinational cells ranked by the power they save on the workload, none failing
     - 2,912 downsized (2.334%)
     - -0.492%
     - setup +0.104 ns, hold +0.070 ns by the round's timing, +0.104 / +0.070 ns and 253.25 mW by sign-off, EQUIVALENT

Power revision ``dde_lp``
~~~~~~~~~~~~~~~~~~~~~~~~~

``dde_lp`` is the base with part of its power recovered by one ECO round on
the routed base, at the base's 6.430 ns and with the frozen set of
``dde_eco`` (``doc/plan.rst``, Power recovery at 155.5 MHz). Its target is
at most 247.0 mW on the workload, typical corner, a goal of its own
configuration ``signoff/dde_lp.toml``. The flip-flops, macros and clock tree
take 83% of the base's 253.71 mW and are frozen. On release 1.4's
base, downsizing every combinational cell that has a smaller size would
have saved about 0.85 mW, so the ECO limits cannot reach the target. Three
attempts there (activity-ranked downsizing, the router's slack-driven
power recovery, and downsizing with buffer removal) saved 0.50 to 0.71 mW
before routing by the router's figures, and the round keeps the first
(``runs/eco_lp_1.rst``). On the base of route-16 it downsized 2,912 cells
(2.334% of the instances, -0.492% of the cell area), is EQUIVALENT to the
frozen RTL, routes clean and keeps +0.104 ns of setup and +0.070 ns of hold
by its own timing (eco-lp-2, ``runs/route_4.rst``). Sign-off reads
253.25 mW, 0.46 mW below the base (signoff-8). Its miss of the power
goal is listed in ``signoff/pending``, so ``dde_lp`` is not signed off;
every other check of its sign-off passes.

Derivative ``dde6`` at 6 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dde6`` is the same engine at 6 lanes, for a chip that carries more blocks.
It serves 1,536 columns a copy at the base clock of 155.5 MHz, with the
base's targets, budgets, edges and outline rule. Its ``hi`` line macros are
the 256x32, and its top cell and views are named ``dde6``. It is built from
the same RTL and scripts as the released revisions (``make LEVEL=dde6
...``, into ``build/dde6``), and the released netlist, DEFs and GDS rebuild
unchanged (``make check-released``, in CI).

``dde6`` is released in release 1.3. Its outline of 2292.00 x 1527.12 um
(3,500,159 um2) is held by the locked goal on die area. With the drift
readback mend it was laid out again (dde6-route-3, ``runs/route_4.rst``),
and run signoff-8 gave SIGNOFF PASS with 29 checks, its outline
goal met. Before the mend, ``make signoff SIGNOFF_FLAGS=--release`` over all
four configurations gave SIGNOFF PASS for ``dde6`` with 30 checks
(release-4, and again in release-5), and ``make signoff LEVEL=dde6`` from a
clean checkout of commit 04c22a5 gave SIGNOFF PASS with 30 checks before it
(dde6-signoff-3). Its
first full sign-off run (dde6-signoff-1, commit b6c6c6b) passed 28 checks
and failed two. Mutants failed because the check found no top to replace
(fixed in 1f72ee2), and record failed because it had no row yet. The
second run (dde6-signoff-2, commit 1f72ee2) recorded its figures
(``runs/dde6_signoff_1.rst``).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - ``dde6``
     - source
   * - sign-off
     - SIGNOFF PASS
     - PASS, 29 checks, outline goal met
     - signoff-8
   * - pixel clock
     - 155.5 MHz (6.430 ns), slow corner, OCV
     - setup +0.803 ns, hold +0.095 ns
     - signoff-8
   * - scan shift
     - 25 MHz
     - setup +2.954 ns, hold +0.095 ns, 14 chains (13 of about 860 and one of 372 flip-flops) shifted on the routed netlist
     - signoff-8, ``make LEVEL=dde6 scan-check``
   * - throughput, latency
     - 1 pixel per lane per cycle, at most 15 cycles
     - 1.0, 14
     - signoff-8
   * - bench
     - self-checking, mutants, coverage
     - 12 runs pass at 6 lanes, lines and branches 100%, mutants 96.667% and 90% (survivors 10, 96 and 104, each proved equivalent by ``make prove``)
     - signoff-8, formal-7
   * - cells
     - 162,000 at most (limit)
     - 82,604 synthesized (82,592 by sign-off's count), 98,074 instances routed
     - dde6-route-3, signoff-8
   * - starting utilization
     - 66%
     - 66.02%
     - dde6-route-3
   * - band utilization
     - at most about 66%
     - 59.6% (A-B), 59.5% (C-D)
     - dde6-route-3
   * - outline
     - 3:2, fixed at RTL freeze, locked goal at most 3,500,200 um2
     - 2292.00 x 1527.12 um die, 3,500,159 um2
     - ``doc/plan.rst``, signoff-8
   * - views
     - LEF, Liberty, SPEF at both corners, netlist, SDC by mode
     - written, LEF pins equal to the routed DEF's; the port-slack compare fails on ``reg_req`` (Open items)
     - signoff-8
   * - SRAM clock advance
     - 0.70 to 0.90 ns slow
     - 0.842 ns slow, 0.392 ns fast
     - dde6-route-3
   * - routing
     - Metal1 to Metal5, no violation
     - 0 router, 0 antenna, 0 DRC markers (main deck)
     - dde6-route-3, signoff-8
   * - power
     -
     - 202.28 mW on the workload at 6.430 ns, typical corner (no glitch power)
     - signoff-8
   * - static IR drop
     - 3% per rail
     - 0.158% VDD, 0.183% VSS
     - signoff-8

Continuous integration
----------------------

``make ci`` is the test command. It runs ``dde`` and ``dde6`` side by side
(8 and 6 threads). At each level it runs the bench sign-off (bench,
coverage, mutants), the bench runs at the three pixel periods and at 5 to 8
lanes with the reset monitor's self-test, the flow at full size through
detailed routing with its checks and their self-tests, the early sign-off,
equivalence, the four-state check and the scan shift check. For ``dde`` it
also runs the ECO round with its report, self-test and equivalence, the
speed grade's round with its report and equivalence,
``check-released`` with its self-test, and the power round: the workload's
activity on the routed netlist (on one core beside the other checks of the
routed base), its check and self-test, the round with its report, self-test
and equivalence.

With both levels, CI took 25 min 49 s, 30 min 57 s and 30 min 58 s on
clean clones of commits e6b057d, 459571a and cd3402c, each with an empty
HOME. The last ran while a DRC run used 8 of the machine's cores. With the
power round added, CI took 29 min 31 s on a clean clone of commit a5fd994
with an empty HOME, while a sign-off run of ``dde_lp`` used up to 4 cores,
and rebuilt the round's DEF and netlist equal to those of so-lp-2. After
release-5 it took 31 min 13 s on a clean clone of commit 96bddf0 with an
empty HOME on an otherwise idle machine, and again rebuilt the round's DEF
equal to so-lp-2's. With the drift mend and the relaid layouts it took
61 min 58 s on a clean clone of commit 2c919f3 with an empty HOME, while
a release run that was stopped, then a sign-off run, used up to 8 cores and
the formal proofs up to 4 beside it, 36 min 28 s on a clean clone of
commit efe2f16 with an empty HOME beside the sign-off run signoff-8, and
41 min 34 s on a clean clone of commit 99e4ab0 with an empty HOME on an
otherwise idle machine. CI now takes about 10 minutes more than its aim of
30, and was not shortened.

Open items
----------

``signoff/pending`` lists the power goal of ``dde_lp``, and every other
configuration passed sign-off (signoff-8). These items are open.

- No release run has been made of the relaid layouts. Release 1.4 is the
  last release, and its layouts predate the drift mend. A release run
  (``make signoff SIGNOFF_FLAGS=--release``) compares each configuration
  with the figures that signoff-8 recorded.
- The views check fails at two setup figures on every 8-lane revision
  (signoff-8). At ``test_valid`` the view reads 0.372 ns more than
  sign-off, against 0.347 ns allowed: the pin drives 1,215 um of wire
  (0.219 pF) to its first cell, because the flow's repairs removed the
  input buffer that placement put at the pin, and sign-off's ``buf_4``
  driver costs more there than the check's 0.15 ns allowance. Release
  1.4's layout had the same kind of net and passed with +0.303 ns. At
  ``reg_req`` the view reads 2.86 ns less than sign-off's one figure for
  the port, which belongs to another end point than the port's worst,
  since sign-off lists only the worst start point of each end point. Both
  the flow (keep the port buffers) and the check (compare only where
  sign-off's figure is the port's worst) need a change, and neither was
  made here (``runs/signoff_8.rst``).
- ``dde_lp`` misses its power goal. Sign-off reads 253.25 mW on the
  workload at 6.430 ns (signoff-8) against at most 247.0 mW, 0.46 mW
  below the base. The ECO limits leave only the combinational cells (16% of
  release 1.4's base power), and there downsizing every one
  that has a smaller size would have saved about 0.85 mW. Three attempts
  there (activity-ranked downsizing, the router's power recovery by slack,
  downsizing with buffer removal) saved 0.5 to 0.73 mW by the router's
  figures. The miss is listed in ``signoff/pending``, every other check of
  the sign-off passes, and the revision is not signed off
  (``runs/eco_lp_1.rst``, ``runs/route_4.rst``).
- The router's power recovery by slack was tried on release 1.4's base
  only, where it saved 0.22 mW more than the round after routing, and it
  was not signed off (``runs/eco_lp_1.rst``).
- The router's power analysis gives the flip-flops about 27% less power
  than sign-off, so the round's totals (221.0 mW after the round on
  route-16) are not sign-off's. Its combinational figures, which rank the
  cells, agreed within 1% on release 1.4's base.
- The base keeps +0.080 ns of setup at 6.430 ns, where route-12 kept
  +0.595 ns. Placement left the test pipeline's last stage for lane 3 about
  1.3 mm west of its loads, and that path was not pulled back; the ECO
  revision's round repairs it at 6.176 ns (``runs/route_4.rst``).
- Sign-off leaves the kit's extra DRC rules out at every configuration, as
  a release of this size does (``[decks] extra_rules = false``). The full
  deck last ran, with no marker, on release 1.4's layouts (signoff-7 for
  the three 8-lane revisions, after release-4 for ``dde6``, so-lp-2 for
  ``dde_lp``), and has not run on the relaid ones.
- Global routing ends with one gcell edge one track over the adjusted
  capacity (free tracks left), as in route-12 (``runs/route_3.rst``,
  ``runs/route_4.rst``).
- The trace of the power round's lost setup (``make lp-trace``) was read on
  release 1.4's round, where the routed round kept 0.057 ns less than its
  margin on the base's wires (``runs/eco_lp_1.rst``). It was not run on the
  round of route-16.

Known weaknesses
----------------

- The views check holds each port's slack from the Liberty views within a
  gap of sign-off's, not equal to it. The gap allowed is the 10% spread of
  the reference latency under the derates plus 0.15 ns for the port
  driver, which sign-off models and the views leave to the chip. The views
  read up to 0.30 ns more setup slack than sign-off at the slow corner and
  0.02 to 0.07 ns more hold slack at the inputs at the fast corner. The
  integration notes ask for that hold margin at the chip. The parts of the
  gap were traced on two ports, not on every port (``runs/release_4.rst``).
- ``dde6`` keeps three mutant survivors in sign-off's mutant check
  (96.667% and 90% against the bars of 85% and 70%), and ``make prove`` proves
  each equivalent at the block's outputs (runs formal-6 and formal-7,
  ``runs/formal_6.rst``, ``formal/README.rst``). Sign-off numbers its
  mutants anew when the RTL changes, and the drift mend moved 97 and 105 to
  96 and 104, with the same descriptions. Survivors 10 and 96 are the 8-lane
  survivors 9 and 96. The lane has no
  lane count, and the input unit's proof and the two guarantees around the
  lane were run again at 6 lanes with the same results. Survivor 104 holds
  one ``lo`` macro's read enable high in its write cycles. It is proved in
  four parts (line buffer, input unit, lane, arbiter) joined by a written
  argument. The proof assumes ``scan_en`` and ``scan_mode`` low and the
  pixel reset at power-up, and of the macro only that a pure read gives the
  stored word. In every other cycle, a write with read enable included, its
  output is any value. With ``scan_mode`` high and the streams running, the
  rows of that mutant do differ, and whether that reaches ``diff_data`` was
  not checked. The interface requires ``scan_mode`` low in functional mode.
  No test kills any of the three, and the design was not changed for them.
- ``dde`` keeps three mutant survivors in sign-off's mutant check
  (96.667% and 90%). ``make prove`` (SymbiYosys, outside CI,
  ``formal/README.rst``) proves survivor 96, ``since_q`` without its reset,
  equivalent at the input unit for pixel
  resets of at least 24 cycles (160 ns at the slowest clock), while a
  17-cycle reset shows a real difference. It proves the weight clock gate's
  test enable stuck at 1 equivalent only for the lane outputs that reach
  the block, from 11 cycles after the lane's first weight load. At the
  lane's own ports the mutant does differ after power-up and after a reset
  that cuts a load. That proof assumes two properties of the neighbouring
  units, each proved on its own, and joining them is a written argument. A
  pixel reset of 4 cycles would make the first mutant a real difference.
  The 160 ns minimum, which the specification now takes from the interface
  and every bench run drives, makes it equivalent. Survivor 109, which the
  drift mend's new draw brought, loads the left reference's lane weights
  one cycle late. It is proved equivalent for the lane's sums in every
  cycle and its difference from 12 cycles after each load, which covers
  every cycle that the arbiter takes (run formal-7). The proof rests on two
  properties of the neighbouring units, each proved on its own (the lane
  load comes 3 cycles after a slot, and a lane accumulates at least 15
  cycles after the last slot), joined by a written argument, and one step
  of its must-fail check (that different operands give different sums) is
  argued in writing, not checked.
- The runs at 6.176 and 5.787 ns and at 5 and 7 lanes are the project's own
  runs in the simulator (``make bench-runs``). Sign-off's bench, gate-level
  runs, coverage and mutants run at 8 lanes for ``dde`` and at 6 lanes for
  ``dde6``, both at 6.430 ns, since sign-off takes the first clock's period
  and at most twelve runs. At 5 and 7 lanes only synthesis has run, and its
  own timing estimate misses 6.176 ns by 0.008 and 0.18 ns there
  (``runs/trial_synthesis.rst``). At 6 lanes the derivative ``dde6`` is
  laid out, and the path that the estimate put 0.52 ns over has +1.734 ns
  at placement (``runs/dde6_place_1.rst``).
- The RTL comparison proves most next states, and 2,390 of 47,207 compare
  points of ``dde`` rest on random runs of 20,000 cycles (signoff-8).
- An earlier trial synthesis at 5 lanes gave 71,007 cells, and the build of
  that figure is not known. Synthesis at 5 lanes now gives 69,249 with the
  settings of ``make synth``, and three variants of those settings gave
  68,769 to 69,796. The record keeps both (``runs/trial_synthesis.rst``).
