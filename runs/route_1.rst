Power grid, scan, clock trees and routing
=========================================

All runs on 8 threads at full size (LANES = 8), from the committed synthesis netlist (106,752 cells). Timing is
the flow's own (slow corner setup, fast corner hold, 5% derates, extracted routes unless marked), except where
signoff is named.

pdn-2: Metal5 core straps (PDN-0179)
------------------------------------

Stage: power grid. Cause: the Metal5 straps run along the rows, like the Metal1 rails. At a pitch of 75.6 um
with VDD and VSS half a pitch (10 rows) apart, both straps of a pair lie on rails of one parity, so each strap
of one net covers rails of the other net. pdngen then has no room for those rails' via stacks to TopMetal1 and
reports them as unconnected channels::

    [WARNING PDN-0178] Remaining channel (20.1600, 1126.2200) - (2547.3600, 1141.7800) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

A Metal1-to-Metal5 connect does not help (parallel layers). ``-offset`` of add_pdn_stripe is the strap's
centre, so a strap whose centre sat 0.5 um off the rail still covered it. Fix: centre every Metal5 strap between
two rails (offset 20.5 rows), connect Metal1-TopMetal1 and Metal5-TopMetal1. The grid then builds, both nets
pass check_power_grid, and 9 PDN-0110 warnings remain where a TopMetal1 strap only grazes a macro strap.

IR estimate (analyze_power_grid, fast corner, activity 0.2, sources where a TopMetal2 of the chip would cross):

.. csv-table::
   :header-rows: 1

   "Metal5 core straps", "chip TopMetal2 pitch", "worst drop VDD", "worst drop VSS"
   "none", "151.2 um", "0.39 %", "0.39 %"
   "2.2 um / 75.6 um", "151.2 um", "0.39 %", "0.39 %"
   "2.2 um / 151.2 um", "151.2 um", "0.39 %", "0.39 %"
   "2.2 um / 75.6 um", "302.4 um", "0.41 %", "0.41 %"
   "2.2 um / 75.6 um", "604.8 um", "0.48 %", "0.51 %"
   "1.6 um / 151.2 um, routed, clock trees (282 mW)", "151.2 um", "0.56 %", "0.69 %"

Chosen: 1.6 um at 151.2 um (about 2.5% of the Metal5 tracks). Not checked: signoff's ir (needs the workload).

place-2 to place-6: scan stitching
----------------------------------

Stage: placement (global placement, stitch, buffer_ports, repair_design, legalization), 10-12 s.

.. csv-table::
   :header-rows: 1

   "run", "chain layout", "placed WNS 6.430", "overflow (place report)"
   "place-1 (before)", "unstitched", "+0.129", "0"
   "place-2", "ends pooled at the north-west corner, body in halves and strips", "-0.337", "6 tracks / 6 edges"
   "place-3", "16 full-height strips, 4 columns, ends in the strip", "-0.089", "8 / 8"
   "place-4", "2 columns swept in bands of 2 rows", "-0.080", "7 / 7"
   "place-5", "register block held in the north-east corner (INCLUSIVE region)", "-0.253", "2 / 1"
   "place-6", "soft blockages at the gap mouths, buffer_ports", "-0.158", "0 / 0"

place-2's chain starts drove 2 mm scan wires unbuffered (0.22 pF, 1.38 ns slew) into critical logic. place-3 on
fixes the ends inside each strip. Placed WNS is before any timing repair; all runs met after the tree. The
register corner moved the clk_reg chain ends from y = 1,272-1,306 um to 1,578-1,597 um (die top 1,712 um).

cts-1 to cts-3: clock trees
---------------------------

- cts-1: ``clock_tree_synthesis -clk_nets {root clk_reg}`` left the gated branches without a tree: 4,488 ps slew
  at the registers, latency 2.9-3.6 ns. Dropped the net list.
