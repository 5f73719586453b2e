Worst paths of the 150 MHz derivative
=====================================

``make paths GRADE=150 RESULTS_DIR=build/shr_150_outline`` timed run b150-5, the frozen RTL in its derived
outline, on the parasitics of its sign-off (run s150-4), one corner a session (``scripts/path_report.tcl``).
Slack is in ns, with the 5% derates and the uncertainty of the constraints. Sign-off itself gave +0.384 ns of
setup and +0.076 ns of hold (s150-4).

.. list-table:: Against the plan's paths at 6.66 ns (specification, section Paths at 6.66 ns), slow corner, ``func``
   :header-rows: 1

   * - Path
     - Expected before the fix
     - b150-5
   * - bank reads (pairs of 256x64)
     - -0.14 (``u_ct_bank0``), +0.04 (``u_ct_bank1``)
     - +0.561, +0.685
   * - pedestal table read (pair of 256x32)
     - -0.16
     - +0.380 (the high macro, 457 um from the low one), +0.422 (the low macro)
   * - template reads
     - +0.12 (``u_template3``)
     - +0.673 to +0.820
   * - ``m_axis_tready`` into ``u_output``'s gates
     - -0.15
     - +0.450
   * - lane product, sum of squares, best score's square
     - -0.04, -0.13, +0.02
     - none among the worst; the worst register-to-register path is a lane's six-term sum, +0.614

Every macro clock leads the registers' mean by 0.440 to 0.535 ns at slow, all ten within 0.1 ns of the 0.5 ns
aim. The ``shift`` setup is bound by ``scan_en`` into the ``pclk`` registers under the crossing bound, +1.198 ns
with the derivative's 2.3 ns budget. Hold is bound at the fast corner by the APB table port's data into
``u_template0`` (+0.076 ns) and by the pedestal table's capture register into the writer's history on a scan
input (+0.079 ns).

Slow corner, ``func``
---------------------

