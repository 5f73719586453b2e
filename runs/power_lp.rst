Power of release 2.0
====================

Release 2.0 lays the 117.5 MHz grade out again from its RTL to spend release 1.3's setup slack (+1.136 ns in
``func``) on power. The aim is full-load power in sign-off's power check of at most 35.29 mW, 10% under release
1.3's 39.21 mW, with every other target held in the same outline, pins and grid.

Budget of release 1.3
---------------------

We ran sign-off's power check alone on release 1.3's layout (``signoff run signoff/shr_metal_eco.toml --only
power``, typical corner, the workload window by name, macros from their own Liberty): ``power_mw=39.213``.
``make power-budget`` then sorts sign-off's ``power/instances.tsv`` into groups. It fails where a clock cell of
the layout has no row there or a column is missing, as it did on a cut copy of the file. The clock network is traced from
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
the stage's netlist and the placement's estimated parasitics, typical corner) at four threads, and the best ones
on a routed layout with sign-off's power check alone.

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

Levers judged at the tree stage
-------------------------------

The runs below took release 1.3's flow or a changed one from placement (or from the tree, on the same placement)
to the tree stage, at four threads, and ran the power script's full-load run on the stage's netlist. The first
three used release 1.1's netlist, since they change only the tree; the others use release 2.0's RTL. The power
script reads the stage's estimated parasitics and the netlist's own activity, so its figures sit about 3 mW
under sign-off's for the same layout, and only the differences between runs count. The folders are under
``build/exp``; they are not part of the flow.

.. list-table:: Standard-cell power at full load after the tree, power script, typical corner, mW
   :header-rows: 1
   :widths: 8 52 10 30

   * - Run
     - Change against the row it names
     - Power
     - Note
   * - base
     - release 1.1's flow on release 1.1's netlist
     - 20.26
     - reference
   * - a
     - base, buffers out below the 128 fine gates that had one
     - 19.84
     - 916 clock pins over 0.15 ns of slew at the slow corner
   * - a2
     - base, all 1,384 buffers out below fine gates with eight registers or fewer
     - 19.18
     - 3,495 clock pins over 0.15 ns, up to 0.72 ns (design review row S19)
   * - lp0
     - a2's step on release 2.0's RTL, density 0.6
     - 19.01
     - slew as a2
   * - lp1
     - lp0 with placement and repair priced by the workload's port activity (``set_power_test``,
       ``-area_per_power 1``, ``-spend_slack 1``)
     - 19.53
     - 0.52 mW worse: placement left the setup slack at -0.03 ns, and the repair after the tree sized up
   * - lp3
     - one small buffer put back where a gate alone breaks the slew aim, density 0.8
     - 18.78
     - routed: 37.65 mW in sign-off's check
   * - lp2
     - lp3 with lp1's pricing
     - 18.88
     - pricing dropped
   * - lp4
     - lp3, density 0.9
     - 18.52
     - routed: 37.49 mW
   * - lp5, lp6
     - lp3 with a repair margin of 0.3 ns, or sink clusters of 200 um
     - 18.77, 19.08
     - neither kept
   * - lp8
     - lp4 with fine gates of up to eight register bits (828 gates in place of 1,216)
     - 16.89
     - routed: 35.83 mW, but two unit gates' trees were collapsed (below)
   * - lp7, lp9, v2
     - tree slew aim 0.2 ns in place of 0.15 ns, on lp4 and on lp8
     - 17.84, 17.13, 17.17
     - better on lp4, worse on lp8; not kept
   * - v1
     - lp8 with the gates' own slew aim at 0.2 ns (about 0.14 ns at the typical corner)
     - 16.74
     - kept
   * - v3, w6
     - density 0.95
     - 16.81, 16.39
     - under 0.1 mW; density stays 0.9
   * - v5
     - v1 with ``repair_timing -recover_power 100`` after the tree's repair
     - 16.74
     - no change; not kept
   * - w0
     - v1 with the step's fault fixed
     - 16.86
     - reference for the tree's cells
   * - w1
     - w0 with each fine gate moved to the middle of its registers ahead of the tree
     - 17.03
     - worse with the stock buffers, better with small ones (w8)
   * - w4, w7
     - w0 with the tree built of buf_2 to buf_8, or of buf_2 and buf_4
     - 16.55, 15.93
     - buf_8 and buf_16 cost several times the internal energy of a buf_4
   * - w5, w9
     - w0 and w1 with the tree built of buf_1 to buf_4
     - 15.78, 15.75
     - insertion delay at the tree up to 2.42 ns; not kept for its margin to 2.7 ns
   * - w8
     - w1 with the tree built of buf_2 and buf_4
     - 15.83
     - release 2.0

