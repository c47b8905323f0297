Drift readback test (bench-3)
=============================

The interface's read procedure (read DRIFT_COUNT, DRIFT_L, DRIFT_R and
DRIFT_COUNT, and read again if the count changed) must never give the two
references of two snapshots under one count. Before the mend it could: a
snapshot sent for a stream error loaded the drift registers and PRIMED, and
DRIFT_COUNT counts slot snapshots alone.

The test
--------

``+test=drift_read`` (``tb/dde_tb_tests.svh``) runs three cases.

- Lines of 256 beats and 48 idle cycles, with GAIN = 0 and a new offset
  load in both references applied before every line (L and R of line i
  differ from those of every other line). On the 18th ``clk_pix`` edge
  after the 256th beat, two edges before the slot, one test beat arrives
  with no reference beat, a legal test misalign whose snapshot meets the
  slot's. The host runs the read procedure from 320 ns to 21 ns before that
  beat, over 24 lines. Every pair read under an unchanged count must be one
  loaded set, L and R of the same line.
- Offsets loaded and counted, then ``rst_pix_n`` low for its minimum of
  160 ns, and one test beat with no reference beat three ``clk_reg`` cycles
  after the release. The read procedure runs across it, starting 0 to 3
  ``clk_reg`` cycles after the release, in four trials. The drift words
  must stay the loaded ones and PRIMED must stay 1.
- The same with ``rst_reg_n`` low for 4 cycles. The drift words must read
  zero with DRIFT_COUNT 0 until the first slot snapshot, then the loaded
  values.

The reference model no longer pushes a zero snapshot at a pixel reset, and
the bench holds every drift read, every pair and PRIMED to a slot snapshot
of the model. After ``rst_reg_n`` a non-zero drift word fails until a slot
snapshot can have arrived, and the read procedure fails if DRIFT_COUNT
changes in all four of its attempts. That last check never fires on the
design; it failed as it must on a copy whose DRIFT_COUNT counts every
``clk_reg`` cycle.

Results
-------

On the RTL before the mend, at 8 lanes and 6.430 ns, the test failed 93
times: case A on lines 18 to 25, every trial of cases B and C, and PRIMED::

    FAIL 39121370: DRIFT_L 09100510 and DRIFT_R 11200d20 come from different snapshots
    FAIL 65881370: drift reads 10001000 00000000 after rst_pix_n, expected the loaded 10001000 20002000
    FAIL 67121370: STATUS.PRIMED is 0, from no slot snapshot of the model (STATUS 00008200)
    FAIL 102441370: DRIFT_L 00000000 and DRIFT_R 20002001 before the first counted snapshot

It failed at 8, 6 and 5 lanes at all three periods. On the mended RTL it
passes at 8, 6 and 5 lanes at 6.430, 6.176 and 5.787 ns, in 1 to 2 s a run.
The other 43 bench runs passed on both RTL versions with the stricter
checks, and the workload run's log is the same with the old and new bench,
so the power stimulus is unchanged.

================================  ===========================  ===========================
run (mended RTL)                  ``dde``                      ``dde6``
================================  ===========================  ===========================
``make bench-runs-selftest``      46 of 46 pass, short resets  13 of 13 pass, short reset
                                  fail as they must (45 s)     fails as it must (18 s)
sign-off's bench (12 runs)        pass                         pass
lines, branches                   443/443, 213/213             445/445, 213/213
mutants, all and control          96.667%, 90%                 96.667%, 90%
survivors                         9, 96, 109                   10, 96, 104
================================  ===========================  ===========================

Sign-off's bench takes at most 12 runs, so ``drift_read`` runs behind the
``regs`` run (``+test=regs +then=drift_read``) there, and on its own in
``tb/bench_runs.txt`` at each period and in ``tb/bench_runs_dde6.txt``.

The mend changed sign-off's draw of mutants. Survivors 97 and 105 became
96 and 104 with the same descriptions, and ``dde`` gained survivor 109,
``u_ref_l.load_lane_q`` inverted, which the draw before the mend did not
hold. The old bench on the mended RTL with that mutant passes all 12 runs
too, and no test can kill it: the lanes' weights load one cycle later, at
least 12 cycles before any lane uses them. Run formal-7 proves it
equivalent (``formal/README.rst``). The control score of ``dde`` fell from
95% to 90% with it, above the bar of 70%.
