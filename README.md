# Mandolino-DDE

The die-to-die difference engine of a brightfield wafer inspector's image
ASIC, in IHP SG13G2. It compares one 2,048-column quarter of a TDI sensor
line against two reference dies: eight lanes of 12-bit pixels a cycle, a
sub-pixel cubic interpolator per reference steered by a drift tracker, and
a 13-bit arbitrated difference with a candidate flag for every pixel. The
block is one flat level with twelve 256x48 SRAM macros, signed off at
155.5 MHz and raised to 161.9 MHz by a timing ECO on the routed database.

![Routed layout](doc/img/routed.png)

**Status: release 1.4 is commit c69e7b0, which records run release-5, a clean checkout of commit 16b136a. There `dde`, `dde_eco`, `dde_173` and `dde6` gave SIGNOFF PASS under the release bars, with layouts equal to release 1.3's. The power revision `dde_lp` is not signed off: it misses its power goal of 247.0 mW with 252.5 mW, which the ECO limits cannot reach. Every other check of its sign-off passes (release-5, so-lp-2).**

## Targets and results

Five configurations are built from the same RTL. `dde` is the base at
155.5 MHz. `dde_eco` (161.9 MHz) and the speed grade `dde_173` (172.8 MHz)
are timing ECO rounds on the routed base, with its RTL, netlist function,
floorplan, macros, pins, power grid, flip-flops and clock tree frozen.
`dde6` is a block of its own, the same engine at 6 lanes (1,536 columns) at
155.5 MHz. `dde_lp` is the base with its power recovered by an ECO round on
the routed base, with the same frozen set as `dde_eco`, at 6.430 ns. Its
target is at most 247.0 mW on the workload. The flip-flops, macros and
clock tree take 84% of the base's power and are frozen, and downsizing
every combinational cell that can be would save under 1 mW
(`doc/plan.rst`, Power recovery at 155.5 MHz).

Each figure names its run, and [runs/table.rst](runs/table.rst) gives the
commit of every run. The base's layout is that of route-12 (commit dfd552a),
which every later commit rebuilds unchanged. Run release-5, a clean
checkout of commit 16b136a, rebuilt all five layouts and gave every figure
again in every digit. The figures of `dde_lp` come from commit a5fd994
(so-lp-2), which builds the same round. Timing is at the slow corner with
OCV, hold at the fast corner.

