Sign-off of release 1.0
=======================

``run7`` is the layout of commit 6d0ca52, built by ``make signoff THREADS=8`` on a clean checkout in an empty
results folder. The whole run took 81 minutes, 55 of them in the DRC deck. Its synthesized netlist and routed DEF are
equal to those of ``run6``, the first layout of the fixed RTL (commit 70deaff), so the figures of run6's
partial sign-off and of its path, view and ECO records hold for run7.

Since run5, one line of the APB slave changed (design review row S6), and synthesis of the new RTL gave a new
netlist. Sign-off now also runs the planted faults of the own checks, compares the released views with a
rebuild, takes the power over the workload's load window and feeds the static drop at the chip grid's
crossings. Every check that applies passed, and every own check passed on the same layout.

Sign-off, last lines of its report::

    PASS  drc          3 of 3 items passed, 3276 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 686 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shr: 32 passed; not applicable: frozen, levels

Own checks::

    PASS  utilization: 51.7% in build/shr/final.odb, 52% +- 2.0 wanted
    PASS  gated_flops: 5921 of 6026 flops (98.3%) behind a gate in build/shr/final.odb
    PASS  insertion_delay: largest 1.646 ns, at most 2.70 ns
    PASS  reset_xcheck: 13 control output bits known in 95 samples through reset
    PASS  scan_shift: 8 of 8 chains shift end to end, 6026 flops, captures on one clock each
    PASS  power_ratio: idle 10.4%, partial 28.9% of full load (at most 15% and 40%)

.. list-table:: run5 against run7
   :header-rows: 1

   * - Figure
     - run5 (f9cb102)
     - run7 (6d0ca52)
   * - Cells after synthesis (sign-off)
     - 30,709
     - 30,702
   * - Worst setup slack, ``func``, slow
     - +1.442 ns
     - +0.795 ns
   * - Worst setup slack, ``shift``, slow
     - +1.413 ns
     - +0.659 ns
   * - Worst hold slack, fast
     - +0.075 ns
     - +0.050 ns
   * - Sign-off power, typical corner
     - 13.76 mW (whole run)
     - 39.04 mW (load window)
   * - Static drop, ``VDD`` and ``VSS``
     - 0.08% and 0.06% (fed over every TopMetal1 strap)
     - 0.09% and 0.07% (fed at the chip grid's crossings)
   * - Utilization
     - 51.7%
     - 51.7%
   * - ``clk_core`` insertion delay, largest
     - 1.637 ns
     - 1.646 ns
   * - Idle and partial load, share of full load (typical)
     - 9.2% and 27.8%
     - 10.4% and 28.9%
   * - Checks passed, not applicable
     - 29, 5
     - 32, 2

Setup slack fell by about 0.7 ns. On run6's netlist the timing repair after the clock tree found nothing to
repair and changed no cell, while on run5's it resized many, so the chi-square subtraction in the fit result
now binds ``func`` and the ``scan_en`` tree binds the crossing bound in ``shift`` (``runs/paths.rst``). Both keep
margin, and the cause of the difference in repair was not found. Hold is bound by the SRAM data pins, as
before.

Two of the mutants survived every testbench run while the mutant check passed its thresholds: the result
buffer's entry age with ``queue_pop`` stuck at 1, and ``u_cluster.record_valid`` without its reset. Neither has
a killing test in this release. The ``rtl`` check rests 554 of its 19,752 compare points on random cycles
rather than a proof, and DRC did not check density.

Release run
-----------

``signoff run signoff/shr.toml --release -D results=build/shr`` then ran on a clean checkout of the release commit
80cdf9c (tag ``v1.0``), on run7's results folder. It took 35 minutes and passed, last lines::

    PASS  drc          3 of 3 items passed, 1393 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 679 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shr: 32 passed; not applicable: frozen, levels

The release run leaves out the DRC deck's extra rules at this size. The ``make signoff`` run of run7 ran them,
and they passed.
