Coarse clock gates for the idle and partial loads
================================================

The first power run (layout of commit d58dca6, final netlist and extracted parasitics, typical corner, activity
of the testbench's workload, idle and partial runs) missed both targets.

.. list-table:: Power ratio script, standard cells only
   :header-rows: 1

   * - Layout
     - Full load
     - Idle
     - Partial load
   * - d58dca6, fine gates only
     - 20.08 mW
     - 8.59 mW (42.8%)
     - 11.15 mW (55.5%)
   * - a50a90b, a coarse gate per unit (run1)
     - 19.8 mW
     - 9.4%
     - 28.0%
   * - f294ac5, same RTL on the next layout (run3)
     - 19.83 mW
     - 10.7%
     - 29.0%

At idle the clock network took 7.92 of the 8.59 mW: the tree ran to all 1,190 fine gates in every cycle,
although no register below them loaded. The plan allows a coarse gate per unit where the power targets need it,
so each unit now has one, enabled while the unit holds work or while its input offers some. A unit changes state
only in such a cycle. The fit result's registered hit pulse is part of its own enable, because the first version
left that pulse high with the clock stopped and the hit counter ran away (the testbench caught it). Each flop is
now behind at most two gates, and the largest insertion delay rose from 1.52 ns to 1.80 ns, against 2.7 ns.