::

    Clock arrivals of clk_core, late, with derates
      registers                  2.047 ns, mean of 6174 registers
      u_ct_bank0.u_macro_high    1.545 ns, 0.502 ns ahead of the registers
      u_ct_bank0.u_macro_low     1.546 ns, 0.501 ns ahead of the registers
      u_ct_bank1.u_macro_high    1.546 ns, 0.501 ns ahead of the registers
      u_ct_bank1.u_macro_low     1.525 ns, 0.522 ns ahead of the registers
      u_ped_table.u_macro_high   1.607 ns, 0.440 ns ahead of the registers
      u_ped_table.u_macro_low    1.525 ns, 0.522 ns ahead of the registers
      u_template0.u_macro        1.565 ns, 0.482 ns ahead of the registers
      u_template1.u_macro        1.535 ns, 0.512 ns ahead of the registers
      u_template2.u_macro        1.514 ns, 0.533 ns ahead of the registers
      u_template3.u_macro        1.512 ns, 0.535 ns ahead of the registers

    Worst path of each class
      all paths              setup  +0.3797  u_ped_table.u_macro_high/A_DOUT[13] -> u_ped_table.read_data[13]$_DFFE_PP_/D, clock 1.607 -> 1.632 ns
      register to register   setup  +0.6138  u_fit_lane0.product[3][2]$_DFFE_PP_/Q -> u_fit_lane0.score[19]$_DFFE_PP_/D, clock 2.067 -> 1.782 ns
      macro read             setup  +0.3797  u_ped_table.u_macro_high/A_DOUT[13] -> u_ped_table.read_data[13]$_DFFE_PP_/D, clock 1.607 -> 1.632 ns
      macro write            setup  +1.7406  u_ct_write.sample_to[1]$_SDFF_PP0_/Q -> u_ct_bank1.u_macro_low/A_MEN, clock 2.096 -> 1.380 ns
      clock-gate enable      setup  +0.4500  m_axis_tready -> u_output.clockgate$_14/GATE, clock port -> 1.383 ns
      input port             setup  +0.4500  m_axis_tready -> u_output.clockgate$_14/GATE, clock port -> 1.383 ns
      output port            setup  +0.9335  u_input.s_axis_tready$_DFF_PN0_/Q -> s_axis_tready, clock 1.975 -> 1.851 ns
      pclk to clk_core       setup  +5.7287  u_apb.apb_write_data[1]$_DFFE_PP_/Q -> u_regs.write_data[1]$_DFFE_PP_/D, clock 0.651 -> 1.744 ns
      clk_core to pclk       setup  +3.1059  u_core_reset_sync.sync_stage2$_DFF_PN0_/Q -> u_apb.u_core_reset_sync.sync_stage2$_DFF_PN0_/RESET_B, clock 1.757 -> 0.580 ns
      all paths              hold   +0.2703  u_output.m_axis_tdata[60]$_DFFE_PP_/Q -> m_axis_tdata[60], clock 1.652 -> 2.046 ns
      register to register   hold   +0.2981  u_pedestal.px_value[6]$_DFFE_PP_/Q -> u_ct_write.sample_word[56]$_DFFE_PP_/D, clock 1.767 -> 2.171 ns
      macro read             hold   +4.4668  u_ct_bank0.u_macro_high/A_DOUT[8] -> u_ct_bank0.read_data[8]$_DFFE_PP_/D, clock 1.398 -> 2.084 ns
      macro write            hold   +0.2915  u_regs.table_data[20]$_DFFE_PP_/Q -> u_template2.u_macro/A_DIN[20], clock 1.630 -> 1.514 ns
      clock-gate enable      hold   +0.6346  u_common_mode.cm_valid$_DFF_PN0_/Q -> u_ct_write.clockgate$_23/GATE, clock 1.747 -> 1.738 ns
      input port             hold   +0.3884  apb_pwdata[8] -> u_apb.apb_write_data[8]$_DFFE_PP_/D, clock port -> 0.695 ns
      output port            hold   +0.2703  u_output.m_axis_tdata[60]$_DFFE_PP_/Q -> m_axis_tdata[60], clock 1.652 -> 2.046 ns
      pclk to clk_core       hold  no path
      clk_core to pclk       hold  no path

    Macro read paths, clock to output into registers
      u_ct_bank0.u_macro_high setup  +0.5701  u_ct_bank0.u_macro_high/A_DOUT[54] -> u_ct_bank0.read_data[54]$_DFFE_PP_/D, clock 1.545 -> 1.581 ns
      u_ct_bank0.u_macro_low setup  +0.5609  u_ct_bank0.u_macro_low/A_DOUT[54] -> u_ct_bank0.read_data[54]$_DFFE_PP_/D, clock 1.546 -> 1.581 ns
      u_ct_bank1.u_macro_high setup  +0.6895  u_ct_bank1.u_macro_high/A_DOUT[59] -> u_ct_bank1.read_data[59]$_DFFE_PP_/D, clock 1.546 -> 1.744 ns
      u_ct_bank1.u_macro_low setup  +0.6854  u_ct_bank1.u_macro_low/A_DOUT[60] -> u_ct_bank1.read_data[60]$_DFFE_PP_/D, clock 1.525 -> 1.744 ns
      u_ped_table.u_macro_high setup  +0.3797  u_ped_table.u_macro_high/A_DOUT[13] -> u_ped_table.read_data[13]$_DFFE_PP_/D, clock 1.607 -> 1.632 ns
      u_ped_table.u_macro_low setup  +0.4224  u_ped_table.u_macro_low/A_DOUT[8] -> u_ped_table.read_data[8]$_DFFE_PP_/D, clock 1.525 -> 1.624 ns
      u_template0.u_macro    setup  +0.6730  u_template0.u_macro/A_DOUT[0] -> u_template0.read_data[0]$_DFFE_PP_/D, clock 1.565 -> 1.699 ns
      u_template1.u_macro    setup  +0.7075  u_template1.u_macro/A_DOUT[30] -> u_template1.read_data[30]$_DFFE_PP_/D, clock 1.535 -> 1.671 ns
      u_template2.u_macro    setup  +0.7997  u_template2.u_macro/A_DOUT[47] -> u_template2.read_data[47]$_DFFE_PP_/D, clock 1.514 -> 1.701 ns
      u_template3.u_macro    setup  +0.8195  u_template3.u_macro/A_DOUT[46] -> u_template3.read_data[46]$_DFFE_PP_/D, clock 1.512 -> 1.717 ns
      u_ct_bank0.u_macro_high hold   +4.4668  u_ct_bank0.u_macro_high/A_DOUT[8] -> u_ct_bank0.read_data[8]$_DFFE_PP_/D, clock 1.398 -> 2.084 ns
      u_ct_bank0.u_macro_low hold   +4.4785  u_ct_bank0.u_macro_low/A_DOUT[15] -> u_ct_bank0.read_data[15]$_DFFE_PP_/D, clock 1.398 -> 2.085 ns
      u_ct_bank1.u_macro_high hold   +4.5351  u_ct_bank1.u_macro_high/A_DOUT[23] -> u_ct_bank1.read_data[23]$_DFFE_PP_/D, clock 1.399 -> 2.073 ns
      u_ct_bank1.u_macro_low hold   +4.5311  u_ct_bank1.u_macro_low/A_DOUT[23] -> u_ct_bank1.read_data[23]$_DFFE_PP_/D, clock 1.380 -> 2.073 ns
      u_ped_table.u_macro_high hold   +4.6276  u_ped_table.u_macro_high/A_DOUT[25] -> u_ped_table.read_data[25]$_DFFE_PP_/D, clock 1.454 -> 1.935 ns
      u_ped_table.u_macro_low hold   +4.6168  u_ped_table.u_macro_low/A_DOUT[1] -> u_ped_table.read_data[1]$_DFFE_PP_/D, clock 1.380 -> 1.996 ns
      u_template0.u_macro    hold   +4.6568  u_template0.u_macro/A_DOUT[6] -> u_template0.read_data[6]$_DFFE_PP_/D, clock 1.416 -> 1.878 ns
      u_template1.u_macro    hold   +4.7005  u_template1.u_macro/A_DOUT[41] -> u_template1.read_data[41]$_DFFE_PP_/D, clock 1.389 -> 1.875 ns
      u_template2.u_macro    hold   +4.5518  u_template2.u_macro/A_DOUT[18] -> u_template2.read_data[18]$_DFFE_PP_/D, clock 1.370 -> 2.009 ns
      u_template3.u_macro    hold   +4.4911  u_template3.u_macro/A_DOUT[4] -> u_template3.read_data[4]$_DFFE_PP_/D, clock 1.368 -> 2.051 ns

