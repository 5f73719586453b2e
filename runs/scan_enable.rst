Scan-enable tree
================

On run6 ``scan_en`` reached its 7,259 pins (5,949 scan flops and 1,202 clock-gate test pins on ``clk_core``, 98
flops and 10 gates on ``pclk``) through whatever buffers placement and repair had left on a net of that size.
The path to the APB registers, at the north edge and 1,450 um from the south pin, ran through 13 cells down to
``inv_1`` and ``buf_1``. In ``shift`` the copy of ``scan_en`` timed against ``clk_core`` reaches the ``pclk``
registers under the crossing bound of one core period, from an input delay of 4.3 ns after the mean
``clk_core`` arrival, so at 7.40 ns it missed by about 0.45 ns.

The tree
--------

``flow/scan_enable.tcl`` runs in the scan stitching stage, after the chains are stitched and before the repair
of that stage. It removes every buffer and inverter that placement put on ``scan_en`` and builds one tree,
which the later stages hold with ``set_dont_touch`` (``scan_enable_fixed`` in ``flow/settings.tcl``), so it
reaches sign-off as built.

- A ``buf_16`` beside the south pin drives six chains of ``inv_16`` repeaters, an even number on each, one
  every 450 um at most: two to the tops of the ``clk_core`` register branch, three to the tops of the
  ``clk_core`` gate branch and one to the ``pclk`` branch.
- The pins of each branch are cut into halves across the longer side until every group has eight pins or
  fewer, and each level has one cell at the centroid of its loads, so no stage drives more than eight.
- Every level is an inverter, because at the slow corner an inverter stage costs about half the delay of a
  buffer. A branch with an odd number of levels gets a ``buf_16`` at its top, so every pin sees ``scan_en``
  upright.
- The ``pclk`` branch (108 pins) takes the largest cells throughout, since the crossing bound leaves it the
  least time. The others are sized from the pins and star wire that each cell drives, up to six times the
  cell's own input capacitance.
- ``clk_core`` registers sit behind four levels, ``clk_core`` gates behind three and ``pclk`` pins behind two.
  Clock-gate test pins get branches of their own because a gate's clock arrives up to 1.2 ns ahead of its
  registers'.

The port net and every tree cell and net are held, so hold at the fast corner is met by the tree's depth.
The input's minimum delay is 0 ns from the mean clock arrival, and the tree's least arrival is well above the
flops' hold time.

Runs
----

The first tree (commit 6dd4bad) left repair free to resize it. At 135 MHz the repair after the tree rebuilt
most of it: of about 1,100 cells some 270 were left, many sized down to ``inv_1`` and ``buf_2``, and the worst
path became the port buffer and four repair inverters. Sign-off passed, but the plan was lost. The tree was
then reworked as above and held. Trial layouts of the working tree after commit 6dd4bad with the held tree,
each in a results folder of its own, with sign-off's slack, electrical and clocks checks (``--only``):

.. list-table:: ``scan_en`` in ``shift`` at the slow corner, worst setup slack by kind of pin, ns
   :header-rows: 1

   * - Layout
     - ``pclk`` registers
     - ``clk_core`` registers
     - ``clk_core`` gates
     - ``pclk`` gates
     - Hold, fast
   * - 135 MHz, first tree held unchanged
     - +0.376
     - +0.672
     - +0.897
     - +0.587
     - +0.226
   * - 135 MHz, reworked tree
     - +0.472
     - +0.681
     - +0.715
     - +0.765
     - +0.269
   * - 117.5 MHz, reworked tree
     - +1.425
     - +0.599
     - +0.653
     - +0.793
     - +0.243

On the released layouts (path record of both grades, sign-off's parasitics) ``scan_en`` keeps, in ``shift`` at
the slow corner, +0.191 ns to the ``pclk`` registers, +0.341 ns to the clock gates and +0.681 ns to the
``clk_core`` registers at 135 MHz (run135-1), and +1.148, +1.300 and +1.469 ns at 117.5 MHz (run8).

In the trial layouts all 1,123 and 1,127 tree cells reached the final layout with their names and masters, and every
tree net kept its pins. With the clock at 7.40 ns the tree stage's own estimate still showed ``scan_en`` at
-0.251 ns through long level-2 and level-1 wires, and +0.373 ns on global routes, so the extracted layout
comes out better than the estimate after the tree. The figures of the released layouts are in the path
records of each grade.

What was not checked
--------------------

The guard that stops the script when the port buffer would drive more than eight chains was seen to fail
once, on a copy of the flow with a fan-out limit of four. The guards against a pin that sees ``scan_en``
inverted and against a load that is neither a scan-enable nor a test pin were not tried on a bad input.
A separate fast branch for the clock gates nearest the clock root was not needed, since their pins kept
+0.715 ns at 135 MHz.
