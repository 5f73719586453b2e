Worst paths of the sign-off layout
==================================

The layout for sign-off is ``run6`` (commit 70deaff, built from a clean checkout), and its sign-off run of the
timing, power and layout checks gives the worst slack of each mode and corner without naming the paths. This record names them. The worst path of each mode and corner comes from
sign-off's own setup and hold reports of run6. The macro read and write paths, and the worst path of each class,
come from our path report (``scripts/path_report.tcl``) on the same layout, with sign-off's parasitics of each
corner and the constraints as sign-off reads them.

Agreement with sign-off
-----------------------

Our sessions read the routed database of run6, the Liberty files of one corner (cells and macros), sign-off's
parasitics of that corner and the mode's constraints. They agree with sign-off's figures to within 0.8 ps, and we
did not trace the remaining difference.

.. list-table:: Worst slack in ns, sign-off of run6 against the path report on run6
   :header-rows: 1

   * - Mode, corner
     - Setup, sign-off
     - Setup, path report
     - Hold, sign-off
     - Hold, path report
   * - ``func``, slow
     - 0.794719
     - 0.7939
     - 0.168499
     - 0.1686
   * - ``func``, fast
     - 3.007555
     - 3.0078
     - 0.05013
     - 0.0500
   * - ``shift``, slow
     - 0.659079
     - 0.6598
     - 0.168499
     - 0.1685
   * - ``shift``, fast
     - 2.734304
     - 2.7345
     - 0.05013
     - 0.0500

Worst path of each mode and corner
----------------------------------

Slow is 1.08 V and 125 C, typical 1.2 V and 25 C, and fast 1.32 V and -40 C (the macros' fast Liberty is
characterized at -55 C). Register names drop the cell suffix (``$_DFFE_PP_`` and the like). Sign-off's slack
check reports the two setup paths that bind at the slow corner as follows::

    setup/func/slow_1p08V_125C   0.79472 ns (at least 0), u_fit_result.fill_pointer[1]$_DFFE_PN0P_/Q to u_fit_result.entry_metric[2][4]$_DFFE_PP_/D
    setup/shift/slow_1p08V_125C  0.65908 ns (at least 0), scan_en to u_apb.apb_address[5]$_DFFE_PP_/SCE

.. list-table:: Sign-off timing of run6, setup and hold reports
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
     - +0.795
     - ``u_fit_result.fill_pointer[1]``
     - ``u_fit_result.entry_metric[2][4]``
     - the chi-square subtraction, 34 cells and 6.57 ns after the register, of which a ripple chain of 18
       ``a21o_1`` cells takes 4.10 ns
   * - ``func``
     - slow
     - hold
     - +0.168
     - ``u_ct_write.threshold_word[59]``
     - ``u_ct_bank0.u_macro``, ``A_DIN[59]``
     - the macro's hold time of 1.01 ns against a data path of 0.85 ns
   * - ``func``
     - typical
     - setup
     - +2.457
     - ``m_axis_tready``
     - ``u_output.write_pointer[0]``
     - the 4.3 ns input budget, then 1.18 ns of ready logic through 8 cells
   * - ``func``
     - typical
     - hold
     - +0.106
     - ``u_ct_write.threshold_word[29]``
     - ``u_ct_bank1.u_macro``, ``A_DIN[29]``
     - the macro's hold time of 0.59 ns
   * - ``func``
     - fast
     - setup
     - +3.008
     - ``m_axis_tready``
     - ``u_output.write_pointer[0]``
     - as at the typical corner
   * - ``func``
     - fast
     - hold
     - +0.050
     - ``u_ct_write.threshold_word[38]``
     - ``u_ct_bank1.u_macro``, ``A_DIN[38]``
     - the macro's hold time of 0.40 ns against a data path of 0.37 ns
   * - ``shift``
     - slow
     - setup
     - +0.659
     - ``scan_en``, timed against ``clk_core``
     - ``u_apb.apb_address[5]``, scan enable
     - the 4.3 ns input budget and 1.50 ns through 13 cells of the ``scan_en`` tree, against the crossing
       bound of 8.51 ns
   * - ``shift``
     - slow
     - hold
     - +0.168
     - as in ``func``
     - as in ``func``
     - as in ``func``
   * - ``shift``
     - typical
     - setup
     - +1.973
     - ``scan_en``, timed against ``clk_core``
     - ``u_apb.apb_address[5]``, scan enable
     - as at the slow corner
   * - ``shift``
     - typical
     - hold
     - +0.106
     - as in ``func``
     - as in ``func``
     - as in ``func``
   * - ``shift``
     - fast
     - setup
     - +2.734
     - ``scan_en``, timed against ``clk_core``
     - ``u_apb.apb_address[5]``, scan enable
     - as at the slow corner
   * - ``shift``
     - fast
     - hold
     - +0.050
     - as in ``func``
     - as in ``func``
     - as in ``func``

