Timing repair that did nothing
==============================

On run6 the setup repair after the clock tree and the one on global routes changed no cell, and sign-off's
setup slack fell from +1.413 ns (run5) to +0.659 ns. The repair had nothing to work on. It repairs only the
ends whose slack is under its margin, and the flow gave it 0.05 ns. On the run6 netlist every path had at least
+0.332 ns by the flow's own estimate after the tree, so the repair reported no violation, tried one move of
each kind and took each back, because none raised the worst slack of a design that already met its aim.

Cause
-----

The tree stage's log of run6 (rebuilt from commit 34c825a, identical to run6) shows it. The rows ending in
``x`` are moves that were tried and taken back. The worst end was ``scan_en`` into an APB register, which the
layout times under the crossing bound, and sizing cells on the functional side did not help it::

    [INFO RSZ-0098] No setup violations found
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS  | Viol | Worst
            0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.332 |     0.0 |    0 | u_apb.apb_write_data[9]/SCE
          1sx |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.268 |     0.0 |    0 | u_apb.apb_write_data[9]/SCE
          2bx |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.268 |     0.0 |    0 | u_apb.apb_write_data[9]/SCE
          3rx |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.268 |     0.0 |    0 | u_apb.apb_write_data[9]/SCE
         30fx |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.268 |     0.0 |    0 | u_apb.apb_address[5]/SCE

Every trial row counts no removed, resized, inserted or cloned cell, so no move was made at all. The lower
slack in those rows (0.268 against 0.332 ns) is the repair's own reckoning with wires taken a little worse,
not the effect of a move. A rerun of that stage with ``repair_timing -verbose`` printed nothing more, and names
no move refused for hold, slew, capacitance, fanout, utilization or a fixed cell. Global routing showed the same (``No setup
violations found`` at +0.650 ns). On run5 a few ends had been under the margin, and the repair then worked on
the whole critical region. That is why the same flow gave +1.41 ns on one netlist and +0.66 ns on the next.

Fix
---

The margin now stands in ``flow/settings.tcl`` for each grade, at 0.6 ns after the tree and on global routes.
The repair then works on every path that sign-off, after routing and extraction, finds within a few tenths of a
nanosecond, whichever netlist it gets. The hold margin stays at 0.1 ns.

The same commit's flow with only the margin raised (``make gds THREADS=4 SETUP_SLACK_MARGIN=0.6`` on commit
34c825a, sign-off's slack and electrical checks with ``--only``) shows the repair at work after the tree::

    [INFO RSZ-0094] Found 57 endpoints with setup violations.
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS  | Viol | Worst
            0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.332 |    -8.4 |   57 | u_apb.apb_write_data[9]/SCE
           1s |       0 |    1803 |        0 |      0 |     1 |    +0.3% |    0.812 |     0.0 |    0 | u_apb.apb_write_data[9]/SCE
           2b |     901 |    3195 |      641 |      0 |     1 |    +0.2% |    0.860 |     0.0 |    0 | u_apb.clockgate$_5/SCE
           3r |     901 |    3542 |      641 |      0 |     1 |    +0.1% |    0.970 |     0.0 |    0 | u_apb.clockgate$_5/SCE
          30f |     901 |    3718 |      641 |      0 |     1 |    +0.1% |    1.034 |     0.0 |    0 | u_apb.apb_write_data[18]/SCE

On global routes it resized another 233 cells (worst +0.788 to +1.006 ns by the repair's own reckoning).

.. list-table:: The 117.5 MHz grade on commit 34c825a, repair margin 0.05 ns against 0.6 ns, sign-off's figures
   :header-rows: 1

   * - Figure
     - Margin 0.05 ns (run6, run7)
     - Margin 0.6 ns
   * - Setup repair after the tree
     - no cell changed
     - 3,718 resized, 901 buffers removed, 641 added, area +0.1%
   * - Setup slack, ``func``, slow
     - +0.795 ns
     - +1.262 ns
   * - Setup slack, ``shift``, slow
     - +0.659 ns
     - +1.350 ns
   * - Hold slack, fast
     - +0.050 ns
     - +0.057 ns
   * - Electrical limits
     - pass
     - pass

Both grades now build with the margin, together with the other changes of release 1.1. Their figures are in
``runs.rst`` and the release's sign-off record.

What was not checked
--------------------

The margin was not swept. A larger one adds cells and run time for little gain once the design meets its
clock, and 0.6 ns is a tenth of the 135 MHz period, about what sign-off found between the flow's estimate
after the tree and the extracted layout on run6 (+0.439 ns against +0.795 ns in ``func``).
