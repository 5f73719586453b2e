Worst paths of the two grades
=============================

``make paths GRADE=117`` and ``make paths GRADE=135`` time the final layouts of commit a30019c on sign-off's
own parasitics, one corner a session, and list the worst path of each class, the macro read and write paths
and the macro clock leads (``scripts/path_report.tcl``). The parasitics come from the ``--record`` runs of
sign-off on those layouts (``build/GRADE/rec``), whose results folders are the ones that the whole sign-off
runs of the release rebuilt from a clean checkout. Slack is in ns, with the 5% derates and the uncertainty of
the constraints.

135 MHz grade
-------------

.. list-table:: Worst setup and hold path of each mode and corner, 135 MHz grade
   :header-rows: 1
   :widths: 8 8 7 8 30 39

   * - Mode
     - Corner
     - Check
     - Slack
     - Path
     - Held by
   * - ``func``
     - slow
     - setup
     - +0.576
     - ``u_ped_table.u_macro/A_DOUT[16]`` to ``u_ped_table.read_data[16]``
     - the macro's clock-to-output, 6.5 ns of the 7.40 ns period with the 0.7 ns lead
   * - ``func``
     - slow
     - hold
     - +0.181
     - ``u_ct_write.threshold_word[29]`` to ``u_ct_bank0.u_macro/A_DIN[29]``
     - the macro's hold time of about 1 ns at slow
   * - ``func``
     - fast
     - setup
     - +1.937
     - ``m_axis_tready`` to ``u_output.clockgate$_14/GATE``
     - the 4.3 ns input budget
   * - ``func``
     - fast
     - hold
     - +0.069
     - ``u_regs.table_data[5]`` to ``u_template1.u_macro/A_DIN[37]``
     - the hold repair's margin of 0.1 ns, less what routing took
   * - ``shift``
     - slow
     - setup
     - +0.191
     - ``scan_en`` to ``u_apb.apb_write_data[10]/SCE``
     - the crossing bound of one core period, from 4.3 ns after the mean ``clk_core`` arrival
   * - ``shift``
     - slow
     - hold
     - +0.181
     - as in ``func``
     -
   * - ``shift``
     - fast
     - setup
     - +1.806
     - ``scan_en`` to ``u_apb.apb_write_data[9]/SCE``
     - as at slow
   * - ``shift``
     - fast
     - hold
     - +0.069
     - as in ``func``
     -

The best register-to-register path of ``func`` keeps +0.759 ns at slow, from ``u_fit_result.partial_low[12]`` to
``u_fit_result.square_scaled[25]``: the sum of the three partial products of the best score's square. The
chi-square subtraction, the binding path of release 1.0, is no longer among the worst classes.

.. list-table:: Macro paths at the slow corner, 135 MHz grade (``func``)
   :header-rows: 1

   * - Macro
     - Lead (aim)
     - Read setup
     - Read hold
   * - ``u_ct_bank0`` (512x64)
     - 0.771 (0.8)
     - +0.599
     - +5.335
   * - ``u_ct_bank1`` (512x64)
     - 0.957 (0.8)
     - +0.782
     - +5.190
   * - ``u_ped_table`` (512x32)
     - 0.698 (0.7)
     - +0.576
     - +5.367
   * - ``u_template0`` (256x48)
     - 0.519 (0.5)
     - +1.167
     - +4.581
   * - ``u_template1``
     - 0.428 (0.5)
     - +1.281
     - +4.636
   * - ``u_template2``
     - 0.432 (0.5)
     - +1.015
     - +4.594
   * - ``u_template3``
     - 0.455 (0.5)
     - +0.855
     - +4.590

Leads are the late clock arrival of the registers' mean (1.706 ns) less the macro's, with the derate. The worst
write paths at slow keep +3.175 ns (address), +2.938 ns (data) and +2.275 ns (byte mask, ``u_ped_table``),
and at fast the macro input pins hold by +0.069 ns (data, ``u_template1``) to +0.269 ns (address). On run6 the
banks' data pins held the worst hold slack of the design (+0.050 ns) with a lead of about 0.42 ns. With 0.8 ns
the worst hold ends are on the templates, because a macro clock that comes earlier moves the write's hold check
earlier and leaves the data more time. The lead costs write setup, which keeps over 2 ns.