The worst ``func`` path at slow is the chi-square of the fit result. The entry's sum of squares is selected by
``fill_pointer``, ``square_scaled`` is subtracted from it, and the saturated difference is written back into the
same entry. The subtraction ripples through 18 ``a21o_1`` cells in a row, and the saturation flag then drives
eight loads through an ``or3_1``. The 64 endpoints of this path, which are the low 16 bits of the four entries,
lie within 0.25 ns of each other.

In ``shift`` the copy of ``scan_en`` that is timed against ``clk_core`` binds. Its input delay counts from the
mean arrival of ``clk_core`` (1.62 ns at slow), and it ends at the APB registers on ``pclk``, so it is held to the
crossing bound of one core period. Every worst hold path ends at a macro input. The macro's hold time is long
(1.01 ns at slow), and the hold buffers that the flow inserts with its 0.1 ns margin set what is left over.

Macro paths
-----------

The clock tree hangs each macro clock about 0.5 ns ahead of the registers' mean (``MACRO_CLOCK_ADVANCE`` in
``flow/cts.tcl``). The table gives late clock arrivals with the 5% derate of the constraints, against the mean
of the 5,928 flops on ``clk_core`` (1.622 ns at slow, 0.700 ns at fast). Without the derate the lead at slow is
0.37 to 0.50 ns, so on run6 every macro clock falls short of the aim or just meets it. ``u_template3`` leads by
the least and ``u_ct_bank1`` by the second least.

.. list-table:: Macro clocks and worst read paths, path report on run6 (``func``)
   :header-rows: 1

   * - Macro
     - Clock, slow (ns)
     - Lead, slow (ns)
     - Read setup slack, slow (ns)
     - Clock, fast (ns)
     - Lead, fast (ns)
     - Read hold slack, fast (ns)
   * - ``u_ct_bank0``
     - 1.146
     - 0.477
     - +1.291
     - 0.485
     - 0.214
     - +1.991
   * - ``u_ct_bank1``
     - 1.201
     - 0.421
     - +1.062
     - 0.520
     - 0.180
     - +2.011
   * - ``u_ped_table``
     - 1.169
     - 0.454
     - +1.357
     - 0.498
     - 0.202
     - +1.982
   * - ``u_template0``
     - 1.121
     - 0.501
     - +2.190
     - 0.476
     - 0.224
     - +1.582
   * - ``u_template1``
     - 1.094
     - 0.528
     - +2.057
     - 0.460
     - 0.240
     - +1.525
   * - ``u_template2``
     - 1.118
     - 0.504
     - +2.252
     - 0.469
     - 0.230
     - +1.573
   * - ``u_template3``
     - 1.234
     - 0.388
     - +2.039
     - 0.533
     - 0.166
     - +1.636

Each read path runs from the macro's data output into the wrapper's capture register
(``u_ct_bank1.u_macro/A_DOUT[2]`` to ``u_ct_bank1.read_data[2]`` is the worst, through one ``buf_1``). The
macro's clock-to-output dominates it: 6.82 ns of the 8.51 ns period at slow for the 512x64 banks, derate included,
and less for the 256x48 template memories. At slow the capture register's clock arrives 0.23 ns after the macro's
(1.429 ns early against 1.201 ns late), which is what is left of the advance after the derates. The reads keep
+5.635 ns of setup slack at fast and +4.498 ns of hold slack at slow.

.. list-table:: Worst write paths, setup at the slow corner, path report on run6 (``func``)
   :header-rows: 1
   :widths: 14 10 30 30 8 8

   * - Pins
     - Slack (ns)
     - Startpoint
     - Endpoint
     - Launch clock (ns)
     - Macro clock (ns)
   * - address
     - +4.215
     - ``u_regs.template_table_select[3]``
     - ``u_template3.u_macro/A_ADDR[3]``
     - 1.520
     - 1.117
   * - data
     - +4.119
     - ``u_ct_write.threshold_to[1]``
     - ``u_ct_bank1.u_macro/A_DIN[10]``
     - 1.553
     - 1.087
   * - bit mask
     - +4.455
     - ``u_regs.table_write``
     - ``u_ped_table.u_macro/A_BM[0]``
     - 1.540
     - 1.057
   * - write enable
     - +4.222
     - ``u_ct_write.sample_to[0]``
     - ``u_ct_bank0.u_macro/A_WEN``
     - 1.544
     - 1.037
   * - read enable
     - +4.138
     - ``u_ct_write.sample_to[0]``
     - ``u_ct_bank0.u_macro/A_REN``
     - 1.544
     - 1.037
   * - chip select
     - +3.975
     - ``u_ct_write.sample_to[0]``
     - ``u_ct_bank0.u_macro/A_MEN``
     - 1.544
     - 1.037

