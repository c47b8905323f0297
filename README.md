# Mandolino-DDE

The die-to-die difference engine of a brightfield wafer inspector's image
ASIC, in IHP SG13G2. It compares one 2,048-column quarter of a TDI sensor
line against two reference dies: eight lanes of 12-bit pixels a cycle, a
sub-pixel cubic interpolator per reference steered by a drift tracker, and
a 13-bit arbitrated difference with a candidate flag for every pixel. The
block is one flat level with twelve 256x48 SRAM macros, signed off at
155.5 MHz and raised to 161.9 MHz by a timing ECO on the routed database.

![Routed layout](doc/img/routed.png)

**Status: base revision SIGNOFF OPEN, not signed off.** The RTL and the
outline are frozen. The full sign-off run on the routed base (commit
66b8fc1, `runs/signoff_3.rst`) passes 28 checks, DRC and LVS included; the
only failures are the two shift-mode sdc items that stand in
`signoff/pending` because the locked limits give the functional ports a
budget in `func` only (see below). The 161.9 MHz ECO revision has not been
started.

RTL freeze is declared (doc/plan.rst, RTL freeze): the RTL in `rtl/` and the
outline below are frozen, every later RTL change carries its reason from a
report, a review finding or a failing test, and coverage and mutants run
in CI.

## Targets and results

Layout and sign-off figures come from the routed base of commit 66b8fc1
(route-8 and the full sign-off run signoff-3); bench figures from the same
run's bench check.

| target | specification | measured | source |
|---|---|---|---|
| pixel clock, base | 155.5 MHz (6.430 ns), slow corner, OCV | sign-off setup +0.107 ns, hold +0.079 ns (flow's timer: +0.384, +0.099) | runs/signoff_3.rst |
| pixel clock, ECO | 161.9 MHz (6.176 ns) | flow's timer: worst +0.130 ns, no failing instance; sign-off's worst path would fail by about 0.15 ns; no ECO round run | runs/route_2.rst, runs/signoff_3.rst |
| register clock | 25 MHz, asynchronous | met in both modes (sign-off slack check) | runs/signoff_3.rst |
| scan shift | 25 MHz | sign-off shift setup +1.992 ns, hold +0.079 ns; 17 chains traced and shifted on the routed netlist | runs/signoff_3.rst, `make scan-check` |
| throughput | 1 pixel per lane per cycle | 1.0 (bench_lane_pixels_per_cycle) | runs/signoff_3.rst |
| latency | at most 15 cycles | 14 (bench_latency_cycles) | runs/signoff_3.rst |
| bench | self-checking, mutants, coverage | 11 runs pass; mutants 96.7% and 95% of control; lines and branches 100% | runs/signoff_3.rst |
| cells | about 105,000 | 106,752 synthesized (buffers removed, ties counted; 108,952 by the sign-off count); 121,767 instances routed | runs/trial_synthesis.rst, runs/route_2.rst |
| starting utilization | 66% | 65.97% | runs/route_2.rst |
| band utilization | at most about 66% | 58.8% (A-B), 58.8% (C-D) | runs/route_2.rst |
| outline | 3:2, long edges north and south | 2567.52 x 1712.34 um die, core 2527.20 x 1666.98 um (frozen) | doc/plan.rst |
| SRAM clock advance | 0.70 to 0.90 ns slow | 0.850 ns slow, 0.370 ns fast; skew 0.147/0.070 ns | `build/flow/reports/clock.rpt`, runs/route_2.rst |
| routing | Metal1 to Metal5, no violation | 0 router, 0 antenna, 0 DRC markers (862 rules); one global-route edge one track over the adjusted capacity, free tracks left | runs/route_2.rst, runs/signoff_3.rst |
| power | | 255.7 mW on the workload, typical corner (no glitch power) | runs/signoff_3.rst |
| static IR drop | 3% per rail | 0.168% VDD, 0.140% VSS | runs/signoff_3.rst |
| ECO limits | 4% of instances, 2% of area | no ECO round yet | |

There is one level, so flat timing across a hierarchy does not apply.

## Using the repository

You need the tools named in [tools/README.rst](tools/README.rst) and the
`signoff` command, which is the project's sign-off and is required. The
kit is IHP SG13G2 under `$PDK_ROOT`, with the OpenROAD flow's platform
views under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench sign-off (bench, coverage, mutants), the flow at full size through detailed routing with its checks and their self-tests, the early sign-off, equivalence, the four-state check and the scan shift check |
| `make synth` | synthesis and the area by module |
| `make place` / `make route` | the flow to placement or detailed routing, each stage a checkpoint |
| `make gds`, `make views` | the merged GDS, and LEF, Liberty per corner, netlist, SPEF and SDC under `build/handoff` |
| `make early` | the early sign-off on the placed database |
| `make signoff` | the full sign-off run |
| `make xcheck-selftest` | no control output unknown after reset (four-state simulation), and the same run without reset fails |
| `make scan-check-selftest` | every chain traced and shifted on the routed netlist, and two bad netlists fail |
| `make check-floorplan-selftest`, `make check-route-selftest` | the floorplan and routing checks, each failing on bad cases |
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
- [runs/table.rst](runs/table.rst): the run table and records

## Open items

Items that sign-off fails and that are accepted for now stand in
`signoff/pending`, each with its reason:

- The locked limits give the functional ports their budgets in `func`
  only, while the constrained check needs a delay on every port in every
  mode. The shift SDC keeps the `func` figures, and the sdc items
  `input_delay/shift` and `output_delay/shift` stay pending (also in the
  early run). This is a misstatement of the requirements in the limits,
  which state the budgets without a mode.

Known weaknesses, listed plainly:

- Two mutant survivors are left, both reasoned (not proved) to change no
  output under the specification's inputs: the test enable of a lane's
  weight clock gate stuck at 1 (the lane's weights change only in the
  cycle before its load, and `diff_data` is zero while invalid), and the
  line timer `since_q` of the input unit without its reset (within a reset
  of the specified 25 cycles the timer runs past its slot while the slot
  register is held). A resets-run section added for the second one kills a
  variant that holds the timer, not the sign-off's. No port-level test can
  reach either.
- Sign-off's worst setup slack is 0.28 ns below the flow's timer on a
  wire-bound arbiter path, because the flow repairs at nominal RC and
  sign-off times at maximum RC. The DR-9 count of 0 failing instances at
  6.176 ns rests on the flow's timer; by sign-off's timing that path would
  fail. This is for the ECO revision.
- Global routing ends with one gcell edge one track over the adjusted
  capacity (free tracks left, none short), north of macro C0's pin channel
  under a Metal5 strap; two adjustment trials did not clear it.
- Bench: no register reset cuts a settings transfer in flight, DRIFT_COUNT
  is checked relative to the model only, misalignment is driven only in
  mid-line, and the bench runs at 8 lanes only.
- The RTL comparison proves 12,429 of 14,815 next states; the lane
  products rest on 64 random runs of 20,000 cycles.

Not done: the ECO revision at 161.9 MHz and its configuration, whose
limits are not yet locked.
