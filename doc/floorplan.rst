Floorplan
=========

``shr`` is laid out flat as one rectangle, 3:2 wide, with its seven SRAM macros on the north and south edges
and down the east side. The data flows west to east, as in the specification (section Units): the input
stream enters on the west edge below the pedestal table, the corner-turn banks sit in the north-west and
south-west corners, the four template macros face each other in two pairs on the east side, and the cluster
records leave on the east edge between the two pairs. The APB pins are on the north edge and the clock and
scan pins on the south edge, each in the gap that the macros of that edge leave.

.. code-block:: text

                     north: pclk, presetn, apb_*
     +--------------------+----------------+--------------+
     | u_ct_bank0 (R0)    | APB slave and  | u_template0  |
     |                    | registers      | (R0)         |
     +--------------------+                +--------------+
     |  corner-turn writer                   lanes 0, 1   |
     +-------------+                       +--------------+
     | u_ped_table |  reader               | u_template1  |
     | (R0)        |  zero suppression     | (MX)         |
     +-------------+  hit queue            +--------------+
     |  input                    fit result, clustering,  |
   west: s_axis_*                output       east: m_axis_*
     |  pedestal, common mode              +--------------+
     |                                     | u_template3  |
     +--------------------+                | (R0)         |
     |                    |                +--------------+
     | u_ct_bank1 (MX)    |                  lanes 2, 3   |
     |                    |                +--------------+
     |                    | clock and scan | u_template2  |
     |                    |                | (MX)         |
     +--------------------+----------------+--------------+
                     south: clk_core, core_rst_n, scan_*

Every macro has its pins on one long edge, and every one is turned so that this edge faces the logic that
uses it. The north macros are R0 and the south ones MX, so both face the core. ``u_template1`` (MX) faces
``u_template0`` and ``u_template3`` (R0) faces ``u_template2``, and each pair shares the lane region between
its pin edges. ``u_ped_table`` (R0) stands alone against the west edge, its pins facing south over the front
end. Only R0 and MX are used.

Outline
-------

The outline comes from the synthesized netlist until the RTL is frozen. The floorplan script adds the growth
of every flop into its scan twin and an allowance of 18% for the clock tree, repair and hold buffers, adds the
macros and divides by the planned utilization of 52%. It then rounds the height to whole rows and the width
to whole sites, keeping the die at 3:2. At RTL freeze the die size is written into the settings and no longer
follows the netlist. The table below is the first computation, before freeze. The frozen outline,
2,012.64 x 1,341.90 um, comes from the routed cell area instead and is derived in the specification (section
Outline). The routed design measures 51.7% on it.

.. list-table:: Core from the synthesized netlist (29,330 cells, 6,006 flops)
   :header-rows: 1

   * - Item
     - Area
   * - Standard cells after synthesis
     - 540,969 um2
   * - Scan twins of the flops (about 14.5 um2 each)
     - 87,178 um2
   * - Tree, repair and hold allowance, 18%
     - 113,066 um2
   * - Planned standard cells
     - 741,214 um2
   * - Macros (2 x 512x64, 1 x 512x32, 4 x 256x48)
     - 663,324 um2
   * - Core at 52%
     - 2,701,035 um2
   * - Core as laid out, 355 rows of 4,209 sites
     - 2,020.32 x 1,341.90 um (2,711,067 um2, 51.8%)
   * - Die, with 7.68 um beside and 7.56 um above and below the core
     - 2,035.68 x 1,357.02 um

The margin between die and core is 16 sites and two rows, so the core's corner lies on the routing tracks.
We draw the tracks of Metal1 to Metal5 on the cells' pin grid, 0.48 um in x and 0.42 um in y, because the
platform's tracks miss that grid and slow the router down. IHP needs no tap cells.

Macro rows and columns
----------------------

The figures are for the frozen core of 1,997.28 x 1,326.78 um. Each macro edge of the core must hold its
macros, their 20 um halos and the gap that its pins need. The pins get 2 um of edge each, and a gap is never narrower than the 40 um channel. The floorplan script computes
these spans before it places anything and stops with an error if one does not fit.

.. list-table::
   :header-rows: 1

   * - Span
     - What it holds
     - Needed
     - Available
   * - North row
     - ``u_ct_bank0`` 784.48, two halos, 87 APB pins (174), ``u_template0`` 596.48
     - 1,594.96 um
     - 1,997.28 um
   * - South row
     - ``u_ct_bank1`` 784.48, two halos, 20 clock and scan pins (a 40 um channel), ``u_template2`` 596.48
     - 1,460.96 um
     - 1,997.28 um
   * - West column
     - two banks and the pedestal table (3 x 191.34), four halos, 22 stream pins (44), a 40 um channel
     - 738.02 um
     - 1,326.78 um
   * - East column
     - four template macros (4 x 118.78), two lane regions of 300, two halos, 67 output pins (134)
     - 1,249.12 um
     - 1,326.78 um
   * - West half
     - the pedestal table and a halo
     - 436.64 um
     - 998.64 um

The east column is the tightest, with 93 um to spare. It needs a core at least 1,250 um high, which at 3:2 and
52% means at least about 0.55 mm2 of planned standard cells. A netlist much smaller than planned would have to
give up part of the lane regions, and the script says so rather than overlapping the macros. Putting the
pedestal table on the south edge would need 784.48 + 416.64 + 596.48 um plus three gaps in one row, which is
why it stands alone in the west.

Each macro has a hard placement blockage over its 20 um halo, and the rows under the macros and their halos
are cut, so no cell sits under or beside a macro's edge. The narrowest channel between two macros is the
lane region between ``u_template2`` and ``u_template3`` (297 um between the pin edges).

Lane regions
------------

Each lane scores one hypothesis a cycle from its own template macro, and lane ``k`` owns ``u_template<k>``.
The two lanes of a pair share the region between the pair's pin edges, 300 um high and 616 um wide with one
halo, of which 160,000 um2 lies between the halos. Two lanes are 78,000 um2 of cells after synthesis and
86,000 um2 with their scan flops, 54% of the region if they sat in it alone. The region may also reach west
of the pair.

The lanes are not fenced. We tried an inclusive region for each pair's lanes, the lane region reaching 200 um
west of the pair. Placement then ended at -1.23 ns (TNS -62 ns) with 47% more wire, and global routing
overflowed on 2% of the die, because the hit queue's samples and the lanes' scores must then cross the core
to and from the east edge. Left free, the lanes settle west of their macros (see Placement below).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Stretch of the edge
     - Layers
   * - West
     - ``s_axis_*`` (22)
     - from the top halo of ``u_ct_bank1`` to the bottom halo of ``u_ped_table``, beside the front end
     - Metal3
   * - East
     - ``m_axis_*`` (67)
     - between the halos of ``u_template3`` and ``u_template1``, beside the output unit
     - Metal3
   * - North
     - ``pclk``, ``presetn``, ``apb_*`` (87)
     - between the halos of ``u_ct_bank0`` and ``u_template0``
     - Metal2, Metal4
   * - South
     - ``clk_core``, ``core_rst_n``, ``scan_*`` (20)
     - between the halos of ``u_ct_bank1`` and ``u_template2``
     - Metal2, Metal4