.. list-table:: Worst write paths, hold at the fast corner, path report on run6 (``func``)
   :header-rows: 1
   :widths: 14 10 30 30 8 8

   * - Pins
     - Slack (ns)
     - Startpoint
     - Endpoint
     - Launch clock (ns)
     - Macro clock (ns)
   * - address
     - +0.081
     - ``u_fit_lane0.step[3]``
     - ``u_template0.u_macro/A_ADDR[3]``
     - 0.595
     - 0.476
   * - data
     - +0.050
     - ``u_ct_write.threshold_word[38]``
     - ``u_ct_bank1.u_macro/A_DIN[38]``
     - 0.629
     - 0.520
   * - bit mask
     - +0.108
     - ``u_ct_write.pending_sample[0]``
     - ``u_ct_bank0.u_macro/A_BM[40]``
     - 0.597
     - 0.485
   * - write enable
     - +0.290
     - ``u_regs.template_table_select[1]``
     - ``u_template1.u_macro/A_WEN``
     - 0.647
     - 0.460
   * - read enable
     - +0.308
     - ``u_regs.template_table_select[1]``
     - ``u_template1.u_macro/A_REN``
     - 0.647
     - 0.460
   * - chip select
     - +0.299
     - ``u_regs.template_table_select[1]``
     - ``u_template1.u_macro/A_MEN``
     - 0.647
     - 0.460

The write setup paths have about 4 ns to spare. The advance takes about 0.5 ns of it, and the macros'
negative setup times give some back. The worst of them is the chip select of ``u_ct_bank0``. At fast the write
setup slack is at least +6.553 ns, and at slow the write hold slack is at least +0.169 ns. The write hold paths
are the block's worst hold paths. The macro's hold time (0.40 ns on ``u_ct_bank1`` at fast) meets short data
paths, and the 0.11 to 0.19 ns by which the macro clock leads the launching register covers part of it.

What limits the clock
---------------------

.. list-table:: Worst setup path of each class, ``func``, slow corner, path report on run6
   :header-rows: 1
   :widths: 22 10 68

   * - Class
     - Slack (ns)
     - Path
   * - register to register
     - +0.794
     - ``u_fit_result.fill_pointer[1]`` to ``u_fit_result.entry_metric[2][4]``
   * - macro read
     - +1.062
     - ``u_ct_bank1.u_macro/A_DOUT[2]`` to ``u_ct_bank1.read_data[2]``
   * - input port
     - +1.496
     - ``m_axis_tready`` to ``u_output.write_pointer[0]``
   * - clock-gate enable
     - +1.514
     - ``m_axis_tready`` to ``u_output.clockgate$_2``
   * - output port
     - +2.704
     - ``u_output.m_axis_tdata[3]`` to ``m_axis_tdata[3]``
   * - macro write
     - +3.975
     - ``u_ct_write.sample_to[0]`` to ``u_ct_bank0.u_macro/A_MEN``
   * - ``clk_core`` to ``pclk``
     - +7.369
     - ``u_regs.core_read_data[6]`` to ``u_apb.apb_prdata[6]``, under the crossing bound
   * - ``pclk`` to ``clk_core``
     - +7.505
     - ``u_apb.apb_write_data[15]`` to ``u_regs.write_data[15]``, under the crossing bound

At the slow corner the chi-square of the fit result binds (+0.794 ns), then the reads of the corner-turn banks
(+1.062 and +1.291 ns) and the pedestal table (+1.357 ns). The bank reads can gain only from the clock advance,
because the macro's access takes most of the period. The chi-square is plain logic, which sizing or a pipeline
stage can shorten. In ``shift`` the copy of ``scan_en`` timed against ``clk_core`` has +0.659 ns under the
crossing bound. That bound is one core period by the specification (Clocks, resets and modes), so this path
shortens with the clock as well.

