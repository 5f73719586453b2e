Integration
===========

The strip hit reconstructor is delivered as one hardened block, ``shr``, for the two instances of the readout
concentrator (one per sensor side). This page says what the top level needs to place, connect, time and power
it. Ports and registers are in the interface page.

Views
-----

``make views`` writes the hand-off views of a layout run into ``build/shr/views/``. None of them is kept in the
repository, since they are rebuilt from it.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``shr.gds`` (SRAM macros and standard cells merged)
   * - Abstract
     - ``shr.lef``
   * - Timing models
     - ``shr_slow_1p08V_125C.lib``, ``shr_fast_1p32V_m40C.lib``
   * - Netlist
     - ``shr.v``, with scan chains
   * - Parasitics
     - ``shr.spef``
   * - Constraints
     - ``shr_func.sdc``, ``shr_shift.sdc``

Placement and pins
------------------

The block is a rectangle of 2,012.64 x 1,341.90 um. Its pins sit on the edge that faces their neighbour: the
input stream on the west edge, where the deserializer abuts, the cluster stream on the east edge, facing the
spine and the framer, APB on the north edge and clock, reset and scan on the south edge. The block may be
mirrored about its vertical axis for the second sensor side only if the stream neighbours swap sides as well.

Supplies
--------

The supply pins are the TopMetal1 straps, ``VDD`` and ``VSS``, which run across the whole block. TopMetal2 is
left free for the chip's grid, which should drop onto every TopMetal1 strap. The block's own static drop is held
below 3% per rail at the full-load power, so the chip's grid must keep its own share of the drop within what the
chip's budget leaves for it, because the two add.

Clocks and timing
-----------------

``clk_core`` (117.5 MHz) reaches the block's registers after an insertion delay of about 1.6 ns at the slow
corner, within the 2.7 ns that matches the deserializer and framer, and ``pclk`` after about 0.6 ns. The port
budgets count from the mean clock arrival at the registers, so the top level balances its clock to that
arrival. The budgets are 3.4 ns on the west inputs, 4.3 ns on ``s_axis_tready`` and on every east port, and
18 ns on the APB ports, against a ``sg13g2_buf_2`` driver with 20 fF (west and north) or 50 fF (east) of load.

The block is timed flat at both corners with 5% on-chip variation. The resets are asynchronous inputs, bounded
to one core period. Scan shift runs both clocks at 25 MHz with 16 ns on the scan ports, and each capture pulses
one clock only.

Test
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``: seven on ``clk_core`` with 846 or 847 flops each
and one on ``pclk`` with 98. ``scan_en`` is also the test enable of every clock gate. ``scan_mode`` bypasses the
reset synchronizers and opens the scan outputs, which are held at 0 in functional mode. The SRAM macros' BIST
pins are tied inactive, so the memories are tested through the functional paths.
