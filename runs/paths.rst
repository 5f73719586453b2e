Worst paths of the signed-off layout
====================================

The signed-off layout is ``run5`` (commit f9cb102), and its sign-off run gives the worst slack of each mode and
corner without naming the paths. This record names them. The worst path of each mode and corner comes from
sign-off's own setup and hold reports of run5. The macro read and write paths, and the worst path of each class,
come from our path report (``scripts/path_report.tcl``) on the same layout, with sign-off's parasitics of each
corner and the constraints as sign-off reads them.

Agreement with sign-off
-----------------------

Our sessions read the routed database of run5, the Liberty files of one corner (cells and macros), sign-off's
parasitics of that corner and the mode's constraints. They agree with sign-off's figures to within 0.6 ps, and we
did not trace the remaining difference.

.. list-table:: Worst slack in ns, sign-off of run5 against the path report on run5
   :header-rows: 1

   * - Mode, corner
     - Setup, sign-off
     - Setup, path report
     - Hold, sign-off
     - Hold, path report
   * - ``func``, slow
     - 1.44223
     - 1.4423
     - 0.261608
     - 0.2622
   * - ``func``, fast
     - 3.1603
     - 3.1604
     - 0.075381
     - 0.0754
   * - ``shift``, slow
     - 1.413243
     - 1.4127
     - 0.261608
     - 0.2622
   * - ``shift``, fast
     - 3.009306
     - 3.0096
     - 0.075381
     - 0.0754

Worst path of each mode and corner
----------------------------------

Slow is 1.08 V and 125 C, typical 1.2 V and 25 C, and fast 1.32 V and -40 C (the macros' fast Liberty is
characterized at -55 C). Register names drop the cell suffix (``$_DFFE_PP_`` and the like).

.. list-table:: Sign-off timing of run5, setup and hold reports
   :header-rows: 1
   :widths: 8 8 7 8 20 22 27

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Startpoint
     - Endpoint
     - Dominated by
   * - ``func``
     - slow
     - setup
     - +1.442
     - ``u_ct_bank0.u_macro``
     - ``u_ct_bank0.read_data[57]``
     - the macro's clock-to-output of 6.79 ns, derate included
   * - ``func``
     - slow
     - hold
     - +0.262
     - ``u_ct_write.threshold_word[46]``
     - ``u_ct_bank0.u_macro``, ``A_DIN[46]``
     - the macro's hold time of 1.01 ns against a data path of 0.90 ns
   * - ``func``
     - typical
     - setup
     - +2.719
     - ``m_axis_tready``
     - ``u_output.clockgate$_23``, enable
     - the 4.3 ns input budget, then 0.84 ns of ready logic into a clock gate whose clock arrives 0.31 ns
       before the registers' mean
   * - ``func``
     - typical
     - hold
     - +0.155
     - ``u_regs.table_data[0]``
     - ``u_template0.u_macro``, ``A_DIN[0]``
     - the macro's hold time of 0.57 ns
   * - ``func``
     - fast
     - setup
     - +3.160
     - ``m_axis_tready``
     - ``u_output.clockgate$_23``, enable
     - as at the typical corner
   * - ``func``
     - fast
     - hold
     - +0.075
     - ``u_ct_write.threshold_word[6]``
     - ``u_ct_bank0.u_macro``, ``A_DIN[6]``
     - the macro's hold time of 0.39 ns against a data path of 0.38 ns
   * - ``shift``
     - slow
     - setup
     - +1.413
     - ``scan_en``, timed against ``pclk``
     - ``u_fit_lane2.product[4][8]``, scan enable
     - the 4.3 ns input budget and 1.75 ns through 13 cells of the ``scan_en`` tree, against the crossing
       bound of 8.51 ns
   * - ``shift``
     - slow
     - hold
     - +0.262
     - as in ``func``
     - as in ``func``
     - as in ``func``
   * - ``shift``
     - typical
     - setup
     - +2.446
     - ``scan_en``, timed against ``pclk``
     - ``u_fit_lane2.product[4][8]``, scan enable
     - as at the slow corner
   * - ``shift``
     - typical
     - hold
     - +0.155
     - as in ``func``
     - as in ``func``
     - as in ``func``
   * - ``shift``
     - fast
     - setup
     - +3.009
     - ``scan_en``, timed against ``clk_core``
     - ``u_apb.apb_prdata[14]``, scan enable
     - the 4.3 ns input budget against the crossing bound of 8.51 ns
   * - ``shift``
     - fast
     - hold
     - +0.075
     - as in ``func``
     - as in ``func``
     - as in ``func``

