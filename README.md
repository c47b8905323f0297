# Mandolino-DDE

The die-to-die difference engine of a brightfield wafer inspector's image
ASIC, in IHP SG13G2. It compares one 2,048-column quarter of a TDI sensor
line against two reference dies: eight lanes of 12-bit pixels a cycle, a
sub-pixel cubic interpolator per reference steered by a drift tracker, and
a 13-bit arbitrated difference with a candidate flag for every pixel. The
block is one flat level with twelve 256x48 SRAM macros, signed off at
155.5 MHz and raised to 161.9 MHz by a timing ECO on the routed database.

![Routed layout](doc/img/routed.png)

**Status: both revisions signed off; release 1.0 tagged (`v1.0`).** One
`make signoff` from a clean checkout of commit 3e6deda (run signoff-5) gave
SIGNOFF PASS for the base `dde` with all 29 checks, DRC and LVS included,
and passed every project check and the ECO round's report, self-test and
equivalence check. The ECO revision `dde_eco` passed 28 checks there, DRC
and LVS included, and failed only power, because its workload ran at the
base's period; commit 68f7068 runs the workload at 6.176 ns, and power and
IR drop of `dde_eco` then passed (`runs/signoff_5.rst`). Then `make signoff
SIGNOFF_FLAGS=--release` at commit 904ea68 gave SIGNOFF PASS for both under
the release bars (`runs/release_1.rst`); see Release 1.0 below.

The signed-off base is the layout of commit dfd552a (route-12), which every
later commit rebuilds unchanged. Its RTL, netlist function, floorplan,
macros, pins, power grid, flip-flops and clock tree are frozen for the ECO
revision.

## Targets and results

Figures come from the sign-off runs signoff-5 (commit 3e6deda),
signoff-5p (commit 68f7068, power and IR drop of `dde_eco`) and release-1
(commit 904ea68), and the flow records route-12 and eco-1; all rebuild the
same layouts, and the release run gave the same figures.

| target | specification | base `dde` | ECO revision `dde_eco` | source |
|---|---|---|---|---|
| pixel clock | 155.5 MHz (6.430 ns) base, 161.9 MHz (6.176 ns) ECO; slow corner, OCV | setup +0.595 ns, hold +0.091 ns | setup +0.341 ns, hold +0.091 ns | runs/signoff_5.rst |
| register clock | 25 MHz, asynchronous | met in both modes | met in both modes | runs/signoff_5.rst |
| scan shift | 25 MHz | setup +2.114 ns, hold +0.091 ns; 17 chains shifted on the routed netlist | the same | runs/signoff_5.rst, `make scan-check` |
| sign-off | SIGNOFF PASS | PASS, 29 checks (signoff-5); PASS under the release bars, 30 checks (release-1) | 28 checks PASS in signoff-5, power and IR drop PASS in signoff-5p; PASS under the release bars, 31 checks (release-1) | runs/signoff_5.rst, runs/release_1.rst |
| throughput | 1 pixel per lane per cycle | 1.0 | 1.0 | runs/signoff_5.rst |
| latency | at most 15 cycles | 14 | 14 | runs/signoff_5.rst |
| bench | self-checking, mutants, coverage | 12 runs pass; mutants 96.7% and 95% of control; lines and branches 100% | the same | runs/signoff_5.rst |
| cells | about 105,000 | 106,752 synthesized (108,952 by the sign-off count); 122,521 placed | 122,521 placed, 0 touched by the ECO | runs/route_3.rst, runs/eco_1.rst |
| starting utilization | 66% | 65.97% | frozen | runs/route_3.rst |
| band utilization | at most about 66% | 59.0% (A-B), 58.9% (C-D) | frozen | runs/route_3.rst |
| outline | 3:2, long edges north and south | 2567.52 x 1712.34 um die | frozen (checked) | doc/plan.rst |
| SRAM clock advance | 0.70 to 0.90 ns slow | 0.839 ns slow, 0.382 ns fast | frozen (checked) | runs/route_3.rst |
| routing | Metal1 to Metal5, no violation | 0 router, 0 antenna, 0 DRC markers; one global-route edge one track over the adjusted capacity | 0 router, 0 antenna, 0 DRC markers | runs/route_3.rst, runs/signoff_5.rst |
| power | | 253.0 mW on the workload at 6.430 ns, typical corner (no glitch power) | 263.3 mW on the workload at 6.176 ns | runs/signoff_5.rst |
| static IR drop | 3% per rail | 0.248% VDD, 0.275% VSS | 0.258% VDD, 0.287% VSS | runs/signoff_5.rst |
| ECO limits | 4% of instances, 2% of area | | 0 cells touched, +0.0% area | runs/eco_1.rst |

ECO rounds:

| round | targets | cells touched | area | result |
|---|---|---|---|---|
| 1 (`eco/round_1.tcl`) | none: no path fails at 6.176 ns on the base | 0 of 122,521 (total 0) | +0.0% | setup +0.340 ns, hold +0.091 ns by the round's own timing, +0.341 / +0.091 ns by sign-off; netlist EQUIVALENT to the RTL |

The base already meets 6.176 ns with sign-off's parasitics, because the
closure work kept the flow's timing equal to sign-off's and closed the base
with the ECO period in view (DR-9: 0 instances on failing paths at
6.176 ns). Round 1 therefore times the base, finds nothing to repair and
writes the ECO database, netlist and GDS unchanged in content. An earlier
trial round on a weaker base fixed the arbiter path with three resized
cells (runs/eco_1.rst).

There is one level, so flat timing across a hierarchy does not apply.

## Release 1.0

Tag `v1.0`. `make signoff SIGNOFF_FLAGS=--release` at commit 904ea68 gave
SIGNOFF PASS for `dde` (30 checks) and `dde_eco` (31 checks, frozen
included), with every project check, the ECO round's report, its
self-test and the equivalence check passing (run release-1,
`runs/release_1.rst`). The tagged commit adds only these records to
904ea68. Both revisions rebuild from it with `make signoff`, and their
hand-off views with `make views`:

| revision | `clk_pix` | sign-off | setup / hold | power | views |
|---|---|---|---|---|---|
| base `dde` | 6.430 ns (155.5 MHz) | PASS, release-1 and signoff-5 | +0.595 / +0.091 ns | 253.0 mW | `build/handoff/base` |
| ECO `dde_eco` | 6.176 ns (161.9 MHz) | PASS, release-1 (signoff-5: all but power, then signoff-5p) | +0.341 / +0.091 ns | 263.3 mW | `build/handoff/eco` |

The integration notes for the chip are in
[doc/integration.rst](doc/integration.rst).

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

- Nothing of the specification's targets is open. What follows is what
  the runs did not cover, and what stays as found.
- The full-deck DRC (the kit's main and extra rules) of both layouts ran in
  signoff-5 at commit 3e6deda. The release runs leave the extra rules out,
  as sign-off does at a release of this size; the layouts did not change
  after 3e6deda.
- The ECO revision's power and IR drop at the ECO period were judged in a
  run of those two checks (signoff-5p) and in the release run, not in a
  whole run without the release bars.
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