- cts-2: plain tree, SRAM pins off the net during the build, branch from the root's output: macros led by
  0.677 ns (aim 0.8). Worst setup -2.07 ns on scan_en into SCE pins through a chain of rebuffer inverters
  (0.52 pF, 1.74 ns). Both scan controls are constants in every sign-off mode, so the flow now false-paths
  them after reading the SDC (repairs only; the reports read the SDC as sign-off does).
- cts-3: branch from the root's input, 1-2 delay buffers added by the loop: lead 0.778-0.787 ns at CTS,
  0.776 ns routed. clk_pix tree 2,340 buffers, latency 1.86-1.98 ns; clk_reg 76 buffers.

grt-1, grt-2: overflow
----------------------

grt-1 with the placement's adjustments (Metal2 0.65, Metal3 0.5, Metal4/5 0.15): 1-3 gcell edges over the
adjusted capacity ("all have free tracks") at the macro-gap mouths and the east ends of rows B/C. grt-2 with
Metal4/5 at 0.1 for global routing only: 0 overflow in all three routes of the stage; tightest area 100% of
what detailed routing can fill. Later runs, route-3 included: one edge one track over the adjusted
capacity with free tracks left, which this record first gave as 0 (see ``route_2.rst``).

route-1 to route-3
------------------

Detailed route 9-10 s, 0 violations, 0 antenna violations (44 diodes from repair_antennas after global route).
Setup margin experiment (repairs aimed past 6.430 ns):

.. csv-table::
   :header-rows: 1

   "setup margin", "worst setup 6.430", "failing instances at 6.176", "cell area"
   "0.0 ns", "+0.458", "0", "1,948,751 um2"
   "0.1 ns", "+0.484", "0", "1,953,434 um2"
   "0.2 ns (kept)", "+0.449", "0", "1,948,479 um2"

The logic is sized for 6.176 ns in synthesis, so the margin does not bind.

so-route-1, so-route-2: sign-off of the routed database
-------------------------------------------------------

``signoff run --only slack,electrical,clocks,routing`` (about 6 min each). so-route-1: slack, clocks and routing
pass; electrical fails port_buffers: "77 ports meet logic with no buffer or pad between: reg_ack,
reg_addr[0] ...". Fix: buffer_ports after stitching (341 input, 163 output buffers). so-route-2: all four pass,
setup slack 0.533 ns, hold slack 0.081 ns, wire 5.72 m.

Final figures (route-3, after buffer_ports)
-------------------------------------------

.. csv-table::
   :header-rows: 1

   "figure", "value"
   "setup WNS / TNS at 6.430 ns (slow)", "0 / 0 (worst +0.555 ns; signoff +0.533)"
   "setup WNS / TNS at 6.176 ns (slow)", "0 / 0 (worst +0.301 ns), 0 failing instances (0%)"
   "hold (fast)", "worst +0.082 ns (signoff +0.081); shift mode +0.082"
   "global route overflow", "1 edge 1 track over the adjusted capacity, free tracks left"
   "router DRC violations", "0"
   "antenna violations", "0"
   "utilization after routing", "66.29 % (cells 1,942,656 um2 without fillers)"
   "clock: advance slow / fast", "0.776 / 0.365 ns"
   "clock: skew clk_pix slow / fast", "0.224 / 0.078 ns"
   "clock: insertion clk_pix slow / fast", "2.008 / 0.909 ns"
   "equivalence check", "EQUIVALENT, 171 s"
   "crossings (signoff --only crossings)", "13 of 13 pass"

Run times: synthesis 7 s, floorplan 2 s, grid 1 s, scan swap 0 s, placement 12 s, clock trees 22 s, global
route 9 s, detailed route 10 s, routed reports 18 s, GDS 7 s, picture 8 s, views 24 s, equivalence 171 s.

Not run or not checked: full sign-off (drc, lvs, ir, power and the rest), antenna diodes at the SRAM pins
(the closing notes' stricter deck), lockup latches (none needed), scan shift simulation.
