Floorplans of the compact layout (release 3.0)
==============================================

Release 3.0 lays the 117.5 MHz grade out from ``rtl/`` in an outline sized at 70% utilization (specification,
section Compact outline). Two floorplans were run, each through routing, and judged at placement and global
route first. The floorplan page (section Compact plan) describes both and why the second replaced the first.
Both runs took release 2.0's netlist and flow settings, and only the floorplan differed.

- c1, the first plan: release 1.0's arrangement with each lane region cut to 240 um and the template column
  flush with the core's east edge.
- c2, the second plan (release 3.0): lane regions of 220 um, so that the gap between the template pairs grows
  to 181.42 um between the halos, and the template column 20 um off the east edge.

.. list-table:: Placement and global route, flow reports at the slow corner
   :header-rows: 1

   * - Figure
     - Release 2.0 (lp117-1)
     - c1
     - c2
   * - Placement: setup slack, ideal clocks
     - +0.899 ns
     - +0.444 ns
     - +0.806 ns
   * - Placement: congestion estimate, gcell edges over the adjusted capacity
     - 0
     - 28, by 45 tracks
     - 5, by 5 tracks
   * - Placement: tightest area
     - 107% at (1,354, 864) um
     - 109% at (1,051, 446) um
     - 106% at (1,051, 403) um
   * - Placement: estimated wire
     - 2.45 m
     - 2.51 m
     - 2.36 m
   * - Global route after the tree: setup slack before repair
     - +1.124 ns
     - +0.764 ns
     - +0.861 ns
   * - Global route: gcell edges over the adjusted capacity, first route
     - 9 (final)
     - 84, by 137 tracks
     - 28, by 33 tracks
   * - Global route: the same after the repair
     - 9
     - 126, by 183 tracks
     - 27, by 35 tracks
   * - Global route: tightest area
     - not recorded
     - 110% at (1,051, 446) um, 0.1% of the die over 100%
     - 111% at (979, 778) um, 0.4% of the die over 100%
   * - Global route: wire
     - 2.90 m
     - 2.95 m
     - 2.80 m
   * - Detailed route: markers, routed signal wire
     - 0, 2.15 m
     - 0, 2.20 m
     - 0, 2.05 m
   * - Full load, sign-off's power check
     - 34.80 mW
     - 35.21 mW
     - 34.74 mW

Every gcell edge over the adjusted capacity kept free tracks within the layer's full capacity, and detailed
routing ended without a marker on both plans, so neither overflowed. c1 failed on power, not on routing
(``runs/power_compact.rst``).

.. image:: ../doc/images/congestion_compact_c1.png
   :width: 400
   :alt: Congestion of c1 at the first global route: gcell edges over the adjusted capacity along the west
         ends of u_template1 and u_template3 and in the strip between u_template3 and the east die edge

.. image:: ../doc/images/congestion_compact_c2.png
   :width: 400
   :alt: Congestion of c2 at the first global route: a few gcell edges at the north-west corners of
         u_template1 and u_template3

The maps show each gcell edge of the first global route's congestion report over the adjusted capacity,
orange to red by the number of tracks over, with the macros in grey (``scripts/congestion_map.py`` on
``route_congestion.rpt`` and ``final.def``). In c1, 51 of the 81 edges lie between x = 1,000 and 1,130 um,
beside the west ends of ``u_template1`` and ``u_template3``, and 18 in the 7.84 um strip between
``u_template3`` and the die's east edge, which carried ``m_axis_tdata`` wires, output-unit nets and four clock
nets (usage 21 to 23 against 19 tracks). The placement had put ``u_cluster`` into the lower lane region and
166 of ``u_output``'s 535 cells below the top of ``u_template3``, because the gap between the pairs (88,500
um2) could not hold them, so their wires to the east pins ran round both ends of the macro. In c2 the
clustering and output units sit between the pairs, the strip is gone, and what is left lies at the
north-west corners of the two inner templates, where the lanes' and the fit result's wires turn the corner.

c2's tightest area is slightly fuller (111% against 110%) and covers more of the die above 100% (0.4%
against 0.1%), over fewer and smaller edges. It routed without a marker, and we did not try a third plan.

Release 3.0 is run c3: c2's floorplan, placement and tree, with the route stage's new trim of the macro clock
leads on the global routes (one ``buf_2`` ahead of ``u_template3``'s clock) ahead of its repairs. Its first
global route is c2's, its repaired one again 27 gcell edges over by 35 tracks, and it routed without a marker
in 2.05 m of wire (floorplan page, section Clock, scan and spares).