Fast corner, ``func``
---------------------

::

    Worst path of each class
      all paths              setup  +1.4460  m_axis_tready -> u_output.count[1]$_DFFE_PN0P_/D, clock port -> 0.725 ns
      register to register   setup  +4.0676  u_fit_lane1.product[2][0]$_DFFE_PP_/Q -> u_fit_lane1.score[19]$_DFFE_PP_/D, clock 0.905 -> 0.804 ns
      macro read             setup  +4.1929  u_ped_table.u_macro_high/A_DOUT[13] -> u_ped_table.read_data[13]$_DFFE_PP_/D, clock 0.654 -> 0.683 ns
      macro write            setup  +4.5783  u_ct_write.sample_to[1]$_SDFF_PP0_/Q -> u_ct_bank1.u_macro_low/A_MEN, clock 0.880 -> 0.582 ns
      clock-gate enable      setup  +1.4658  m_axis_tready -> u_output.clockgate$_14/GATE, clock port -> 0.597 ns
      input port             setup  +1.4460  m_axis_tready -> u_output.count[1]$_DFFE_PN0P_/D, clock port -> 0.725 ns
      output port            setup  +1.6700  u_input.s_axis_tready$_DFF_PN0_/Q -> s_axis_tready, clock 0.808 -> 0.778 ns
      pclk to clk_core       setup  +6.3029  u_apb.apb_write_data[1]$_DFFE_PP_/Q -> u_regs.write_data[1]$_DFFE_PP_/D, clock 0.275 -> 0.720 ns
      clk_core to pclk       setup  +5.2417  u_core_reset_sync.sync_stage2$_DFF_PN0_/Q -> u_apb.u_core_reset_sync.sync_stage2$_DFF_PN0_/RESET_B, clock 0.718 -> 0.241 ns
      all paths              hold   +0.0763  u_regs.table_data[18]$_DFFE_PP_/Q -> u_template0.u_macro/A_DIN[18], clock 0.677 -> 0.675 ns
      register to register   hold   +0.0790  u_ped_table.read_data[2]$_DFFE_PP_/Q -> u_ct_write.history1[20]$_DFFE_PP_/SCD, clock 0.730 -> 0.871 ns
      macro read             hold   +1.5971  u_ct_bank0.u_macro_high/A_DOUT[15] -> u_ct_bank0.read_data[15]$_DFFE_PP_/D, clock 0.587 -> 0.867 ns
      macro write            hold   +0.0763  u_regs.table_data[18]$_DFFE_PP_/Q -> u_template0.u_macro/A_DIN[18], clock 0.677 -> 0.675 ns
      clock-gate enable      hold   +0.1787  u_common_mode.cm_valid$_DFF_PN0_/Q -> u_ct_write.clockgate$_23/GATE, clock 0.725 -> 0.747 ns
      input port             hold   +0.1221  apb_pwdata[8] -> u_apb.apb_write_data[8]$_DFFE_PP_/D, clock port -> 0.293 ns
      output port            hold   +0.0858  u_output.m_axis_tdata[34]$_DFFE_PP_/Q -> m_axis_tdata[34], clock 0.713 -> 0.860 ns
      pclk to clk_core       hold  no path
      clk_core to pclk       hold  no path

