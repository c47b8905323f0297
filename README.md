# Mandolino-DDE

The die-to-die difference engine of a brightfield wafer inspector's image
ASIC, in IHP SG13G2. It compares one 2,048-column quarter of a TDI sensor
line against two reference dies: eight lanes of 12-bit pixels a cycle, a
sub-pixel cubic interpolator per reference steered by a drift tracker, and
a 13-bit arbitrated difference with a candidate flag for every pixel. The
block is one flat level with twelve 256x48 SRAM macros, signed off at
155.5 MHz and raised to 161.9 MHz by a timing ECO on the routed database.

![Routed layout](doc/img/routed.png)

**Status: not signed off.** The base revision is routed at full size and
meets setup and hold in both modes at both corners. The full sign-off run
still has open items (see below), and the 161.9 MHz ECO revision has not
been started.

## Targets and results

Layout figures come from the flow at commit ad01ff8 and its sign-off run;
bench figures from the sign-off bench check at commit d32817f.

| target | specification | measured | source |
|---|---|---|---|
| pixel clock, base | 155.5 MHz (6.430 ns), slow corner, OCV | worst setup +0.533 ns (sign-off), hold +0.081 ns | runs/route_1.rst |
| pixel clock, ECO | 161.9 MHz (6.176 ns) | base already meets it: worst setup +0.301 ns, no failing instance (flow's timer); no ECO round run | runs/route_1.rst |
| register clock | 25 MHz, asynchronous | met in both modes (sign-off slack check) | sign-off run |
| scan shift | 25 MHz | met; 17 chains traced and shifted on the routed netlist | `make scan-check` |
| throughput | 1 pixel per lane per cycle | 1.0 (bench_lane_pixels_per_cycle) | bench workload run |
| latency | at most 15 cycles | 14 (bench_latency_cycles) | bench workload run |
| bench | self-checking, mutants, coverage | 11 runs pass; mutants 96.7% and 95% of control; lines and branches 100% | sign-off bench, mutants and coverage checks |
| cells | about 105,000 | 106,752 synthesized (buffers removed, ties counted); 121,600 instances routed | runs/trial_synthesis.rst |
| starting utilization | 66% | 66.07%; 66.29% after routing | runs/place_1.rst |
| band utilization | at most about 66% | 58.3% (A-B), 58.7% (C-D) | runs/place_1.rst |
| outline | 3:2, long edges north and south | 2565.12 x 1708.56 um die | doc/plan.rst |
| SRAM clock advance | 0.70 to 0.90 ns slow | 0.776 ns slow, 0.365 ns fast | `build/flow/reports/clock.rpt` |
| routing | Metal1 to Metal5, no violation | 0 router violations, 0 antenna violations, 0 overflow | runs/route_1.rst |
| static IR drop | 3% per rail | 0.56% VDD, 0.69% VSS by the router's own analysis (estimate); sign-off ir not yet read | runs/route_1.rst |
| ECO limits | 4% of instances, 2% of area | no ECO round yet | |

There is one level, so flat timing across a hierarchy does not apply.

## Using the repository

You need the tools named in [tools/README.rst](tools/README.rst) and the
`signoff` command, which is the project's sign-off and is required. The
kit is IHP SG13G2 under `$PDK_ROOT`, with the OpenROAD flow's platform
views under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench sign-off, the flow at full size through detailed routing with its checks, the early sign-off, equivalence, the four-state check and the scan shift check |
| `make synth` | synthesis and the area by module |
| `make place` / `make route` | the flow to placement or detailed routing, each stage a checkpoint |
| `make gds`, `make views` | the merged GDS, and LEF, Liberty per corner, netlist, SPEF and SDC under `build/handoff` |
| `make early` | the early sign-off on the placed database |
| `make signoff` | the full sign-off run |
| `make xcheck-selftest` | no control output unknown after reset (four-state simulation), and the same run without reset fails |
| `make scan-check-selftest` | every chain traced and shifted on the routed netlist, and two bad netlists fail |
| `make check-floorplan-selftest`, `make check-route-selftest` | the floorplan and routing checks, each failing on bad cases |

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
  mode. The shift SDC keeps the `func` figures, and the sdc items of the
  shift mode stay pending.
- The sign-off LVS check stops with an internal error (a `tool:` row). No
  LVS of the project's own stands in yet.
- The mutant run passes its bars (29 of 30 drawn over all modules, 19 of
  20 in control logic) with two survivors that still need a better test:
  the test enable of a lane's weight clock gate stuck at 1, and the line
  timer ``since_q`` of the input unit without its reset. Coverage reaches
  100% of lines and branches. Both run in CI, at commit 15a6ca5's bench.
- The RTL is not yet declared frozen.
- The DRC decks, power and IR drop of the full run were not yet read when
  this README was written.
- The ECO revision at 161.9 MHz, its configuration and the RTL freeze are
  not done.