Every worst hold path ends at a macro input. The macro's hold time is long (1.01 ns at slow), and the hold
buffers that the flow inserts with its 0.1 ns margin set what is left over. In ``shift`` both clocks run at
40 ns, so only the ``scan_en`` paths under the crossing bound of one core period come near their limit.

Macro paths
-----------

The clock tree hangs each macro clock about 0.5 ns ahead of the registers' mean (``MACRO_CLOCK_ADVANCE`` in
``flow/cts.tcl``). The table gives late clock arrivals with the 5% derate of the constraints, against the mean
of the 5,928 flops on ``clk_core`` (1.592 ns at slow, 0.679 ns at fast). Without the derate the lead at slow is
0.47 to 0.70 ns. ``u_template1`` leads by more, since the tree script takes the nearest tap up to 0.3 ns
earlier than its aim.

.. list-table:: Macro clocks and worst read paths, path report on run5 (``func``)
   :header-rows: 1

   * - Macro
     - Clock, slow (ns)
     - Lead, slow (ns)
     - Read setup slack, slow (ns)
     - Clock, fast (ns)
     - Lead, fast (ns)
     - Read hold slack, fast (ns)
   * - ``u_ct_bank0``
     - 1.069
     - 0.523
     - +1.442
     - 0.454
     - 0.226
     - +1.999
   * - ``u_ct_bank1``
     - 1.058
     - 0.534
     - +1.471
     - 0.452
     - 0.228
     - +2.014
   * - ``u_ped_table``
     - 1.033
     - 0.560
     - +1.568
     - 0.441
     - 0.238
     - +1.983
   * - ``u_template0``
     - 1.040
     - 0.553
     - +2.331
     - 0.426
     - 0.254
     - +1.597
   * - ``u_template1``
     - 0.861
     - 0.732
     - +2.479
     - 0.350
     - 0.329
     - +1.504
   * - ``u_template2``
     - 1.101
     - 0.491
     - +2.311
     - 0.446
     - 0.234
     - +1.604
   * - ``u_template3``
     - 1.076
     - 0.517
     - +2.209
     - 0.455
     - 0.224
     - +1.622

Each read path runs from the macro's data output straight into the wrapper's capture register
(``u_ct_bank0.u_macro/A_DOUT[57]`` to ``u_ct_bank0.read_data[57]`` is the worst). The macro's clock-to-output
dominates it: 6.79 ns of the 8.51 ns period at slow for the 512x64 banks, and less for the 256x48 template
memories. At slow the capture register's clock arrives 0.28 ns after the macro's (1.351 ns early against 1.069 ns
late), which is what is left of the advance after the derates. The reads keep +5.771 ns of setup slack at fast
and +4.318 ns of hold slack at slow.

.. list-table:: Worst write paths, setup at the slow corner, path report on run5 (``func``)
   :header-rows: 1
   :widths: 14 10 30 30 8 8

   * - Pins
     - Slack (ns)
     - Startpoint
     - Endpoint
     - Launch clock (ns)
     - Macro clock (ns)
   * - address
     - +3.853
     - ``u_ct_write.sample_to[1]``
     - ``u_ct_bank1.u_macro/A_ADDR[1]``
     - 1.561
     - 0.957
   * - data
     - +3.829
     - ``u_ct_write.threshold_to[1]``
     - ``u_ct_bank1.u_macro/A_DIN[10]``
     - 1.561
     - 0.957
   * - bit mask
     - +3.004
     - ``u_regs.table_write``
     - ``u_ped_table.u_macro/A_BM[0]``
     - 1.597
     - 0.934
   * - write enable
     - +3.842
     - ``u_ct_write.sample_to[1]``
     - ``u_ct_bank1.u_macro/A_WEN``
     - 1.561
     - 0.957
   * - read enable
     - +3.794
     - ``u_ct_write.sample_to[1]``
     - ``u_ct_bank1.u_macro/A_REN``
     - 1.561
     - 0.957
   * - chip select
     - +3.598
     - ``u_ct_write.sample_to[1]``
     - ``u_ct_bank1.u_macro/A_MEN``
     - 1.561
     - 0.957