For release 1.0 the pin placer put each pin within its stretch where its net was shortest. Since then both
grades place every pin exactly where release 1.0's abstract has it (``flow/pins.tcl``, written from that
abstract by ``scripts/pin_plan.py``), because a new netlist would otherwise move pins and the top level could no
longer exchange the grades. ``make lef-compare`` holds each grade's abstract to release 1.0's. Every port must
still match one edge's pattern, or the floorplan script stops. The supply pins are the TopMetal1 straps of the
grid below.

Power grid
----------

The grid has three layers and no ring:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Role
   * - Metal1
     - horizontal
     - 0.44 um
     - every row
     - rails along the cell rows
   * - TopMetal1
     - vertical
     - 2.2 um
     - 75.6 um per net
     - straps over the whole core, joined to every rail by a via stack, and the block's supply pins
   * - Metal5
     - horizontal
     - 1.6 um
     - 16 um per net pair, over each macro
     - cross the macros' upright Metal4 pins (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS) and
       join the TopMetal1 straps

TopMetal2 belongs to the chip and carries nothing of the block. We put Metal5 straps only over the macros.
Over the standard cells they would run parallel to the rails and reach them only through the TopMetal1 via
stacks that already exist, so they would take Metal5 tracks and lower no drop. The Metal5 strap offset of
3.7 um keeps every strap edge at least 1.4 um away from the ends of the macros' Metal4 pins in both
orientations, so every crossing gets a full via array.

The static drop budget is 3% of the 1.08 V supply, 32 mV per rail. The chip's own grid above TopMetal1 adds
its drop to ours, so we keep half, 16 mV, for the block. The current comes from these estimates:

- Standard cells: a vectorless estimate at 20% input activity on the placed netlist gave 42 mW at the typical
  corner, before the clock tree. We design for 70 mW over the 1.9 mm2 of core outside the macros and their
  halos, with a local hot spot twice the mean, so 68 mA/mm2 at 1.08 V (J = 6.8e-8 A/um2).
- Macros: from the Liberty energies at full load, the four template macros read every cycle (about 38 pJ, so
  3.7 mA each), the pedestal table reads in every input cycle (4.2 mW) and the two banks together take
  3.7 mW. The macros take about 26 mW in all.

.. list-table:: Worst static drop per rail, from these currents
   :header-rows: 1

   * - Path
     - Model
     - Drop
   * - Metal1 rail between two straps of its net
     - 0.307 ohm/um, fed at both ends 75.6 um apart, 3.78 um of cells per rail
     - 0.05 mV
   * - Via stack from a rail to a strap
     - 5 cuts on each of Via1 to Via4 at 20 ohm, 2 TopVia1 cuts at 4 ohm (18 ohm), 19.5 uA
     - 0.35 mV
   * - TopMetal1 strap, fed only at its two ends
     - 9.5 mohm/um, 1,342 um long, carrying 75.6 um of hot-spot cells along its whole length
     - 11.1 mV
   * - Metal5 strap over a template macro
     - 64 mohm/um, 75.6 um between TopMetal1 crossings, 3.7 mA shared by 7 straps
     - 0.04 mV
   * - Total
     -
     - 11.5 mV (36% of the 32 mV budget)

The strap figure is the only large one, and it is a bound, because the chip feeds the TopMetal1 straps from its
TopMetal2 straps along their length and not only at the block's edges. For a drop of 16 mV the strap pitch over
width may reach 0.128 / (J x 0.021 x L^2) = 50, so a 2.2 um strap could stand 110 um apart. We keep 75.6 um for
margin and to give the chip enough landing points. Current density stays far below the technology's limits.
A rail carries at most 10 uA (0.44 mA allowed), a strap at most 3.5 mA (33 mA allowed) and a Via1 cut under
4 uA (0.4 mA allowed).

Each via stack takes about five Metal2 and Metal4 tracks under a TopMetal1 strap, so the two straps of a pitch
take about 6% of those layers' vertical tracks.

Clock plan
----------

``clk_core`` enters on the south edge near the middle of its gap (x = 1,000 um). The farthest registers are in
the two northern corners, about 2,360 um (north-west) and 2,390 um (north-east) of Manhattan wire away. The
insertion delay must stay at or below 2.7 ns at the slow corner, to match the deserializer and the framer. We
budget it as follows.

.. list-table:: Insertion delay to the farthest register behind two gates, slow corner
   :header-rows: 1

   * - Stage
     - Delay
   * - Buffered trunk from the port to the far corner
     - 0.90 ns
   * - Coarse gate (``shr_clock_gate``), at most 39 fF
     - 0.35 ns
   * - Fine gate from synthesis, at most 39 fF
     - 0.35 ns
   * - Two levels of leaf buffers (fanout 8)
     - 0.60 ns
   * - Total
     - 2.20 ns, 0.5 ns under the budget

``sg13g2_slgcp_1`` costs 0.35 ns at 39 fF and 0.65 ns at 108 fF. A flop's clock pin is 2.75 fF and a short
leaf wire about 0.17 fF/um, so 39 fF is about ten flops close together. A gate that drives more should get a
buffer behind it, which costs about 0.15 ns where the extra load would cost 0.3 ns. Two gates at 108 fF would
add 0.6 ns and break the budget. Each macro's wrapper gate drives one 3.8 fF clock pin. The macros' address,
data and enables have several nanoseconds to spare, so their clocks may come from earlier in the tree than
their capture registers. Liberty limits every clock net to a fanout of 8, so the leaves are clustered by
eight at most.

``pclk`` enters on the north edge with the APB pins and clocks about a hundred flops of the APB slave, all
close to it. No insertion delay is set for it.

Macro clocks
~~~~~~~~~~~~

An SRAM read binds the period. The macro's clock-to-output takes 6.4 to 6.8 ns at the slow corner with the
derate, and its data must then reach the wrapper's capture register, which is clocked at about the registers'
mean. A write, on the other hand, leaves over 2 ns of setup at 7.40 ns. So each macro clock is taken from an
earlier point of the tree than its registers, by a lead that we choose per macro from its read and write
paths. An earlier macro clock also moves the write's hold check earlier, so the lead helps the hold of the
address and data pins at the fast corner, where the macros' hold time is long. It costs write setup, and the
read's hold at the capture register, which keeps over 1.5 ns at the fast corner.

.. list-table:: Macro clock leads over the registers' mean, slow corner, both grades
   :header-rows: 1

   * - Macros
     - Lead
     - Reason
   * - ``u_ct_bank0``, ``u_ct_bank1`` (512x64)
     - 0.8 ns
     - the slowest read, 0.05 ns short of 7.40 ns with the earlier lead of about 0.42 ns
   * - ``u_ped_table`` (512x32)
     - 0.7 ns
     - its read kept only +0.25 ns at 7.40 ns with the earlier lead
   * - ``u_template0`` to ``u_template3`` (256x48)
     - 0.5 ns
     - the reads keep about 0.9 ns at 7.40 ns, so the lead stays where it was

The leads stand in ``flow/settings.tcl`` for each grade. After the tree is built, each macro's wrapper gate
is moved to the nearest net of the tree whose arrival is 0.05 ns ahead of the aim, through a branch buffer
where that net is far. Once the cells are legal, a lead that is still more than 0.1 ns over its aim is trimmed
with a delay cell ahead of the gate, the largest that keeps it within 0.1 ns. The tree stage reports every
lead at both corners against its aim, and the path record of each grade gives the leads that sign-off's
parasitics show.