| target | specification | `dde` | `dde_eco` | `dde_173` | `dde6` | `dde_lp` |
|---|---|---|---|---|---|---|
| pixel clock, setup / hold | 155.5 MHz (6.430 ns), `dde_eco` 161.9 MHz (6.176 ns), `dde_173` 172.8 MHz (5.787 ns) | +0.595 / +0.091 ns (signoff-5) | +0.341 / +0.091 ns (signoff-5) | +0.042 / +0.091 ns (signoff-6) | +0.719 / +0.088 ns (dde6-signoff-1) | +0.143 / +0.091 ns (so-lp-2) |
| register clock | 25 MHz, asynchronous | met in both modes (signoff-5) | same (signoff-5) | same (signoff-6) | same (dde6-signoff-1) | same (so-lp-2) |
| scan shift, setup / hold | 25 MHz | +2.114 / +0.091 ns, 17 chains shifted on the routed netlist (signoff-5) | same (signoff-5) | +2.115 / +0.091 ns (signoff-6), chains frozen | +2.641 / +0.089 ns, 14 chains shifted (dde6-signoff-1) | +2.117 / +0.091 ns (so-lp-2), chains frozen |
| sign-off | SIGNOFF PASS | PASS, 29 checks (signoff-5, signoff-7), 30 under the release bars (release-1 to release-5) | PASS, 30 checks (signoff-7), 31 under the release bars (release-1 to release-5) | PASS, 30 checks (signoff-6, signoff-7), 31 under the release bars (release-2 to release-5) | PASS, 30 checks (dde6-signoff-3), 30 under the release bars with the outline goal met (release-4, release-5) | FAIL on the power goal alone, listed in `signoff/pending`: 29 checks pass (so-lp-2), 30 under the release bars (release-5) |
| throughput | 1 pixel per lane per cycle | 1.0 (signoff-5) | same (signoff-5) | same (signoff-6) | same (dde6-signoff-1) | same (so-lp-2) |
| latency | at most 15 cycles | 14 (signoff-5) | same (signoff-5) | same (signoff-6) | same (dde6-signoff-1) | same (so-lp-2) |
| bench | self-checking, mutants, coverage, resets at their minimum | 12 runs pass, lines and branches 100%, mutants 96.7% and 95% of control (signoff-5), 43 runs at 6.430, 6.176 and 5.787 ns and 5 to 8 lanes with every reset at its minimum or longer (bench-1) | same (signoff-5, bench-1) | same bench and RTL (signoff-6, bench-1) | 12 runs pass at 6 lanes, lines and branches 100%, mutants 96.667% and 90% (dde6-signoff-2), survivors proved equivalent (formal-6) | same bench and RTL (so-lp-2) |
| cells | about 105,000 (`dde6` at most 162,000) | 106,752 synthesized (trial-8), 108,952 by sign-off's count (signoff-3), 122,521 placed (route-12) | same (route-12) | same (route-12) | 81,118 synthesized (dde6-synth-1), 82,637 by sign-off's count, 100,933 placed (dde6-signoff-1) | 122,521 placed, 2,710 downsized (eco-lp-1) |
| utilization | 66% at the start, bands at most about 66% | 65.97%, bands 59.0% (A-B) and 58.9% (C-D) (route-12) | frozen | frozen | 66.03%, bands 59.5% and 59.4%, global-route overflow 0 (dde6-place-1) | frozen |
| outline | 3:2, long edges north and south, fixed at RTL freeze | 2567.52 x 1712.34 um die (route-12) | frozen, checked (signoff-5) | frozen, checked (signoff-6) | 2292.00 x 1527.12 um die, 3,500,159 um2 against the locked goal of 3,500,200 um2 (release-4) | frozen, checked (so-lp-2) |
| SRAM clock advance | 0.70 to 0.90 ns slow | 0.839 ns slow, 0.382 ns fast (route-12) | frozen | frozen | 0.758 ns slow, 0.356 ns fast (dde6-route-2) | frozen |
| routing | Metal1 to Metal5, no violation | 0 router, 0 antenna, 0 DRC markers (signoff-5), one global-route edge one track over the adjusted capacity (route-12) | 0, 0, 0 (signoff-5) | 0, 0, 0 with the full deck (signoff-6) | 0, 0, 0 with the main and extra decks (dde6-signoff-1) | 0, 0, 0 with the main and extra decks (so-lp-2) |
| power on the workload, typical corner, no glitch power | not set (`dde_lp` at most 247.0 mW) | 253.0 mW at 6.430 ns (signoff-5) | 263.3 mW at 6.176 ns (signoff-5p) | 280.8 mW at 5.787 ns (signoff-6) | 201.8 mW at 6.430 ns (dde6-signoff-1) | 252.5 mW at 6.430 ns against at most 247.0 mW, missed (so-lp-2, eco-lp-1) |
| static IR drop, VDD / VSS | 3% per rail | 0.248% / 0.275% (signoff-5) | 0.258% / 0.287% (signoff-5p) | 0.276% / 0.306% (signoff-6) | 0.163% / 0.149% (dde6-signoff-1) | 0.248% / 0.275% (so-lp-2) |
| ECO limits | 4% of instances, 2% of cell area | no ECO | 0 cells touched, +0.0% area (eco-1) | 74 touched over both rounds (0.060%), +0.014% area (eco-173-1) | no ECO | 2,710 touched (2.212%), -0.489% area (eco-lp-1) |
| views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC by mode | in `build/handoff/base`, checked against the routed DEF and sign-off's port slacks (release-5) | same, in `build/handoff/eco` (release-5) | same, in `build/handoff/dde_173` (release-5) | same, in `build/handoff/dde6` (release-5) | same, in `build/handoff/dde_lp` (so-lp-2, release-5) |

There is one level, so flat timing across a hierarchy does not apply. The
releases, the ECO rounds and the story of each configuration are in
[doc/releases.rst](doc/releases.rst).

## Using the repository

You need the tools named in [tools/README.rst](tools/README.rst) and the
`signoff` command, which is the project's sign-off and is required. The
kit is IHP SG13G2 under `$PDK_ROOT`, with the OpenROAD flow's platform
views under `$FLOW_HOME`. `make ci` is the test command, and took 29 min 31 s
on a clean clone of commit a5fd994 with the power round. `make signoff` is
the full rebuild and sign-off, and `LEVEL=dde6` selects the derivative.

