Bench at the specified reset lengths and at 5 to 8 lanes (bench-1)
==================================================================

The bench now drives every reset for at least its specified minimum, and
it runs at every lane count of the accepted range. The RTL, constraints,
flow and layouts are unchanged. The bench is commit e1aa950, with the
workload change of commit b75bf5d below, the runs of
``make bench-runs`` come from commit c542652, and the reset lengths of the
specification and the interface agree from commit 73c756b.

Reset lengths
-------------

The interface gives ``rst_pix_n`` at least 160 ns and ``rst_reg_n`` at
least 4 ``clk_reg`` cycles (Mandolino-DDE interface, Resets). Several older
runs drove shorter pixel resets. The bench now computes the pixel reset's
minimum from 160 ns and the period of the run, which is 25, 26 and 28
cycles at 6.430, 6.176 and 5.787 ns. With ``+reset_length=random`` each
reset takes a random length from its minimum up to three times it.

===============  ======================================  ==========================================
run              before                                  now
===============  ======================================  ==========================================
``resets``       minimum case: ``rst_pix_n`` 4 cycles;   the minimum; the apply case at the minimum
                 apply during reset: 20 cycles after     or a random length
                 two accesses
``apply``        ``rst_pix_n`` 6 cycles                  the minimum or a random length
``cdc_apply``    ``rst_pix_n`` 4 cycles; ``rst_reg_n``   the minimum or a random length; sign-off's
                 4 edges, three of four trials started   run takes random lengths; a register reset
                 between edges (133 to 151 ns)           that starts between edges takes one edge more
``cdc_drift``    ``rst_pix_n`` 4 cycles, every third     the minimum or a random length, at every
                 cycle of the drift transfer, 20 trials  cycle: 69, 71 and 76 trials at the three
                                                         periods
``errors``       ``rst_pix_n`` 9 to 273 cycles at the    the minimum or a random length before each
                 release points, 6 cycles before the     release point and the scan
                 scan
``reset_cuts``   at the minimum; settings sweep of 41    the minimum or a random length; the sweep
                 ``clk_pix`` edges                       spans 263 ns, which is 41, 43 and 46 edges
===============  ======================================  ==========================================

Each run keeps the case that it tests at the longer length. A reset
monitor in the bench fails any run in which a reset is shorter than its
minimum. It found the ``cdc_apply`` register resets above, which the
register-reset trials had started off the clock edge and released after 4
edges. ``make bench-runs-selftest`` drives each reset one cycle short at 5
and at 8 lanes and requires both monitor failures::

    FAIL 816610: rst_pix_n held for 154.320 ns, less than 160 ns
    FAIL 1081370: rst_reg_n held for 120.000 ns, less than 4 clk_reg cycles
    BENCH FAIL

The crossings' cycle counts change with the ratio of the clocks, so the
reset and transfer runs also go at 6.176 and 5.787 ns in ``make bench-runs``.
Sign-off's bench runs at the first clock's period only (6.430 ns) and has
at most twelve runs. ``reset_cuts`` runs there from a random start state
and in ``make bench-runs`` from a random two-state start of the design.

Lane count
----------

``LANES`` is a parameter of the bench, passed to the reference model. Sign-off's
bench takes the design at its own parameters, so the runs at other lane
counts add a second top (``tb/dde_tb_lanes.sv``) that sets the design's
``LANES`` to the bench's value. The short run ``lanes`` reads the whole
register map (ID reads ``0xDDE000nn`` with ``nn`` the lane count), sends
32 lines with drift and checks the tracker, tests the seam mask at the
seam columns of every lane under masks 0x0, 0xF, 0x9 and 0x6, drives both
resets at their minimum alone and together with an access in the first
cycle after, and checks the latency against its limit of 15 cycles.

The seam counts at 5 lanes and 5.787 ns give the nonzero outputs at
columns 0, 1, 254 and 255 of each lane, of 4 outputs per column::

    mask 0 lane 0: nonzero at columns 0, 1, 254, 255: 3 2 1 1 of 4
    mask f lane 0: nonzero at columns 0, 1, 254, 255: 0 0 0 0 of 4
    mask 9 lane 0: nonzero at columns 0, 1, 254, 255: 0 2 2 0 of 4
    mask 6 lane 0: nonzero at columns 0, 1, 254, 255: 2 0 0 2 of 4

