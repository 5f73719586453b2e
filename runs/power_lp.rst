Power of release 2.0
====================

Release 2.0 lays the 117.5 MHz grade out again from its RTL to spend release 1.3's setup slack (+1.136 ns in
``func``) on power. The aim is full-load power in sign-off's power check of at most 35.29 mW, 10% under release
1.3's 39.21 mW, with every other target held in the same outline, pins and grid.

Budget of release 1.3
---------------------

We ran sign-off's power check alone on release 1.3's layout (``signoff run signoff/shr_metal_eco.toml --only
power``, typical corner, the workload window by name, macros from their own Liberty): ``power_mw=39.213``.
``make power-budget`` then sorts sign-off's ``power/instances.tsv`` into groups. The clock network is traced from
the clock ports through buffers, inverters and gates. Each clock driver's switching power is split between its
wires and the pins that it drives, in the ratio of their capacitance in the layout's extracted parasitics.

.. list-table:: Release 1.3 at full load (metal117-1's layout, sign-off's power check), mW
   :header-rows: 1

   * - Group
     - Cells
     - Power
   * - Clock: buffers of the trunk
     - 121
     - 0.808
   * - Clock: buffers below the unit gates
     - 332
     - 1.960
   * - Clock: buffers below the fine gates
     - 1,384
     - 0.879
   * - Clock: unit and macro gates
     - 20
     - 0.064
   * - Clock: fine gates
     - 1,192
     - 2.376
   * - Clock: wires
     -
     - 1.944
   * - Clock: sink pins
     -
     - 2.071
   * - Flops (internal power)
     - 6,084
     - 8.490
   * - Flops' output nets
     -
     - 0.651
   * - Logic gates
     - 24,529
     - 3.364
   * - Repair and port buffers
     - 3,220
     - 0.597
   * - Template macros (four)
     - 4
     - 12.423
   * - Pedestal table
     - 1
     - 2.951
   * - Corner-turn banks (two)
     - 2
     - 0.636
   * - Total
     -
     - 39.213

The macros take 16.01 mW, and nearly all of it is reads whose data is used. Every fit lane reads one template
word a cycle while it fits, and at full load the lanes fit in almost every cycle. The pedestal table is read
once for each beat, which carries a new strip. Neither offers a read that could be left out, so the RTL gives
no power lever worth its risk here, and the release changes the RTL only for the reset rows S15 and S16.

The standard cells take 23.20 mW, and the clock network alone 10.10 mW of it. The tree builder puts 1,384
buffers below the 1,192 fine gates, although 97% of those gates drive eight or fewer registers. It splits a
gate's registers into clusters of at most 100 um, so a gate with five registers spread over the unit gets two or
three buffers. Placement does not keep the registers of one gate together, which also lengthens the clock wires.

Plan
----

Each lever is judged at the clock tree stage with ``make power-estimate`` (the power script's full-load run on
the stage's netlist and the placement's estimated parasitics, typical corner) at four threads.

.. list-table:: Levers and the gain expected from the budget
   :header-rows: 1

   * - Lever
     - Groups it works on
     - Expected gain
   * - A fine gate drives its registers without buffers where it has eight or fewer
     - buffers below the fine gates, part of their wires
     - 1.0 mW
   * - Placement priced by power on the workload's port activity, which lines registers up by their clock
       and keeps a gate's registers together
     - clock wires, buffers below the unit gates, logic wires
     - 1.0 mW
   * - Repair that gives slack beyond the target back for power, and a repair margin of 0.3 ns in place of 0.6
     - logic gates and buffers
     - 0.5 mW
   * - Smaller cells at the tree's lower levels, with the tree's slew aim kept
     - buffers below the unit gates and of the trunk
     - 0.5 mW

The sum, 3.0 mW, falls short of the 3.92 mW needed, so each lever has to do better than its estimate, or a
further one is needed.
