# Mandolino-DDE

The die-to-die difference engine of a brightfield wafer inspector's image
ASIC, in IHP SG13G2. It compares one 2,048-column quarter of a TDI sensor
line against two reference dies: eight lanes of 12-bit pixels a cycle, a
sub-pixel cubic interpolator per reference steered by a drift tracker, and
a 13-bit arbitrated difference with a candidate flag for every pixel. The
block is one flat level with twelve 256x48 SRAM macros, signed off at
155.5 MHz and raised to 161.9 MHz by a timing ECO on the routed database.

![Routed layout](doc/img/routed.png)

**Status: release 1.3 (commit 6e66555) holds the three revisions of the block, the base `dde`
(155.5 MHz), the ECO revision `dde_eco` (161.9 MHz) and the speed grade
`dde_173` (172.8 MHz), and the 6-lane derivative `dde6` (155.5 MHz). One
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
b679b06 gave SIGNOFF PASS for all four under the release bars (release-4:
30, 31, 31 and 30 checks), with the 8-lane layouts of release 1.2
unchanged. Releases 1.2 (commit 833a920), 1.1 (commit c14f127) and 1.0
(commit 555cbfa) are listed under Releases.**
The repository holds no release tag: each release is named by its commit.

Release 1.3 adds `dde6` (Derivative `dde6` at 6 lanes, below), the check
of every revision's hand-off views against its layout and sign-off run,
and the proofs of `dde6`'s mutant survivors. The RTL, constraints, flow and
layouts of the 8-lane revisions are those of release 1.2, and the rebuilt
netlist, DEFs and GDS are equal to release 1.2's (`runs/release_4.rst`).

Release 1.2 changes the bench only. It drives every reset for at least its
specified minimum, runs at 5 to 8 lanes, and checks DRIFT_COUNT against its
own count of lines (run bench-1, `runs/bench_1.rst`). The RTL, constraints,
flow and layouts are those of release 1.1, and the rebuilt netlist, DEFs
and GDS are equal to release 1.1's (`runs/release_3.rst`).

Release 1.0: one `make signoff` from a clean checkout of commit 3e6deda
(run signoff-5) gave SIGNOFF PASS for the base `dde` with all 29 checks,
DRC and LVS included, and passed every project check and the ECO round's
report, self-test and equivalence check. The ECO revision `dde_eco` passed
28 checks there and failed only power, because its workload ran at the
base's period; commit 68f7068 runs the workload at 6.176 ns, and power and
IR drop of `dde_eco` then passed (`runs/signoff_5.rst`). Then `make signoff
SIGNOFF_FLAGS=--release` at commit 904ea68 gave SIGNOFF PASS for both under
the release bars (`runs/release_1.rst`).

The speed grade `dde_173` continues from the ECO revision's last round.
Its round 1 resized 74 cells on the lane product sums and meets 5.787 ns
(`runs/eco_173_1.rst`). Its sign-off is in `runs/signoff_6.rst`.

The signed-off base is the layout of commit dfd552a (route-12), which every
later commit rebuilds unchanged. Its RTL, netlist function, floorplan,
macros, pins, power grid, flip-flops and clock tree are frozen for both ECO
revisions.

## Targets and results

Figures of `dde` and `dde_eco` come from the sign-off runs signoff-5
(commit 3e6deda), signoff-5p (commit 68f7068, power and IR drop of
`dde_eco`) and release-1 (commit 904ea68), and the flow records route-12
and eco-1; all rebuild the same layouts, and the release run gave the same
figures. Figures of `dde_173` come from run signoff-6 (commit c831ce4)
and the round record eco-173-1 (commit e3fa81e); release-2 (commit
eee10d5) gave the same. Run signoff-7 (a clean
checkout of commit 818c811) rebuilt all three layouts unchanged and
recorded every figure of the three revisions in every digit as before, and
so did release-3 (a clean checkout of commit b75bf5d) under the release
bars.

