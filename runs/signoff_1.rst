First full sign-off run
=======================

The first whole run of the sign-off command on the routed base, started on
the database of the flow as it stood at commit ad01ff8, with the bench of
that time. The run was ended by the kernel's out-of-memory killer after
57 minutes, while the DRC decks were running beside a mutant run, a
coverage run and a CI run on the same machine. No verdict line was written,
and drc, gatesim, rtl, power, ir, goals, faults and record were not judged.

Checks that finished::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  placement    3 of 3 items passed, 32 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  structure    6 of 6 items passed, 72 s
    PASS  antenna      1 of 1 items passed, 80 s
    PASS  macros       7 of 7 items passed, 117 s
    FAIL  crossings    13 of 14 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 180 s
    FAIL  electrical   18 of 19 items passed, 182 s
    PASS  corners      12 of 12 items passed, 186 s
    PASS  slack        36 of 36 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 220 s
    FAIL  bench        13 of 15 items passed, 378 s
    ERROR coverage     1 of 2 items passed, 384 s
    ERROR mutants      0 of 1 items passed, 391 s
    ERROR lvs          3 of 4 items passed, 395 s
    PASS  exceptions   3 of 3 items passed, 435 s
    PASS  clocks       16 of 16 items passed, 435 s
    PASS  constrained  19 of 19 items passed, 436 s
    FAIL  sdc          19 of 23 items passed, 436 s

Four of the six extra-rule DRC decks had finished with no error, for
example::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 1408.86 seconds

Diagnosis and fixes that followed:

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - fix
   * - crossings ``other/rst_pix_n``
     - an entry for the shift mode matched nothing, because the check does
       not search a mode that only shifts chains
     - the entry was removed
   * - electrical ``port_buffers``
     - 77 register and scan ports met logic with no buffer
     - the placement stage buffers every port; a later subset run passed
       electrical 19 of 19
   * - bench, coverage, mutants
     - the run read a bench that was being edited at the time
     - on the committed bench every run passes, coverage reaches 100% of
       lines and branches, and mutants 96.7% and 95% of control logic
   * - sdc ``input_delay/func``, ``output_delay/func``
     - the locked limits give the scan ports no budget
     - the configuration states the scan-port budget of 2 ns
   * - sdc ``input_delay/shift``, ``output_delay/shift``
     - the locked limits give the functional ports a budget in func only
     - listed as pending
   * - lvs
     - the check stops with an internal error while it builds a master's
       layout
     - listed as pending with a ``tool:`` reason

Not checked in this run: DRC to its end, power and IR drop at the
workload, gate-level simulation, the RTL comparison. The next full run
must have the machine to itself.