| command | what it does |
|---|---|
| `make ci` | bench sign-off, bench runs, the flow through detailed routing with its checks, early sign-off and equivalence at both levels, and for `dde` the ECO rounds, the workload's activity and the power round with their reports, self-tests and equivalence |
| `make LEVEL=dde6 <target>` | any target below for `dde6`, in `build/dde6` (the ECO and grade targets belong to `dde`) |
| `make check-released`, `make check-released-selftest` | the rebuilt 8-lane netlist and released DEFs against `tests/cases/released/dde.sha256`, and a changed netlist, which must fail |
| `make synth`, `make synth-lanes LANES=N` | synthesis with the area by module, and synthesis at 5 to 8 lanes outside CI |
| `make bench-runs`, `make bench-runs-selftest` | the runs of `tb/bench_runs.txt` at three periods and 5 to 8 lanes, then resets one cycle short, which must fail |
| `make place`, `make route` | the flow to placement or detailed routing, each stage a checkpoint |
| `make gds`, `make views` | the merged GDS, and the hand-off views of each revision under `build/handoff` |
| `make check-views-selftest-base` (`-eco`, `-dde_173`, `-dde6`) | one revision's views against its routed DEF and sign-off port slacks, then a moved pin and a 1 ns period, which must fail (after `make signoff`) |
| `make eco`, `make eco-report`, `make eco-equivalence` | the ECO rounds on the routed base, the cells touched against the limits and the frozen set, and equivalence with the RTL |
| `make grade-budget`, `make grade`, `make grade-report`, `make grade-equivalence` | the base timed at 5.787 ns, the speed grade's rounds, the cells touched over both revisions' rounds, and equivalence |
| `make lp-activity`, `make lp`, `make lp-report`, `make lp-equivalence`, `make lp-breakdown`, `make lp-trace` | the workload's activity on the routed base, the power-recovery round, its touched-cell report against the ECO limits and the frozen set, its equivalence with the RTL, the base's power by group from sign-off's figures (after `make signoff`), and where the routed round lost setup |
| `make early` | the early sign-off on the placed database |
| `make signoff` | every level rebuilt to GDS with its ECOs, checks and views, and the full sign-off of each configuration, `dde_lp` last, passing only on SIGNOFF PASS, so it fails while the power goal of `dde_lp` is open |
| `make xcheck-selftest`, `make scan-check-selftest` | the four-state run after reset and the scan shift through every chain, each with bad cases that must fail |
| `make check-floorplan-selftest`, `make check-route-selftest`, `make check-clock-selftest` | the floorplan, routing and clock checks, each failing on bad cases |
| `make prove` | formal proofs of the mutant survivors of `dde` (9, 97) and `dde6` (10, 97, 105), each with bad inputs that must fail, outside CI (about 4 minutes on 4 threads) |

`build/` is where every result goes. Make it a link to a folder outside the
checkout (for example under `/var/cache`) so that large files stay out of
the repository.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, register map and the outcome of every meeting of requests
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): integration notes for the chip, with the views of each revision
- [doc/releases.rst](doc/releases.rst): the releases, the configurations and the full text of the open items
- [runs/table.rst](runs/table.rst): the run table and records

## Open items

Closed: `dde`, `dde_eco`, `dde_173` and `dde6` are signed off, and release 1.4 (run release-5) rebuilt all five configurations from a clean checkout.
`signoff/pending` lists one miss, the power goal of `dde_lp`. The full text
of each item below is in doc/releases.rst (Open items, Known weaknesses).

Open:

- `dde_lp` misses its power goal: 252.5 mW against at most 247.0 mW after three attempts, since the ECO limits leave only the combinational cells, 16% of the power (`runs/eco_lp_1.rst`). Every other check of its sign-off passes (so-lp-2), and release-5 gave the same figures under the release bars.
- The router's slack-driven power recovery saved 0.22 mW more than the round after routing (attempt 2), without ranking by activity, and was not signed off (`runs/eco_lp_1.rst`).
- The routed round keeps 0.057 ns less setup slack than the margin it held before routing: rerouted nets of downsized cells came out with more wire (`make lp-trace`, `runs/eco_lp_1.rst`).
- The release runs leave the kit's extra DRC rules out. The full deck ran with no marker on the three 8-lane layouts in signoff-7 (`runs/signoff_7.rst`), on `dde6` after release-4 (`runs/release_4.rst`) and on `dde_lp` in so-lp-2 (`runs/eco_lp_1.rst`).
- Global routing of the base ends with one gcell edge one track over the adjusted capacity, with free tracks left (`runs/route_3.rst`).
- The grade's round 1 logged 77 resizings against 74 resized cells, and the cells resized twice were not traced (`runs/eco_173_1.rst`).

Known weaknesses:

- The views check holds each port's slack within a gap of sign-off's, not equal to it, and the parts of the gap were traced on two ports only (`runs/release_4.rst`).
- `dde6` keeps mutant survivors 10, 97 and 105, which `make prove` proves equivalent under stated assumptions (`runs/formal_6.rst`).
- `dde` keeps survivors 9 and 97. `make prove` proves 97 equivalent for pixel resets of at least 24 cycles, and 9 only for the lane outputs that reach the block (`formal/README.rst`).
- Sign-off's bench runs at 6.430 ns and at each level's own lane count only. Other periods and lane counts have the simulator runs of `make bench-runs` (`runs/bench_1.rst`, `runs/trial_synthesis.rst`).
- The RTL comparison leaves 2,387 compare points to random runs of 20,000 cycles (`runs/signoff_3.rst`).
- An earlier 5-lane trial synthesis gave 71,007 cells from a build that is not known (`runs/trial_synthesis.rst`).
- The power round's own totals are the router's, which gives the flip-flops 27% less power than sign-off. Its combinational figures, which rank the cells, agree with sign-off's within 1% (`runs/eco_lp_1.rst`).
