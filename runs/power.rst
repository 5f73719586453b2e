Power
=====

We measure the block's power on the final netlist at three loads, each over the load window that the testbench
prints (``load_start_ns`` to ``load_end_ns``): the sustained workload (full load), ``idle`` (clock running, no
triggers) and ``partial`` (30 kHz triggers at 5% occupancy). The specification's targets hold standard-cell power
at idle to 15% and at partial load to 40% of full load.

Coarse clock gates for the idle and partial loads
-------------------------------------------------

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

Reports of run5 at the typical and slow corners
-----------------------------------------------

``make power`` builds the power reports that go to the top level. Each run is simulated on the final netlist
without delays, first to see it pass and read its window and then to dump the activity of that window. The dump
is timed at the typical corner (``typ_1p20V_25C``) and at the slow corner (``slow_1p08V_125C``, where leakage is
largest) in one session of the timer, with the flow's parasitics for both. The results folder's ``views/power/`` then holds one report per
load and corner, with power by group and by internal, switching and leakage power, and a summary with the
ratios against the targets. ``make power`` fails, after writing the reports, where a ratio misses its target at
either corner.
``make check-power_ratio`` runs the same script at the typical corner alone, with the same verdict as before.

On run5 we ran it in a results folder that links to run5's netlists and databases and holds a copy of its
content stamps, so that make finds the layout up to date and never writes into run5::

    make power RESULTS_DIR=build/power-run5 THREADS=3

It passed in 5 min 10 s on the last of three runs (the others took 5 min 59 s and 6 min 17 s), of which about
4.5 min is the timer reading the 1.6 GB dump of the workload.
``check-power_ratio`` on the same folder took 5 min 41 s and gave the typical figures below again. Timing both
corners in one session changes nothing: a session of the idle dump at the slow corner alone gave the same
1.433 mW.

.. list-table:: Power of run5 by group, mW (macros are estimates)
   :header-rows: 1

   * - Corner
     - Load
     - Clock
     - Sequential
     - Combinational
     - Standard cells
     - Their leakage
     - Macros
     - Total
   * - typical
     - full
     - 9.884
     - 5.977
     - 3.732
     - 19.593
     - 0.009
     - 16.008
     - 35.601
   * - typical
     - idle
     - 1.627
     - 0.170
     - 0.003
     - 1.801
     - 0.009
     - 0.002
     - 1.802
   * - typical
     - partial
     - 3.258
     - 1.539
     - 0.658
     - 5.455
     - 0.009
     - 1.281
     - 6.736
   * - slow
     - full
     - 7.665
     - 5.053
     - 2.955
     - 15.673
     - 0.040
     - 13.399
     - 29.072
   * - slow
     - idle
     - 1.269
     - 0.150
     - 0.014
     - 1.433
     - 0.038
     - 0.010
     - 1.444
   * - slow
     - partial
     - 2.534
     - 1.307
     - 0.533
     - 4.375
     - 0.040
     - 1.017
     - 5.392

.. list-table:: Standard-cell power of run5 as a share of full load
   :header-rows: 1

   * - Corner
     - Idle (at most 15%)
     - Partial load (at most 40%)
   * - typical
     - 9.2%
     - 27.8%
   * - slow
     - 9.1%
     - 27.9%

At the slow corner the lower supply takes about a fifth off the dynamic power, and standard-cell leakage rises
from 9 uW to 40 uW. Leakage stays small next to the clock tree at idle, so the ratios hardly move between the
corners. Every pin of the netlist was annotated from the dumps in all three runs.

The kit has Liberty of the three SRAM macros at the typical, slow and fast (``fast_1p32V_m55C``) corners, so the
macro figures at both corners rest on the macros' own Liberty. They are still estimates. That Liberty gives the
energy of an access on the clock pin for each state of the enables (``A_MEN``, ``A_WEN``, ``A_REN``), and the
timer weighs those energies with the product of the enables' duty cycles, as if the enables were independent.
The targets are on standard cells and do not depend on it.

Reconciliation with sign-off
----------------------------

Sign-off's power figure of run5, 13.76 mW, stood against 19.59 mW of standard cells (35.60 mW with the macros)
from our script. At that time the sign-off configuration gave its power check no window. It now sets
``from_ns = 206482`` and ``to_ns = 383601``, the workload run's load window, and a sign-off run of the power
and IR checks alone on run5 with that window (``build/ir-chip``, verdict PARTIAL as expected for a partial run,
both checks passed) gave 38.77 mW. We also timed our own workload dump in OpenSTA 3.1.0 (``sta``), with our
netlist, parasitics and constraints, to separate the timer from the other inputs.