``shift``, slow and fast corners
--------------------------------

::

    Worst path of each class
      all paths              setup  +1.1980  scan_en -> u_apb.apb_write_data[12]$_DFFE_PP_/SCE, clock port -> 0.543 ns
      register to register   setup  +5.5092  u_regs.core_read_data[23]$_DFFE_PP_/Q -> u_apb.apb_prdata[23]$_DFFE_PP_/D, clock 1.923 -> 0.587 ns
      macro read             setup +33.7197  u_ped_table.u_macro_high/A_DOUT[13] -> u_ped_table.read_data[13]$_DFFE_PP_/D, clock 1.607 -> 1.632 ns
      macro write            setup +35.0805  u_ct_write.sample_to[1]$_SDFF_PP0_/Q -> u_ct_bank1.u_macro_low/A_MEN, clock 2.096 -> 1.380 ns
      clock-gate enable      setup  +1.3259  scan_en -> u_apb.clockgate$_5/SCE, clock port -> 0.251 ns
      input port             setup  +1.1980  scan_en -> u_apb.apb_write_data[12]$_DFFE_PP_/SCE, clock port -> 0.543 ns
      output port            setup +20.7749  u_apb.apb_pready$_DFF_PN0_/Q -> apb_pready, clock 0.637 -> 0.568 ns
      pclk to clk_core       setup  +1.7932  scan_en -> u_input.beat_flags[2]$_DFFE_PN0P_/SCE, clock port -> 1.583 ns
      clk_core to pclk       setup  +1.1980  scan_en -> u_apb.apb_write_data[12]$_DFFE_PP_/SCE, clock port -> 0.543 ns
      all paths              hold   +0.2702  u_output.m_axis_tdata[60]$_DFFE_PP_/Q -> m_axis_tdata[60], clock 1.652 -> 2.046 ns
      register to register   hold   +0.2981  u_pedestal.px_value[6]$_DFFE_PP_/Q -> u_ct_write.sample_word[56]$_DFFE_PP_/D, clock 1.767 -> 2.171 ns
      macro read             hold   +4.4668  u_ct_bank0.u_macro_high/A_DOUT[8] -> u_ct_bank0.read_data[8]$_DFFE_PP_/D, clock 1.398 -> 2.084 ns
      macro write            hold   +0.2915  u_regs.table_data[20]$_DFFE_PP_/Q -> u_template2.u_macro/A_DIN[20], clock 1.630 -> 1.514 ns
      clock-gate enable      hold   +0.6346  u_common_mode.cm_valid$_DFF_PN0_/Q -> u_ct_write.clockgate$_23/GATE, clock 1.747 -> 1.738 ns
      input port             hold   +0.3884  apb_pwdata[8] -> u_apb.apb_write_data[8]$_DFFE_PP_/D, clock port -> 0.695 ns
      output port            hold   +0.2702  u_output.m_axis_tdata[60]$_DFFE_PP_/Q -> m_axis_tdata[60], clock 1.652 -> 2.046 ns
      pclk to clk_core       hold  no path
      clk_core to pclk       hold  no path

    Worst path of each class
      all paths              setup  +2.9623  scan_en -> u_apb.apb_address[4]$_DFFE_PP_/SCE, clock port -> 0.241 ns
      register to register   setup  +6.2148  u_regs.core_read_data[24]$_DFFE_PP_/Q -> u_apb.apb_prdata[24]$_DFFE_PP_/D, clock 0.799 -> 0.246 ns
      macro read             setup +37.5329  u_ped_table.u_macro_high/A_DOUT[13] -> u_ped_table.read_data[13]$_DFFE_PP_/D, clock 0.654 -> 0.683 ns
      macro write            setup +37.9183  u_ct_write.sample_to[1]$_SDFF_PP0_/Q -> u_ct_bank1.u_macro_low/A_MEN, clock 0.880 -> 0.582 ns
      clock-gate enable      setup  +3.0190  scan_en -> u_apb.clockgate$_5/SCE, clock port -> 0.109 ns
      input port             setup  +2.9623  scan_en -> u_apb.apb_address[4]$_DFFE_PP_/SCE, clock port -> 0.241 ns
      output port            setup +21.3766  u_apb.apb_pready$_DFF_PN0_/Q -> apb_pready, clock 0.271 -> 0.240 ns
      pclk to clk_core       setup  +3.0890  scan_en -> u_common_mode.count[4]$_DFFE_PP_/SCE, clock port -> 0.703 ns
      clk_core to pclk       setup  +2.9623  scan_en -> u_apb.apb_address[4]$_DFFE_PP_/SCE, clock port -> 0.241 ns
      all paths              hold   +0.0763  u_regs.table_data[18]$_DFFE_PP_/Q -> u_template0.u_macro/A_DIN[18], clock 0.677 -> 0.675 ns
      register to register   hold   +0.0790  u_ped_table.read_data[2]$_DFFE_PP_/Q -> u_ct_write.history1[20]$_DFFE_PP_/SCD, clock 0.730 -> 0.871 ns
      macro read             hold   +1.5971  u_ct_bank0.u_macro_high/A_DOUT[15] -> u_ct_bank0.read_data[15]$_DFFE_PP_/D, clock 0.587 -> 0.867 ns
      macro write            hold   +0.0763  u_regs.table_data[18]$_DFFE_PP_/Q -> u_template0.u_macro/A_DIN[18], clock 0.677 -> 0.675 ns
      clock-gate enable      hold   +0.1787  u_common_mode.cm_valid$_DFF_PN0_/Q -> u_ct_write.clockgate$_23/GATE, clock 0.725 -> 0.747 ns
      input port             hold   +0.1221  apb_pwdata[8] -> u_apb.apb_write_data[8]$_DFFE_PP_/D, clock port -> 0.293 ns
      output port            hold   +0.0858  u_output.m_axis_tdata[34]$_DFFE_PP_/Q -> m_axis_tdata[34], clock 0.713 -> 0.860 ns
      pclk to clk_core       hold  no path
      clk_core to pclk       hold  no path