.. list-table:: Worst write paths, hold at the fast corner, path report on run5 (``func``)
   :header-rows: 1
   :widths: 14 10 30 30 8 8

   * - Pins
     - Slack (ns)
     - Startpoint
     - Endpoint
     - Launch clock (ns)
     - Macro clock (ns)
   * - address
     - +0.097
     - ``u_fit_lane3.step[2]``
     - ``u_template3.u_macro/A_ADDR[2]``
     - 0.599
     - 0.455
   * - data
     - +0.075
     - ``u_ct_write.threshold_word[6]``
     - ``u_ct_bank0.u_macro/A_DIN[6]``
     - 0.581
     - 0.454
   * - bit mask
     - +0.127
     - ``u_regs.table_high``
     - ``u_template0.u_macro/A_BM[10]``
     - 0.578
     - 0.426
   * - write enable
     - +0.392
     - ``u_ct_write.cm_to[0]``
     - ``u_ct_bank0.u_macro/A_WEN``
     - 0.606
     - 0.454
   * - read enable
     - +0.410
     - ``u_ct_read.read_select1``
     - ``u_ct_bank1.u_macro/A_REN``
     - 0.599
     - 0.452
   * - chip select
     - +0.320
     - ``u_fit_lane1.reading``
     - ``u_template1.u_macro/A_MEN``
     - 0.602
     - 0.350

The write setup paths have 3 ns or more to spare. The advance takes about 0.6 ns of it, and the macros'
negative setup times give some back. The worst of them is a bit mask of the pedestal table, where
``u_regs.table_write`` arrives through one gate and 17 buffers and inverters (4.7 ns from its output to the
pin). At fast the write setup slack is at least +6.242 ns, and at slow the write hold slack is at least
+0.262 ns. The write hold paths are the block's worst hold paths. The macro's hold time (0.39 ns on
``u_ct_bank0`` at fast) meets short data paths, and the 0.13 to 0.25 ns by which the macro clock leads the
launching register covers part of it.

What limits the clock
---------------------

.. list-table:: Worst setup path of each class, ``func``, slow corner, path report on run5
   :header-rows: 1
   :widths: 22 10 68

   * - Class
     - Slack (ns)
     - Path
   * - macro read
     - +1.442
     - ``u_ct_bank0.u_macro/A_DOUT[57]`` to ``u_ct_bank0.read_data[57]``
   * - register to register
     - +1.480
     - ``u_cluster.in_amplitude[2]`` to ``u_cluster.in_time_weight[14]``
   * - input port, clock-gate enable
     - +1.953
     - ``m_axis_tready`` to ``u_output.clockgate$_23``
   * - output port
     - +2.733
     - ``u_input.s_axis_tready`` to ``s_axis_tready``
   * - macro write
     - +3.004
     - ``u_regs.table_write`` to ``u_ped_table.u_macro/A_BM[0]``
   * - ``clk_core`` to ``pclk``
     - +7.270
     - ``u_regs.core_read_data[2]`` to ``u_apb.apb_prdata[2]``, under the crossing bound
   * - ``pclk`` to ``clk_core``
     - +7.616
     - ``u_apb.apb_write_data[2]`` to ``u_regs.write_data[2]``, under the crossing bound

At the slow corner the reads of the corner-turn banks bind (+1.442 and +1.471 ns), followed by the pedestal
table (+1.568 ns). The macro's access takes most of the period, so these paths can gain only from the clock
advance. Two register paths come within 45 ps of them. The first is the cluster's time weight (+1.480 ns), a
12 x 3 product made in one cycle, whose 30 cells include a ripple chain of 16 ``nand2b`` and ``nor2b`` cells
(2.6 ns) and, ahead of it, four ``inv_1`` and ``buf_1`` cells (1.3 ns) that spread the amplitude bit to up to
eight loads each. The second is the fit result's ``partial_cross`` (+1.486 ns), the 11 x 11 bit partial
product of the squared best score for the chi-square, 27 cells and 5.9 ns after its register. In ``shift``
the copy of ``scan_en`` timed against ``pclk`` has +1.413 ns under the crossing bound. That bound is one core
period by the specification (Clocks, resets and modes), so this path shortens with the clock as well.

