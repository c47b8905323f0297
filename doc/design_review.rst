Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete
cases through it by reading and arithmetic. A second review of the plan
added the cases R-1 to R-5, and the review of the derivative ``dde6``
(specification, Derivative at 6 lanes) added DR-10 to DR-12. Every fix
below is in the specification or the interface document, and no
requirement was eased. The last column names the bench run
(``+test=...``) or the flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - At x = +0.5, column 254 of a lane takes its tap at column 256 from an
       idle beat, so a flat field of 2000 reads 2125 and is flagged. At
       x = -0.5, column 1 needs the previous lane's column 255, which
       arrives 254 cycles too late. The edge columns' products then walk
       the offsets to the clamp on a field with no drift.
     - high
     - A tap outside lane columns 0 to 255 takes the lane's own edge column,
       and the x gradient likewise. The tracker sums columns 2 to 253 only,
       and the seam mask zeroes the masked columns at the output.
     - ``edges``: flat field and a step at every seam for five x and two y
       offsets, random blanking data, exact checks at columns 1, 253 and
       254, equal latency at the edge columns, and a 100-line flat field
       that keeps its offsets.
   * - DR-2
     - An offset of y = +1.0 gives a row pair whose second row (line n+2)
       is not stored.
     - high
     - Offsets clamp to -1 to +1 pixel, and the row pair is chosen so that
       at +1 the whole weight is on the live row.
     - ``clamps``: initial offsets at both clamps in x and y, and a drift
       that drives the tracker into each clamp.
   * - DR-3
     - A pixel reset released in mid-line writes the rest of the line at
       the wrong addresses, yet the line counts as stored; a 200-beat line
       leaves 56 stale columns.
     - high
     - Writes and the column count start at the first start-of-line after
       reset. A line is stored only after 256 good beats, and every stream
       error restarts the stored-line count and skips the line's update.
     - ``errors``: releases at beats 0, 1, 100 and 255 and in blanking,
       200- and 257-beat lines. Gate-level runs from random and all-ones
       starts, and the four-state run after reset.
   * - DR-4
     - A threshold change sent with the initial offsets reloads the
       offsets and loses the line's update. An apply at start-of-line
       reaches the lanes after column 0's row select.
     - medium
     - A set carries a one-shot load-offsets bit, and a load replaces the
       line's update. A set applies at the update slot, 20 cycles after a
       line's 256th beat.
     - ``apply``: threshold changes at eight phases of a line, the last
       beat included, and an offset load used from the next line's first
       pixel.
   * - DR-5
     - A register reset 10 ns after an apply clears the held set while the
       pixel domain captures it, so the pixel side takes a mix of bits. A
       pixel reset during a drift transfer tears the snapshot.
     - medium
     - The held copies are load-only registers that no reset clears, and a
       transfer is applied whole or not at all.
     - ``cdc_apply`` and ``cdc_drift``: each reset in each cycle of a
       settings transfer and of a drift transfer (``rst_pix_n`` at every
       ``clk_pix`` edge of the drift transfer). ``reset_cuts``, from a
       random start state: ``rst_reg_n`` at every ``clk_reg`` edge and
       ``rst_pix_n`` at every ``clk_pix`` edge of a settings transfer in
       flight, each applied set the old or the new one, whole. Every reset
       lasts at least its specified minimum, and ``make bench-runs`` repeats
       these runs at 6.430, 6.176 and 5.787 ns, with resets at the minimum
       and at random lengths above it.
   * - DR-6
     - Scan ports constrained only in the shift mode leave the chain-end
       flip-flops as unconstrained endpoints in functional mode.
     - medium
     - One scan-port constraint file, read in both modes, gives every scan
       port its delays. Chains start and end on ungated flip-flops near
       the north edge.
     - Early sign-off and check_setup on the placed database in both modes;
       port skew in the full sign-off run.
   * - DR-7
     - Bands only as wide as the macro rows held 93% of their area in
       logic at the start, while the side strips stood at 15%.
     - high
     - Each band spans the full core width, with the input registers, test
       delay, arbiter and register block placed at the band ends.
     - Trial synthesis area by module; the floorplan check reports cell
       area over free area for each band after global placement, with the
       global-route overflow.
   * - DR-8
     - About 1.9 mm2 of cells on the trial outline stood at 78%.
     - medium
     - The outline is derived from trial synthesis, with synthesis buffers
       removed and the scan flip-flops and tie cells counted.
     - Trial synthesis area report and the floorplan check at 66%.
   * - DR-9
     - A base closed at zero slack at 6.430 ns fails at 6.176 ns on every
       stage with less than 0.25 ns of slack, far past the ECO limits.
     - medium
     - Logic is pipelined for 6.176 ns, and the layout repairs carry a
       setup margin, while the base sign-off constraints keep 6.430 ns.
     - Placed timing reported at both periods; the routed base timed at
       6.176 ns with a count of instances on failing paths, which the route
       check of CI requires and holds to 1%. The flow times at sign-off's
       corner parasitics. The routed base of route-16 has 25 instances
       (0.02%) on paths failing at 6.176 ns, worst setup -0.174 ns, and
       the ECO revision's round resized 1 cell and signed off at 6.176 ns
       with setup +0.277 ns. At the speed grade's 5.787 ns that
       layout missed on 6 endpoints by at most 0.113 ns (139 instances),
       and one round, 33 cells over both revisions or 0.026% of the
       instances, closed it: setup +0.101 ns by sign-off
       (runs/route_4.rst, runs/signoff_8.rst).
   * - R-1
     - After reset the pixel side ran on a never-loaded settings copy, so
       line 2 came out with random thresholds, mask and gain.
     - high
     - The active set is reset by the pixel reset to the register defaults,
       a slot occurs after every complete line, and a pixel reset needs a
       new apply.
     - ``regs`` and ``resets``: outputs after reset with no apply and with
       an apply before the stream.
   * - R-2
     - A second apply before the slot could drop the load-offsets bit or
       hold back the acknowledge with the sensor stopped.
     - medium
     - The acknowledge never waits for the pixel clock, the latest set
       wins, the load bit stays pending until a slot uses it, and STATUS
       shows both pending bits.
     - ``apply``: load apply followed by a plain apply, and accesses with
       the streams stopped.
   * - R-3
     - Columns 1 and 254 of each lane take an edge column in place of the
       neighbour at x = +/-0.5, and both references err alike, so false
       candidates pass the sign test.
     - medium
     - The seam mask covers lane columns 0, 1, 254 and 255, all masked
       after reset and each selectable in SEAM_MASK.
     - ``edges``: a 500 to 3700 step at each seam with both mask settings.
   * - R-4
     - The one-line lag of the test stream made every correct scan start
       and end a stream mismatch, with no rule for the last test line.
     - medium
     - A reference-only line is normal and sets no error. The line timing
       follows the left reference, and a scan takes one reference line
       after the last test line. A test beat without a reference beat is a
       test misalign.
     - ``errors``: a scan with a reference-only first line and a trailing
       test line.
   * - R-5
     - An asynchronous reset near the loading edge of a held set could load
       some bits and not others.
     - medium
     - Both resets are synchronized in assertion as well as release, so
       every load enable changes on a clock edge. Drift reads return zero
       until the first slot snapshot after a register reset.
     - ``cdc``: resets in every cycle of both transfers.
   * - DR-10
     - Choosing the ``hi`` macro by width needs a generate block, which
       adds its own scope to every instance inside it. At 8 lanes every
       macro (``u_ref_l.u_linebuf.u_sram_hi0.u_macro`` and the rest) would
       be renamed in the released DEF, the ECO rounds, which find cells by
       name, would no longer rebuild, and equivalence would not show it.
     - high
     - The 256x32 has a wrapper of its own, and the line buffer takes the
       ``hi`` wrapper's module name from a text macro whose default is the
       released wrapper. Only ``dde6``'s design file sets it, so nothing
       that the 8-lane levels elaborate gains a scope or a new name. If
       this could not hold, ``dde6`` would keep the 256x48 and the miss
       would be listed.
     - ``make synth`` at 8 lanes writes the released netlist (same
       SHA-256). On every landing CI compares the 8-lane netlist and
       routed DEF with the released checksums (``make check-released``),
       which is shown to fail on a changed file. The release run shows the
       three released DEFs and GDS unchanged.
   * - DR-11
     - With 12 ``clk_pix`` chains and the ``clk_reg`` chain at index 12,
       the one scan-port constraint file (chains 0 to 15 on ``clk_pix``,
       16 on ``clk_reg``) names bits 13 to 16 that ``dde6`` lacks and gives
       ``scan_out[12]``, driven from ``clk_reg``, a ``clk_pix`` delay. That
       output is then unconstrained in functional mode, as in DR-6, and
       the chains run about 25 flip-flops longer than the base's.
     - medium
     - The chain count is a setting of the level. ``dde6`` has 13
       ``clk_pix`` chains of about 860 flip-flops and the ``clk_reg`` chain
       on the last index (``scan_in[13:0]``), and the scan ports and the
       scan-port constraints follow the count.
     - Early sign-off and check_setup in functional mode on ``dde6``'s
       placed database, with no unconstrained endpoint and no constraint
       that matches nothing. ``make scan-check`` at ``dde6`` shifts every
       chain, and the floorplan check reports the chain lengths against
       the base's longest.
   * - DR-12
     - The repository holds one design at full size with no reduced
       stand-in, and CI aims at 30 minutes. A second top with its own flow
       on every landing could read as a second design beside the block and
       could push CI past its aim.
     - medium
     - None to the design. ``dde6`` is the same RTL at a lane count that
       the requirements accept. It is built at its own full size and gets
       its own sign-off as a derivative of the block, in the way the ECO
       revision and the speed grade are revisions of it. Its records call
       it a derivative, the released block stays first in the README, and
       the two levels' flows run side by side in CI at pinned thread
       counts.
     - CI's time on a clean clone with ``dde6`` in it is recorded.

