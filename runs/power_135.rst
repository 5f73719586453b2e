Power of release 2.1
====================

Release 2.1 lays the 135 MHz grade out again from ``rtl/``, the RTL of release 2.0, with the aim of full-load
power in sign-off's power check of at most 40.54 mW, 10% under release 1.3's 45.05 mW, and every other target
of the grade held in release 1.0's outline, pins and grid. The power check is set as in release 2.0's
configuration: ``func``, the typical corner, the workload window by name and the macros from their own Liberty.

Budget of release 1.3
---------------------

Sign-off's power check alone on release 1.3's layout of the 135 MHz grade (``signoff run
signoff/shr_135_metal_eco.toml --only power``, ``build/power13_135``) gave ``power_mw=45.048``, release 1.3's
figure. ``make power-budget GRADE=135 ECO=metal`` sorted its ``power/instances.tsv`` by the groups of release
2.0's record.

.. list-table:: Release 1.3 of the 135 MHz grade at full load (metal135-1's layout, sign-off's power check), mW
   :header-rows: 1

   * - Group
     - Cells
     - Power
   * - Clock: buffers of the trunk
     - 114
     - 0.870
   * - Clock: buffers below the unit gates
     - 335
     - 2.594
   * - Clock: buffers below the fine and macro gates
     - 1,381
     - 0.846
   * - Clock: unit and macro gates
     - 20
     - 0.073
   * - Clock: fine gates
     - 1,192
     - 2.734
   * - Clock: wires
     -
     - 2.178
   * - Clock: sink pins
     -
     - 2.405
   * - Flops (internal power)
     - 6,084
     - 9.761
   * - Flops' output nets
     -
     - 0.803
   * - Logic gates
     - 24,301
     - 3.422
   * - Repair and port buffers
     - 3,039
     - 0.947
   * - Template macros (four)
     - 4
     - 14.291
   * - Pedestal table
     - 1
     - 3.394
   * - Corner-turn banks (two)
     - 2
     - 0.731
   * - Total
     -
     - 45.048

The split is that of release 1.3 at 117.5 MHz scaled by the clock: every group but leakage grows by about
8.51/7.40. The clock network takes 11.70 mW of the 26.63 mW of the standard cells, and the macros 18.42 mW.
Release 2.0's levers took 4.1 mW out of the clock network at 8.51 ns, which scales to 4.7 mW here, more than
the 4.51 mW needed, so the plan was to take them over and see what they cost in timing at 7.40 ns.

Levers judged at the tree stage
-------------------------------

Each run below took a layout of ``rtl/`` at 7.40 ns through the tree stage at four threads and ran the power
script's full-load run on the stage's netlist (``make power-estimate``). Its figures sit about 3.5 mW under
sign-off's for the same layout, so only the differences between runs count. With each figure we give the mean
``clk_core`` arrival at the registers at the slow corner and the worst slack of the flow's ``path delay`` group,
which at the tree stage is ``scan_en`` into the ``pclk`` registers under the crossing bound. That path starts
at the mean arrival (its input delay counts from it), so every tenth of a nanosecond of mean arrival is a tenth
off its slack. The tree stage reads this slack 0.3 ns worse than sign-off does on the routed layout (p0 below:
-0.445 ns at the tree, -0.152 ns in sign-off). The folders are under ``build/exp135``; they are not part of
the flow.

