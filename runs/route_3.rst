Third routed base: sign-off's parasitics in the flow, arbiter fenced
====================================================================

The full sign-off run on the second routed base (``signoff_3.rst``) read the
worst setup slack 0.28 ns below the flow's timer, on a wire-bound arbiter
path. These runs make every timing stage of the flow time what sign-off
times, then fix the cause of that path in placement. Each run took the
frozen netlist unchanged (the synthesized netlist hashed the same) and
reached the routed reports in under three minutes on 8 threads.

Parasitics
----------

Sign-off extracts the routed layout with the kit's nominal rules and times
the slow corner with the capacitance times 1.12 and the fast corner times
0.88. The flow had estimated and extracted at nominal RC for both corners.
On the second routed base, three ways of timing the same layout gave:

=====================================================  ===========  ===========
parasitics (router's timer, slow setup / fast hold)    setup (ns)   hold (ns)
=====================================================  ===========  ===========
router's extraction, nominal (the flow so far)         +0.384       +0.099
router's extraction, scaled 1.12 / 0.88                +0.073       +0.093
sign-off's own SPEF files                              +0.107       +0.081
sign-off itself (``signoff_3.rst``)                    +0.107       +0.079
=====================================================  ===========  ===========

The router's timer agrees with sign-off once it reads sign-off's SPEF, so
the rest of the gap was the extraction: the router's extractor read the
launch clock 84 ps earlier than sign-off's (2.030 against 2.114 ns on the
worst path). The flow now estimates each corner with the platform's wire
figures scaled by the corner's factor (placement, clock tree and global
route), and after detailed routing it extracts with the open extractor and
the kit's rules, as sign-off does, and reads a scaled SPEF file for each
corner (``make extract``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
     - next
   * - route-9
     - corner-scaled estimates and extraction
     - setup +0.625 ns at 6.430 (sign-off ``--only slack``: +0.626), hold
       +0.078 (sign-off +0.088); +0.371 ns at 6.176; 125,581 instances,
       cell area 1,979,053 um2. Global route ends with 5 edges over the
       adjusted capacity, at (1008, 705) and (857, 1008) um
     - read the overfull edges against the power grid
   * - route-10
     - Metal5 strap offset 10.5 rows (was 20.5); arbiter fenced beside the
       east ends of the centre rows, 8 rows past them
     - the channel edges cleared, but 7 edges over at the east edge
       (diff_data routes), and the SRAM lead 1.02 ns (limit 0.90): one
       register-side delay buffer overshot and the loop could not come back
     - fence within the centre rows; let the lead loop step both ways
   * - route-11
     - fence held to the centre rows' height; lead loop alternates
     - lead 0.829 ns at the clock stage but 0.906 ns routed; 7 edges over
       at the east edge, where place_pins had packed the 113 difference
       pins into 158 of their 232 um next to the fenced arbiter
     - spread the difference pins; aim the lead lower
   * - route-12 (kept)
     - difference pins spread evenly (2.06 um apart), lead aimed at
       0.76 +- 0.04 ns
     - every figure below; one gcell edge over by one track in the pin
       channel of row B's west macro (936, 720 um), none before the timing
       repair of the global-route stage
     - sign-off
   * - route-13 (not kept)
     - gap mouths made hard blockages after global placement, to keep the
       repairs' buffers out of them
     - the channel edge cleared and one edge over appeared at the east edge
       (2527, 972 um); 126,694 instances and 1.7% more cell area
     - back to route-12

The power grid
--------------

The Metal5 straps stood at 100.17 + k x 75.6 um, which put one strap 2 to
6 um outside each of the four pin-edge channels (175.8, 705.0, 1007.4 and
1536.6 um against channel edges at 170.1, 710.6, 1005.5 and 1542.2 um). The
channels' wiring fans out along Metal5, and route-9's overfull edges sat on
two of those straps. At an offset of 10.5 rows every strap near a macro row
lies over the macros, where their own grid already holds Metal5, or at
least 39 um clear of the channels. Static drop is checked at sign-off.

The arbiter
-----------

Without a fence (route-9, as on the second routed base) the arbiter's three
register stages were spread along the path from the lanes to the east pins:
the median register of
``left12_q`` stood at x = 1,427 um, ``right12_q`` at 1,669 um, ``e13_q`` at
1,936 um (from 1,220 um), and ``out14_q`` at the east edge (2,506 um). On the second routed base, the
lane-6 compare so drove 1,000 um of wire after ``e13_q`` in the same cycle
as the compare itself (an ``sg13g2_inv_1`` into 117 fF, an ``sg13g2_buf_1``
into 170 fF). The placer had no reason to keep the arbiter together, since
each register sits best between its sources and loads. The arbiter is now
an inclusive region beside the east ends of rows B and C, next to the
difference pins, as the floorplan plans, so the lanes' transfer cycle
(``diff11_q`` to ``left12_q``, wire only) carries the distance. Its worst
path to ``out14_q`` now has +1.658 ns at 6.176 ns, against about -0.15 ns by
sign-off's timing before.

Ten worst paths of route-12 at 6.176 ns (slow corner, sign-off's
parasitics, one line per register; ``tools/worst_paths.tcl``). All are
logic-bound lane products and sums; the wire share is wire delay over the
path's launch, logic, buffer and wire delay.

.. list-table::
   :header-rows: 1

   * - end
     - slack (ns)
     - logic (ns)
     - wire (ns)
     - wire share
     - length (um)
   * - ``u_ref_l.g_lane[7].u_lane.px12_q[23]``
     - +0.341
     - 3.74
     - 0.61
     - 12%
     - 342
   * - ``u_ref_r.g_lane[4].u_lane.px12_q[23]``
     - +0.366
     - 4.00
     - 0.47
     - 9%
     - 492
   * - ``u_ref_r.g_lane[0].u_lane.px12_q[23]``
     - +0.388
     - 4.21
     - 0.46
     - 9%
     - 396
   * - ``u_ref_r.g_lane[3].u_lane.prod_m1_q[20]``
     - +0.394
     - 4.16
     - 0.52
     - 10%
     - 565
   * - ``u_ref_r.g_lane[3].u_lane.prod_p2_q[20]``
     - +0.428
     - 4.03
     - 0.43
     - 9%
     - 456
   * - ``u_ref_l.g_lane[1].u_lane.prod_m1_q[19]``
     - +0.435
     - 4.20
     - 0.44
     - 9%
     - 323
   * - ``u_ref_r.g_lane[4].u_lane.py12_q[23]``
     - +0.455
     - 3.82
     - 0.46
     - 9%
     - 412
   * - ``u_ref_l.g_lane[6].u_lane.prod_p2_q[20]``
     - +0.455
     - 3.94
     - 0.43
     - 8%
     - 374
   * - ``u_ref_l.g_lane[0].u_lane.px12_q[23]``
     - +0.461
     - 3.90
     - 0.32
     - 6%
     - 951
   * - ``u_ref_r.g_lane[5].u_lane.acc_x_q[31]``
     - +0.467
     - 4.20
     - 0.46
     - 9%
     - 397

DR-9 by sign-off's timing
-------------------------

Timed at 6.176 ns with sign-off's parasitics, route-12 has no failing path:
0 failing endpoints and 0 instances on failing paths (0.00%, the limit is
1%), worst setup +0.340 ns. The setup repair margin of the flow (0.2 ns at
6.430 ns) is unchanged. The ECO revision starts from this figure.

Flow against sign-off
---------------------

``signoff run --only slack,electrical,clocks`` on route-12 (all three PASS):

::

    PASS  electrical   19 of 19 items passed, 232 s
    PASS  slack        36 of 36 items passed, 233 s
    PASS  clocks       16 of 16 items passed, 529 s
    figures: period_ns=6.43 setup_slack_ns=0.59488 hold_slack_ns=0.091078

========================  ===========  ==========
figure                    flow         sign-off
========================  ===========  ==========
setup, func, slow (ns)    +0.594       +0.595
hold, func, fast (ns)     +0.091       +0.091
========================  ===========  ==========

Figures of route-12
-------------------

.. csv-table::
   :header-rows: 1

   "figure", "value"
   "utilization at the start of placement", "65.97%"
   "band fill A-B / C-D", "59.0% / 58.9%"
   "setup worst at 6.430 / 6.176 ns", "+0.594 / +0.340 ns, 0 failing instances at 6.176 ns"
   "hold (fast)", "+0.091 ns; shift mode setup +2.117 ns, hold +0.091 ns"
   "router DRC / antenna violations", "0 / 0"
   "instances, cell area", "122,533; 1,956,146 um2 (66.61% after routing)"
   "clock: advance slow / fast", "0.839 / 0.382 ns"
   "clock: skew clk_pix slow / fast", "0.239 / 0.112 ns"
   "clock: insertion clk_pix slow / fast", "2.267 / 1.013 ns"
   "global route", "1 gcell edge 1 track over the adjusted capacity, free tracks left"

Global route
------------

The edge north of macro C0's pin channel is gone with the strap move. The
one edge left lies in the pin channel of row B's west macro at its east end
(936 to 943 um, 720 to 727 um), where the channel meets the mouth of the
gap. The first global route of the stage has no overflow; the edge appears
after the stage's timing repair, whose buffers the soft mouth blockage does
not keep out. Route-13 closed the mouths to the repairs and cleared it, but
another edge then went one track over at the east edge, and the repair took
1.7% more cell area, so it was not kept. Detailed routing ends with no
violation, and no sign-off check reads the global router's adjusted
capacity. The edge stays listed.
