Second routed base: centre rows apart, clock lead steered from both sides
=========================================================================

Runs of the flow from the frozen netlist to the merged GDS (about 85 s
each, 8 threads), made after the second full sign-off run found NW.b1
markers between macro rows B and C (``signoff_2.rst``). Each run took the
synthesis of the frozen RTL unchanged; figures are from the flow's own
timer (slow corner, 6.430 ns unless named) and the clock report.

route-4 to route-8
------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
     - next
   * - route-4
     - rows B and C at least 2.25 um apart; outline given as the figures
       then in the specification (2565.12 x 1708.56 um)
     - starting utilization 66.18%, advance 0.845 ns slow; the floorplan
       log showed that the routed base had been sized from the netlist to
       2567.52 x 1712.34 um (65.97%), so the specification's figures were
       those of an older trial
     - freeze the outline that the frozen netlist gives
   * - route-5
     - outline 2567.52 x 1712.34 um
     - the tree builder left the macros a lead of 0.411 ns at the clock
       stage and 0.500 ns routed (floor 0.70 ns): the loop could only slow
       the macro branch, never speed it
     - let the clock stage delay the registers' side too
   * - route-6
     - a delay buffer ahead of the root, found by its name
     - lead 0.736 ns, but clk_pix skew 1.019 ns and insertion 2.613 ns:
       the name matched a buffer inside the tree, so only its subtree was
       delayed
     - delay every load of the root's input net but the macro branch
   * - route-7
     - as route-6, on every load of that net, ``sg13g2_buf_2``
     - one buffer moved the lead to 1.373 ns (over 0.90)
     - a stronger delay cell
   * - route-8 (kept)
     - ``sg13g2_buf_8``
     - one buffer: lead 0.811 ns at the clock stage, 0.850 ns routed;
       every clock figure within the specification
     - full sign-off run (``signoff_3.rst``)

The flow is repeatable: route-8 run again in the project's build folder
gave a byte-identical routed DEF.

Global route
------------

Every run since route-3 (and route-3 itself, which its record gave as 0)
ends global routing with one gcell edge one track over the adjusted
capacity, with free tracks left ("0 edges short of tracks"): a horizontal
edge just north of macro C0's pin channel (856.8, 1000.8 um), under the
full-width VSS Metal5 strap at y = 1006.6 um. Detailed routing ends with
no violation. Two trials did not remove it and were not kept:

==========  ======================================  ==================================
trial       global-route adjustments                result
==========  ======================================  ==================================
grt-3       Metal3 0.45 (from 0.5)                  2 edges over by 1 track
grt-4       Metal5 0.05 (from 0.1)                  1 edge over by 1 track, moved
                                                    one gcell north
==========  ======================================  ==================================

This edge stays a listed weakness of the layout; no sign-off check reads
the global router's adjusted capacity.

Figures of route-8
------------------

.. csv-table::
   :header-rows: 1

   "figure", "value"
   "die / core", "2567.52 x 1712.34 um / 2527.20 x 1666.98 um"
   "rows B to C", "4.36 um"
   "utilization at the start of placement", "65.97%"
   "band fill A-B / C-D", "58.8% / 58.8%"
   "setup WNS / TNS at 6.430 ns", "0 / 0 (worst +0.384 ns)"
   "setup WNS / TNS at 6.176 ns", "0 / 0 (worst +0.130 ns), 0 failing instances"
   "hold (fast)", "worst +0.099 ns; shift mode +0.099 ns, setup +2.284 ns"
   "router DRC / antenna violations", "0 / 0"
   "instances, cell area", "121,767; 1,950,202 um2 (66.47% after routing)"
   "clock: advance slow / fast", "0.850 / 0.370 ns"
   "clock: skew clk_pix slow / fast", "0.147 / 0.070 ns"
   "clock: insertion clk_pix slow / fast", "1.986 / 0.892 ns"
