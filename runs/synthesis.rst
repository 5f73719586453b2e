First synthesis and the lane count
==================================

The first synthesis of the whole RTL gave 40,148 cells with only 401 of 6,006 flops behind a clock gate. The
cause was the scan bypass mux in ``shr_reset_sync``: with the reset exceptions of the functional constraints,
every clear looked untimed to synthesis, so it kept load-enable muxes instead of inferring gates. The synthesis
script now times the resets and ``scan_mode`` as static inputs (for synthesis only; sign-off reads the
constraints unchanged). The next run, on the RTL of commit d58dca6, gave the figures below.

.. list-table:: Synthesis of d58dca6 at the slow corner (synthesis report ``units.txt``)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Gated flops
   * - ``u_fit_lane0`` to ``u_fit_lane3``
     - 2,733 to 2,771 each
     - 293 each
     - 278 each
   * - ``u_fit_result``
     - 3,354
     - 464
     - 420
   * - ``u_ct_read``
     - 3,143
     - 1,279
     - 1,256
   * - ``u_cluster``
     - 2,110
     - 473
     - 457
   * - ``u_zero_suppress``
     - 2,007
     - 112
     - 94
   * - ``u_ct_write``
     - 1,894
     - 530
     - 513
   * - ``u_regs``
     - 1,649
     - 335
     - 301
   * - ``u_hit_queue``
     - 1,328
     - 610
     - 604
   * - ``u_pedestal``, ``u_output``, ``u_apb``, ``u_common_mode``, ``u_input``
     - 708, 591, 385, 360, 140
     - 176, 267, 94, 76, 57
     - 172, 260, 49, 72, 44
   * - Wrappers, reset synchronizer, top
     - 704
     - 389
     - 352
   * - Total
     - 29,345
     - 6,006
     - 5,706 (95.0%)

Four lanes give 29,345 cells, within 9% of the planned 32,000, and are the only count that meets the full-load
throughput, so ``LANES`` stays at 4. Two lanes would have saved about 5,500 cells and halved the fit rate.

The synthesis estimate missed the clock by 1.18 ns on the chi-square square in ``u_fit_result``, which it had
built as a ripple adder with time to spare elsewhere. Timing without wire estimates met by 1.87 ns on the same
path, and every placement since has met it (see the run table).

The frozen RTL (its ``rtl/`` unchanged since commit 279bd9e) synthesizes, in run5, to 30,709 standard cells
and 6,026 flops, 98.3% of them gated, after the coarse gate of each unit was added. That is the count of the
netlist that the layout reads, and sign-off's ``synth_cells`` figure. The synthesis report ``units.txt``
gives 30,731, because it also counts the seven SRAM macros and the 15 tie cells that the clock gates' test
pins leave without a load when they move onto ``scan_en``. The figure of 29,331 that the README and the run
table gave before was not the count of run5's netlist, and we could not trace which netlist it came from.