The block therefore closes at 117.5 MHz with about 1.4 ns, or 17% of the period, to spare in both modes. Every
setup slack falls one for one as the period shrinks, as long as the crossing and reset bounds follow the period
and the port budgets keep their figures in ns. Hold does not depend on the period. This layout would then fail
first at about 7.10 ns (141 MHz), on the ``shift`` enable and the bank reads.

Next speed step
---------------

We timed run5 again with copies of both constraint files in which every 8.51 ns figure (the period, the reset
bound and both crossing bounds) was replaced. These are checks of the present layout, not new layouts.

.. list-table:: Setup at the slow corner on run5 with a shorter period, path report and endpoint count
   :header-rows: 1

   * - Period
     - ``func`` worst setup
     - ``shift`` worst setup
     - Failing endpoints
   * - 8.51 ns (117.5 MHz)
     - +1.442 ns
     - +1.413 ns
     - none
   * - 7.692 ns (130 MHz)
     - +0.624 ns
     - +0.595 ns
     - none
   * - 6.667 ns (150 MHz)
     - -0.401 ns
     - -0.430 ns
     - 194 in ``func`` (total -51.2 ns), 392 in ``shift`` (total -50.6 ns)

130 MHz needs no change to the design. The same paths bind with about 0.6 ns left, and the layout would still
have to be rebuilt and signed off at that period.

At 150 MHz the failing ``func`` endpoints are the read registers of ``u_ct_bank0`` (64, worst -0.401 ns),
``u_ct_bank1`` (64, -0.372 ns) and ``u_ped_table`` (32, -0.275 ns), 28 in ``u_fit_result``, 2 in ``u_cluster``
(the time weight, -0.363 ns) and 4 in the fit lanes (the score sum, -0.136 ns). Those of the fit result are
``partial_cross`` (3, -0.357 ns), the scaled square (1, -0.183 ns) and the chi-square written into the result
buffer (24, -0.155 ns). The input path from ``m_axis_tready`` keeps +0.110 ns. In ``shift`` all 392 are
scan-enable pins, the worst at -0.430 ns in ``u_fit_lane2``. We would try these fixes, in this order.

- A macro clock advance of 1.0 ns instead of 0.5 ns. The advance moves slack one for one from the write setup
  (+3.0 ns or more at slow) and the read hold (+1.50 ns or more at fast) to the read setup and the write hold,
  so the banks would keep about +0.1 ns at 150 MHz. That puts the macro clock pins near 0.6 ns at slow, about
  the earliest the tree gives (0.23 ns at the root buffer's output, plus about 0.15 ns for a branch buffer and
  0.2 ns for the wrapper's gate).
- One more weigh step in the cluster for the 12 x 3 product of the time weight. The cluster gets at most one
  result every 16 cycles at four lanes, so the step costs no throughput.
- Stronger cells at the start of ``partial_cross`` (``inv_1``, ``a22oi_1`` and ``nand2_1`` driving four to
  eight loads, 1.7 ns for the first six cells), and sizing on the chi-square and the scaled square. The flow's
  repair sizes only failing paths, so it would work on these at a shorter period. A pipeline stage in the fit
  result would take the one spare cycle of the fit latency (25 of 26 cycles in the testbench's workload run).
- Sizing in the fit lanes, which the flow's repair should manage for -0.136 ns.
- A flatter ``scan_en`` tree with larger buffers, since its 13 levels take 1.75 ns of the crossing bound in
  ``shift``.

How the figures were made
-------------------------

``make paths`` runs the path report in the router's session from the project root, once for each mode at the slow
and fast corners, and writes the listings to ``build/shr/paths/``. The figures above come from its run on run5:

::

    make paths RESULTS_DIR=build/run5

The endpoint counts at 150 MHz came from a separate query in the same kind of session, which is not part of the
project. Each session takes about 3 seconds.

We did not run the typical corner in our own session, because the Makefile has no typical Liberty list, so its
rows come from sign-off's reports alone. Recovery and removal are not a class of their own in the report
(sign-off gives +3.659 ns of recovery slack at slow). The larger clock advance, the extra weigh step and the
sizing were not tried, and the figures for them are arithmetic on run5.
