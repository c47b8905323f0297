# Mandolino-DDE

The die-to-die difference engine of a brightfield wafer inspector's image
ASIC, in IHP SG13G2. It compares one 2,048-column quarter of a TDI sensor
line against two reference dies: eight lanes of 12-bit pixels a cycle, a
sub-pixel cubic interpolator per reference steered by a drift tracker, and
a 13-bit arbitrated difference with a candidate flag for every pixel. The
block is one flat level with twelve 256x48 SRAM macros, signed off at
155.5 MHz and raised to 161.9 MHz by a timing ECO on the routed database.

![Placed layout](doc/img/placed.png)

**Status: not signed off.** The design is placed at full size; scan
stitching, clock trees, routing and the full sign-off run are open.

## Targets and results

Figures come from commit cfee514 unless a row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| pixel clock, base | 155.5 MHz (6.430 ns) | placed WNS +0.129 ns | runs/place_1.rst |
| pixel clock, ECO | 161.9 MHz (6.176 ns) | placed WNS -0.119 ns, no ECO yet | runs/place_1.rst |
| register clock | 25 MHz | not yet timed after placement | |
| throughput | 1 pixel per lane per cycle | bench figure pending | |
| latency | at most 15 cycles | 14 cycles by design | doc/plan.rst |
| cells | about 105,000 | 106,752 (buffers removed, ties counted) | runs/trial_synthesis.rst |
| starting utilization | 66% | 66.07% | runs/place_1.rst |
| band utilization | at most about 66% | 58.3% (A-B), 58.7% (C-D) | runs/place_1.rst |
| outline | 3:2, long edges north and south | 2565.12 x 1708.56 um die | doc/plan.rst |
| static IR drop | 3% per rail | not yet run | |
| ECO limits | 4% of instances, 2% of area | no ECO yet | |

## Using the repository

You need the tools named in [tools/README.rst](tools/README.rst) and the
`signoff` command, which is the project's sign-off and is required. The
kit is IHP SG13G2 under `$PDK_ROOT`, with the OpenROAD flow's platform
views under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the bench, the flow at full size and its checks |
| `make synth` | synthesis and the area by module |
| `make place` | floorplan, grid, scan flop swap and placement, with the placed report |
| `make early` | the early sign-off on the placed database |
| `make check-floorplan-selftest` | the floorplan check, on the placed design and on two bad cases |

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

The items that sign-off fails and that are accepted for now stand in
`signoff/pending`, each with its reason. The functional ports carry their
budgets in shift mode too, because the constrained check needs a delay on
every port in every mode, while the locked limits give those budgets in
`func` only.