117.5 MHz grade
---------------

.. list-table:: Worst setup and hold of each mode and corner, 117.5 MHz grade
   :header-rows: 1
   :widths: 8 8 7 8 69

   * - Mode
     - Corner
     - Check
     - Slack
     - Path
   * - ``func``
     - slow
     - setup
     - +1.151
     - ``u_fit_result.best_score[16]`` to ``u_fit_result.partial_cross[20]`` (the best score's partial products)
   * - ``func``
     - slow
     - hold
     - +0.233
     - ``u_regs.table_high`` to ``u_template0.u_macro/A_BM[32]``
   * - ``func``
     - fast
     - setup
     - +2.972
     - ``m_axis_tready`` to ``u_output.clockgate$_5/GATE``
   * - ``func``
     - fast
     - hold
     - +0.059
     - ``u_regs.table_high`` to ``u_template0.u_macro/A_BM[32]``
   * - ``shift``
     - slow
     - setup
     - +1.148
     - ``scan_en`` to ``u_apb.apb_write_data[31]/SCE``, under the crossing bound
   * - ``shift``
     - slow
     - hold
     - +0.232
     - as in ``func``
   * - ``shift``
     - fast
     - setup
     - +2.811
     - ``scan_en`` to ``u_output.m_axis_tdata[12]/SCE``
   * - ``shift``
     - fast
     - hold
     - +0.059
     - as in ``func``

The macro reads keep +1.590 ns (``u_ped_table``) to +2.464 ns at slow, with leads of 0.922 (``u_ct_bank0``),
0.845 (``u_ct_bank1``), 0.619 (``u_ped_table``) and 0.433 to 0.474 ns (templates).

Macro clock leads against their aim
-----------------------------------

After the tree, with the flow's placement estimate, every lead of both grades was within the 0.1 ns tolerance
of its aim (tree stage logs, seven of seven). On sign-off's parasitics twelve of the fourteen are within it.
``u_ct_bank1`` of the 135 MHz grade leads by 0.157 ns more than its aim, and ``u_ct_bank0`` of the 117.5 MHz
grade by 0.122 ns more. Both err on the side of more read margin, and cost write setup that keeps over 2 ns,
but the tolerance is not held at sign-off for them. Repair and routing after the tree move the tap's branch,
and no step after the tree trims the leads again.

What limits the clock
---------------------

At 135 MHz three things come within 0.8 ns of the period.

- In ``shift`` the copy of ``scan_en`` timed against ``clk_core`` reaches the APB registers under the crossing
  bound with +0.191 ns. Its budget is the core period less the 4.3 ns input delay and the mean ``clk_core``
  arrival, so each ns off the period comes straight off it. At 7.0 ns it would miss unless the input delay or
  the tree's 0.5 ns to the north edge came down.
- The macro reads keep +0.58 to +0.78 ns for the banks and the pedestal table. The 512x64 bank's
  clock-to-output is 6.785 ns at slow with the derate, and its capture register's setup 0.32 ns. With the
  0.255 ns uncertainty, a read needs 7.36 ns plus its wire between the macro's clock and the capture clock, so
  the lead must grow by every ns that the period shrinks. At 150 MHz (6.67 ns) ``u_ct_bank0`` would need a
  lead of about 0.9 ns to meet its read with nothing to spare, and its write data would keep about 2 ns. The
  access time alone is then longer than the period, so every step beyond leans on the lead. A clearly faster
  grade needs a two-cycle read (one more cycle of read latency in the units that read the banks) or faster
  memories.
- The best score's square in ``u_fit_result`` keeps +0.759 ns at 135 MHz and sets the limit of the logic. It
  can take the one spare cycle of fit latency (25 of 26) as a register stage.
