First placement on the planned floorplan
========================================

The first placement of the real netlist (29,330 instances, commit d58dca6) used the floorplan of the
specification: banks on the north and south edges, the pedestal table alone on the west edge, and the template
macros in two facing pairs on the east side.

.. list-table:: Floorplan script and placement reports
   :header-rows: 1

   * - Figure
     - Value
   * - Die from the netlist at 52%
     - 2,035.68 x 1,357.02 um
   * - Tightest macro span (east column, two pairs with halos and lane regions)
     - 1,249 of 1,342 um
   * - Utilization after placement
     - 49.1%
   * - WNS at the slow corner, ideal clocks
     - +0.97 ns
   * - Global-route estimate
     - no overflow, 16.8% of tracks, one gcell at 105% in the fit result west of ``u_template3``
   * - Density of the lane regions
     - 28% (upper pair) and 21% (lower pair)

The row check of the floorplan script passed on every edge, so the change that took the pedestal table off the
south row holds. The lane regions are far from full, so they hold two lanes each with room to spare.

We also tried fencing each lane pair into its region. That placement missed by 1.23 ns (TNS -62 ns), needed
47% more wire and overflowed on 2% of the die, because the cross-lane select and the queue's fan-out to all four
lanes then had to span both regions. The lanes are left free, and the placer still puts them beside their own
template macros.