The tree of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 of the 117.5 MHz grade spends part of release 1.3's setup slack on the clock network, which took
10.1 mW of the 23.2 mW that the standard cells drew at full load (``runs/power_lp.rst``). Four changes make the
tree smaller. Release 2.1 takes them to the 135 MHz grade (next section), and releases 1.1 to 1.3 keep theirs.

* Synthesis gives a fine gate up to eight register bits, so 808 gates serve what 1,192 did.
* Ahead of the tree, each fine gate moves to the middle of its registers.
* The tree below its ``sg13g2_buf_16`` root is built of ``sg13g2_buf_2`` and ``sg13g2_buf_4``. A ``buf_8``
  or ``buf_16`` toggles several times the internal energy of a ``buf_4`` in every cycle, and the smaller cells
  add levels that the insertion budget has room for.
* The tree builder hangs a buffer over every cluster of a gate's registers within 100 um, two or three for a
  gate of five spread registers. Where a fine gate serves eight registers or fewer, the tree stage takes those
  buffers out. The gate then drives its registers alone where their slew at the slow corner stays within 0.2 ns,
  about 0.14 ns at the typical corner, and otherwise through one buffer at their middle, the smallest that keeps
  that slew. On release 2.0, 156 of 783 such gates drive their registers alone and 627 through one buffer.

.. list-table:: Levers of release 2.0, gain expected from release 1.3's budget and gain at the tree stage
   :header-rows: 1

   * - Lever
     - Expected
     - At the tree stage (power script, runs of ``runs/power_lp.rst``)
   * - Fine gates drive their registers without the tree builder's buffers
     - 1.0 mW
     - 1.08 mW with every such buffer out (a2 against base), which broke the slew limit; with one small buffer
       put back where needed it was not measured alone
   * - Placement density
     - 1.0 mW, with placement priced by power
     - 0.26 mW from 0.8 to 0.9 (lp4 against lp3); the pricing cost 0.5 mW (lp1 against lp0) and was left out
   * - Fine gates of up to eight bits from synthesis
     - not planned
     - 1.63 mW (lp8 against lp4)
   * - Tree of ``buf_2`` and ``buf_4``
     - 0.5 mW
     - 0.94 mW (w7 against w0), 1.20 mW with each fine gate among its registers (w8 against w1)
   * - Repair margin 0.3 ns, power recovery by sizing
     - 0.5 mW
     - none (lp5, v5)

The figures of each run stand in ``runs/power_lp.rst``. The insertion delay at the slow corner rose from 1.94 ns
to 2.22 ns, within the 2.7 ns budget, and the clock-pin slew at the typical corner is 131.7 ps, against
sign-off's 150 ps. Each gate still drives at most
eight pins, because Liberty's fanout limit of 8 holds on clock nets too.

The tree of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 lays the 135 MHz grade out from the same ``rtl/`` with release 2.0's four changes and the same
placement density. At 7.40 ns every one of them still saves power, but the tree of ``buf_2`` and ``buf_4``
moves the mean ``clk_core`` arrival at the registers from 1.69 ns to 2.12 ns at the tree stage
(``runs/power_135.rst``). The mean arrival binds one path of the block: ``scan_en`` into the ``pclk`` registers
in ``shift``. Its input delay of 4.3 ns counts from the mean arrival, like every port budget, and the crossing
bound of one core period then leaves 7.40 - 4.3 - 0.35 (setup) = 2.75 ns for the mean arrival and the
``scan_en`` branch from the south edge to the APB slave on the north edge together, about 0.85 ns of it in the
branch. Release 2.0's tree at this period gave -0.152 ns in sign-off (design review row S23). The east and west
port paths count from the same mean, so a later tree does not cost them.

Two changes take the slack back without giving up the small tree:

* The 14 buffers between the ``clk_core`` port and the 13 unit gates take ``sg13g2_buf_8``
  (``unit_gate_feed``). The tree builder had put its smallest cells there, and their slow edges slowed the
  unit gates too. Since every gated register sits behind a unit gate, the mean falls by about 0.19 ns, for
  0.15 mW at the tree stage. Larger cells in the whole tree would buy the same for 0.7 to 1.9 mW.
* The ``scan_en`` branch of the ``pclk`` registers is sized like the other branches (an effort of 4,
  ``scan_enable_crossing_effort``). Its largest inverters above the pins loaded the level above them with
  their input for little drive gained.

.. list-table:: Release 2.1's levers at the tree stage, 7.40 ns (power script, runs of ``runs/power_135.rst``)
   :header-rows: 1

   * - Lever
     - Power
     - Mean arrival
   * - Fine gates of up to eight bits from synthesis
     - -0.67 mW (L1 against q0)
     - -0.21 ns
   * - Placement density 0.9
     - -0.81 mW (L2 against L1)
     - -0.06 ns
   * - Fine gates drive their registers alone or through one small buffer
     - -3.15 mW (L3 against L2)
     - -0.05 ns
   * - Tree of ``buf_2`` and ``buf_4``
     - -0.49 mW (L4 against L3)
     - +0.43 ns
   * - Fine gates moved among their registers
     - -0.18 mW (p0 against L4)
     - +0.05 ns
   * - Unit gates fed by ``buf_8``
     - +0.15 mW (u8 against p0)
     - -0.19 ns
   * - ``scan_en`` branch of ``pclk`` sized by effort
     - -0.07 mW (s4 against p0)
     - none; +0.05 ns on the branch

Release 2.1 came out at 40.28 mW at full load in sign-off's power check, against release 1.3's 45.05 mW, with
+0.125 ns in ``shift`` and a largest insertion delay of 1.97 ns at the slow corner (run R1). The macro clock
leads stay those of the table above.

.. image:: images/layout_135.png
   :width: 480
   :alt: Routed layout of release 2.1 of the 135 MHz grade, with the macros where release 1.0 placed them, the
         logic packed around the middle of the core and the 18 groups of spare cells in green

The picture comes from ``make picture GRADE=135`` on run R1's layout, reduced to 800 pixels; the earlier
picture of the 135 MHz grade's release 1.1 layout is ``images/layout_135_release_1.1.png``.

Scan
----

After the floorplan every flop is replaced by its scan twin, found in Liberty as the test cell with the
flop's own pins plus a scan data and a scan enable pin (``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``).
The replacement keeps the instance name and every net. Every scan enable and every clock gate's test pin go to
``scan_en``, including the gates that synthesis inferred with a constant test pin, and a tie cell left without
a load is removed.

The chains are stitched by location once the cells are placed. The flops of each domain are sorted west to
east and cut into strips of equal count, seven for ``clk_core`` and one for ``pclk``. A chain runs up the west
half of its strip and back down the east half in bands of 40 um, because its ``scan_in`` and ``scan_out``
pins are both on the south edge. The last flop of a chain is never the first stage of a synchronizer (a flop
that samples another domain or a constant). Each ``scan_in`` enters through a buffer beside its pin, and the
last ``Q`` reaches ``scan_out`` through an AND with ``scan_mode`` and a buffer beside the pin, in place of the
tie cell that held the port low. The AND holds the port at 0 in functional mode, because most chain tails are
datapath flops without a reset.