.. list-table:: Standard-cell power at full load after the tree, power script, typical corner
   :header-rows: 1
   :widths: 8 50 10 10 10 12

   * - Run
     - Change against the row it names
     - Power, mW
     - Mean arrival, ns
     - ``scan_en`` slack, ns
     - Note
   * - q0
     - release 1.3's flow settings and synthesis without the limit of eight bits a gate, on ``rtl/``
     - 23.73
     - 2.007
     - -0.353
     - reference
   * - L1
     - q0 with fine gates of up to eight register bits from synthesis (release 2.1's netlist)
     - 23.06
     - 1.801
     - -0.126
     - -0.67 mW
   * - L2
     - L1 with a placement density of 0.9
     - 22.25
     - 1.743
     - -0.148
     - -0.81 mW
   * - L3
     - L2 with gates driving their registers alone or through one small buffer, slew aim 0.2 ns
     - 19.10
     - 1.689
     - +0.020
     - -3.15 mW
   * - L3m
     - L3 with each fine gate moved to the middle of its registers
     - 19.77
     - 1.684
     - -0.107
     - +0.67 mW with the stock buffers, as at 117.5 MHz; not taken alone
   * - L4
     - L3 with the tree built of ``buf_2`` and ``buf_4``
     - 18.61
     - 2.120
     - -0.399
     - -0.49 mW for 0.43 ns of mean arrival
   * - p0
     - L4 with each fine gate moved among its registers: release 2.0's levers
     - 18.44
     - 2.172
     - -0.445
     - routed: 40.29 mW, ``shift`` setup -0.152 ns
   * - v2
     - p0 with a skew bound of 0.3 ns in place of 0.2 ns
     - 18.36
     - 2.104
     - -0.376
     - the bound holds back little
   * - v3
     - p0 with ``buf_4`` as the tree builder's trunk cell
     - 18.94
     - 2.217
     - -0.484
     - worse in both
   * - v5
     - p0 with ``buf_8`` allowed in the whole tree
     - 19.17
     - 1.845
     - -0.115
     - +0.73 mW
   * - v1
     - p0 with ``buf_8`` as the tree builder's trunk cell
     - 20.35
     - 1.833
     - -0.108
     - +1.91 mW
   * - t1, t2
     - p0's trees below the gates built first, then the trunks of ``buf_4`` to ``buf_16`` against them (t2 with
       a ``buf_4`` root below each gate)
     - 23.54, 22.19
     - 1.872, 1.691
     - -0.134, -0.016
     - the second pass resized the first pass's cells up to ``buf_16``; dropped
   * - u16
     - p0 with each buffer between the clock port and a unit gate resized to ``buf_16``
     - 18.75
     - 1.948
     - -0.220
     - 14 buffers
   * - u8
     - the same with ``buf_8``
     - 18.59
     - 1.984
     - -0.255
     - +0.15 mW for 0.19 ns of mean arrival
   * - s4
     - p0 with the ``scan_en`` branch of the ``pclk`` registers sized at an effort of 4 in place of the largest
       cells
     - 18.37
     - 2.172
     - -0.399
     - +0.05 ns on that branch

Every lever of release 2.0 holds at 7.40 ns for power. All but the tree of small buffers also hold for timing:
that one costs 0.43 ns of mean arrival (L4 against L3), because every level of ``buf_2`` and ``buf_4`` is slower
than a level of the stock tree and the tree builder balances every branch to the slowest. Carried over as they
stand (p0), the levers met the power goal on the routed layout at 40.29 mW but failed ``shift`` setup by
0.152 ns. The failing path is ``scan_en`` from its pin on the south edge into the ``pclk`` registers of the APB
slave on the north edge, timed under the crossing bound of one core period from the mean ``clk_core`` arrival
(design review row S23). At 8.51 ns release 2.0 had 1.1 ns more for the same path.

The fix goes to the two terms of that path rather than to the lever. The mean arrival falls where the trunk
reaches the unit gates faster: the 14 buffers that feed the 13 unit gates are the tree builder's smallest, whose
slow edges also slow the gates, and ``buf_8`` there takes 0.19 ns off the mean for 0.15 mW (u8). Taking the
whole tree back to larger cells (v1, v5) would buy the same at five to twelve times the power. The ``scan_en``
branch of the ``pclk`` registers had the largest inverter at every level, and the largest at the level above
the pins loads the level above it with its input for little drive gained. Sized like the other branches, it
gains 0.05 ns at the tree stage and more once routed (s4). Release 2.1 takes both.

Routed layouts
--------------

