Integration
===========

The strip hit reconstructor is delivered as one hardened block, ``shr``, for the two instances of the readout
concentrator (one per sensor side), in two grades: 117.5 MHz (``clk_core`` at 8.51 ns) and 135 MHz (7.40 ns).
The grades share the outline, every pin and the power grid, so either can be placed where the other was
planned. Release 3.0, a compact derivative of the 117.5 MHz grade in a smaller outline, has a section of its own
below. This page is what the top level needs to place, connect, power, clock, time and test the block. Ports and
registers are in the interface page.

The 117.5 MHz grade is handed off as release 2.0, the layout of the present RTL (``rtl/``) with the column
qualifier's walk over every candidate column, and the 135 MHz grade as release 2.1, the layout of the tag ``v2.1``, built from that
tag's RTL. Release 2.1 was not carried forward to the column qualifier, so it keeps the full-load stall of
candidate columns without a hit (release history, section Column qualifier). Both releases have the same
outline, pins, power grid and macro places and the same reset behaviour, and they differ in their RTL, timing
models, hand-off constraints and power. Release 2.0's figures below come from run lp117-6, the sign-off of a
clean checkout of commit a3fd3c7, and its own checks, and release 2.1's from run lp135-2 at the tag, unless a
row says otherwise.

Release 2.0 draws 35.00 mW at full load in sign-off's power check, against 39.21 mW for release 1.3 of the same
grade, and release 2.1 draws 40.28 mW, against 45.05 mW for the 135 MHz grade's release 1.3. The clock reaches
the registers up to 2.14 ns after the port at the slow corner in release 2.0 and up to 1.97 ns in release 2.1.
Release 2.1 takes the place of the 135 MHz grade's release 1.3, the metal-only ECO of run135-1's layout, whose
reset behaviour (design review rows S15 and S16) differed from release 2.0's.

Views
-----

