Bench group of the 6-lane derivative (bench-2)
==============================================

The 6-lane derivative ``dde6`` was taken through sign-off's bench group
(``--only lock,design,bench,coverage,mutants``) with its own design file,
at 6 lanes and 6.430 ns, and the 8-lane block ``dde`` was taken through the
same group afterwards. Both ran on commit d1a2859, whose RTL and bench are
those of commit a166430. The mutant check failed at both levels, and commit
1f72ee2 fixed its cause in the RTL's text without changing either netlist.

Bench and coverage
------------------

All twelve runs pass at 6 lanes without a parameter override, and the
workload gives the same figures as at 8 lanes (1 pixel per lane per cycle,
latency 14 cycles). Lines and branches are covered in full, and
``coverage/uncovered.txt`` is empty, so nothing is listed below 100%. The
two lines more than at 8 lanes are the read-data register of the 256x32
wrapper ``dde_sram_narrow``. The log and the items of ``report.json``
give::

    PASS  bench        16 of 16 items passed, 336 s
    PASS  coverage     3 of 3 items passed, 336 s
    lines     pass  100 % (at least 90), 445 of 445 covered
    branches  pass  100 % (at least 90), 213 of 213 covered

The 8-lane group gives 443 of 443 lines and 213 of 213 branches, and its
bench passes with the figures of bench-1::

    PASS  bench        16 of 16 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 244 s
    FAIL  mutants      0 of 2 items passed, 791 s

Mutants of a top named by a text macro
--------------------------------------

The mutant check fails at both levels, with every mutant surviving::

    FAIL  mutants      0 of 2 items passed, 969 s
            fail all: 0 % (at least 85), 0 of 30 caught (0 others proved equivalent)
            fail control: 0 % (at least 70), 0 of 20 caught (0 others proved equivalent)

The check builds the bench from the RTL, with the top module renamed in a
copy of the file that names it, and from the mutated design under the top's
name. It finds that file by the text ``module dde6`` (or ``module dde``).
Since commit a166430, ``rtl/dde.v`` declares ``module `DDE_TOP``, so no
file matches, the RTL's own top stays in the build beside the mutated one,
and the simulator keeps the first of the two. Every run then simulates the
design without its mutant. The 8-lane build of the last release run held the
renamed copy and the mutated design. At d1a2859 it holds ``rtl/dde.v`` and
the mutated design, and the 8-lane figures fall from 96.667% and 95% to 0%.

Commit 1f72ee2 writes the module line of ``rtl/dde.v`` out in full under
a define that only ``dde6``'s design file sets (``module dde6`` under
``DDE6``, else ``module dde``), and the testbenches select the design under
test the same way. The text that either level elaborates is as before, and
both netlists keep their SHA-256. The 6-lane figures below come from a
checkout of that commit. The 8-lane figures come from a copy whose 8-lane
text equals it, made before the commit. With the change both levels pass,
and the 8-lane verdicts equal those of the last release run mutant by
mutant. The draw at 6 lanes is the same 50 mutants as in the failing run.

=====  ===========================  =============================  ========================
level  d1a2859                      1f72ee2, module line in full   bench-1
=====  ===========================  =============================  ========================
dde6   0% and 0%, 50 survivors      96.667% and 90%, survivors     n/a
                                    10, 97 and 105
dde    0% and 0%, 50 survivors      96.667% and 95%, survivors     96.667% and 95%,
                                    9 and 97                       survivors 9 and 97
=====  ===========================  =============================  ========================

Lines of the 6-lane mutant check at 1f72ee2::

    PASS  mutants      2 of 2 items passed, 503 s
            note: survivor 10 (all): rtl/dde_clock_gate.v:10: u_ref_l.g_lane[0].u_lane.u_weight_gate.scan_en stuck at 1 at pin SCE of u_ref_r.g_lane[3].u_lane.u_weight_gate.u_cell
            note: survivor 97 (control): rtl/dde_input.v:126: u_input.since_q is never reset
            note: survivor 105 (control): rtl/dde_sram.v:18: u_ref_r.u_linebuf.u_sram_hi1.write stuck at 0 in '~write', in the logic of u_ref_r.u_linebuf.u_sram_lo1.read

Survivors at 6 lanes
--------------------

Mutants 10 and 97 are the 8-lane survivors 9 and 97 under the numbers of
the 6-lane draw. Their proofs (``formal/README.rst``) hold at the lane and
at the input unit, and neither unit's logic around the mutant depends on
the lane count. The proofs were not run again at 6 lanes.

Mutant 105 ties the read enable of the ``lo`` macro of line 1 in the right
reference high. In a write cycle the macro then reads as well and, as the
kit's model writes through, its output shows the written word instead of
the last word read. The row select follows the write pointer two cycles
later, so it takes each row from a macro that was read in the cycle of that
beat. The written macro's output is selected only in a cycle without a
beat, and no valid column or tracker sum uses the rows of such a cycle. The
mutant therefore changes only reads that no output uses. The check's own
analysis of that case did not decide within its time limit, so the mutant
stays a survivor, and no test can catch it.

No test was added, because none of the three survivors changes a port. To
show that for the bench's own runs, the mutant check's bench was built again
outside the repository with a monitor that hashes ``diff_data``,
``diff_valid`` and ``scan_out`` at every ``clk_pix`` edge, ``reg_ack`` and
``reg_rdata`` at every ``clk_reg`` edge, and the output of every macro.

=====================  ===============================  ==========================================
mutant                 ports, 12 runs                   macros
=====================  ===============================  ==========================================
none                   reference                        reference
105                    equal in all 12                  ``u_ref_r.u_linebuf.u_sram_lo1`` differs;
                                                        5,888 write cycles with read enable in
                                                        ``workload``
10, 97                 equal in all 12                  not compared
0 and 98 (caught)      both hashes differ in            not compared
                       ``workload``, run to its end
=====================  ===============================  ==========================================

Not checked
-----------

- The 8-lane mutant figures with the fix come from a copy made before
  commit 1f72ee2, whose 8-lane text equals it. CI on a clean clone of
  commit e6b057d then gave the same: 96.667% and 95%, survivors 9 and 97.
- The proofs of mutants 10 and 97 ran at the units' default of 8 lanes
  only.
- The port check of mutant 105 covers the twelve runs, not every
  input. The case for every input rests on the row select above.
- Gate-level runs were not part of this group.
