Run table
=========

Each row is one run of the flow at full size. Timing is at the slow corner
with 5% derates and the specification's uncertainty, hold at the fast
corner. Area is standard-cell area in um2 (macros excluded).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial-8
     - 9ddc0dc
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,596,090
     - ``trial_synthesis.rst``
   * - place-1
     - cfee514
     - placement
     - +0.129 at 6.430, -0.119 at 6.176
     - 0.0 at 6.430, -4.4 at 6.176
     - -0.596 (ideal clocks)
     - 0
     - n/a
     - 1,924,129 (scan flops)
     - ``place_1.rst``
   * - route-3
     - ad01ff8
     - detailed routing, GDS
     - +0.555 at 6.430 (sign-off +0.533), +0.301 at 6.176
     - 0.0
     - +0.082 (sign-off +0.081)
     - 1 edge over the adjusted capacity by 1 track, free tracks left
     - 0
     - 1,942,656
     - ``route_1.rst``
   * - signoff-1
     - ad01ff8
     - full sign-off, ended by lack of memory in DRC
     - slack 36 of 36 items passed
     - n/a
     - met
     - n/a
     - 0 in the four finished extra-rule decks
     - n/a
     - ``signoff_1.rst``
   * - signoff-2
     - c6dadee (layout of ad01ff8)
     - full sign-off, complete: FAIL (drc NW.b1, record), sdc open
     - slack 36 of 36, +0.533
     - 0.0
     - +0.081
     - as route-3
     - 3,276 NW.b1 markers
     - 1,942,656
     - ``signoff_2.rst``
   * - route-4
     - 66b8fc1 with the older outline
     - detailed routing, GDS
     - +0.390 at 6.430, +0.136 at 6.176
     - 0.0
     - +0.067
     - 1 edge, 1 track
     - 0
     - 1,949,664
     - ``route_2.rst``
   * - route-5
     - as route-4, outline of the frozen netlist
     - detailed routing; clock report FAIL (advance 0.500)
     - +0.398 at 6.430, +0.144 at 6.176
     - n/a
     - n/a
     - 1 edge, 1 track
     - 0
     - n/a
     - ``route_2.rst``
   * - route-6
     - register-side delay by name
     - detailed routing; clock report FAIL (skew 1.019, insertion 2.613)
     - not read
     - n/a
     - n/a
     - 1 edge, 1 track
     - 0
     - n/a
     - ``route_2.rst``
   * - route-7
     - register-side delay, sg13g2_buf_2
     - detailed routing; clock report FAIL (advance 1.373)
     - not read
     - n/a
     - n/a
     - 1 edge, 1 track
     - 0
     - n/a
     - ``route_2.rst``
   * - route-8
     - 66b8fc1
     - detailed routing, GDS, all flow checks pass
     - +0.384 at 6.430, +0.130 at 6.176
     - 0.0
     - +0.099
     - 1 edge, 1 track
     - 0
     - 1,950,202
     - ``route_2.rst``
   * - grt-3, grt-4
     - trials on route-8
     - global route and detailed routing
     - +0.452, +0.327 at 6.430
     - 0.0
     - +0.078, +0.096
     - 2 edges; 1 edge
     - 0
     - 1,950,054; n/a
     - ``route_2.rst``
   * - signoff-3
     - 66b8fc1 (route-8)
     - full sign-off: OPEN (sdc shift rows pending), 28 checks pass
     - slack 36 of 36, +0.107
     - 0.0
     - +0.079
     - as route-8
     - 0 (862 rules)
     - 1,950,202
     - ``signoff_3.rst``
   * - route-9
     - e469051 with corner-scaled parasitics
     - detailed routing, sign-off slack and electrical
     - +0.625 at 6.430 (sign-off +0.626), +0.371 at 6.176
     - 0.0
     - +0.078 (sign-off +0.088)
     - 5 edges over by 5 tracks
     - 0
     - 1,979,053
     - ``route_3.rst``
   * - route-10, route-11
     - straps moved, arbiter fenced
     - detailed routing; clock report failed (lead 1.02, 0.906 ns)
     - n/a
     - 0.0
     - n/a
     - 7 edges at the east edge
     - 0
     - n/a
     - ``route_3.rst``
   * - route-12
     - difference pins spread, lead aimed at 0.76 ns
     - detailed routing, all flow checks pass; sign-off slack, electrical and clocks pass
     - +0.594 at 6.430 (sign-off +0.595), +0.340 at 6.176
     - 0.0
     - +0.091 (sign-off +0.091)
     - 1 edge, 1 track
     - 0
     - 1,956,146
     - ``route_3.rst``
   * - route-13
     - gap mouths closed after global placement (not kept)
     - detailed routing
     - +0.658 at 6.430, +0.404 at 6.176
     - 0.0
     - +0.073
     - 1 edge, 1 track, moved to the east edge
     - 0
     - 1,990,388
     - ``route_3.rst``
   * - signoff-4
     - dfd552a (route-12, ECO round 1)
     - full sign-off from a clean checkout: dde PASS; dde_eco killed by lack of memory
     - slack 36 of 36, +0.595 at 6.430
     - 0.0
     - +0.091
     - as route-12
     - 0
     - 1,956,146
     - ``signoff_4.rst``
   * - eco-1
     - dfd552a (route-12)
     - ECO round 1: no failing path, no cell touched; dde_eco checks before DRC pass in part
     - +0.340 at 6.176
     - 0.0
     - +0.091
     - n/a
     - 0
     - 1,956,146
     - ``eco_1.rst``
   * - signoff-5
     - 3e6deda (route-12, ECO round 1)
     - full sign-off of both revisions from a clean checkout: dde PASS (29 checks); dde_eco 28 checks pass, power failed on the workload's period
     - +0.595 at 6.430; +0.341 at 6.176
     - 0.0
     - +0.091
     - as route-12
     - 0 (both layouts)
     - 1,956,146
     - ``signoff_5.rst``
   * - signoff-5p
     - 68f7068 (route-12, ECO round 1)
     - power and IR drop of dde_eco with the workload at 6.176 ns: PASS, 263.3 mW, 0.258% / 0.287%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,956,146
     - ``signoff_5.rst``
   * - release-1
     - 904ea68 (route-12, ECO round 1)
     - ``signoff run --release`` on both revisions: dde PASS (30 checks), dde_eco PASS (31 checks)
     - +0.595 at 6.430; +0.341 at 6.176
     - 0.0
     - +0.091
     - as route-12
     - 0 (both layouts, main rules)
     - 1,956,146
     - ``release_1.rst``
   * - budget-173
     - e3fa81e (route-12)
     - routed base timed at 5.787 ns: 4 lane product sums fail, 119 instances
     - -0.049 at 5.787
     - -0.076
     - +0.091
     - n/a
     - n/a
     - 1,956,146
     - ``eco_173_1.rst``
   * - eco-173-1
     - e3fa81e (route-12, ECO round 1)
     - grade round 1: 74 cells resized, 0 failing paths; so-173p sign-off without bench, DRC and LVS passes all but goals (no bench figure in that run)
     - +0.041 at 5.787 (sign-off +0.042)
     - 0.0
     - +0.091
     - n/a
     - 0
     - 1,956,411
     - ``eco_173_1.rst``
   * - signoff-6
     - c831ce4 (route-12, ECO round 1, grade round 1)
     - ``signoff run signoff/dde_173.toml -j 8 --record``: dde_173 SIGNOFF PASS, 30 checks, 280.8 mW, drop 0.276% / 0.306%
     - +0.042 at 5.787
     - 0.0
     - +0.091
     - as route-12
     - 0 (full deck)
     - 1,956,411
     - ``signoff_6.rst``
   * - signoff-7
     - 818c811 (clean checkout: route-12, ECO round 1, grade round 1)
     - ``make signoff SIGNOFF_FLAGS=--record``: dde PASS (29 checks), dde_eco PASS (30), dde_173 PASS (30), full deck; figures as recorded in every digit
     - +0.595 at 6.430; +0.341 at 6.176; +0.042 at 5.787
     - 0.0
     - +0.091
     - as route-12
     - 0 (three layouts, full deck)
     - 1,956,146; 1,956,411 (dde_173)
     - ``signoff_7.rst``
   * - release-2
     - eee10d5 (as signoff-7)
     - ``make signoff SIGNOFF_FLAGS=--release``: dde PASS (30 checks), dde_eco PASS (31 checks); dde_173's run was stopped before its verdict and was run again by itself on the same build: PASS (31 checks)
     - +0.595 at 6.430; +0.341 at 6.176; +0.042 at 5.787
     - 0.0
     - +0.091
     - as route-12
     - 0 (main rules, three layouts)
     - 1,956,146; 1,956,411 (dde_173)
     - ``release_2.rst``
   * - bench-1
     - e1aa950 (bench only; RTL and layouts of release 1.1)
     - sign-off bench group at 8 lanes: PASS (lines and branches 100%, mutants 96.667% and 95%); ``make bench-runs-selftest``: 43 runs at three periods and 5 to 8 lanes pass, short resets fail as they must; ``make prove`` as expected
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench_1.rst``
   * - release-3
     - b75bf5d (clean checkout; bench of bench-1, layouts of release 1.1)
     - ``make signoff SIGNOFF_FLAGS=--release``: dde PASS (30 checks), dde_eco PASS (31), dde_173 PASS (31); netlist, DEFs and GDS equal to release 1.1's
     - +0.595 at 6.430; +0.341 at 6.176; +0.042 at 5.787
     - 0.0
     - +0.091
     - as route-12
     - 0 (main rules, three layouts)
     - 1,956,146; 1,956,411 (dde_173)
     - ``release_3.rst``
   * - dde6-synth-1
     - a166430
     - synthesis of the 6-lane derivative ``dde6``: 81,118 cells, 11,521 flip-flops
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,221,425
     - ``dde6_synthesis_1.rst``
   * - dde6-place-1
     - fd3d508 (first placement before its port-buffer setting)
     - placement of ``dde6`` on its designed floorplan, 66.03% at the start
     - +0.109 at 6.430, -0.145 at 6.176
     - 0.0 at 6.430, -4.6 at 6.176
     - -0.493 (ideal clocks)
     - 7 tracks on 3 edges, then 0 with the register port's buffers in the register corner
     - n/a
     - 1,481,009 (scan flops)
     - ``dde6_place_1.rst``
   * - dde6-route-1
     - fd3d508 with the SRAM lead aimed at 0.76 ns
     - detailed routing of ``dde6``; clock report FAIL (SRAM lead 0.643 ns slow)
     - +0.580 at 6.430, +0.326 at 6.176
     - 0.0
     - +0.030
     - 1 Metal5 edge, 1 track
     - 0
     - 1,568,819
     - ``dde6_signoff_1.rst``
   * - dde6-route-2
     - fd3d508
     - detailed routing of ``dde6``, GDS; SRAM lead 0.758 ns slow
     - +0.719 at 6.430, +0.465 at 6.176
     - 0.0
     - +0.077
     - 0
     - 0
     - 1,577,164
     - ``dde6_signoff_1.rst``
   * - dde6-signoff-1
     - b6c6c6b (layout of dde6-route-2)
     - full sign-off of ``dde6``: FAIL (28 passed; mutants 0% because the check found no top to replace, and no record row yet)
     - +0.719 (sign-off)
     - 0.0
     - +0.088 (sign-off)
     - as dde6-route-2
     - 0 (main and extra decks)
     - 1,577,164
     - ``dde6_signoff_1.rst``
   * - dde6-signoff-2
     - 1f72ee2 (layout of dde6-route-2, RTL frozen)
     - full sign-off of ``dde6`` with ``--record``: SIGNOFF PASS, 29 checks (record not applicable in a recording run)
     - +0.719 (sign-off)
     - 0.0
     - +0.088 (sign-off)
     - as dde6-route-2
     - 0 (main and extra decks)
     - 1,577,164
     - ``dde6_signoff_1.rst``
   * - dde6-signoff-3
     - 04c22a5 (clean checkout)
     - ``make signoff LEVEL=dde6``: rebuild to GDS, project checks, views; SIGNOFF PASS, 30 checks, record compared
     - +0.719 (sign-off)
     - 0.0
     - +0.088 (sign-off)
     - 0
     - 0 (main and extra decks)
     - 1,577,164
     - ``dde6_signoff_1.rst``
   * - bench-2
     - d1a2859, and a copy with the top's module line in full
     - sign-off bench group at 6 and 8 lanes: bench and coverage PASS (100%); mutants 0% at both levels, then 96.667% / 90% (dde6) and 96.667% / 95% (dde) with the module line in full
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench_2.rst``
   * - formal-6
     - f5d2d6f (formal files only)
     - ``make prove``: 8 checks, 31 tasks as expected; survivors 10 and 97 again at 6 lanes, survivor 105 proved in four parts at 6 lanes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``formal_6.rst``
   * - release-4
     - b679b06 (clean checkout; ``dde6`` added, 8-lane layouts of release 1.2)
     - ``make signoff SIGNOFF_FLAGS=--release``: dde PASS (30 checks), dde_eco PASS (31), dde_173 PASS (31), dde6 PASS (30, outline goal met); netlists, DEFs and GDS equal to release 1.2's and dde6-signoff-3's; views of all four checked
     - +0.595 at 6.430; +0.341 at 6.176; +0.042 at 5.787; +0.719 (dde6)
     - 0.0
     - +0.091; +0.088 (dde6)
     - as route-12; 0 (dde6)
     - 0 (main rules, four layouts; main and extra rules on dde6 after the run)
     - 1,956,146; 1,956,411 (dde_173); 1,577,164 (dde6)
     - ``release_4.rst``
   * - eco-lp-1
     - a5fd994 (route-12, power round 1)
     - power round: 2,710 cells downsized (2.212%), routed clean; three attempts before routing; two earlier versions failed (limit miss at two SRAM data pins, SRAM address path at -0.051 ns)
     - +0.143 at 6.430
     - 0.0
     - +0.091
     - n/a
     - 0
     - 1,946,573
     - ``eco_lp_1.rst``
   * - so-lp-1
     - a06e653 (first version of the power round)
     - ``signoff run signoff/dde_lp.toml --record``, stopped in DRC after electrical failed on two SRAM data pins (slew 0.644 and 0.620 ns, at most 0.595); power 252.008 mW
     - +0.130 at 6.430 (flow)
     - 0.0
     - +0.087 (flow)
     - n/a
     - not run to its end
     - 1,943,923
     - ``eco_lp_1.rst``
   * - so-lp-2
     - a5fd994 (the round)
     - ``signoff run signoff/dde_lp.toml --record``: 29 checks pass, DRC with the extra rules included; goals fail on power 252.51 mW (at most 247); figures recorded
     - +0.143 at 6.430
     - 0.0
     - +0.091
     - n/a
     - 0 (main and extra rules)
     - 1,946,573
     - ``eco_lp_1.rst``
   * - trace-lp-1
     - 962a6ba (the round, rebuilt equal to so-lp-2's DEF)
     - ``make lp-trace``: the round's 20 worst setup paths on its own wires against the base's wires with the round's masters; the worst loses 0.057 ns, all in rerouted wires
     - +0.143 at 6.430 (routed), +0.2005 on the base's wires
     - 0.0
     - n/a
     - n/a
     - n/a
     - 1,946,573
     - ``eco_lp_1.rst``
   * - release-5
     - 16b136a (clean checkout; ``dde_lp`` added, layouts of release 1.3)
     - ``make signoff SIGNOFF_FLAGS=--release``: dde PASS (30 checks), dde_eco PASS (31), dde_173 PASS (31), dde6 PASS (30), dde_lp FAIL on its listed power goal alone (30 passed, 252.51 mW against at most 247); netlists, DEFs and GDS equal to release 1.3's and so-lp-2's; views of all five checked; 2 h 21 min
     - +0.595 at 6.430; +0.341 at 6.176; +0.042 at 5.787; +0.719 (dde6); +0.143 (dde_lp)
     - 0.0
     - +0.091; +0.088 (dde6)
     - as route-12; 0 (dde6)
     - 0 (main rules, five layouts)
     - 1,956,146; 1,956,411 (dde_173); 1,577,164 (dde6); 1,946,573 (dde_lp)
     - ``release_5.rst``
   * - route-14
     - fc5b2cb (drift mend)
     - placement: stopped in the scan stitch, a buffer between the pixel reset synchronizer's stages
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``route_4.rst``
   * - route-15
     - fc5b2cb, synchronizer nets held from repair
     - detailed routing; clock check failed, ``clk_pix`` skew 1.306 ns slow from two copies of the root
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``route_4.rst``
   * - route-16
     - a15d204 (root held whole, advance window 0.70 to 0.80 ns)
     - detailed routing, GDS; every flow check passes
     - +0.080 at 6.430, -0.174 at 6.176 (25 instances, 0.02%)
     - 0.0 at 6.430, -0.237 at 6.176
     - +0.070
     - 1 edge over the adjusted capacity by 1 track
     - 0
     - 1,976,116
     - ``route_4.rst``
   * - dde6-route-3
     - a15d204
     - detailed routing, GDS; every flow check passes
     - +0.802 at 6.430, +0.548 at 6.176
     - 0.0
     - +0.095
     - 0
     - 0
     - 1,558,526
     - ``route_4.rst``
   * - eco-2
     - fff29d3 (route-16)
     - ECO round 1 at 6.176 ns: 1 cell resized; EQUIVALENT
     - +0.276 at 6.176
     - 0.0
     - +0.071
     - n/a
     - 0
     - 1,976,118
     - ``route_4.rst``
   * - eco-173-2
     - fff29d3 (route-16, eco-2)
     - grade round 1 at 5.787 ns: 31 resized, 1 buffer beside a drive-1 cell on a long wire; 33 touched over both rounds; EQUIVALENT
     - +0.101 at 5.787
     - 0.0
     - +0.071
     - n/a
     - 0
     - 1,976,238
     - ``route_4.rst``
   * - eco-lp-2
     - fff29d3 (route-16)
     - power round at 6.430 ns: 2,912 cells downsized (2.334%), -0.492% area; EQUIVALENT
     - +0.104 at 6.430
     - 0.0
     - +0.070
     - n/a
     - 0
     - 1,966,402
     - ``route_4.rst``
   * - bench-3
     - fc5b2cb (drift mend)
     - ``drift_read``: 93 failures on the RTL before the mend, passes at 5, 6 and 8 lanes and three periods after it; 46 + 13 bench runs; sign-off's bench, coverage and mutants pass at both levels (survivors 9, 96, 109 and 10, 96, 104)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench_3.rst``
   * - formal-7
     - 6e49f0b
     - ``make prove``: survivors renumbered (96, 104), survivor 109 proved by ``load_order``, ``slot_gap``, ``mutant_109_lane`` and ``arbiter_select`` (left); every task as expected
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``formal/README.rst``
   * - signoff-8
     - d1a7a6d (clean checkout)
     - ``make signoff SIGNOFF_FLAGS=--record``: dde PASS (29 checks), dde_eco PASS (30), dde_173 PASS (30), then stopped in the base's views check (2 ports); dde6 PASS (29) and dde_lp OPEN on its power goal (253.25 mW) by their own runs; figures recorded
     - +0.080 at 6.430; +0.277 at 6.176; +0.101 at 5.787; +0.803 (dde6); +0.104 (dde_lp)
     - 0.0
     - +0.070; +0.095 (dde6)
     - as route-16
     - 0 (main rules, five layouts)
     - 1,976,116; 1,558,526 (dde6); 1,966,401 (dde_lp)
     - ``signoff_8.rst``
