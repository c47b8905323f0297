# Mandolino-DDE

The die-to-die difference engine of a brightfield wafer inspector's image
ASIC, in IHP SG13G2. It compares one 2,048-column quarter of a TDI sensor
line against two reference dies: eight lanes of 12-bit pixels a cycle, a
sub-pixel cubic interpolator per reference steered by a drift tracker, and
a 13-bit arbitrated difference with a candidate flag for every pixel. The
block is one flat level with twelve 256x48 SRAM macros, signed off at
155.5 MHz and raised to 161.9 MHz by a timing ECO on the routed database.

![Routed layout](doc/img/routed.png)

**Status: the drift readback mend is in the RTL of every configuration, and all five are laid out again. Run signoff-8, a clean checkout of commit d1a7a6d, gave SIGNOFF PASS for `dde`, `dde_eco`, `dde_173` and `dde6` and recorded their figures. The power revision `dde_lp` is not signed off: it misses its power goal of 247.0 mW with 253.25 mW, which the ECO limits cannot reach, and every other check of its sign-off passes. No release run has been made of the relaid layouts, so the last release is still 1.4 (commit c69e7b0, run release-5), whose layouts predate the mend.**

## Targets and results

Five configurations are built from the same RTL. `dde` is the base at
155.5 MHz. `dde_eco` (161.9 MHz) and the speed grade `dde_173` (172.8 MHz)
are timing ECO rounds on the routed base, with its RTL, netlist function,
floorplan, macros, pins, power grid, flip-flops and clock tree frozen.
`dde6` is a block of its own, the same engine at 6 lanes (1,536 columns) at
155.5 MHz. `dde_lp` is the base with its power recovered by an ECO round on
the routed base, with the same frozen set as `dde_eco`, at 6.430 ns. Its
target is at most 247.0 mW on the workload. The flip-flops, macros and
clock tree take 83% of the base's power and are frozen, and on release
1.4's base downsizing every combinational cell that can be would have
saved under 1 mW (`doc/plan.rst`, Power recovery at 155.5 MHz).

Each figure names its run, and [runs/table.rst](runs/table.rst) gives the
commit of every run. The base's layout is that of route-16, laid out again
for the drift mend ([runs/route_4.rst](runs/route_4.rst)), and every
figure of the five configurations comes from run signoff-8, a clean
checkout of commit d1a7a6d, and the flow and round records of route-16.
Timing is at the slow corner with OCV, hold at the fast corner.

| target | specification | `dde` | `dde_eco` | `dde_173` | `dde6` | `dde_lp` |
|---|---|---|---|---|---|---|
| pixel clock, setup / hold | 155.5 MHz (6.430 ns), `dde_eco` 161.9 MHz (6.176 ns), `dde_173` 172.8 MHz (5.787 ns) | +0.080 / +0.070 ns | +0.277 / +0.071 ns | +0.101 / +0.071 ns | +0.803 / +0.095 ns | +0.104 / +0.070 ns |
| register clock | 25 MHz, asynchronous | met in both modes | same | same | same | same |
| scan shift, setup / hold | 25 MHz | +1.984 / +0.070 ns, 17 chains shifted on the routed netlist | +1.983 / +0.071 ns | +1.983 / +0.071 ns, chains frozen | +2.954 / +0.095 ns, 14 chains shifted | +1.975 / +0.070 ns, chains frozen |
| sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | PASS, 29 checks, outline goal met | OPEN on the power goal alone, listed in `signoff/pending`: 29 checks pass |
| throughput | 1 pixel per lane per cycle | 1.0 | same | same | same | same |
| latency | at most 15 cycles | 14 | same | same | same | same |
| bench | self-checking, mutants, coverage, resets at their minimum | 12 runs pass, lines and branches 100%, mutants 96.667% and 90% (signoff-8), 46 runs at 6.430, 6.176 and 5.787 ns and 5 to 8 lanes with every reset at its minimum or longer (`make bench-runs`) | same | same bench and RTL | 12 runs pass at 6 lanes, lines and branches 100%, mutants 96.667% and 90% | same bench and RTL |
| cells | about 105,000 (`dde6` at most 162,000) | 108,972 synthesized, 108,960 by sign-off's count, 124,754 placed (route-16) | same | same | 82,604 synthesized, 82,592 by sign-off's count, 98,074 routed (dde6-route-3) | 124,754 placed, 2,912 downsized (eco-lp-2) |
| utilization | 66% at the start, bands at most about 66% | 65.97%, bands 58.9% (A-B) and 58.9% (C-D) (route-16) | frozen | frozen | 66.02%, bands 59.6% and 59.5% (dde6-route-3) | frozen |
| outline | 3:2, long edges north and south, fixed at RTL freeze | 2567.52 x 1712.34 um die | frozen, checked | frozen, checked | 2292.00 x 1527.12 um die, 3,500,159 um2 against the locked goal of 3,500,200 um2 | frozen, checked |
| SRAM clock advance | 0.70 to 0.90 ns slow | 0.809 ns slow, 0.371 ns fast (route-16) | frozen | frozen | 0.842 ns slow, 0.392 ns fast (dde6-route-3) | frozen |
| routing | Metal1 to Metal5, no violation | 0 router, 0 antenna, 0 DRC markers (main deck), one global-route edge one track over the adjusted capacity | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| power on the workload, typical corner, no glitch power | not set (`dde_lp` at most 247.0 mW) | 253.71 mW at 6.430 ns | 264.05 mW at 6.176 ns | 281.60 mW at 5.787 ns | 202.28 mW at 6.430 ns | 253.25 mW at 6.430 ns against at most 247.0 mW, missed |
| static IR drop, VDD / VSS | 3% per rail | 0.224% / 0.221% | 0.234% / 0.230% | 0.249% / 0.246% | 0.158% / 0.183% | 0.224% / 0.221% |
| ECO limits | 4% of instances, 2% of cell area | no ECO | 1 touched (0.001%), +0.000% area (eco-2) | 33 touched over both rounds (0.026%), +0.006% area (eco-173-2) | no ECO | 2,912 touched (2.334%), -0.492% area (eco-lp-2) |
| views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC by mode | in `build/handoff/base`; the layout compare passes, the port-slack compare fails on `reg_req` and `test_valid` (open) | same, in `build/handoff/eco` | same, in `build/handoff/dde_173` | in `build/handoff/dde6`, the layout compare passes, the port-slack compare fails on `reg_req` (open) | in `build/handoff/dde_lp`, the layout compare passes, the port-slack compare fails on `reg_req` and `test_valid` (open) |