| target | specification | base `dde` | ECO revision `dde_eco` | speed grade `dde_173` | source |
|---|---|---|---|---|---|
| pixel clock | 155.5 MHz (6.430 ns) base, 161.9 MHz (6.176 ns) ECO, 172.8 MHz (5.787 ns) grade; slow corner, OCV | setup +0.595 ns, hold +0.091 ns | setup +0.341 ns, hold +0.091 ns | setup +0.042 ns, hold +0.091 ns | runs/signoff_5.rst, runs/signoff_6.rst |
| register clock | 25 MHz, asynchronous | met in both modes | met in both modes | met in both modes | runs/signoff_5.rst, runs/signoff_6.rst |
| scan shift | 25 MHz | setup +2.114 ns, hold +0.091 ns; 17 chains shifted on the routed netlist | the same | the same timing; chains as in the base (frozen) | runs/signoff_5.rst, `make scan-check` |
| sign-off | SIGNOFF PASS | PASS, 29 checks (signoff-5, signoff-7); PASS under the release bars, 30 checks (release-1 to release-4) | PASS, 30 checks (signoff-7); PASS under the release bars, 31 checks (release-1 to release-4) | PASS, 30 checks (signoff-6, signoff-7); PASS under the release bars, 31 checks (release-2 to release-4) | runs/release_4.rst, runs/release_3.rst, runs/signoff_7.rst, runs/release_2.rst, runs/release_1.rst, runs/signoff_6.rst |
| throughput | 1 pixel per lane per cycle | 1.0 | 1.0 | 1.0 | runs/signoff_5.rst, runs/signoff_6.rst |
| latency | at most 15 cycles | 14 | 14 | 14 | runs/signoff_5.rst, runs/signoff_6.rst |
| bench | self-checking, mutants, coverage | 12 runs pass; mutants 96.7% and 95% of control; lines and branches 100%; every reset at its specified minimum or longer (bench-1) | the same | the same bench and RTL | runs/signoff_5.rst, runs/signoff_6.rst, runs/bench_1.rst |
| bench at other periods and lane counts | resets at the minimum and above at each revision's period; 5 to 8 lanes | 43 runs at 6.430, 6.176 and 5.787 ns and at 5 to 8 lanes pass (`make bench-runs`) | | | runs/bench_1.rst |
| cells | about 105,000 | 106,752 synthesized (108,952 by the sign-off count); 122,521 placed | 122,521 placed, 0 touched by the ECO | 122,521 placed, 74 resized (0.060%) | runs/route_3.rst, runs/eco_1.rst, runs/eco_173_1.rst |
| starting utilization | 66% | 65.97% | frozen | frozen | runs/route_3.rst |
| band utilization | at most about 66% | 59.0% (A-B), 58.9% (C-D) | frozen | frozen | runs/route_3.rst |
| outline | 3:2, long edges north and south | 2567.52 x 1712.34 um die | frozen (checked) | frozen (checked) | doc/plan.rst |
| SRAM clock advance | 0.70 to 0.90 ns slow | 0.839 ns slow, 0.382 ns fast | frozen (checked) | frozen (checked) | runs/route_3.rst |
| routing | Metal1 to Metal5, no violation | 0 router, 0 antenna, 0 DRC markers; one global-route edge one track over the adjusted capacity | 0 router, 0 antenna, 0 DRC markers | 0 router, 0 antenna, 0 DRC markers (full deck) | runs/route_3.rst, runs/signoff_5.rst, runs/signoff_6.rst |
| power | | 253.0 mW on the workload at 6.430 ns, typical corner (no glitch power) | 263.3 mW on the workload at 6.176 ns | 280.8 mW on the workload at 5.787 ns | runs/signoff_5.rst, runs/signoff_6.rst |
| static IR drop | 3% per rail | 0.248% VDD, 0.275% VSS | 0.258% VDD, 0.287% VSS | 0.276% VDD, 0.306% VSS | runs/signoff_5.rst, runs/signoff_6.rst |
| ECO limits | 4% of instances, 2% of area | | 0 cells touched, +0.0% area | 74 cells touched over both rounds (0.060%), +0.014% area | runs/eco_1.rst, runs/eco_173_1.rst |

ECO rounds, each counted against the base's 122,521 instances and
1,956,146 um2 of cell area:

| revision | round | targets | cells touched | area | result |
|---|---|---|---|---|---|
| `dde_eco` | 1 (`eco/round_1.tcl`) | none: no path fails at 6.176 ns on the base | 0 (total 0) | +0.0% | setup +0.340 ns, hold +0.091 ns by the round's own timing, +0.341 / +0.091 ns by sign-off; EQUIVALENT |
| `dde_173` | 1 of `dde_eco` | as above | 0 | +0.0% | |
| `dde_173` | 1 (`eco/dde_173_round_1.tcl`) | 4 lane product-sum endpoints at -0.049 ns, 119 instances; no weight or read-data net | 74 resized, 21 of them moved (total 74, 0.060%) | +0.014% | setup +0.041 ns, hold +0.091 ns by the round's timing, +0.042 / +0.091 ns by sign-off; EQUIVALENT |

