First whole sign-off
====================

The first complete layout with coarse clock gates (``run1``, RTL of commit a50a90b, outline still following the
netlist) went through a whole sign-off run. Layout, grid, routing, antennas, equivalence, the testbench on RTL
and netlists, coverage, mutants, power, IR drop and LVS passed. The DRC deck had not finished after 35 minutes
when the run was stopped, because the fixes below had already changed the layout. It found four faults, and the
own checks found a fifth.

.. list-table::
   :header-rows: 1

   * - Check
     - What it reported
     - Cause and fix
   * - crossings
     - ``u_apb.core_lost`` and ``u_apb.request_active`` reach ``u_regs.u_request_sync.sync_stage1``
     - The request to the core was the AND of two ``pclk`` flops, so the synchronizer sampled a gate. The request
       now leaves from a register of its own (commit 279bd9e).
   * - slack, ``shift``
     - -10.248 ns, ``scan_en`` to ``u_apb.request_active/SCE`` (7,233 endpoints)
     - ``scan_en`` was timed against both clocks, and its copy timed against ``clk_core`` reached the ``pclk``
       flops under the crossing bound of 8.51 ns with a 16 ns input delay. A false path on that copy left the
       crossing unbounded, which sign-off rejects, so ``scan_en`` now takes 4.3 ns in ``shift``.
   * - electrical
     - ``scan_in[0]``, ``scan_in[4]``, ``scan_in[6]`` meet logic with no buffer
     - The chains are stitched after the port buffers are placed. The stitching now puts a buffer at every
       scan port.
   * - exceptions
     - two reset bounds read as having no reason
     - The reason now stands on the line right above each bound.
   * - own reset check
     - ``scan_out[1..6]`` unknown after reset
     - Chain tails were read-data flops without a reset. Each ``scan_out`` now comes through an AND with
       ``scan_mode``, so it is 0 in functional mode.

.. list-table:: Sign-off timing of run1 (before the fixes)
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
   * - ``func``, slow
     - +2.907 ns
     - +0.651 ns
   * - ``func``, fast
     - +6.200 ns
     - +0.226 ns
   * - ``shift``, slow
     - -10.248 ns
     - +0.227 ns
   * - ``shift``, fast
     - -8.714 ns
     - +0.024 ns

A later run (``run4``, the first on the frozen outline) showed that a chain can hold no reset flop at all in
its strip, which is why the AND gate replaced the earlier rule of ending each chain on a flop with a reset.