The fault of lp8's step: a buffer below a unit gate whose own branch held only registers was counted as a fine
gate's, because the search returned an empty list for the branches that held gates. The step took out the
trees of ``u_gate_fit_lane1`` and ``u_gate_fit_lane2`` and put back one buffer each, with 40 and 30 loads.
Sign-off's electrical check failed them (fanout at most 8) and its clock check found 183.9 ps of slew at the
typical corner on four pins. The step now leaves alone every gate with another gate below it.

Release 2.0
-----------

Release 2.0 keeps five of the levers: the fine gates of up to eight bits from synthesis, each moved to the
middle of its registers, a tree of buf_2 and buf_4 below a buf_16 root, the gates driving their registers alone
or through one small buffer, and a placement density of 0.9. Power pricing, a smaller repair margin, power
recovery by sizing and wider sink clusters gave nothing and were left out. The RTL changes only for the reset
rows.

``make build/shr_lp/final.gds THREADS=4`` builds the layout from synthesis in under two minutes (lp117-1).
The ``--record`` run of sign-off's bench, size, placement, timing, routing, power and goal checks on it
(``build/rec_lp``) passed all 14 and wrote release 2.0's rows of ``runs/signoff.csv``: 28,872 cells after
synthesis, 2.15 m of signal wire (release 1.3: 2.44 m) and 695,120 um2 of cells. Sign-off's
power, clocks, slack and electrical checks on it (``--only``, ``build/shr_lp/signoff-quick``) all passed:
34.80 mW at full load, setup +0.938 ns and hold +0.035 ns, 131.7 ps of clock-pin slew at the typical corner
and a clock skew of 0.41 ns. The own checks gave 2.216 ns of insertion delay, 98.4% of the flops gated
(5,948 of 6,046, with the 36 spare flops set aside) and 51.3% utilization.

.. list-table:: Full load by group, sign-off's power check and ``make power-budget``, mW
   :header-rows: 1

   * - Group
     - Release 1.3
     - Release 2.0
   * - Clock: buffers of the trunk
     - 0.808 (121)
     - 0.386 (112)
   * - Clock: buffers below the unit gates
     - 1.960 (332)
     - 0.773 (265)
   * - Clock: buffers below the fine gates
     - 0.879 (1,384)
     - 0.282 (627)
   * - Clock: unit and macro gates
     - 0.064
     - 0.063
   * - Clock: fine gates
     - 2.376 (1,192)
     - 1.583 (808)
   * - Clock: wires
     - 1.944
     - 1.474
   * - Clock: sink pins
     - 2.071
     - 1.425
   * - Flops (internal power)
     - 8.490
     - 8.338
   * - Flops' output nets
     - 0.651
     - 0.620
   * - Logic gates
     - 3.364
     - 3.192
   * - Repair and port buffers
     - 0.597
     - 0.656
   * - Macros
     - 16.010
     - 16.007
   * - Total
     - 39.213
     - 34.798 (-11.3%)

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
     - 1.3
     - 10.131
     - 5.959
     - 3.957
     - 20.046
     - 16.011
     -
   * - full
     - 2.0
     - 6.016
     - 5.843
     - 3.849
     - 15.707
     - 16.007
     -
   * - idle
     - 1.3
     - 2.045
     - 0.171
     - 0.004
     - 2.220
     - 0.002
     - 11.1%
   * - idle
     - 2.0
     - 1.219
     - 0.155
     - 0.004
     - 1.378
     - 0.002
     - 8.8% (at most 15%)
   * - partial
     - 1.3
     - 3.640
     - 1.517
     - 0.724
     - 5.881
     - 1.281
     - 29.3%
   * - partial
     - 2.0
     - 2.234
     - 1.493
     - 0.713
     - 4.441
     - 1.281
     - 28.3% (at most 40%)

Release 1.3's three loads are those of its views (``make power ECO=metal``); release 2.0's come from ``make
views``, which also writes the reports at the slow corner (idle 8.8%, partial 28.4%). The clock network gave
4.1 mW of the 4.4 mW saved, and the flops, whose clock pins toggle as before, stay the largest group.
