# Mandolino-DDE

The die-to-die difference engine of a brightfield wafer inspector's image
ASIC, in IHP SG13G2. It compares one 2,048-column quarter of a TDI sensor
line against two reference dies: eight lanes of 12-bit pixels a cycle, a
sub-pixel cubic interpolator per reference steered by a drift tracker, and
a 13-bit arbitrated difference with a candidate flag for every pixel. The
block is one flat level with twelve 256x48 SRAM macros, signed off at
155.5 MHz and raised to 161.9 MHz by a timing ECO on the routed database.

![Routed layout](doc/img/routed.png)

**Status: base revision SIGNOFF PASS; ECO revision not signed off.** One
`make signoff` from a clean checkout of commit dfd552a gave SIGNOFF PASS
for `dde` with all 28 checks, DRC and LVS included, and every project check
passed (`runs/signoff_4.rst`). The ECO revision's sign-off run in that
`make signoff` was killed by lack of memory while it overlapped the base's
(make now runs them one after the other); a partial ECO run passed every
check that it reached, slack at 6.176 ns and frozen included, but DRC and
the remaining checks of `dde_eco` were not run. Release 1.0 is not tagged.

The signed-off base is the layout of commit dfd552a (route-12). Its RTL,
netlist function, floorplan, macros, pins, power grid, flip-flops and clock
tree are frozen for the ECO revision, and `make` rebuilds exactly that
database.

## Targets and results

Layout and sign-off figures come from commit dfd552a (route-12, ECO round
1, sign-off run signoff-4).

| target | specification | measured | source |
|---|---|---|---|
| pixel clock, base | 155.5 MHz (6.430 ns), slow corner, OCV | sign-off setup +0.595 ns, hold +0.091 ns (flow: +0.594, +0.091) | runs/signoff_4.rst |
| pixel clock, ECO | 161.9 MHz (6.176 ns) | +0.340 ns setup on sign-off's parasitics, 0 failing instances; sign-off slack check of `dde_eco` passed; revision not signed off (DRC not run) | runs/eco_1.rst, runs/signoff_4.rst |
| register clock | 25 MHz, asynchronous | met in both modes | runs/signoff_4.rst |
| scan shift | 25 MHz | setup +2.114 ns, hold +0.091 ns; 17 chains shifted on the routed netlist | runs/signoff_4.rst, `make scan-check` |
| throughput | 1 pixel per lane per cycle | 1.0 | runs/signoff_4.rst |
| latency | at most 15 cycles | 14 | runs/signoff_4.rst |
| bench | self-checking, mutants, coverage | 12 runs pass; mutants 96.7% and 95% of control; lines and branches 100% | runs/signoff_4.rst |
| cells | about 105,000 | 106,752 synthesized (108,952 by the sign-off count); 122,521 placed | runs/route_3.rst |
| starting utilization | 66% | 65.97% | runs/route_3.rst |
| band utilization | at most about 66% | 59.0% (A-B), 58.9% (C-D) | runs/route_3.rst |
| outline | 3:2, long edges north and south | 2567.52 x 1712.34 um die (frozen) | doc/plan.rst |
| SRAM clock advance | 0.70 to 0.90 ns slow | 0.839 ns slow, 0.382 ns fast | runs/route_3.rst |
| routing | Metal1 to Metal5, no violation | 0 router, 0 antenna, 0 DRC markers; one global-route edge one track over the adjusted capacity | runs/route_3.rst, runs/signoff_4.rst |
| power | | 253.0 mW on the workload, typical corner (no glitch power) | runs/signoff_4.rst |
| static IR drop | 3% per rail | 0.248% VDD, 0.275% VSS | runs/signoff_4.rst |
| ECO limits | 4% of instances, 2% of area | round 1: 0 cells touched, +0.0% area | runs/eco_1.rst |

ECO rounds:

| round | targets | cells touched | area | result |
|---|---|---|---|---|
| 1 (`eco/round_1.tcl`) | none: no path fails at 6.176 ns on the base | 0 of 122,521 | +0.0% | setup +0.340 ns, hold +0.091 ns; netlist EQUIVALENT to the RTL |

There is one level, so flat timing across a hierarchy does not apply.

## Using the repository

You need the tools named in [tools/README.rst](tools/README.rst) and the
`signoff` command, which is the project's sign-off and is required. The
kit is IHP SG13G2 under `$PDK_ROOT`, with the OpenROAD flow's platform
views under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench sign-off (bench, coverage, mutants), the flow at full size through detailed routing with its checks and their self-tests, the early sign-off, equivalence, the four-state check, the scan shift check, the ECO round with its report, self-test and equivalence |
| `make synth` | synthesis and the area by module |
| `make place` / `make route` | the flow to placement or detailed routing, each stage a checkpoint |
| `make gds`, `make views` | the merged GDS, and for each revision the GDS, LEF, Liberty and SPEF per corner, netlist and SDC by mode under `build/handoff/base` and `build/handoff/eco` |
| `make eco`, `make eco-report`, `make eco-equivalence` | the ECO rounds on the routed base, the cells touched against the limits and the frozen set, and the last round's equivalence with the RTL |
| `make early` | the early sign-off on the placed database |
| `make signoff` | everything to GDS, the project's checks, the full sign-off of `dde`, the ECO rounds with their report, its self-test and the equivalence check, the hand-off views of both revisions, then the full sign-off of `dde_eco`; only SIGNOFF PASS passes. `SIGNOFF_FLAGS=--record` or `--release` is passed to both runs |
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
- [doc/integration.rst](doc/integration.rst): integration notes for the
  chip, with the views of each revision
- [runs/table.rst](runs/table.rst): the run table and records

## Open items

`signoff/pending` is empty.

Open:

- The ECO revision is not signed off: its full run was killed by lack of
  memory, and its DRC and the checks after frozen were not run. Release 1.0
  (`signoff run --release` on both, tag `v1.0`) is not done.
- Global routing ends with one gcell edge one track over the adjusted
  capacity (free tracks left), at the east end of row B's west pin
  channel. Moving the Metal5 straps cleared the earlier edge; closing the
  gap mouths to the repairs cleared this one but put another at the east
  edge and cost 1.7% of cell area (runs/route_3.rst).

Known weaknesses, listed plainly:

- Two mutant survivors are left: the test enable of a lane's weight clock
  gate stuck at 1, and the line timer `since_q` of the input unit without
  its reset. The arguments that neither changes an output under the
  specification's inputs are written in the test records but not proved
  formally. For the second, any reset of 17 cycles or more leaves the timer
  in a state that acts as 0, and the specified minimum is 25; a test with
  shorter resets catches it but is outside the specification and was not
  kept. The bench cannot probe the gated clock, since sign-off's design
  check refuses references into the design.
- Some older bench runs (resets, cdc_apply, cdc_drift, errors) drive
  pixel resets of 4 cycles, shorter than the specified 160 ns.
- The bench runs at 8 lanes only, and DRIFT_COUNT is checked against the
  model only.
- The RTL comparison proves most next states; 2,387 compare points rest on
  random runs of 20,000 cycles.