The base already meets 6.176 ns with sign-off's parasitics, because the
closure work kept the flow's timing equal to sign-off's and closed the base
with the ECO period in view (DR-9: 0 instances on failing paths at
6.176 ns). Round 1 of `dde_eco` therefore finds nothing to repair. At
5.787 ns only four lane product sums miss, by up to 0.049 ns, so one round
of sizing closes the grade (`doc/plan.rst`, Speed grade at 172.8 MHz).

There is one level, so flat timing across a hierarchy does not apply.

## Releases

Release 1.0 is commit 555cbfa, which adds only records to commit 904ea68,
where `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for `dde`
(30 checks) and `dde_eco` (31 checks, frozen included), with every project
check, the ECO round's report, its self-test and the equivalence check
passing (run release-1, `runs/release_1.rst`).

Release 1.1, with `dde_173`, is commit c14f127, which records the last run
of release-2 and adds only records and README text to commit eee10d5, the
commit of that run. At commit 818c811, one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout beside the
locked limits rebuilt everything and gave SIGNOFF PASS for `dde`
(29 checks), `dde_eco` (30) and `dde_173` (30), with every project check,
both revisions' ECO reports, the self-test and both equivalence checks
passing (run signoff-7, `runs/signoff_7.rst`, 4 h 30 min). Then `make
signoff SIGNOFF_FLAGS=--release` at commit eee10d5, which adds only records
and documents to 818c811, gave SIGNOFF PASS under the release bars for
`dde` (30 checks) and `dde_eco` (31 checks, frozen included). The
`--release` run of `dde_173` was stopped before its verdict and was run
again by itself on the same build, where it gave SIGNOFF PASS with 31
checks, frozen included (run release-2, `runs/release_2.rst`).

Release 1.2, with the bench of bench-1, is commit 833a920, which records run
release-3 and adds only records and README text to commit b75bf5d.
There, one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
beside the locked limits rebuilt everything and gave SIGNOFF PASS under the
release bars for `dde` (30 checks), `dde_eco` (31) and `dde_173` (31), with
every project check, the bench runs at the three periods and at 5 to 8
lanes, both revisions' ECO reports, the self-tests and both equivalence
checks passing (run release-3, `runs/release_3.rst`, 1 h 53 min). Every
figure is as in release 1.1.

Release 1.3, with `dde6`, is commit 6e66555, which records run release-4
and adds only records, documents and the proofs of `make prove` (run formal-6)
to commit b679b06. There, one `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout beside the locked limits rebuilt both levels and gave
SIGNOFF PASS under the release bars for `dde` (30 checks), `dde_eco` (31),
`dde_173` (31) and `dde6` (30, its outline goal met), with every project
check of `make signoff`, both revisions' ECO reports, the self-tests, both
rounds' equivalence checks and the views of all four, each checked against
its layout and sign-off run, passing (run release-4, `runs/release_4.rst`,
2 h 45 min). The 8-lane netlist, DEFs and GDS equal release 1.2's, and
`dde6`'s netlist, DEF and GDS equal those of dde6-signoff-3.

| revision | `clk_pix` | line rate | sign-off | setup / hold | power | views |
|---|---|---|---|---|---|---|
| base `dde` | 6.430 ns (155.5 MHz) | up to 540 kHz | PASS, release-4, release-3, release-2, signoff-7, release-1 | +0.595 / +0.091 ns | 253.0 mW | `build/handoff/base` |
| ECO `dde_eco` | 6.176 ns (161.9 MHz) | up to 562 kHz | PASS, release-4, release-3, release-2, signoff-7, release-1 | +0.341 / +0.091 ns | 263.3 mW | `build/handoff/eco` |
| grade `dde_173` | 5.787 ns (172.8 MHz) | up to 600 kHz | PASS, release-4, release-3, release-2, signoff-7, signoff-6 | +0.042 / +0.091 ns | 280.8 mW | `build/handoff/dde_173` |
| derivative `dde6` (1,536 columns) | 6.430 ns (155.5 MHz) | up to 540 kHz | PASS, release-4, dde6-signoff-3, dde6-signoff-2 | +0.719 / +0.088 ns | 201.8 mW | `build/handoff/dde6` (`make LEVEL=dde6 views`) |