Surviving mutants
-----------------

Sign-off's mutant check leaves mutants that the testbench does not kill.
Each is proved equivalent at the block's outputs by ``make prove``
(``formal/README.rst``), with tasks that must fail on a bad input. None is
covered by a test, and the design was not changed for any of them.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - mutant
     - proof (run formal-7)
     - what it covers
     - what it assumes
   * - ``dde`` 9, ``dde6`` 10: the weight clock gate's ``scan_en``
       stuck at 1
     - ``mutant_9_lane`` (the lane has no lane count), ``weight_drive``
       and ``slot_order`` at 8 and 6 lanes
     - the lane's sums in every cycle and its difference in every cycle
       that the arbiter can take, from 11 cycles after the first weight
       load
     - ``scan_en`` and ``scan_mode`` low, the pixel reset at power-up; the
       weights change only with a load or the reset, and the first valid
       column comes at least 11 cycles after the first load, each proved
       on its own unit; the three parts are joined by a written argument
   * - ``dde`` 96, ``dde6`` 96: the input unit's line timer without its
       reset
     - ``mutant_96_input`` at 8 and 6 lanes
     - every output of the input unit in every cycle
     - ``scan_en`` and ``scan_mode`` low, the pixel reset at power-up, and
       every pixel reset at least 24 cycles long (160 ns at the slowest
       clock); 17 cycles give a real difference
   * - ``dde6`` 104: one ``lo`` macro reading in its write cycles
     - ``mutant_104_linebuf``, ``beat_window``, ``mutant_104_lane`` and
       ``arbiter_select`` at 6 lanes
     - ``diff_data`` and ``diff_valid`` in every cycle; the register port
       and ``scan_out`` by the written argument
     - ``scan_en`` and ``scan_mode`` low, the pixel reset at power-up
       (not needed by the line buffer part); a macro gives the stored word
       in a pure read cycle and any value in every other cycle, so the
       proof rests neither on write-through nor on hold; the four parts
       are joined by a written argument
   * - ``dde`` 109: the lanes' weight load of the left reference one
       cycle late (``load_lane_q`` inverted)
     - ``load_order``, ``slot_gap``, ``mutant_109_lane`` and
       ``arbiter_select`` (left side) at 8 lanes
     - the lane's sums in every cycle and its difference from 12 cycles
       after each load; ``diff_data`` by the written argument
     - ``scan_en`` and ``scan_mode`` low, the pixel reset at power-up; the
       weights change only with a load or the reset, and the lane
       accumulates only 12 or more cycles after its last load, each proved
       on its own unit (no assumption on the streams); the parts are joined
       by a written argument