DRIFT_COUNT is now also checked against the bench's own count of complete
lines sent, in ``drift`` (72 lines) and ``lanes`` (32)::

    DRIFT_COUNT moved by 72 over 72 complete lines sent

At e1aa950 the ``workload`` run made the same check (70 lines). Its wait
for the last snapshot and the extra register read lengthened the run,
which is sign-off's power workload, and a release run at that commit gave
the base 252.74 mW against release 1.1's 252.97 mW. Commit b75bf5d takes
the check out of ``workload``, so that the power workload keeps release
1.1's stimulus. The workload run at 6.430 ns in the simulator, with a
value-change dump of the design, gave the same 25,564,276 changes of the
design's signals, with equal digests and the same end time, under the bench
of release 1.1 (commit 905c3b6) and under b75bf5d.

Checks seen to fail
-------------------

Each new check was run once on a bad input, outside the repository:

=====================================  ==========================================  ===========================
bad input                              run                                         result
=====================================  ==========================================  ===========================
each reset one cycle short             ``short_resets`` (``bench-runs-selftest``)  both monitor failures
design at 8 lanes under a 5-lane       ``regs``, 5 lanes                           ``register 00 reads
bench                                                                              dde00008, expected
                                                                                   dde00005``
arbiter copy that ignores mask bit 2   ``lanes``, 6 lanes                          BENCH FAIL, column 254
                                                                                   nonzero under mask 0xF
CDC copy that counts only primed       ``lanes``, 6 lanes                          ``DRIFT_COUNT moved by
snapshots                                                                          30, the bench sent 32``
=====================================  ==========================================  ===========================

Results
-------

==============================================  =====  ============================================
run                                             runs   result
==============================================  =====  ============================================
sign-off bench group (``--only lock,design,     12     PASS: lines 100%, branches 100%, mutants
bench,coverage,mutants``), 8 lanes, 6.430 ns           96.667% of all and 95% of control, as before
``make bench-runs-selftest``                    43+2   every run as expected, 28 s
every run kind at 5, 6, 7 and 8 lanes and at    228    BENCH PASS (19 kinds, with and without
6.430, 6.176 and 5.787 ns                              random reset lengths), outside CI
``make prove``                                  13     every task as expected, 3 min 10 s
==============================================  =====  ============================================

The bench figures of the three configurations were renewed with
``signoff run signoff/NAME.toml --only bench --record`` for ``dde``,
``dde_eco`` and ``dde_173``, one after the other. Each bench passed, and
each wrote its two figures (1 pixel per lane per cycle, latency 14 cycles)
to ``runs/signoff.csv`` with the values that it held already.

Lines of the sign-off bench group::

    PASS  bench        16 of 16 items passed, 311 s
            pass run/test=cdc_apply,reset_length=random: BENCH PASS
            pass reset: rst_pix_n is low for 0.11 to 3.17% of a run; some run must apply it, for under half its time
    PASS  coverage     3 of 3 items passed, 345 s
    PASS  mutants      2 of 2 items passed, 415 s
            note: survivor 9 (all): rtl/dde_clock_gate.v:10: u_ref_l.g_lane[0].u_lane.u_weight_gate.scan_en stuck at 1 at pin SCE of u_ref_r.g_lane[3].u_lane.u_weight_gate.u_cell
            note: survivor 97 (control): rtl/dde_input.v:126: u_input.since_q is never reset
    figures: ... lines_percent=100 branches_percent=100 mutants_percent=96.667 control_mutants_percent=95

No run failed at a longer reset, a new period or a smaller lane count, so
no RTL change was made. The two survivors are the known ones, and their
proofs ran again with the same verdicts (``formal/README.rst``). Every
reset the bench drives is now at least 25 cycles of the slowest pixel
clock, so the ``since_q`` mutant stays equivalent under the bench's own
resets.

Not checked
-----------

- The runs at 5, 6 and 7 lanes and at 6.176 and 5.787 ns run in the
  simulator of ``make bench-runs``, not in sign-off's bench. Gate-level
  runs, coverage and mutants are at 8 lanes and 6.430 ns only.
- Nothing but synthesis was run at 5, 6 and 7 lanes (``trial_synthesis.rst``).
- The random start state of ``make bench-runs`` is the simulator's
  two-state start of the design, which differs from sign-off's.
