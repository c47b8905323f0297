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
     - 0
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