The block therefore closes at 117.5 MHz with 0.66 ns, or 7.7% of the period, to spare in ``shift`` and 0.79 ns
(9.3%) in ``func``. Every setup slack falls one for one as the period shrinks, as long as the crossing and reset
bounds follow the period and the port budgets keep their figures in ns. Hold does not depend on the period. This
layout would then fail first at about 7.85 ns (127 MHz), on the ``shift`` enable into the APB registers, and at
about 7.72 ns (129.6 MHz) on the chi-square.

Changes from run5
-----------------

The earlier version of this record described ``run5`` (commit f9cb102), whose paths were bound by the read of
the corner-turn bank ``u_ct_bank0`` at +1.442 ns. The fix in the APB request mask (commit 70deaff, one line of
``rtl/shr_apb.sv``) sent the design through a new synthesis, and run6 was placed, clocked and routed from that
netlist. None of the constraints or layout scripts changed, yet the worst paths of run6 differ.

The layout logs of the two runs differ in their timing repair. In run5 the setup repair after clock tree
synthesis resized 2,297 instances, replaced 999 buffers with 684 and rebuilt 191 cones of logic, and the repair
before detailed routing resized 369 more. In run6 both repairs changed nothing, because every step they tried was taken back. We timed
the same endpoints on run5 with its own sign-off parasitics. The chi-square into
``u_fit_result.entry_metric[2][4]`` had +1.777 ns there, and its carry was made of cells that the repair had
rebuilt. The ``scan_en`` path to ``u_apb.apb_address[5]`` had +1.584 ns through eight inverters, most of them
``inv_16`` (0.62 ns), and some of those had been sized up from ``inv_2`` and ``inv_4`` after placement. On run6
the path has 13 cells down to ``inv_1`` and ``buf_1`` (1.50 ns), and all but the last keep the sizes that scan
stitching gave them. We take the missing repair to be the main cause, but we did not find out why it took back
its steps on run6.

.. list-table:: Slack in ns at 117.5 MHz and failing endpoints at shorter periods, run5 against run6
   :header-rows: 1

   * - Figure
     - run5
     - run6
   * - ``func`` worst setup, slow (sign-off)
     - +1.442
     - +0.795
   * - ``shift`` worst setup, slow (sign-off)
     - +1.413
     - +0.659
   * - Worst hold, slow (sign-off)
     - +0.262
     - +0.168
   * - Worst hold, fast (sign-off)
     - +0.075
     - +0.050
   * - Worst bank read, slow (path report)
     - +1.442
     - +1.062
   * - Chi-square into ``u_fit_result.entry_metric[2][4]``, slow
     - +1.777
     - +0.794
   * - ``scan_en`` to ``u_apb.apb_address[5]``, ``shift``, slow
     - +1.584
     - +0.660
   * - Failing endpoints at 130 MHz, ``func`` and ``shift``
     - none
     - 2 and 38
   * - Failing endpoints at 150 MHz, ``func`` and ``shift``
     - 194 and 392
     - 318 and 3,613

Next speed step
---------------

We timed run6 again with copies of both constraint files in which every 8.51 ns figure (the period, the reset
bound and both crossing bounds) was replaced. These are checks of the present layout, not new layouts.

.. list-table:: Setup at the slow corner on run6 with a shorter period, path report and endpoint count
   :header-rows: 1

   * - Period
     - ``func`` worst setup
     - ``shift`` worst setup
     - Failing endpoints
   * - 8.51 ns (117.5 MHz)
     - +0.794 ns
     - +0.660 ns
     - none
   * - 7.692 ns (130 MHz)
     - -0.024 ns
     - -0.158 ns
     - 2 in ``func`` (total -0.028 ns), 38 in ``shift`` (total -2.646 ns)
   * - 6.667 ns (150 MHz)
     - -1.049 ns
     - -1.183 ns
     - 318 in ``func`` (total -143.6 ns), 3,613 in ``shift`` (total -924.0 ns)

Unlike run5, run6 does not meet 130 MHz. In ``func`` the chi-square fails first, at two endpoints
(``u_fit_result.entry_metric[2][4]`` at -0.024 ns and ``entry_metric[3][4]`` at -0.004 ns). In ``shift`` the
``scan_en`` copy timed against ``clk_core`` fails at 38 scan-enable pins of ``u_apb``, the worst at
``apb_address[5]`` (-0.158 ns), and two of them are clock gates.

At 150 MHz the failing ``func`` endpoints fall into the groups below. In ``shift`` all 3,613 are scan-enable
pins. The 108 in ``u_apb`` are the worst (-1.183 ns), and those on ``clk_core`` reach -0.900 ns
(``u_template0.read_data[3]``).