.. list-table:: Full-load power of run5, mW
   :header-rows: 1

   * - 
     - Sign-off, no window
     - Sign-off, window
     - Own script
     - Own dump in OpenSTA
   * - Corner
     - typical
     - typical
     - typical
     - typical
   * - Window (ns)
     - 0 to 385,284 (whole run)
     - 206,482 to 383,601
     - 206,482 to 383,601
     - 206,482 to 383,601
   * - Activity
     - Verilator, two states
     - Verilator, two states
     - the simulator, four states
     - the simulator, four states
   * - Parasitics
     - sign-off's extraction
     - sign-off's extraction
     - the flow's ``final.spef``
     - the flow's ``final.spef``
   * - Timer
     - OpenROAD
     - OpenROAD
     - the router's
     - OpenSTA
   * - Clock
     - 5.44
     - 9.85
     - 9.88
     - 9.95
   * - Sequential
     - 4.61
     - 9.15
     - 5.98
     - 8.97
   * - Combinational
     - 1.77
     - 3.76
     - 3.73
     - 3.66
   * - Standard cells
     - 11.82
     - 22.77
     - 19.59
     - 22.58
   * - Macros
     - 1.94
     - 16.01
     - 16.01
     - 15.9
   * - Total
     - 13.76
     - 38.77
     - 35.60
     - 38.5

Both sides simulate run5's routed netlist, with its clock tree and scan chains, in ``+test=workload`` at 8.51 ns
and without cell delays. Sign-off runs it in Verilator with the cells taken from
Liberty, and we run it in the four-state simulator with the kit's Verilog models of the cells and SRAMs. Both
runs print ``load_start_ns`` 206482 and ``load_end_ns`` 383601 on the bench's nanosecond time base, so the two
windows cover the same cycles. Summed over the 6,026 flops and 1,208 clock gates, the toggle rates agree within
0.02% (D pins 4.7066e10 against 4.7061e10 per second, clock pins equal), and both annotate every pin. Glitches
are counted by neither.

The window explains most of the old gap. The whole run spends its first 206 us loading the pedestal and template
tables over APB with the fit lanes stopped, so the mean is far below full load. Averaging also lowers the macros
by more than their idle time, because the timer multiplies duty cycles. Over the whole run ``A_MEN`` and
``A_REN`` of each template memory are each high about 41% of the time, nearly all of it together inside the
window, but a read is weighted by their product (0.17). With the window the macros come to 16.01 mW in sign-off
and in our script alike. Even there both enables are high 89% of the time and switch together, while the read is
weighted by 0.78, so the template memories' figure (3.09 mW each) is about 13% low.

The remaining 3.2 mW of standard cells is almost all in the flops and comes from the timer. OpenSTA, given our
dump and parasitics, gives 22.58 mW, within 0.8% of sign-off, where our script's timer gives 19.59 mW. On a single
``sg13g2_sdfrbpq_1`` with set activities (clock 0.2 transitions per ns, D and Q 0.02, scan enable low) the two
timers give 5.21 uW and 3.31 uW of internal power, the same ratio of 1.57 as for the whole sequential group. The
flop's Liberty has internal power on ``CLK`` and on ``Q`` both in groups with a ``when`` condition and in one
group without. Evaluating the tables by hand gives 2.93 uW when the unconditional group only covers the states
that the conditional ones leave open, and 4.60 uW when it is added in full. Neither timer matches a hand figure
exactly, but the gap between them has the size of that difference, so we take it that the two timers weigh the
unconditional group differently. We have not settled which one is right.

The ratios do not depend on it. OpenSTA on our idle and partial dumps gives 1.97 mW (8.7%) and 6.35 mW (28.1%)
against 22.58 mW, where our script gives 9.2% and 27.8%. The last 0.8% between OpenSTA and sign-off lies in the
inputs that still differ (sign-off's own extraction and its port constraints), which we did not separate.

What was not run or checked
---------------------------

- We started no sign-off run. The windowed figures are those of ``build/ir-chip``, a run of the power and IR
  checks alone.
- The slow-corner reports use the flow's one extraction, not a slow extraction, and no fast-corner report is made.
- The OpenSTA sessions and the single-flop comparison were run by hand and are not part of make.
- The script's failures were seen once each, with stand-in commands for the simulator and the timer where
  needed: no SRAM Liberty at a corner (``fast_1p32V_m40C``), a report without the macro group, a timer log
  without annotation counts, a timer that ends with status 1, a missing dump, and idle at 20% of full load,
  which gave ``missed`` at both corners in the summary and exit status 1.
