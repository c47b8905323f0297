Third full sign-off run: the routed base signs off but for the pending rows
===========================================================================

The whole sign-off command, ``--record``, on the routed base of commit
66b8fc1 (route-8: rows B and C 4.36 um apart, clock lead steered from both
sides), started at that commit with the machine to itself (12 cores,
4,180 s for the DRC decks). Verdict and checks, as printed::

    signoff 1.6d: dde (block, ihp-sg13g2); logs in build/so_full2
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    6 of 6 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  bench        15 of 15 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 259 s
    PASS  placement    3 of 3 items passed, 271 s
    PASS  crossings    13 of 13 items passed, 300 s
    PASS  grid         7 of 7 items passed, 311 s
    PASS  antenna      1 of 1 items passed, 312 s
    PASS  parasitics   3 of 3 items passed, 434 s
    PASS  electrical   19 of 19 items passed, 434 s
    PASS  corners      12 of 12 items passed, 436 s
    PASS  slack        36 of 36 items passed, 436 s
    PASS  macros       7 of 7 items passed, 602 s
    PASS  constrained  19 of 19 items passed, 737 s
    PASS  clocks       16 of 16 items passed, 737 s
    PASS  exceptions   3 of 3 items passed, 737 s
    OPEN  sdc          21 of 23 items passed, 738 s
    PASS  gatesim      22 of 22 items passed, 869 s
    PASS  power        4 of 4 items passed, 964 s
    PASS  mutants      2 of 2 items passed, 994 s
    PASS  lvs          10 of 10 items passed, 1099 s
    PASS  routing      6 of 6 items passed, 1187 s
    PASS  rtl          7 of 7 items passed, 1199 s
    PASS  ir           2 of 2 items passed, 1295 s
    PASS  drc          3 of 3 items passed, 4180 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_pixels_per_cycle=1 bench_latency_cycles=14 synth_cells=1.0895e+05 die_area_um2=4.3965e+06 core_area_um2=4.2128e+06 cell_area_um2=1.9502e+06 wire_length_um=5.7213e+06 power_mw=255.74 period_ns=6.43 setup_slack_ns=0.107 hold_slack_ns=0.078755 timed_endpoints=60882 exceptions=16 excepted_endpoints=858 max_delays_ns=6
    SIGNOFF OPEN dde (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults, record

Notes of the run, in short:

- sdc, open: ``input_delay/shift`` and ``output_delay/shift`` fail because
  no ``[[timing.port]]`` of the locked limits gives the functional ports a
  budget in shift; both items stand in ``signoff/pending``.
- mutants: survivors 9 (SCE of a lane weight clock gate stuck at 1) and 97
  (``u_input.since_q`` never reset), both reasoned to change no output under
  the specification's inputs (``signoff_2.rst``).
- rtl: 146 of 146 outputs and 12,429 of 14,815 next states proved; the rest
  (lane products) rest on 64 random runs of 20,000 cycles with no
  difference. Equivalence and RTL comparison hold scan_en and scan_mode at 0.
- lvs: 266,708 instances, 122,665 nets and 524 ports compared; the SRAM is
  a black box, its pins compared.
- drc: 862 KLayout rules, no marker in any deck (extra rules included);
  density not checked.
- corners: the extraction rules are nominal only; maximum and minimum RC
  are their capacitance times 1.12 and 0.88.
- power: activity from a run without cell delays, so no glitch power.

Figures (report of the command, also in ``runs/signoff.csv``):

==========================  ==================================================
figure                      value
==========================  ==================================================
setup slack, func slow      +0.107 ns: ``u_arbiter.g_lane[6].e13_q[2]`` to
                            ``out14_q[13]`` (threshold compare)
hold slack                  +0.079 ns (``test_data[75]``, fast corner)
shift mode                  setup +1.992 ns, hold +0.079 ns
power                       255.7 mW on the workload run, typical corner
                            (internal 199.5, switching 56.2, clock 36.3,
                            macros 61.1 mW)
static IR drop              0.168% VDD, 0.140% VSS (at most 3%)
clock                       latency 2.052 ns, skew 0.157 ns, port-register
                            skew 0.070 ns, slew 54 ps (typical)
coverage                    100% of 443 lines and 213 branches
mutants                     29 of 30 (96.7%), control 19 of 20 (95%)
cells                       108,952 synthesized (the command's count), cell
                            area 1,950,202 um2, wire 5.72 m
==========================  ==================================================

Sign-off's worst setup slack is 0.28 ns below the flow's own: the flow's
worst is +0.384 ns at 6.430 ns on nominal extraction, sign-off's +0.107 ns
at its maximum RC (capacitance times 1.12). The path runs through
``sg13g2_inv_1`` into 117 fF and a ``sg13g2_buf_1`` into 170 fF (1.07 ns
of slew), where wire capacitance dominates. Timed at 6.176 ns as sign-off
times it, this path would fail by about 0.15 ns, while the flow counts no
failing instance there (design review DR-9). The flow's repairs do not yet
see sign-off's maximum RC; that is left to the ECO revision.