.. list-table:: Failing ``func`` endpoints at 150 MHz on run6, slow corner
   :header-rows: 1
   :widths: 60 14 26

   * - Group
     - Endpoints
     - Worst (ns)
   * - chi-square into ``u_fit_result.entry_metric``
     - 64
     - -1.049
   * - reads of ``u_ct_bank1``
     - 64
     - -0.781
   * - reads of ``u_ct_bank0``
     - 64
     - -0.552
   * - reads of ``u_ped_table``
     - 32
     - -0.486
   * - ``m_axis_tready`` into ``u_output`` (31 clock gates and ``write_pointer[0]``)
     - 32
     - -0.347
   * - best score of ``u_fit_lane1`` into ``u_fit_result``
     - 25
     - -0.211
   * - ``u_fit_result.partial_cross``
     - 4
     - -0.656
   * - ``u_hit_queue.read_pointer`` into ``hit_set`` of ``u_fit_lane2`` and ``u_fit_lane3``
     - 5
     - -0.444
   * - ``u_fit_result.square_scaled``
     - 3
     - -0.382
   * - time weight and time remainder of ``u_cluster``
     - 4
     - -0.341
   * - ``u_template1`` read data into the products of ``u_fit_lane1``
     - 6
     - -0.310
   * - score sums of the fit lanes
     - 6
     - -0.203
   * - sums of squares in ``u_fit_result``
     - 5
     - -0.175
   * - ``u_common_mode`` into ``u_ct_write``
     - 3
     - -0.025
   * - ``s_axis_tvalid`` into ``u_input``
     - 1
     - -0.014

We would try these fixes, in this order.

- Find out why the setup repairs took back every step on run6, and rebuild with them in effect. On run5 the same
  repairs left the chi-square and the ``scan_en`` path to ``u_apb`` with 0.9 to 1.0 ns more than they have now,
  which is more than 130 MHz needs (0.818 ns).
- A pipeline stage in the chi-square, which would take the one spare cycle of the fit latency (25 of 26 cycles in
  the testbench's workload run of sign-off).
- A flatter ``scan_en`` tree with larger buffers, since 13 cells take 1.50 ns of the crossing bound in ``shift``.
- A macro clock advance of 1.0 ns instead of 0.5 ns, for the bank reads at 150 MHz. It moves slack one for one from
  the write setup (+3.975 ns or more at slow) and the read hold (+1.525 ns or more at fast) to the read setup and
  the write hold. It would still leave ``u_ct_bank1`` at about -0.28 ns and ``u_ct_bank0`` at about -0.05 ns.

How the figures were made
-------------------------

``make paths`` runs the path report in the router's session from the project root, once for each mode at the slow
and fast corners, and writes the listings to ``paths/`` under the results folder. The script reads sign-off's
parasitics from ``signoff/parasitics`` under the results folder. Run6's sign-off run of the timing, power and
layout checks wrote its results to ``build/shr/signoff-pre`` instead. We therefore ran the report in the clean
checkout of commit 70deaff on a results folder that holds two links, ``final.odb`` to ``build/shr/final.odb``
and ``signoff`` to ``build/shr/signoff-pre``::

    make -o build/paths-work/shr/final.odb paths RESULTS_DIR=build/paths-work/shr THREADS=2

A link named ``signoff`` inside ``build/shr`` itself must be avoided, because ``make signoff`` writes its own run
there and would then write into ``signoff-pre``. The runs at 130 and 150 MHz used the same script with
``SDC_FILE`` set to the changed copies. The endpoint counts, and the timing of run5's endpoints in the table of
changes, came from separate queries in the same kind of session, which are not part of the project. Each session
takes about 4 seconds.

We did not run the typical corner in our own session, because the Makefile has no typical Liberty list, so its
rows come from sign-off's reports alone. Recovery and removal are not a class of their own in the report
(sign-off gives +3.012 ns of recovery slack at slow in ``func``). The output-port class of our report is 0.06 to
0.10 ns below sign-off's output check (+2.704 against +2.800 ns on ``m_axis_tdata[3]``, +2.725 against +2.781 ns
on ``s_axis_tready``). We did not trace this, and it does not touch the worst slacks above. Run6's sign-off run
ended in SIGNOFF PARTIAL, because the lock, design, coverage, mutant, gate simulation, RTL, structure, crossing,
frozen, DRC, LVS, level and fault checks were not part of it, so run6 is not yet signed off. The fixes above were
not tried, and the figures for them are arithmetic on run6.