``scan_en`` enters on the south edge and must reach 7,259 pins: the scan enables of 5,949 ``clk_core`` and 98
``pclk`` flops and the test pins of 1,202 and 10 clock gates. Right after stitching, ``flow/scan_enable.tcl``
replaces whatever buffers placement left on it with a planned tree, which the later stages hold unchanged. A
``buf_16`` beside the pin drives repeater chains of ``inv_16`` pairs, one every 450 um at most, to the tops of
four branches: ``clk_core`` flops, ``clk_core`` gates, and one shared branch for the ``pclk`` flops and gates.
Each branch halves its pins across the longer side down to groups of eight, with one inverter per group at the
centroid of its loads. The ``pclk`` branch is the tightest, because its copy of ``scan_en`` is timed against
``clk_core`` under the crossing bound and its flops sit at the north edge, 1,450 um from the pin. It takes the
largest cells and two levels. The gates get branches of their own because a gate's clock arrives up to 1.2 ns
ahead of its flops', which leaves its enable that much less time.

.. list-table:: Chains of the released layouts (run8 and run135-1)
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
   * - 0 to 6
     - ``clk_core``
     - 849 or 850
   * - 7
     - ``pclk``
     - 99

Placement
---------

Placement is timing driven at the slow corner with the functional SDC, which carries the 5% OCV derates and
the 255 ps setup uncertainty, with ideal clocks. It is followed by design repair and legal placement. On the
synthesized netlist, before the outline was frozen, it gave the figures below. On the frozen outline (run5)
the worst setup slack after placement is +1.05 ns, and the routed design measures 51.7%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization (cells, scan, repair and macros over the core)
     - 49.1%
   * - Worst setup slack, slow corner
     - +0.97 ns (``scan_mode`` through the reset bypass to the writer's reset pins)
   * - Worst setup slack between ``clk_core`` registers
     - +1.16 ns (the read capture of a corner-turn bank)
   * - Total negative slack
     - 0 ns
   * - Global route overflow (estimate, not kept)
     - none, 16.8% of the tracks used, one 29 um square at 105% of what detailed routing can fill
   * - Lane region density
     - 28% (upper pair) and 21% (lower pair)

Release 2.0 places at a target density of 0.9, against release 1.1's 0.6. The cells then take about half of the
core around its middle and leave the rest to fill cells, which shortens the clock tree's wires and the logic's.
The outline stays as it was frozen. After repair, global routing of release 2.0 left 9 gcell edges over their
adjusted capacity by 10 tracks in all, each with free tracks, and detailed routing ended with no marker.

The placement follows the data flow. The front end sits between the pedestal table and ``u_ct_bank1``, the
reader and zero suppression south of the middle, the hit queue and the fit result in the middle, and
clustering and output between the two template pairs beside the east pins. Lanes 0, 1 and 2 sit at the west
ends of their own macros. Lane 3 sits north of ``u_template3``, between the fit result and clustering, so its
template data come round the macro's west end from the capture register at the pins, with a whole cycle for
the trip. The one crowded spot is in the fit result just west of ``u_template3``, where the four lanes' scores
meet. The cells take about 60% of the area around the middle of the core and leave the corners beside the
macros nearly empty, which is room for the clock tree and the hold buffers.

Spare cells
-----------

A functional ECO adds 288 spare cells, about 1% of the standard cells, so that a later fix can change the
metal layers alone. They stand in 18 groups of 16 cells, one in each of the 16 logic units, except that the
fit result and the corner-turn reader, the tallest units, are cut at the median of their cells into a south
and a north group. A group is centred on the unit's cell nearest the mean of its cells, which keeps the centre
off the macros and their halos. Every group holds the same cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per group
   * - ``inv``, ``buf``
     - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - 2 each
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
   * - ``nand3``, ``nor3``
     - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 1 each
   * - ``a21oi``, ``o21ai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 2
   * - ``flop``
     - ``sg13g2_dfrbpq_1``
     - 2

A spare is named ``spare_<group>_<kind>_<n>`` (``spare_fit_lane0_nand2_1``), its tie cell ``<name>_tie`` and
the tie net ``<name>_low``, so ``spare_*`` names them all. Every spare has its own ``sg13g2_tielo``, which
holds all of its inputs low, because one tie net per group would break the fanout limit of 8. The outputs are
left open. A spare flop has its clock and its reset tied low as well, so it stays in reset with ``Q`` at 0
instead of an unknown value. It is the plain flop that synthesis maps to, not the scan flop that the design's
own flops become, because a spare stays off the chains and the scan check requires every scan flop to be on
one. A first version with scan flops failed that check with 36 flops on no chain.

``flow/eco_spares.tcl`` is written to be sourced by an ECO script after its netlist edits, with every existing
cell locked. It puts each group on a lattice of four by four cells, 24 um apart across and two rows apart
upward, around its centre, and writes the groups, centres and counts to ``eco_spares.rpt``. Detailed placement
then moves the spares onto free sites, and ``finish_spare_cells``, which the ECO script calls next, marks them
FIRM and dont-touch, so no later repair uses, moves or resizes them. ``flow/eco_functional.tcl`` does this in
release 1.2's ECO of both grades. There no start cell moved, the farthest spare of a group landed 51 to 82 um
from its centre, and the routed ECO had no DRC marker or antenna violation (``runs/eco_functional.rst``). Each grade's
centres follow its own placement of the units, so they differ by up to 400 um (``fit_lane2``) between the grades,
and each ECO writes them to ``eco_spares.rpt``.

A metal-only fix takes the nearest spare of the kind it needs, cuts its inputs from the tie net and wires them
and the output into the logic. A missing inversion on an enable, for example, becomes the group's inverter
between the enable's driver and its loads. A flop taken into use needs a clock from a nearby leaf of the
``clk_core`` tree and the unit's reset on ``RESET_B``, and it is not scanned. ``flow/picture.tcl`` highlights the spares when ``HIGHLIGHT`` is set to ``spare_*``.

Release 1.3's metal-only ECO (``flow/eco_metal.tcl``) finds the spares by name. It takes a spare of the kind
that an added cell needs, or builds the cell from spare kinds, nearest first within 150 um of the cells that
the new cell joins, and prefers a spare with no other net's Metal2 wire or Via1 over it. A gate that the change
frees of its loads is taken first where its pins can keep their nets. An AND gate, which no group holds, is a
``mux2`` with its select and 0 input joined, or two ``nand2``, the second with its inputs joined. A spare whose
pins the router finds shut in (DRT-0073) is left out and the stage runs again.

.. list-table:: Spares used by release 1.3
   :header-rows: 1

   * - Grade
     - Used
     - Left out, pins shut in
     - Left in group ``apb``
     - Left in all
   * - 117.5 MHz
     - ``spare_apb_mux2_2`` (72.8 um from its inputs' middle)
     - none
     - 15 (one ``mux2`` used)
     - 287 of 288
   * - 135 MHz
     - ``spare_apb_nand2_1`` and ``spare_apb_nand2_2`` (75.9 and 98.1 um)
     - ``spare_apb_mux2_1``, ``spare_apb_mux2_2``, ``spare_apb_inv_1``, ``spare_apb_inv_2``
     - 14 (both ``nand2`` used), of which 4 can't be reached
     - 286 of 288

Every other group keeps its 16 spares. ``eco/spares_left.rpt`` in each ECO's results folder gives the count of
each kind in each group. The routing left most spares under other nets' Metal2: 188 of the 288 on the 117.5 MHz
layout and 213 on the 135 MHz one, and on the latter four of the APB group's spares had no pin access at all
without moving a neighbour. A next layout that places spares should keep Metal2 free over them, for example with
a routing blockage that a metal-only ECO lifts, and could add an AND kind.

Release 2.0 does both. Its route stage places the same 18 groups before global routing (``flow/spares.tcl``),
each with two ``sg13g2_and2_1`` added, 324 spares in all. A spare's inputs keep a way in through their tie net's
vias, but nothing routes to an unused output, and in release 1.2 Metal2 wires ran straight over it. So the stage
holds one Metal2 track free over each spare's output pin, from a minimum-area stub below the pin's middle to one
above it, while it routes, and takes the keep-outs away after. ``make check-spare_access`` counts on the routed
database the spares whose every signal pin a via from Metal1 to Metal2 can still reach, with the technology's
spacing rules against every other shape. On release 1.2's layouts it agrees pin for pin with the router's own
access check (21 spares shut in on the 117.5 MHz layout, 27 on the 135 MHz one). Release 2.0 passes with 324 of
324, and a planted Metal2 wire over ``spare_apb_nand2_1`` fails it. ``flow/eco_spares.tcl`` takes a caller's
kinds but otherwise stays as it was, because release 1.2's layouts must rebuild from it unchanged.

Compact plan (release 3.0)
--------------------------

Release 3.0 lays out the same netlist as release 2.0 in the outline of the specification (section Compact
outline): a core of 1,714.08 x 1,137.78 um, 189.00 um lower and 283.20 um narrower. The logic then fills
about 60% of the rows that the macros and their halos leave, against 36% in release 2.0, so the plan is judged
by routing first. It keeps release 1.0's topology, because the data flow has not changed: the front end on the
west edge, the corner-turn banks in the west corners, the template pairs with their lanes on the east side and
the cluster records leaving between them. What no longer fits is the east column, and that is where the plan
differs.

.. code-block:: text

                     north: pclk, presetn, apb_* (981.60 to 1,084.80 um)
     +--------------------+-----------+--------------+--+
     | u_ct_bank0 (R0)    |  APB      | u_template0  |  |
     |                    |           | (R0)         |  |
     +--------------------+           +--------------+  |
     |  corner-turn writer             lanes 0, 1       |   221 um between pin edges
     +-------------+                  +--------------+  |
     | u_ped_table |  reader          | u_template1  |  |
     | (R0)        |  zero suppression| (MX)         |  |
     +-------------+  hit queue       +--------------+  |
   west: s_axis_*        fit result, clustering, output  east: m_axis_* (485.10 to 664.02 um)
     |  pedestal,                     +--------------+  |
     |  common mode                   | u_template3  |  |
     +--------------------+           | (R0)         |  |
     | u_ct_bank1 (MX)    |           +--------------+  |
     |                    |            lanes 2, 3       |   218 um between pin edges
     |                    |           +--------------+  |
     |                    |  clock    | u_template2  |  |
     |                    |  and scan | (MX)         |  |
     +--------------------+-----------+--------------+--+
                     south: clk_core, core_rst_n, scan_* (812.16 to 1,083.84 um)

The first plan kept the template column flush with the core's east edge and cut each lane region to 240 um,
which left 143.62 um between the halos of ``u_template3`` and ``u_template1`` for the clustering and output
units. Those need about 76,500 um2 at the placement density of 0.9, and the gap held 88,500 um2, so the placer
put ``u_cluster`` into the lower lane region and a third of ``u_output`` beside ``u_template3``. Their wires to
the east pins then ran round both ends of ``u_template3``: along the 7.84 um strip between the macro and the
die edge (usage 21 to 23 against 19 tracks) and past its west halo, where the global router's tightest area
was 110% full. Global routing ended 137 tracks over the adjusted capacity on 84 gcell edges (release 2.0: 9),
and the tree builder, on those congested estimates, clustered its leaves at 3.3 registers a buffer against 4.3
and spent skew on purpose. Full-load power came to 35.21 mW, over the 34.80 mW goal (run c1 in the run table).

The plan below is the second. It takes another 20 um from each lane region for the gap between the pairs, and
moves the template column one halo (20 um) off the east edge, so that the wires which pass the column have a
channel of their own. It routed with 27 gcell edges over by 35 tracks, and the tree came out as release 2.0's
(run c2).

Spans
~~~~~

The floorplan script computes every span below from the core, the macros' sizes and the pin places before it
places anything, and stops with an error on a span that does not fit. A pin group needs its places at five
tracks apart: 2.40 um on the north and south edges and 2.10 um on the west and east.

.. list-table:: Spans of the compact core (1,714.08 x 1,137.78 um)
   :header-rows: 1

   * - Span
     - What it holds
     - Needed
     - Available
   * - North row
     - ``u_ct_bank0`` 784.48, two halos, the APB pins (103.20), ``u_template0`` 596.48, the east channel 20
     - 1,544.16 um
     - 1,714.08 um
   * - South row
     - ``u_ct_bank1`` 784.48, two halos, a 40 um channel, ``u_template2`` 596.48, the east channel 20
     - 1,480.96 um
     - 1,714.08 um
   * - West column
     - two banks and the pedestal table (3 x 191.34), four halos, the stream pins (44.10), a 40 um channel
     - 738.12 um
     - 1,137.78 um
   * - East column
     - four template macros (4 x 118.78), two lane regions of 220, two halos, the output pins (138.60)
     - 1,093.72 um
     - 1,137.78 um
   * - West half
     - the pedestal table and a halo
     - 436.64 um
     - 857.04 um
   * - North pins
     - 44 places between the halos of ``u_ct_bank0`` and ``u_template0``
     - 103.20 um
     - 272.80 um
   * - South pins
     - 13 places between the halos of ``u_ct_bank1`` and ``u_template2``
     - 28.80 um
     - 272.80 um
   * - West pins
     - 22 places between the halos of ``u_ct_bank1`` and ``u_ped_table``
     - 44.10 um
     - 335.66 um
   * - East pins
     - 67 places between the halos of ``u_template3`` and ``u_template1``
     - 138.60 um
     - 181.42 um

With release 1.0's lane regions of 300 um the east column needs 1,253.72 um, 116 um more than the core has.
We take 160 um from the two lane regions and give 40 um of it to the gap between the pairs. Each lane region
is then 221.42 um between the pin edges (217.64 um for the lower pair, after the macros are put on whole
rows) and 181.42 um between the halos, 111,842 um2 with one halo to the west (109,512 um2 below). Two lanes
are 77,300 um2 of cells after synthesis, 69% of the region if they sat in it alone. They did not in release 2.0
either, where the lanes settled west of their macros, and the cells that the region cannot hold spill west at
the same distance to the hit queue. The gap between the pairs is 181.42 um between the halos, 111,842 um2,
enough for the clustering and output units at the placement density.

The other way to free height, a template pair in the north and south rows, fails: those rows hold a bank and
one template already, and a second template would need 1,977 um of a 1,714 um row.

Macros and channels
~~~~~~~~~~~~~~~~~~~

Every macro keeps its release 1.0 orientation, since every signal pin of the three SRAMs lies on its bottom
edge and each pin edge must face the logic that uses it: the north macros R0 and the south ones MX,
``u_template1`` (MX) facing ``u_template0`` and ``u_template3`` (R0) facing ``u_template2``, and
``u_ped_table`` (R0) with its pins towards the front end below it. The halos stay at 20 um and the rows under
every macro and halo are cut.

.. list-table:: Macro places of the compact core (lower-left corner, um)
   :header-rows: 1

   * - Macro
     - Orientation
     - Place
   * - ``u_ct_bank0``
     - R0
     - (7.68, 952.56)
   * - ``u_ct_bank1``
     - MX
     - (7.68, 7.56)
   * - ``u_ped_table``
     - R0
     - (7.68, 574.56)
   * - ``u_template0``
     - R0
     - (1,104.96, 1,024.38)
   * - ``u_template1``
     - MX
     - (1,104.96, 684.18)
   * - ``u_template3``
     - R0
     - (1,104.96, 343.98)
   * - ``u_template2``
     - MX
     - (1,104.96, 7.56)

We size each channel from the wires that must cross it. A track figure below is the global router's, after
the layer adjustments of the placement section (Metal2 keeps 35% of its tracks, Metal3 50%, Metal4 and Metal5
85%), at 0.48 um in x and 0.42 um in y. Each bank's pins are 64 data in, 64 data out, 64 write mask, 9 address
and 4 control, and each template's 48 data in, 48 data out, 48 write mask, 8 address and 4 control.

.. list-table::
   :header-rows: 1

   * - Channel
     - Wires that must cross it
     - Tracks
   * - North gap, 312.80 um between ``u_ct_bank0`` and ``u_template0``
     - 87 APB pins, and the APB slave's and registers' wires to the core (about 200)
     - 780 vertical (Metal2 and Metal4)
   * - Between ``u_ped_table`` and ``u_ct_bank0``, 186.66 um
     - the bank's 205 pins, to the writer and reader below
     - 600 horizontal (Metal3 and Metal5)
   * - Between ``u_ct_bank1`` and ``u_ped_table``, 375.66 um
     - both macros' pins, the 22 stream pins and the front end's pipeline
     - 1,200 horizontal
   * - West of the template column, 272.80 um from ``u_ct_bank1``'s halo to the templates' halo
     - the lower lanes' samples from the hit queue (60 bits to each lane) and their scores to the fit result
       (about 300 in all), beside the front end's own vertical wiring
     - 680 vertical
   * - East channel, 20 um of halo and the 7.84 um die margin beside the templates
     - wires from the lower lane region and the clock to the east pins, which crossed the margin alone in the
       first plan (23 against 19 tracks)
     - 70 vertical
   * - Lane regions, 181.42 um between the halos
     - each template's 156 pins and the lanes' own wiring
     - 580 horizontal each

No channel needs more than half of its tracks for the wires that must cross it. The density of the logic
between the channels is the risk, and the global router's map at each run shows where it lies.

Pins
~~~~

The pins keep release 1.0's names, layers, sides and order. The floorplan script reads release 1.0's
positions (``flow/pins.tcl``) and spaces each edge's pins anew within that edge's span. Pins that share a place
on Metal2 and Metal4 keep sharing it, and release 1.0's steps are kept where the span holds them. Where it
does not, the steps wider than the pitch shrink in one ratio, on whole tracks. Each group is centred where
release 1.0's centre falls on the shorter edge, and moved inside its span where it would overhang.

.. list-table:: Pin groups of release 3.0
   :header-rows: 1

   * - Edge
     - Ports
     - Places
     - Stretch
     - Steps
   * - North
     - ``pclk``, ``presetn``, ``apb_*`` (87)
     - 44
     - 981.60 to 1,084.80 um from the west edge
     - release 1.0's (2.40 um)
   * - South
     - ``clk_core``, ``core_rst_n``, ``scan_*`` (20)
     - 13
     - 812.16 to 1,083.84 um from the west edge
     - 2.40 um, and the wider ones at 51% of release 1.0's
   * - West
     - ``s_axis_*`` (22)
     - 22
     - 510.30 to 554.40 um from the south edge
     - release 1.0's (2.10 um)
   * - East
     - ``m_axis_*`` (67)
     - 67
     - 485.10 to 664.02 um from the south edge
     - 2.10 um, and the wider ones at 85% of release 1.0's

``make lef-compare RELEASE=3.0`` holds release 3.0's abstract to release 1.0's in pin names, directions,
layers, sides and order, with positions and outline left out (``scripts/lef_compare.py --sides-and-order``).
``make lef-order-cases`` runs it on the committed abstract and on copies with two pins exchanged, a pin on
another layer and a pin on another side, each of which must fail. The integration page lists the positions.

Power grid
~~~~~~~~~~

The grid is release 2.0's over the smaller outline: TopMetal1 straps 2.2 um wide every 75.6 um, the first
``VSS`` strap 18.9 um from the core's west edge, Metal1 rails and Metal5 straps over the macros. Release 2.0
dropped 0.84 mV (0.07%) of its 3% budget, so the pitch could widen. We keep it, because it would give back
little where it is needed. Each strap's via stacks take about five Metal2 and Metal4 tracks, so the two straps
of a pitch hold 10 of its 157.5 vertical tracks (6.3%). Twice the pitch would return about 3%, spread evenly
over the core, while the congestion that the router reports lies in a few small areas beside the macros, and
the rail drop between straps grows with the square of the pitch. The free rows now carry the current of 1.14
mm2 rather than 1.9 mm2, and a bound of the drop with the straps fed only at their ends stays near 14 mV, under
the block's 16 mV. The chip's TopMetal2 straps keep their pitch of 150 um and their offsets from the block's
south edge, which gives 176 ``VDD`` and 161 ``VSS`` feed points over this outline
(``signoff/shr_compact.sources.toml``, from ``flow/chip_grid.py --release 3.0``). Sign-off's static drop on release 3.0
at these feed points is 0.91 mV (0.08%) on the worse rail at 34.74 mW (run compact-2), against 0.84 mV on
release 2.0, so the smaller outline costs the grid nearly nothing.

Clock, scan and spares
~~~~~~~~~~~~~~~~~~~~~~

The tree, its buffers and the fine gates are release 2.0's. ``clk_core`` still enters on the south edge, at
997.92 um from the west edge, 731.52 um from the east edge against 858.72 um in release 2.0. The farthest macro
clock pin, ``u_ct_bank0``'s, is about 1,556 um of Manhattan wire from it, against 1,901 um in release 2.0. The
macro clock leads keep release 2.0's aims (0.8 ns for the banks, 0.7 ns for the pedestal table, 0.5 ns for the
templates), because the macros' read and write paths do not depend on their places. The aims are leads over
the registers' mean arrival, so they hold wherever the tree puts that mean, and the tree stage taps each
wrapper gate from the tree as before. In the first plan the congested tree put the registers' mean 0.16 ns later
than release 2.0's at the tree stage, and its latest register left 0.17 ns of the 2.7 ns insertion budget,
although all seven aims were met. The second plan's largest insertion delay is 2.034 ns in the own check,
against 2.216 ns in release 2.0 (run c3).

The tree stage judges the leads on the placement's estimated parasitics. On c2, sign-off's parasitics then
put ``u_template3``'s lead at 0.614 ns, 0.014 ns beyond the tolerance, where the tree stage had 0.547 ns, as
release 2.1 had left ``u_ct_bank1`` 0.018 ns beyond. The global routes' estimate came within 0.05 ns of
sign-off's for all seven macros (0.618 ns for ``u_template3``). So release 3.0's route stage measures the
leads again on the global routes, before its repairs, and trims each lead that is more than half the tolerance
over its aim with a delay cell ahead of the macro's clock pin (``flow/macro_trim.tcl``). On the released layout
(run c3) this put a ``buf_2`` ahead of ``u_template3``'s clock (0.617 ns, then 0.529 ns), and sign-off's
parasitics give these leads at the slow corner.

.. list-table:: Macro clock leads of release 3.0 over the registers' mean, slow corner, ns
   :header-rows: 1

   * - Macro
     - Aim
     - Tree stage
     - Global routes, after the trim
     - Sign-off's parasitics (c3)
   * - ``u_ct_bank0``
     - 0.8
     - 0.793
     - 0.771
     - 0.809
   * - ``u_ct_bank1``
     - 0.8
     - 0.724
     - 0.723
     - 0.745
   * - ``u_ped_table``
     - 0.7
     - 0.652
     - 0.649
     - 0.666
   * - ``u_template0``
     - 0.5
     - 0.529
     - 0.515
     - 0.541
   * - ``u_template1``
     - 0.5
     - 0.447
     - 0.418
     - 0.442
   * - ``u_template2``
     - 0.5
     - 0.461
     - 0.471
     - 0.511
   * - ``u_template3``
     - 0.5
     - 0.547
     - 0.529
     - 0.520

A lead under its aim can't be mended by a delay cell. The two furthest under it, ``u_ct_bank1`` and
``u_template1``, stay 0.055 and 0.058 ns inside the tolerance. The worst-path record
(``runs/paths_compact.rst``) says how the leads were measured.

The eight scan chains are stitched by location within their bands of 40 um as before, and the spare groups
follow their units' cells, 18 groups of 18 cells. Neither depends on the outline beyond the cells' places.

.. image:: images/layout_compact.png
   :width: 600
   :alt: Routed layout of release 3.0: corner-turn banks in the north-west and south-west corners, the pedestal
         table on the west edge, the four template memories down the east side 20 um off the edge, the
         clustering and output units between the template pairs, and the 18 spare groups in green

The picture shows release 3.0 as routed (run c3), drawn by ``make picture RELEASE=3.0``. The logic fills the
rows between the macros except the two strips between the banks and the templates on the north and south edges,
which carry the APB, clock and scan pins and their wiring. Runs c1 to c3 with their congestion maps are
recorded in ``runs/floorplan_compact.rst``.

150 MHz plan (release 4.0)
--------------------------

The 150 MHz derivative has ten macros: the two banks and the pedestal table are each a pair of 256-word macros
(specification, section 150 MHz derivative), and the four template memories are as before. Until its own
outline is derived at its RTL freeze, it is laid out in release 1.0's outline with release 1.0's pins and
grid. The data flow is the same, so the plan keeps release 1.0's topology: the front end at the west pins, the
corner-turn banks in the west corners, the pedestal table above the west pins, the template pairs on the east
side with their lanes between them, and the cluster records leaving east between the pairs.

A 256x64 macro is as wide as a 512x64 one (784.48 um) and 118.78 um high against 191.34 um, and a 256x32 one is
416.64 um wide. Every signal pin of all three kinds lies on the bottom edge. A bank pair therefore stands in its
corner as two macros facing each other across an 80 um channel: the upper one R0 with its pins down, the lower
one MX with its pins up. Both pin rows open onto the channel, and so does the pair's read capture register,
which takes the data of either macro, so both read paths stay short. The write data, mask and address of the
two macros are the same nets, and the pins of one bit sit at the same x in both rows, so each crosses the
channel straight. The pedestal pair stands side by side with both pin rows down, towards the front end, with a
channel of two halos (40 um) between the two macros.

.. code-block:: text

                     north: pclk, presetn, apb_* (release 1.0's places)
     +--------------------+-----------+--------------+
     | u_ct_bank0 high R0 |  APB      | u_template0  |
     |- - - - - - - - - - |           | (R0)         |
     |   80 um channel    |           +--------------+
     |- - - - - - - - - - |                lanes 0, 1    300 um between pin edges
     | u_ct_bank0 low MX  |  writer   +--------------+
     +--------------------+           | u_template1  |
     |                       reader   | (MX)         |
     | u_ped low | u_ped high         +--------------+
     |  (R0)     |  (R0)  zero suppr. fit result,      east: m_axis_*
     +-----------+--------+ hit queue clustering,
   west: s_axis_*   front end         output  +--------------+
     |                                         | u_template3  |
     +--------------------+                    | (R0)         |
     | u_ct_bank1 low R0  |                    +--------------+
     |- - - - - - - - - - |                lanes 2, 3
     |   80 um channel    |  clock    +--------------+
     |- - - - - - - - - - |  and scan | u_template2  |
     | u_ct_bank1 high MX |           | (MX)         |
     +--------------------+-----------+--------------+
                     south: clk_core, core_rst_n, scan_*

The first way that came to mind, each pair side by side in the north and south rows, needs 1,609 um for a bank
pair and its halos and 2,205 um with a template beside it, in a core 1,997 um wide. Two macros of a pair back to
back, the pins of one facing the other's blank edge, would need the same channel but route one macro's 205
pins round the other, and put the capture register far from one of them.

Spans of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script computes these spans before it places anything and stops with an error on one that does
not fit. The figures below are those of the first floorplan run on release 1.0's core (1,997.28 x 1,326.78 um).

.. list-table:: Spans of the 150 MHz plan
   :header-rows: 1

   * - Span
     - What it holds
     - Needed
     - Available
   * - North row
     - ``u_ct_bank0``'s upper macro 784.48, two halos, the APB pins, ``u_template0`` 596.48
     - 1,524.16 um
     - 1,997.28 um
   * - South row
     - ``u_ct_bank1``'s lower macro 784.48, two halos, a 40 um channel, ``u_template2`` 596.48
     - 1,460.96 um
     - 1,997.28 um
   * - West column
     - two bank pairs (2 x 317.56), the pedestal table 118.78, four halos, the stream pins, a 40 um channel
     - 918.00 um
     - 1,326.78 um
   * - West, below the table
     - a bank pair, two halos and the stream pins, in the lower half
     - 401.66 um
     - 663.39 um
   * - West, above the table
     - the table, two halos, a 40 um channel and a bank pair, in the upper half
     - 516.34 um
     - 663.39 um
   * - East column
     - four template macros, two lane regions of 300, two halos, the output pins
     - 1,253.72 um
     - 1,326.78 um
   * - West half
     - the pedestal pair, the halos between and beside it
     - 893.28 um
     - 998.64 um
   * - Pair channel
     - two halos and 30 um of rows for the capture registers
     - 70.00 um
     - 80.00 um

Release 1.0's stream pins lie 604.38 to 648.48 um from the south edge. The pedestal pair's bottom edge stays
where release 1.0's table stood (669.06 um), so the pins keep their places between the lower bank pair's halo
(345 um) and the table's (649 um).

.. list-table:: Macro places of the 150 MHz plan on release 1.0's core (lower-left corner, um)
   :header-rows: 1

   * - Macro
     - Orientation
     - Place
   * - ``u_ct_bank0.u_macro_high``
     - R0
     - (7.68, 1,213.38)
   * - ``u_ct_bank0.u_macro_low``
     - MX
     - (7.68, 1,013.04)
   * - ``u_ped_table.u_macro_low``
     - R0
     - (7.68, 669.06)
   * - ``u_ped_table.u_macro_high``
     - R0
     - (464.16, 669.06)
   * - ``u_ct_bank1.u_macro_low``
     - R0
     - (7.68, 204.12)
   * - ``u_ct_bank1.u_macro_high``
     - MX
     - (7.68, 7.56)
   * - ``u_template0`` to ``u_template3``
     - R0, MX, R0, MX
     - as release 2.0 (1,408.32, from 1,213.38 down to 7.56)

Each bank pair's channel carries the 64 data, 64 mask and 8 address nets of both macros across it, 128 data
outputs into the capture register and 64 read data bits out at its east end: about 210 nets through a mouth of
80 um. After the layer adjustments (Metal3 keeps 50% of its tracks, Metal5 85%) the mouth has about 257
horizontal tracks, 262 for ``u_ct_bank0``'s 81.56 um and 250 for ``u_ct_bank1``'s 77.78 um as placed, so the
nets take about 80% of them, more than the half that release 3.0's channels keep (design review row S38).
Metal5 over the macros, which their LEF leaves free, takes what the mouth cannot. The pedestal pair's 40 um
channel carries nothing but power.

Derived outline
~~~~~~~~~~~~~~~

The frozen RTL is laid out in its own outline (specification, section 150 MHz outline): a core of 2,076.96 x
1,379.70 um, 79.68 um wider and 52.92 um higher than release 1.0's. The plan is unchanged. The floorplan
script computes the spans and places on the new core, and every span fits with more room than before (west
column 918.00 of 1,379.70 um, east column 1,253.72 of 1,379.70 um, pair channel 70.00 of 80.00 um). The
template column moves east with the core's edge and the pedestal pair up with its middle.

.. list-table:: Macro places in the derived outline (lower-left corner, um)
   :header-rows: 1

   * - Macro
     - Orientation
     - Place
   * - ``u_ct_bank0.u_macro_high``
     - R0
     - (7.68, 1,266.30)
   * - ``u_ct_bank0.u_macro_low``
     - MX
     - (7.68, 1,065.96)
   * - ``u_ped_table.u_macro_low``
     - R0
     - (7.68, 695.52)
   * - ``u_ped_table.u_macro_high``
     - R0
     - (464.64, 695.52)
   * - ``u_ct_bank1.u_macro_low``
     - R0
     - (7.68, 204.12)
   * - ``u_ct_bank1.u_macro_high``
     - MX
     - (7.68, 7.56)
   * - ``u_template0``, ``u_template1``, ``u_template3``, ``u_template2``
     - R0, MX, R0, MX
     - x = 1,488.00; y = 1,266.30, 846.72, 423.36, 7.56

The pins keep release 1.0's names, layers, sides and order and are spaced anew as release 3.0's are, each
group centred where release 1.0's centre falls on the longer edge. Every group keeps release 1.0's steps.

.. list-table:: Pin groups of the derived outline
   :header-rows: 1

   * - Edge
     - Ports
     - Places
     - Stretch
   * - North
     - ``pclk``, ``presetn``, ``apb_*`` (87)
     - 44
     - 1,336.80 to 1,440.00 um from the west edge
   * - South
     - ``clk_core``, ``core_rst_n``, ``scan_*`` (20)
     - 13
     - 855.36 to 1,359.36 um from the west edge
   * - West
     - ``s_axis_*`` (22)
     - 22
     - 629.16 to 673.26 um from the south edge
   * - East
     - ``m_axis_*`` (67)
     - 67
     - 606.06 to 795.06 um from the south edge

``make lef-compare GRADE=150`` holds the abstract to release 1.0's in pin names, directions, layers, sides and
order (PIN ORDER MATCH, 196 signal pins, run b150-5), and ``make lef-order-cases GRADE=150`` sees the
comparison fail on copies with two pins exchanged, a pin on another layer and a pin on another side.

.. image:: images/layout_150.png
   :width: 640
   :alt: Routed layout of the 150 MHz derivative in its derived outline (run b150-5): the bank pairs in the west
         corners with their channels, the pedestal pair side by side at the middle of the west edge, the
         template pairs on the east side and the logic between them, with the spare cells in green

On run b150-5 the global router ended with 591 tracks over the adjusted capacity on 248 gcell edges, none of
them short of tracks, 540 of the 591 on Metal2, and its tightest area at 118% on 0.1% of the die, in the 7.68
um margin west of ``u_ct_bank0``'s lower macro. Detailed routing left 0 markers. The bank pairs' channels
hold their capture registers and little else, and the logic sits between the west column and the templates,
as in release 2.0.

Pins, grid and clock
~~~~~~~~~~~~~~~~~~~~

In release 1.0's outline the pins are release 1.0's, by name, layer, side and place (``flow/pins.tcl``); in
the derived outline they are spaced anew as above. The grid is release 2.0's, at release 1.0's pitch and
offsets, and the TopMetal1 straps over the six pair macros keep the macro grid of the other grades. The tree is release
2.1's (specification, section Clock plan of the derivative). ``clk_core`` enters on the south edge, and the
farthest macro clock pin, ``u_ct_bank0``'s upper macro, is about 1,900 um of Manhattan wire from it, as in
release 2.0.

Running the stages
------------------

Each stage is one script in ``flow/``, run in order by the place-and-route tool that ``tools/`` sets up. Each
reads the previous stage's checkpoint from ``$RESULTS_DIR`` and writes its own, so a change restarts from the
stage that it touches. ``make scan_stitch`` runs them all.

.. list-table::
   :header-rows: 1

   * - Script
     - Reads
     - Writes
   * - ``floorplan.tcl``
     - ``$NETLIST``, ``$SDC_FILE``
     - ``floorplan.odb``, ``floorplan.def``, ``floorplan_units.rpt``
   * - ``scan_swap.tcl``
     - ``floorplan.odb``
     - ``scan_swap.odb``
   * - ``pdn.tcl``
     - ``scan_swap.odb``
     - ``pdn.odb``, ``pdn.def``
   * - ``place.tcl``
     - ``pdn.odb``, ``$SDC_FILE``
     - ``place.odb``, ``place.def`` and the reports ``place_*.rpt``
   * - ``scan_stitch.tcl``
     - ``place.odb``, ``$SDC_FILE``
     - ``scan_stitch.odb``, ``scan_stitch.def``, ``scan_chains.txt``

``flow/settings.tcl`` holds the settings by stage, with those that release 2.0 changes given by release
(``RELEASE``, which make sets), and takes the platform's paths from ``PLATFORM_DIR``,
``TECH_LEF``, ``SC_LEF``, ``MACRO_LEFS`` and ``SLOW_LIB_FILES`` where they are set. ``flow/picture.tcl`` draws
a DEF named by ``DEF`` into ``IMAGE`` in OpenROAD. ``scripts/check_floorplan.tcl`` holds a placed DEF, named
by ``DEF``, and these settings to the floorplan and scan targets, and exits non-zero on any failure.
