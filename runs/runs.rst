Runs
====

One row per layout run that decided something. Slack is from sign-off's timing where the run reached it,
otherwise from the flow's own report, as the note says. Area is the standard-cell area of the routed design
without fill, and utilization adds the macros (663,324 um2) over the core.

.. list-table::
   :header-rows: 1
   :widths: 8 9 12 10 6 12 8 6 14 15

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - place-1
     - d58dca6
     - placement
     - +0.97 (ideal clocks)
     - 0
     - not timed
     - 0 (estimate)
     - none
     - 49.1% utilization
     - placement.rst
   * - route-1
     - d58dca6
     - GDS
     - +1.287 (flow)
     - 0
     - +0.052 (flow, fast)
     - 0
     - 0 (router)
     - 29,330 instances before the tree
     - power.rst
   * - run1
     - a50a90b
     - whole sign-off, stopped in DRC
     - +2.907 ``func``, -10.248 ``shift``
     - -69,550 ``shift``
     - +0.024 (``shift``, fast)
     - 0
     - 0 (router)
     - 50.3% utilization
     - signoff_first.rst
   * - run4
     - f543bbc
     - whole sign-off, stopped after the port and exception faults
     - +1.145 (ECO trial's reading)
     - 0
     - +0.042 (fast)
     - 0
     - 0 (router)
     - 51.8% utilization, frozen outline
     - signoff_first.rst
   * - run5
     - f9cb102
     - SIGNOFF PASS
     - +1.442 ``func``, +1.413 ``shift`` (sign-off, slow)
     - 0
     - +0.075 (sign-off, fast)
     - 0
     - 0 (kit deck)
     - 51.7% utilization, 30,709 cells after synthesis
     - signoff_frozen.rst
   * - eco-run5
     - 4c3c90b
     - ECO round on a copy of run5
     - +1.421 (round's reading, slow)
     - 0
     - +0.075 (round's reading, fast)
     - not routed
     - not routed
     - unchanged, nothing written
     - eco.rst
   * - hold-miss
     - 4c3c90b
     - ECO round on a copy of run5 with a planted hold miss, routed, sign-off slack check
     - +1.413 (sign-off, slow)
     - 0
     - -0.025 planted, +0.075 after (sign-off, fast)
     - 0
     - 0 (router)
     - one delay cell added
     - eco.rst
   * - run6
     - 70deaff
     - sign-off of the timing, power and layout checks (``--only``), record renewed
     - +0.795 ``func``, +0.659 ``shift`` (sign-off, slow)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0 (router)
     - 51.7% utilization, 30,702 cells after synthesis
     - paths.rst
   * - run7
     - 6d0ca52
     - SIGNOFF PASS, own checks pass; equal to run6
     - +0.795 ``func``, +0.659 ``shift`` (sign-off, slow)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0 (kit deck)
     - 51.7% utilization, 30,702 cells after synthesis
     - signoff_release.rst
