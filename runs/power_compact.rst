Power of the compact layout (release 3.0)
=========================================

Release 3.0 lays the 117.5 MHz grade out from the same RTL in the compact outline, and its full-load power in
sign-off's power check must stay at or below release 2.0's 34.80 mW. The check is set as release 2.0's: mode
``func``, the typical corner, the ``+test=workload`` window by name, the macros from their own Liberty. Each
figure below comes from sign-off's power check on the named layout (``--only``), split by ``make power-budget``.

The first plan (run c1) missed the aim by 0.41 mW. Its congested east side made the tree builder spend skew
on purpose and cluster its leaves at 3.3 registers a buffer, against 4.3 in release 2.0, so the tree took 1,945
buffers where release 2.0's took 1,548. The larger skew between neighbours on a scan chain then cost 598 hold
cells against 361, most of them at the scan inputs of the chain flops. The second plan (run c2, and c3 with one
trim buffer, which is release 3.0) moved the template column off the east edge and widened the gap between the template pairs (floorplan page,
section Compact plan). The tree builder then found nothing to gain by skew on purpose, as in release 2.0, and
the tree and the hold cells came back to release 2.0's size. A leaf diameter of 150 um on the first plan
(run f_d150) cut the tree to 1,318 buffers but read 35.20 mW, so the cause was the congestion and not the
clustering limit, and the setting was not taken.

.. list-table:: Full load by group, sign-off's power check and ``make power-budget``, mW (cells in brackets)
   :header-rows: 1

   * - Group
     - Release 2.0 (lp117-3's layout)
     - First plan (c1)
     - Second plan (c2)
     - Release 3.0 (c3)
   * - Clock: buffers of the trunk
     - 0.386 (112)
     - 0.463 (135)
     - 0.375 (124)
     - 0.375 (124)
   * - Clock: buffers below the unit gates
     - 0.773 (265)
     - 0.882 (316)
     - 0.791 (260)
     - 0.791 (260)
   * - Clock: buffers below the fine gates
     - 0.282 (627)
     - 0.278 (612)
     - 0.288 (638)
     - 0.288 (638)
   * - Clock: unit and macro gates
     - 0.063
     - 0.064
     - 0.064
     - 0.064
   * - Clock: trim buffer ahead of a macro clock
     -
     -
     -
     - 0.002 (1)
   * - Clock: fine gates
     - 1.583 (808)
     - 1.590 (808)
     - 1.585 (808)
     - 1.585 (808)
   * - Clock: wires
     - 1.474
     - 1.524
     - 1.462
     - 1.463
   * - Clock: sink pins
     - 1.425
     - 1.454
     - 1.428
     - 1.428
   * - Flops (internal power)
     - 8.338
     - 8.342
     - 8.339
     - 8.339
   * - Flops' output nets
     - 0.620
     - 0.663
     - 0.627
     - 0.625
   * - Logic gates
     - 3.192
     - 3.077
     - 3.006
     - 3.009
   * - Repair and port buffers
     - 0.656 (3,257)
     - 0.851 (3,542)
     - 0.769 (3,152)
     - 0.769 (3,154)
   * - Macros
     - 16.007
     - 16.019
     - 16.006
     - 16.005
   * - Total
     - 34.798
     - 35.208
     - 34.739
     - 34.743

Release 3.0 is c2's floorplan with the macro clock leads trimmed again on the global routes (floorplan page,
section Clock, scan and spares). The one trim buffer and the route stage's second run of its repairs moved the
total by 0.004 mW, and release 3.0 meets the aim by 0.06 mW. The shorter wires gave less than the outline might
suggest. Routed
signal wire fell from 2.15 m to 2.05 m, because the logic was already packed around the middle of release
2.0's core at a placement density of 0.9, and the logic gates saved 0.19 mW. The repair and port buffers took
0.11 mW more with 105 fewer cells; we did not trace which nets carry the difference. The clock network is
release 2.0's within 0.03 mW, and the macros and the flops' internal power do not depend on the layout.

.. list-table:: Power at three loads, power script on the final netlist and parasitics, typical corner, mW
   :header-rows: 1

   * - Load
     - Release
     - Clock
     - Sequential
     - Combinational
     - Standard cells
     - Macros
     - Share of full load
   * - full
     - 2.0
     - 6.016
     - 5.843
     - 3.849
     - 15.707
     - 16.007
     -
   * - full
     - 3.0
     - 6.024
     - 5.847
     - 3.776
     - 15.647
     - 16.006
     -
   * - idle
     - 2.0
     - 1.219
     - 0.155
     - 0.004
     - 1.378
     - 0.002
     - 8.8% (at most 15%)
   * - idle
     - 3.0
     - 1.190
     - 0.155
     - 0.004
     - 1.349
     - 0.002
     - 8.6% (at most 15%)
   * - partial
     - 2.0
     - 2.234
     - 1.493
     - 0.713
     - 4.441
     - 1.281
     - 28.3% (at most 40%)
   * - partial
     - 3.0
     - 2.195
     - 1.496
     - 0.666
     - 4.358
     - 1.282
     - 27.9% (at most 40%)

Release 3.0's three loads come from ``make views RELEASE=3.0`` on c3's layout, which also writes them at the
slow corner (idle 8.6%, partial 27.9%), and stand in ``views/shr_compact/power/``. Release 2.0's are those of
``runs/power_lp.rst``.

What was not done: the gate-activity count of release 2.1 (``runs/gate_activity.rst``) found about 0.6 mW of
low-risk enables in the RTL, which would widen the margin. They were not taken, because the aim is met by the
layout alone and ``rtl/`` stays one RTL for every release.