.. list-table:: Routed layouts, sign-off's slack, power, clock and electrical checks (``--only``)
   :header-rows: 1

   * - Run
     - Settings
     - Power, mW
     - ``func`` setup, ns
     - ``shift`` setup, ns
     - Hold, ns
     - Mean arrival, ns
   * - p0
     - release 2.0's levers
     - 40.291
     - +0.508
     - -0.152
     - +0.064
     - 2.032
   * - R1
     - p0 with the unit gates fed by ``buf_8`` and the ``scan_en`` branch sized (release 2.1)
     - 40.277
     - +0.595
     - +0.125
     - +0.047
     - 1.826
   * - R2
     - R1 with ``buf_16`` feeding the unit gates
     - 40.464
     - +0.592
     - +0.155
     - +0.038
     - 1.796

R1 met every target that these checks judge and came out 0.014 mW under p0: the routed ``scan_en`` branch
is lighter than the one of the largest cells. R2 gave 0.03 ns more slack for 0.19 mW, which the goal's margin
cannot spare. ``make build/shr_135_lp/final.gds GRADE=135`` from the committed settings gives R1's
``final.def`` byte for byte.

The RTL
-------

The record of the clock-gate activity (``runs/gate_activity.rst``) counted, on the workload, how often each gate
opens and how often the registers behind it change. About 78% of the clocked register cycles change nothing,
but most of those are repeating data behind enables that are already right. Enables that open a gate only when
something behind it changes would save about 1.3 mW at 7.40 ns, most of it behind four unit gates that stay
open while backpressure from the fit lanes stalls their units. The changes to the hit queue's and the
clustering unit's enables are of low risk (0.58 mW), and the corner-turn reader's has fifteen stall conditions
and would have to yield to the reset term of design review rows S12 and S16. With the goal met at 40.28 mW by
the layout alone, release 2.1 changes no RTL, so both grades keep one RTL and release 2.0 stands as signed off.

Release 2.1
-----------

.. list-table:: Full load by group, sign-off's power check and ``make power-budget``, mW
   :header-rows: 1

   * - Group
     - Release 1.3
     - Release 2.1
   * - Clock: buffers of the trunk
     - 0.870 (114)
     - 0.461 (104)
   * - Clock: buffers below the unit gates
     - 2.594 (335)
     - 0.978 (291)
   * - Clock: buffers below the fine and macro gates
     - 0.846 (1,381)
     - 0.347 (652)
   * - Clock: unit and macro gates
     - 0.073
     - 0.073
   * - Clock: fine gates
     - 2.734 (1,192)
     - 1.828 (808)
   * - Clock: wires
     - 2.178
     - 1.659
   * - Clock: sink pins
     - 2.405
     - 1.662
   * - Flops (internal power)
     - 9.761
     - 9.585
   * - Flops' output nets
     - 0.803
     - 0.717
   * - Logic gates
     - 3.422
     - 3.700
   * - Repair and port buffers
     - 0.947
     - 0.863
   * - Macros
     - 18.416
     - 18.403
   * - Total
     - 45.048
     - 40.277 (-10.6%)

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
     - 11.728
     - 6.908
     - 4.352
     - 22.989
     - 18.417
     -
   * - full
     - 2.1
     - 7.042
     - 6.721
     - 4.547
     - 18.310
     - 18.403
     -
   * - idle
     - 1.3
     - 2.224
     - 0.192
     - 0.004
     - 2.420
     - 0.002
     - 10.5%
   * - idle
     - 2.1
     - 1.359
     - 0.174
     - 0.004
     - 1.537
     - 0.002
     - 8.4% (at most 15%)
   * - partial
     - 1.3
     - 4.118
     - 1.757
     - 0.795
     - 6.670
     - 1.474
     - 29.0%
   * - partial
     - 2.1
     - 2.541
     - 1.711
     - 0.843
     - 5.095
     - 1.472
     - 27.8% (at most 40%)

Release 1.3's three loads are those of its views (``make power GRADE=135 ECO=metal``); release 2.1's come from
``make views GRADE=135``, which also writes the reports at the slow corner (idle 8.3%, partial 27.9%). The clock
network gave 4.69 mW of the 4.77 mW saved. The logic gates drew 0.28 mW more, which we did not trace to its
cells.