``make views`` rebuilds every view of release 2.0 into ``build/shr_lp/views/``, and ``make views GRADE=135`` on a
checkout of the tag ``v2.1`` those of release 2.1 into ``build/shr_135_lp/views/``. The abstract, the
timing models and the hand-off constraints are also released, in ``views/`` for the 117.5 MHz grade and in
``views/shr_135/`` for the 135 MHz grade, and sign-off checks at every run that the released files equal a
rebuild from the same layout. The earlier releases' views stand in ``views/release_1.3/``,
``views/release_1.2/`` and ``views/release_1.1/`` for their own sign-offs. The two abstracts carry the same
outline and pins (``make lef-compare GRADE=135`` compares them, pin by pin, with release 1.0's).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Kept in ``views/``
   * - Layout, SRAM macros and standard cells merged
     - ``shr.gds``
     - no
   * - Abstract
     - ``shr.lef``
     - yes
   * - Timing models, ``func``
     - ``shr_slow_1p08V_125C.lib``, ``shr_fast_1p32V_m40C.lib``
     - yes
   * - Timing models, ``shift``
     - ``shr_shift_slow_1p08V_125C.lib``, ``shr_shift_fast_1p32V_m40C.lib``
     - yes
   * - Hand-off constraints, ``func``
     - ``shr_func_slow_1p08V_125C.sdc``, ``shr_func_fast_1p32V_m40C.sdc``
     - yes
   * - Hand-off constraints, ``shift``
     - ``shr_shift_slow_1p08V_125C.sdc``, ``shr_shift_fast_1p32V_m40C.sdc``
     - yes
   * - Netlist, with scan chains
     - ``shr.v``
     - no
   * - Parasitics, one file per corner
     - ``shr_slow_1p08V_125C.spef``, ``shr_fast_1p32V_m40C.spef``
     - no
   * - Power at the three loads, typical and slow corners
     - ``power/``
     - no

Each model is written from its own corner's extraction, in a session with only that corner loaded. From
release 1.3 on, each model's clock arcs are corrected for a clock port driven by a cell, since the model writer
takes the port's slew as an ideal ramp and read ``clk_core`` up to 28 ps late at the slow corner. On release
1.3's layouts the models lie within 10.5 ps (117.5 MHz) and 17.5 ps (135 MHz) of sign-off's flat timing at every
port, in both modes and at both corners, against the 20 ps that ``make views-compare`` allows. The largest
difference is on ``s_axis_tdata[9]``, and every other port of either grade is within 7.0 ps (``runs/views.rst``).
On release 2.0 the models lie within 13.1 ps of sign-off's flat timing (``s_axis_tdata[2]``, slow corner,
``func``), 12.5 ps in ``shift`` and 9.7 ps at the fast corner, and the hand-off constraints within 3.8 ps of
sign-off's reading (``apb_pwdata[21]``, fast corner). These come from ``make views-compare`` on lp117-6's layout,
the working build with the parasitics of its sign-off record, the same ``final.def``. The largest model
difference moves by several picoseconds from one layout to the next (19.6 ps on the segment walks' layout).
On release 2.1 they lie within 15.0 ps (``s_axis_tuser[2]``, slow corner) and
6.4 ps (``make views-compare GRADE=135`` on run lp135-R1's layout, the same layout as lp135-2).
The correction assumes the top level's clock driver at the pin, so a top level should keep 20 ps on the block's
port paths or time the block flat.

Placement and pins
------------------

The block is a rectangle of 2,012.64 x 1,341.90 um, origin at its south-west corner. Its pins sit on the edge
that faces their neighbour. The LEF gives every pin; the groups are below. Both grades place every pin where
release 1.0's abstract has it (``flow/pins.tcl``).

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``s_axis_tdata[15:0]``, ``s_axis_tuser[2:0]``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - west
     - Metal3
     - y 604.38 to 648.48
   * - ``m_axis_tdata[63:0]``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - east
     - Metal3
     - y 579.18 to 768.18
   * - ``apb_*``, ``pclk``, ``presetn``
     - north
     - Metal2 and Metal4
     - x 1,283.52 to 1,386.72
   * - ``clk_core``, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - Metal2 and Metal4
     - x 813.12 to 1,317.12

Within a group the pin order follows the placement of release 1.0's logic, not the bit order, so the top
level should route from the LEF's pin positions. The stream pins sit near the middle of the west and east
edges, so the deserializer and the framer see the same pin heights in both instances.

Both instances should be placed in the same orientation, R0. The second instance may be mirrored about its
vertical axis (MY) only if its deserializer and framer swap sides with it, because the input stream must
stay on the deserializer's side. MY leaves the power feed below unchanged, since the chip's TopMetal2 straps
run east to west. A turn that moves the north edge (MX, R180, R90) puts APB and the clock pins on the wrong
side and is not supported.

Routing over the block
----------------------

The abstract obstructs Metal1 to TopMetal1 over the whole block, and the block routes its signals on Metal2 to
Metal5 and its grid on Metal1, Metal5 and TopMetal1. TopMetal2 is left to the chip, for its power grid and for
signals that cross the block. Pins are reached from outside the block edge on their own layer.

Supplies
--------

The supply pins are the TopMetal1 straps, ``VDD`` and ``VSS``, vertical, 2.2 um wide and one of each net every
75.6 um. The specification (section Power feed from the chip) requires the top level to run horizontal
TopMetal2 straps at least 10 um wide over each instance, one ``VDD`` and one ``VSS`` strap every 150 um
(``VDD`` centres at 75 um + k x 150 um and ``VSS`` centres at k x 150 um from the block's south edge), with a
full TopVia2 array at every crossing with a TopMetal1 strap of the same net.

Sign-off feeds the static drop analysis at exactly those crossings. At full load (typical corner, macros
included) the block's own drop is 0.875 mV on ``VDD`` and 0.650 mV on ``VSS`` (0.07% and 0.05% of the supply) at
35.00 mW in release 2.0 (lp117-6), and 0.91 mV (0.08%) on the worse rail at 40.28 mW in release 2.1 (lp135-2).
Fed only at the north and south ends of its straps, as if no TopMetal2 crossed the block, it was 3.47 mV (0.29%)
on run5, a layout before release 1.0. The block keeps its drop within 1.5% of the supply, so the chip's grid may
take the other 1.5% of the 3% budget from the pads to the crossings (run record of the static drop).

Clocks and timing
-----------------

The arrival of each clock at the registers, from its port, is given below for the register nearest each clock's
mean arrival (the reference point of the port budgets) and for the latest register.

.. list-table:: Clock arrival at the registers, ns, early / late with the 5% derate (views of release 2.0 from
   lp117-6's layout and of release 2.1 from lp135-2's)
   :header-rows: 1

   * - Grade
     - Clock
     - Slow corner, mean register
     - Fast corner, mean register
     - Largest insertion, slow corner
   * - 117.5 MHz, release 2.0
     - ``clk_core``
     - 1.873 / 2.070
     - 0.774 / 0.856
     - 2.140 to a flop (own insertion-delay script, lp117-6)
   * - 117.5 MHz, release 2.0
     - ``pclk``
     - 0.590 / 0.652
     - 0.249 / 0.276
     -
   * - 135 MHz, release 2.1
     - ``clk_core``
     - 1.736 / 1.919
     - 0.729 / 0.806
     - 1.965 to a flop (own insertion-delay script, lp135-2)
   * - 135 MHz, release 2.1
     - ``pclk``
     - 0.578 / 0.639
     - 0.244 / 0.269
     -

The deserializer and the framer expect ``clk_core`` to reach the block's registers up to 2.7 ns after their
common clock point. ``shr`` takes less at the slow corner in both grades, so the top level should delay the
block's ``clk_core`` branch by the difference against the neighbours' registers, or balance its tree to the mean
arrival above, for the grade that it places. The SRAM macros are clocked 0.4 to 0.96 ns ahead of the registers
on purpose (their read path binds, floorplan page, section Macro clocks), and that lead is inside the block.

The hand-off constraints of each grade (``views/`` and ``views/shr_135/``) stand alone and hold only what the
top level applies. They are plain SDC with every value written out, so any timer reads them as they are. The
port budgets are counted from the clock arrivals above, which differ between the corners, so there is one
file for each mode and corner, named after both (``shr_func_slow_1p08V_125C.sdc``). Each file holds the
periods, uncertainties, derates, drivers, loads and port budgets of the specification, and a comment above the
budgets gives the arrivals that they include. For example, the 3.4 ns budget of the west inputs is written as
``set_input_delay -clock clk_core -max 5.470`` in release 2.0's functional file for the slow corner,
which is 3.4 ns plus the late arrival of 2.070 ns. ``make views`` writes the files from the committed constraints
(``flow/views_sdc.tcl``), and they are never edited by hand.

The top level reads the file of the mode and corner that it times, times the block flat from ``shr.v`` and the
SPEF of the same corner, and so checks its own paths to the block against the same budgets that the block was
signed off with. With the Liberty models instead, the port arcs come from the models, and the constraints
serve only to check that the top level's own budgets are no looser.

The port budgets are 3.4 ns on the west inputs, 4.3 ns on ``s_axis_tready`` and on every east port, and 18 ns
on the APB ports, against a ``sg13g2_buf_2`` driver with 20 fF (west and north) or 50 fF (east) of load. The
resets are asynchronous inputs bounded to one core period (8.51 or 7.40 ns) from the port without clock latency. A
Liberty model cannot carry that bound, so the top level must time the reset nets against a clock, or time the
block flat with the hand-off constraints.

Resets
------

``core_rst_n`` and ``presetn`` are active low, asserted asynchronously and released through a reset
synchronizer in each domain. Either may arrive at any time, and they may be released in either order.

- ``core_rst_n`` alone resets the whole ``clk_core`` domain: settings, ``CTRL.run`` and the counters. Every
  event in flight is lost and the tables keep their contents. While it is low, ``s_axis_tready`` and
  ``m_axis_tvalid`` are low and every APB access ends at once with ``apb_pslverr``, and this goes on for up to
  four ``pclk`` cycles after release.
- ``presetn`` alone resets the APB slave. The datapath, the registers and the counters carry on, and an
  access that had already crossed into the core may still complete there without a response.

At power-up both are held low until both clocks run, then released, ``presetn`` and ``core_rst_n`` in any
order. Software waits four ``pclk`` cycles after ``core_rst_n`` rises, loads the tables and settings, and sets
``CTRL.run``. After a core reset alone it must read back any write that ended with ``apb_pslverr``.
A core reset never corrupts a table. A table write whose acknowledge was raised is written whole even when a
core reset follows at once, and one that ended with ``apb_pslverr`` was either written whole or not at all.

Test
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``: seven on ``clk_core`` and one on ``pclk``, so no
chain crosses a domain and none needs a lockup latch. The ``clk_core`` chains hold 913 flops each and the
``pclk`` chain 97 in release 2.0 (6,488 flops in lp117-6's layout). Release 2.1's chains hold 6,046 flops.

- Shift: ``scan_mode`` = 1, ``scan_en`` = 1, both clocks at up to 25 MHz. ``scan_in`` has 16 ns of input delay
  and ``scan_out`` 16 ns of output delay in the 40 ns period, counted from the clock arrivals above.
  ``scan_en`` reaches the flops and every clock gate's test pin through the block's own tree from the south
  pin, and has 4.3 ns in both grades. The 150 MHz derivative gives it 2.3 ns from the clock arrivals, about
  4.3 ns after each clock's edge at the block's pins, so the tester must drive ``scan_en`` in step with both
  25 MHz clocks (specification, section Constraints of the derivative).
- Capture: ``scan_en`` = 0 and one pulse of one clock only, ``clk_core`` or ``pclk``, never both at once.
- ``scan_mode`` replaces the synchronized resets with the reset ports, so the tester holds ``core_rst_n`` and
  ``presetn`` steady around each capture, and opens the scan outputs, which are 0 in functional operation.
  It changes only while both resets are asserted, a reset with it high lasts at least two cycles of its
  domain's clock, and both resets stay asserted for two cycles after it falls (interface page, section
  Resets). From release 1.3 on, APB accesses with ``scan_mode`` high follow the same rules as with it low.

The SRAM macros' BIST pins (``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
address, data and mask) are tied to 0 inside the block, and ``A_DLY`` is tied to 1 as the macro's datasheet
asks. The block has no BIST ports: the pedestal and template memories are tested through their APB windows,
and the corner-turn banks through the datapath.

Power
-----

The table gives power at the three loads of the testbench (``make power``), each over its load window at the
grade's clock, with standard cells and macros apart. Release 2.0's rows come from lp117-6's layout, whose
reports stand in ``build/shr_lp/views/power/``. Release 2.1's come from its power record (``runs/power_135.rst``),
which gives the slow corner only as shares of full load, 8.3% at idle and 27.9% at partial load. A build of the
tag ``v2.1`` writes its reports into ``build/shr_135_lp/views/power/``. Macro figures are
estimates, because the timer weights each access energy by the product of the enable duty cycles.

.. list-table:: Power in mW
   :header-rows: 1

   * - Grade
     - Corner
     - Load
     - Standard cells
     - Macros
     - Total
     - Share of full load (standard cells)
   * - 117.5 MHz
     - typical (1.2 V, 25 C)
     - full (``workload``)
     - 15.70
     - 16.11
     - 31.81
     -
   * - 117.5 MHz
     - typical
     - idle
     - 1.37
     - 0.00
     - 1.37
     - 8.7% (target 15%)
   * - 117.5 MHz
     - typical
     - partial
     - 4.54
     - 1.29
     - 5.82
     - 28.9% (target 40%)
   * - 117.5 MHz
     - slow (1.08 V, 125 C)
     - full
     - 12.67
     - 13.48
     - 26.15
     -
   * - 117.5 MHz
     - slow
     - idle / partial
     - 1.10 / 3.67
     - 0.01 / 1.02
     - 1.11 / 4.69
     - 8.7% / 29.0%
   * - 135 MHz
     - typical
     - full
     - 18.31
     - 18.40
     - 36.71
     -
   * - 135 MHz
     - typical
     - idle
     - 1.54
     - 0.00
     - 1.54
     - 8.4% (target 15%)
   * - 135 MHz
     - typical
     - partial
     - 5.10
     - 1.47
     - 6.57
     - 27.8% (target 40%)

Sign-off's own power at full load is 35.00 mW in release 2.0 (lp117-6) and 40.28 mW in release 2.1 (lp135-2),
at the typical corner with the macros included, from the same windows. The difference to the figures above lies
in the flops and comes from the two timers' reading of the scan flop's internal power, as the power run record
explains. For the grid, use sign-off's figure.

The compact derivative (release 3.0)
------------------------------------

Release 3.0 is the 117.5 MHz grade in a smaller outline, for a concentrator that wants the area back: the same
timing constraints, reset behaviour, clocks and test as release 2.0, laid out at 70% utilization. It is the layout
of the tag ``v3.0``, built from that tag's RTL, which is release 2.0's before the column qualifier, so it keeps
the full-load stall of candidate columns without a hit. It is a block of its own, not a drop-in for release 2.0,
because its outline is smaller and its pins move with the shorter edges. ``make views RELEASE=3.0`` on a checkout
of the tag builds its views into ``build/shr_compact/views/``, and the released abstract, models, hand-off
constraints and power reports stand in ``views/shr_compact/``. Release 3.0's figures below come from run c3 and
its sign-off checks (compact-2, the same layout), and release 2.0's from lp117-6.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
     - Release 2.0
   * - Outline
     - 1,729.44 x 1,152.90 um (1.994 mm2)
     - 2,012.64 x 1,341.90 um (2.701 mm2)
   * - Full-load power, sign-off's check
     - 34.74 mW
     - 35.00 mW
   * - Worst setup slack, slow corner
     - +1.282 ns ``func``, +1.192 ns ``shift``
     - +1.577 ns ``func``, +1.011 ns ``shift``
   * - Largest ``clk_core`` insertion delay, slow corner
     - 2.034 ns
     - 2.140 ns

Every pin keeps its name, layer, side and order, and only its position along the edge changes. The groups sit
as follows, and the table at the end of this section gives every pin, in order along its edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``s_axis_*`` (22)
     - west
     - Metal3
     - y 510.30 to 554.40
   * - ``m_axis_*`` (67)
     - east
     - Metal3
     - y 485.10 to 664.02
   * - ``apb_*``, ``pclk``, ``presetn`` (87)
     - north
     - Metal2 and Metal4
     - x 981.60 to 1,084.80
   * - ``clk_core``, ``core_rst_n``, ``scan_*`` (20)
     - south
     - Metal2 and Metal4
     - x 812.16 to 1,083.84

The supply pins are TopMetal1 straps as in release 2.0, 2.2 um wide: 22 ``VDD`` straps centred at
x = 64.38 + k x 75.6 um (k = 0 to 21) and 23 ``VSS`` straps at x = 26.58 + k x 75.6 um (k = 0 to 22), from the
block's west edge. The top level runs its horizontal TopMetal2 straps over the block as the specification
(section Power feed from the chip) requires, at least 10 um wide, with ``VDD`` centred at y = 75 + k x 150 um
(k = 0 to 7) and ``VSS`` at y = 150 + k x 150 um (k = 0 to 6) from the block's south edge. A full TopVia2
array is needed at each of the 176 ``VDD`` and 161 ``VSS`` crossings. Sign-off feeds the static drop analysis
at exactly these crossings.

The rules on orientation, routing over the block, clocks, resets and test are those of release 2.0 above.

.. include:: compact_pins.rst

Open items
----------

- The resets' one-period bound is not in the Liberty models (see above).
- Nothing in the views was checked at a top level: the abstract was not compared with the GDS by a separate
  tool, the netlist was not simulated from the views folder, and the SPEF was not read by a top-level timer.
- There is no typical-corner timing model.