The integration notes for the chip are in
[doc/integration.rst](doc/integration.rst).

## Derivative `dde6` at 6 lanes

`dde6` is the same engine at 6 lanes, for a chip that carries more blocks:
1,536 columns a copy at the base clock of 155.5 MHz, with the base's
targets, budgets, edges and outline rule. Its `hi` line macros are the
256x32, and its top cell and views are named `dde6`. It is built from the
same RTL and scripts as the released revisions (`make LEVEL=dde6 ...`,
into `build/dde6`), and the released netlist, DEFs and GDS rebuild
unchanged (`make check-released`, in CI). CI runs both levels side by side
and took 25 min 49 s, 30 min 57 s and 30 min 58 s on clean clones of
commits e6b057d, 459571a and cd3402c, each with an empty HOME (the last
while a DRC run used 8 of the machine's cores).

**Stage: released in release 1.3. RTL frozen at commit 1f72ee2, outline
2292.00 x 1527.12 um (3,500,159 um2), held by the locked goal on die
area.** `make signoff SIGNOFF_FLAGS=--release` over all four
configurations gave SIGNOFF PASS for `dde6` with 30 checks (release-4),
and `make signoff LEVEL=dde6` from a clean checkout of commit 04c22a5 gave
SIGNOFF PASS with 30 checks before it (dde6-signoff-3). Its first full sign-off run (dde6-signoff-1,
commit b6c6c6b) passed 28 checks and failed mutants, because the check
found no top to replace (fixed in 1f72ee2), and record, which had no row
yet. The second run (dde6-signoff-2, commit 1f72ee2) recorded its figures
(`runs/dde6_signoff_1.rst`).

| target | specification | `dde6` | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS under the release bars, 30 checks, outline goal met (release-4); PASS, 30 checks, `make signoff LEVEL=dde6` from a clean checkout (dde6-signoff-3) | release-4, dde6-signoff-3 |
| pixel clock | 155.5 MHz (6.430 ns), slow corner, OCV | setup +0.719 ns, hold +0.088 ns | dde6-signoff-1, dde6-signoff-2 |
| scan shift | 25 MHz | setup +2.641 ns, hold +0.089 ns; 14 chains (857 to 859 and 372 flip-flops) shifted on the routed netlist | dde6-signoff-1, `make LEVEL=dde6 scan-check` |
| throughput, latency | 1 pixel per lane per cycle, at most 15 cycles | 1.0, 14 | dde6-signoff-1 |
| bench | self-checking, mutants, coverage | 12 runs pass at 6 lanes; lines and branches 100%; mutants 96.667% and 90% (survivors 10, 97, 105, each proved equivalent by `make prove`) | release-4, dde6-signoff-2, bench-2, formal-6 |
| cells | 162,000 at most (limit) | 81,118 synthesized (82,637 by sign-off's count), 100,933 placed | dde6-synth-1, dde6-signoff-1 |
| starting utilization | 66% | 66.03% | dde6-place-1 |
| band utilization | at most about 66% | 59.5% (A-B), 59.4% (C-D); global-route overflow 0 | dde6-place-1 |
| outline | 3:2, fixed at RTL freeze; locked goal at most 3,500,200 um2 | 2292.00 x 1527.12 um die, 3,500,159 um2 | doc/plan.rst, release-4 |
| views | LEF, Liberty, SPEF at both corners, netlist, SDC by mode | written, LEF pins equal to the routed DEF's, each port's slack from the views within the allowed gap of sign-off's | release-4 |
| SRAM clock advance | 0.70 to 0.90 ns slow | 0.758 ns slow, 0.356 ns fast | dde6-signoff-1 |
| routing | Metal1 to Metal5, no violation | 0 router, 0 antenna, 0 DRC markers (main and extra decks) | dde6-signoff-1 |
| power | | 201.8 mW on the workload at 6.430 ns, typical corner (no glitch power) | dde6-signoff-1 |
| static IR drop | 3% per rail | 0.163% VDD, 0.149% VSS | dde6-signoff-1 |

## Using the repository

You need the tools named in [tools/README.rst](tools/README.rst) and the
`signoff` command, which is the project's sign-off and is required. The
kit is IHP SG13G2 under `$PDK_ROOT`, with the OpenROAD flow's platform
views under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command, for `dde` and `dde6` side by side (8 and 6 threads): bench sign-off (bench, coverage, mutants), the bench runs at the three pixel periods and at 5 to 8 lanes with the reset monitor's self-test, the flow at full size through detailed routing with its checks and their self-tests, the early sign-off, equivalence, the four-state check, the scan shift check, the ECO round with its report, self-test and equivalence, and the speed grade's round with its report and equivalence; for `dde` also `check-released` with its self-test |
| `make LEVEL=dde6 <target>` | any target below for the 6-lane derivative `dde6`, in `build/dde6` (the ECO and grade targets belong to `dde`) |
| `make check-released`, `make check-released-selftest` | the rebuilt 8-lane netlist and the DEFs of the three released revisions against their release checksums (`tests/cases/released/dde.sha256`), and a changed netlist, which must fail |
| `make synth` | synthesis and the area by module |
| `make synth-lanes LANES=N` | synthesis at another lane count (5 to 8) into `build/synth_lanes/N`, outside CI |
| `make bench-runs`, `make bench-runs-selftest` | the bench runs of `tb/bench_runs.txt` (resets at the minimum and at random lengths at 6.430, 6.176 and 5.787 ns, and short runs at 5 to 8 lanes), then runs with resets one cycle short, which must fail |
| `make place` / `make route` | the flow to placement or detailed routing, each stage a checkpoint |
| `make gds`, `make views` | the merged GDS, and for each revision the GDS, LEF, Liberty and SPEF per corner, netlist and SDC by mode under `build/handoff/base`, `build/handoff/eco` and `build/handoff/dde_173`, and with `LEVEL=dde6` under `build/handoff/dde6` |
| `make check-views-selftest-base` (`-dde6` and so on) | the views of one revision against its routed DEF and its sign-off run's port slacks, then a moved pin and a 1 ns period, which must fail (after `make signoff`) |
| `make eco`, `make eco-report`, `make eco-equivalence` | the ECO rounds on the routed base, the cells touched against the limits and the frozen set, and the last round's equivalence with the RTL |
| `make grade-budget`, `make grade`, `make grade-report`, `make grade-equivalence` | the routed base timed at 5.787 ns by path class, the speed grade's rounds on the ECO revision's last round, the cells touched over both revisions' rounds, and the last round's equivalence with the RTL |
| `make early` | the early sign-off on the placed database |
| `make signoff` | everything to GDS, the project's checks, the full sign-off of `dde`, the ECO and grade rounds with their reports, self-test and equivalence checks, the hand-off views of the three revisions, then the full sign-off of `dde_eco` and of `dde_173` and the check of the three revisions' views, and last the checks, views, full sign-off and views check of `dde6`, one after the other; only SIGNOFF PASS passes. `SIGNOFF_FLAGS=--record` or `--release` is passed to every run, and each run uses 8 cores (`SIGNOFF_JOBS`) |
| `make xcheck-selftest` | no control output unknown after reset (four-state simulation), and the same run without reset fails |
| `make scan-check-selftest` | every chain traced and shifted on the routed netlist, and two bad netlists fail |
| `make check-floorplan-selftest`, `make check-route-selftest` | the floorplan and routing checks, each failing on bad cases |
| `make prove` | formal proofs of the mutant survivors of `dde` (9, 97) and `dde6` (10, 97, 105), at 8 and 6 lanes, each with bad inputs that must fail (outside CI, about 4 minutes on 4 threads) |
| `make check-clock-selftest` | the clock report (advance, skew, insertion at both corners against the specification) on the routed base, and on limits that the tree cannot meet, which must fail |

`build/` is where every result goes. Make it a link to a folder outside the
checkout (for example under `/var/cache`) so that large files stay out of
the repository.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and
  clocking
- [doc/interface.rst](doc/interface.rst): ports, register map and the
  outcome of every meeting of requests
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  the tests that cover them
- [doc/integration.rst](doc/integration.rst): integration notes for the
  chip, with the views of each revision
- [runs/table.rst](runs/table.rst): the run table and records

## Open items

`signoff/pending` is empty.

Open:

- The release runs leave the kit's extra DRC rules out, as sign-off does
  at a release of this size. The full deck (main and extra rules) ran on
  all three 8-lane layouts in signoff-7 with no marker.
- Global routing ends with one gcell edge one track over the adjusted
  capacity (free tracks left), at the east end of row B's west pin
  channel. Moving the Metal5 straps cleared the earlier edge; closing the
  gap mouths to the repairs cleared this one but put another at the east
  edge and cost 1.7% of cell area (runs/route_3.rst).
- The grade's round 1 logged 77 resizings, and the touched-cell report
  counts 74 resized instances. The repair counts resize steps over two
  passes, and the base and round DEFs differ in the masters of 74 cells
  (70 larger, 4 smaller, against 72 up and 5 down logged), which fits
  cells resized in both passes (three, or two with one back at its first
  master, if no cell took three steps); which cells they were was not
  traced
  (`runs/eco_173_1.rst`).

- The release runs leave the kit's extra DRC rules out at `dde6` too. The
  DRC check alone with the full deck then ran with no marker on `dde6`'s
  GDS from the release-4 build (`runs/release_4.rst`), as it had in
  dde6-signoff-3.

Known weaknesses, listed plainly:

- The views check holds each port's slack from the Liberty views within a
  gap of sign-off's, not equal to it. The gap allowed is the 10% spread of
  the reference latency under the derates plus 0.15 ns for the port
  driver, which sign-off models and the views leave to the chip. The views
  read up to 0.30 ns more setup slack than sign-off at the slow corner and
  0.02 to 0.07 ns more hold slack at the inputs at the fast corner; the
  integration notes ask for that hold margin at the chip. The parts of the
  gap were traced on two ports, not on every port (`runs/release_4.rst`).

- `dde6` keeps three mutant survivors in sign-off's mutant check (96.667%
  and 90% against the bars of 85% and 70%), and `make prove` proves each
  equivalent at the block's outputs (run formal-6, `runs/formal_6.rst`).
  Survivors 10 and 97 are the 8-lane survivors 9 and 97. The lane has no
  lane count, and the input unit's proof and the two guarantees around the
  lane were run again at 6 lanes with the same results. Survivor 105 holds
  one `lo` macro's read enable high in its write cycles. It is proved in
  four parts (line buffer, input unit, lane, arbiter) joined by a written
  argument. The proof assumes `scan_en` and `scan_mode` low and the pixel
  reset at power-up, and of the macro only that a pure read gives the
  stored word; in every other cycle, a write with read enable included, its
  output is any value. With `scan_mode` high and the streams running the
  rows of that mutant do differ, and whether that reaches `diff_data` was
  not checked; the interface requires `scan_mode` low in functional mode.
  No test kills any of the three, and the design was not changed for them.

- `dde` keeps two mutant survivors in sign-off's mutant check. `make prove`
  (SymbiYosys, outside CI, `formal/README.rst`) proves `since_q` without
  its reset equivalent at the input unit for pixel resets of at least 24
  cycles (160 ns at the slowest clock), while a 17-cycle reset shows a real
  difference. It proves the weight clock gate's test enable stuck at 1
  equivalent only for the lane outputs that reach the block, from 11 cycles
  after the lane's first weight load. At the lane's own ports the mutant
  does differ after power-up and after a reset that cuts a load. That proof
  assumes two properties of the neighbouring units, each proved on its own,
  and joining them is a written argument. A pixel reset of 4 cycles would
  make the first mutant a real difference; the 160 ns minimum, which the
  specification now takes from the interface and every bench run drives,
  makes it equivalent.
- The runs at 6.176 and 5.787 ns and at 5 and 7 lanes are the
  project's own runs in the simulator (`make bench-runs`). Sign-off's
  bench, gate-level runs, coverage and mutants run at 8 lanes for `dde`
  and at 6 lanes for `dde6`, both at 6.430 ns, since sign-off takes the
  first clock's period and at most twelve runs. At 5 and 7 lanes only
  synthesis has run; its own timing estimate misses 6.176 ns by 0.008 and
  0.18 ns there (`runs/trial_synthesis.rst`). At 6 lanes the derivative
  `dde6` is laid out, and the path that the estimate put 0.52 ns over has
  +1.734 ns at placement (`runs/dde6_place_1.rst`).
- The RTL comparison proves most next states; 2,387 compare points rest on
  random runs of 20,000 cycles.
- An earlier trial synthesis at 5 lanes gave 71,007 cells, and the build
  of that figure is not known. Synthesis at 5 lanes now gives 69,249, with
  the settings of `make synth`, and three variants of those settings gave
  68,769 to 69,796; the record keeps both (`runs/trial_synthesis.rst`).