Figures without a run name in the table come from signoff-8.

There is one level, so flat timing across a hierarchy does not apply. The
releases, the ECO rounds and the story of each configuration are in
[doc/releases.rst](doc/releases.rst).

## Using the repository

You need the tools named in [tools/README.rst](tools/README.rst) and the
`signoff` command, which is the project's sign-off and is required. The
kit is IHP SG13G2 under `$PDK_ROOT`, with the OpenROAD flow's platform
views under `$FLOW_HOME`. `make ci` is the test command, and took 41 min 34 s
on a clean clone of commit 99e4ab0 on an otherwise idle machine. `make signoff` is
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
| `make lp-activity`, `make lp`, `make lp-report`, `make lp-equivalence`, `make lp-breakdown`, `make lp-trace` | the workload's activity on the routed base, the power-recovery round, its touched-cell report against the ECO limits and the frozen set, its equivalence with the RTL, the base's power by group from sign-off's figures (after `make signoff`), and where the routed round lost setup (read on release 1.4's round, commit c69e7b0) |
| `make early` | the early sign-off on the placed database |
| `make signoff` | every level rebuilt to GDS with its ECOs, checks and views, and the full sign-off of each configuration, `dde_lp` last, passing only on SIGNOFF PASS, so it fails while the power goal of `dde_lp` is open |
| `make xcheck-selftest`, `make scan-check-selftest` | the four-state run after reset and the scan shift through every chain, each with bad cases that must fail |
| `make check-floorplan-selftest`, `make check-route-selftest`, `make check-clock-selftest` | the floorplan, routing and clock checks, each failing on bad cases |
| `make prove` | formal proofs of the mutant survivors of `dde` (9, 96, 109) and `dde6` (10, 96, 104), each with bad inputs that must fail, outside CI (about 4 minutes on 4 threads) |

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

Closed: `dde`, `dde_eco`, `dde_173` and `dde6` are signed off in run signoff-8 with the drift readback mend, the route check now fails on a single unconstrained endpoint, and the specification and interface state the line rules, stream errors, resets, clocks and pending bits where a reader had to guess.
`signoff/pending` lists one miss, the power goal of `dde_lp`. The full text
of each item below is in doc/releases.rst (Open items, Known weaknesses).

Open:

- No release run has been made of the relaid layouts; the last release, 1.4, predates the drift mend.
- The views check fails on the relaid 8-lane layouts at two ports, so `make signoff` stopped after the base's views check and `dde6` and `dde_lp` were signed off by their own runs (`runs/signoff_8.rst`). At `test_valid` the view is 0.372 ns more optimistic than sign-off against 0.347 ns allowed: the pin drives 1.2 mm of wire (0.219 pF) to its first cell, because the flow's repair removed the port's input buffer, and sign-off's port driver then costs more than the check allows for. At `reg_req` the view is 2.86 ns below sign-off's figure, which comes from another end point than the port's worst, since sign-off lists only the worst start point of each end point.
- `dde_lp` misses its power goal: 253.25 mW against at most 247.0 mW, since the ECO limits leave only the combinational cells (`runs/eco_lp_1.rst`, `runs/route_4.rst`). Every other check of its sign-off passes (signoff-8).
- The base keeps +0.080 ns of setup at 6.430 ns where route-12 kept +0.595 ns: one test-pipeline stage stands 1.3 mm from its loads, and placement was not changed for it (`runs/route_4.rst`).
- CI takes 41 min 34 s on an idle machine, over its aim of 30 minutes (well under the limit of 180).
- Sign-off runs leave the kit's extra DRC rules out (`[decks] extra_rules = false`), and the full deck has not run on the relaid layouts.
- Global routing of the base ends with one gcell edge one track over the adjusted capacity, with free tracks left (`runs/route_4.rst`).
- The router's slack-driven power recovery and the trace of the round's lost setup were run on release 1.4's base only (`runs/eco_lp_1.rst`).

Known weaknesses:

- The views check holds each port's slack within a gap of sign-off's, not equal to it, and the parts of the gap were traced on two ports only (`runs/release_4.rst`).
- `dde` keeps mutant survivors 9, 96 and 109, and `dde6` keeps 10, 96 and 104; `make prove` proves each equivalent under stated assumptions (`formal/README.rst`).
- Sign-off's bench runs at 6.430 ns and at each level's own lane count only. Other periods and lane counts have the simulator runs of `make bench-runs` (`runs/bench_1.rst`, `runs/trial_synthesis.rst`).
- The RTL comparison leaves 2,390 of 47,207 compare points to random runs of 20,000 cycles (signoff-8).
- An earlier 5-lane trial synthesis gave 71,007 cells from a build that is not known (`runs/trial_synthesis.rst`).
- The power round's own totals are the router's, which gives the flip-flops about 27% less power than sign-off (`runs/eco_lp_1.rst`).
