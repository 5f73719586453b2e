Clock-gate activity of the workload
===================================

Every register of ``shr`` sits behind one or two clock gates. The 13 unit gates of ``shr`` open a unit's
clock while it holds work or its input offers some, the fine gates from synthesis sit below them on load
enables of up to eight register bits, and seven wrapper gates clock the macros. Release 2.0 concluded that the
RTL offers no power lever worth its risk (Power of release 2.0, section Budget of release 1.3), but that was
said of the macros. Before it is said again for the 135 MHz grade, we measured how often each gate opens at
full load and how often the registers behind it change in those cycles.

A gate is open in a cycle when its enable (``GATE`` or ``SCE``) is high at the ``clk_core`` rising edge and
its own clock arrives, so its output rises. A register bit changes when its D differs from its Q at its
clock edge. A clocked bit-cycle in which the bit does not change is needless, and a gate cycle is needless when
nothing behind the gate changes. The loads of a needless gate cycle are what a tighter enable would remove
without touching the function.

Method
------

``scripts/gate_activity.py`` reads a flat netlist and traces ``clk_core`` and ``pclk`` through buffers and
gates to every flop and macro clock pin. It stops with an error on a gate with nothing behind it, a gate or
flop off the trees, an inverting clock cell, a counts file that is incomplete, written for another netlist or
for another period, on any flop where the two ways of counting a change below disagree, and where sign-off's
clock switching strays from the counted edges. Each of these but the off-tree and inverting cases was seen to
fail once: the netlist in ``tests/cases/gate_activity``, which holds a gate without registers, no simulator
command, a missing counts file, one cut short, one without its last line, one with another netlist's sum, one
with a single count altered, one read with the 135 MHz grade's period, a power table without the expected
columns, and clock nets of twice their capacitance (0.50 times the counted edges).

The script then runs the workload as the power script does. The plain run must pass and gives the load
window, and a second run of the unchanged bench inside a generated monitor counts over that window, in the
simulator without delays and with the kit's cell models. For every gate the monitor counts the edges at which
its enable is high, sampled 1 ps ahead of its root clock's edge, the edges at its output, and the edges at
which any register behind it changes. For every flop it counts its clock edges, the edges at which D (or the
scan input with ``SCE`` high) differed from Q 1 ps earlier, and the changes of Q at a clock edge. The last two
agree on all 6,046 flops of both netlists, and no Q changed without a clock edge.

The saving of a gate-exact enable, one that opens a gate only where something behind it changes, is priced
from three parts. Each flop loses the internal energy of its clock pin with D equal to Q, from the typical
Liberty at 0.13 ns of slew (21.16 fJ a cycle for ``sg13g2_sdfrbpq_1``). Each gate below a unit gate loses the
internal energy of its own clock pin (14.59 fJ). The gate's own tree loses the power that sign-off's power
check gives its output net and the buffers below it, scaled by the share of its open cycles that are needless.
That tree power is 3.32 mW over all gates at full load. On the 1,587 clock nets below the gates, the switching
power of sign-off's check is 1.000 times (median) what our edge counts give on the nets' extracted
capacitance, so sign-off's activity and ours agree. The figure at 7.40 ns is the same energy over the same
20,813 cycles, since the workload has the same cycle count in both grades.

Sign-off's timer reads the flop's clock energy about twice as high. Fitted to our counts, its flop power is
41.55 fJ a clocked cycle and 40.97 fJ more a change, which matches the Liberty's conditional group (21.16 fJ)
and its group without a condition (21.21 fJ) added together. The power record (Power, section Reconciliation
with sign-off) leaves open which reading is right, so the tables use the lower one, and the totals with the
higher one are given below them.

Runs
----

.. list-table:: Runs of ``scripts/gate_activity.py`` on commit 0c7f7ee, three threads
   :header-rows: 1
   :widths: 30 20 25 25

   * - Netlist
     - Window
     - Tree power
     - Result
   * - Release 2.0, routed (``build/shr_lp/final.v``, layout lp117-1)
     - 185,803 to 362,921 ns at 8.51 ns, 20,813 cycles
     - sign-off's power check of lp117-1 (``build/shr_lp/signoff-quick``) and the budget's clock nets
     - pass, 1 min 17 s
   * - 135 MHz grade, synthesized for release 2.1 (``build/shr_135_lp/synth/shr.v``)
     - 185,795 to 339,811 ns at 7.40 ns, 20,813 cycles
     - none (no layout yet), flops and gates only
     - pass

Both netlists carry the same 828 gates (13 unit, 7 macro, 808 fine, 7 of them on ``pclk``) and the same
6,046 clocked flops, and every one of the 828 gates has the same enabled, open and busy counts in both. Only
48 ``pclk`` flops of the APB slave differ, because the window holds fewer ``pclk`` edges at 7.40 ns. The
figures below are those of the routed release 2.0 netlist, and the 7.40 ns column applies them to the 135 MHz
grade on the assumption that its tree costs what release 2.0's does per cycle.

The first run is

.. code-block:: text

   python3 scripts/gate_activity.py build/shr_lp/final.v build/gate_activity \
     --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
     --instance-power build/shr_lp/signoff-quick/power/instances.tsv \
     --clock-nets build/shr_lp/power_budget/clock_nets.tsv

with the environment that the Makefile gives its own checks (the netlist simulator's command, the kit's
folders, three threads). The second takes ``DESIGN_JSON=designs/shr_135_lp.json``, the synthesized netlist,
``--periods 7.40 8.51`` and no power files. Each writes ``gate_activity.rpt`` with the tables below,
``gates.tsv`` with every gate and ``registers.tsv`` with every flop into its folder.

Results by unit
---------------

Clocked and changed bit-cycles over the window. Needless is the share of clocked bit-cycles without a change,
and gate-exact the share that a gate-exact enable removes. The saving is that of gate-exact enables on every
gate of the unit. The 36 spare flops are left out, and 98 flops sit on the root clocks without a gate: 48 in
the APB slave, 34 in the register block, 7 in the input unit, 7 in the macro wrappers and 2 in the core reset
synchronizer.

.. list-table:: Release 2.0 routed netlist, ``+test=workload``
   :header-rows: 1
   :widths: 16 8 9 13 13 10 11 10 10

   * - Unit
     - Gates
     - Register bits
     - Clocked bit-cycles
     - Changed bit-cycles
     - Needless
     - Gate-exact
     - mW at 8.51 ns
     - mW at 7.40 ns
   * - ``ct_read``
     - 169
     - 1,280
     - 935,759
     - 198,506
     - 78.8%
     - 44.3%
     - 0.551
     - 0.634
   * - ``hit_queue``
     - 82
     - 610
     - 205,630
     - 45,815
     - 77.7%
     - 51.6%
     - 0.292
     - 0.336
   * - ``cluster``
     - 66
     - 489
     - 800,428
     - 125,274
     - 84.3%
     - 41.8%
     - 0.243
     - 0.279
   * - ``pedestal``
     - 25
     - 176
     - 3,244,048
     - 523,825
     - 83.9%
     - 43.1%
     - 0.237
     - 0.272
   * - ``fit_lane0`` to ``fit_lane3``
     - 4 x 39
     - 4 x 293
     - 11,796,954
     - 2,847,032
     - 75.9%
     - 37.2%
     - 0.771
     - 0.885
   * - ``zero_suppress``
     - 17
     - 112
     - 157,859
     - 36,313
     - 77.0%
     - 41.9%
     - 0.097
     - 0.111
   * - ``ct_write``
     - 91
     - 530
     - 1,334,320
     - 314,724
     - 76.4%
     - 23.0%
     - 0.093
     - 0.107
   * - ``common_mode``
     - 12
     - 76
     - 575,972
     - 102,767
     - 82.2%
     - 49.6%
     - 0.068
     - 0.078
   * - ``template0`` to ``template3`` (wrappers)
     - 4 x 7
     - 4 x 49
     - 3,622,196
     - 859,314
     - 76.3%
     - 37.8%
     - 0.237
     - 0.273
   * - ``fit_result``
     - 68
     - 484
     - 1,511,639
     - 385,051
     - 74.5%
     - 16.7%
     - 0.043
     - 0.050
   * - ``input``
     - 7
     - 57
     - 956,747
     - 164,331
     - 82.8%
     - 23.8%
     - 0.040
     - 0.046
   * - ``ped_table``, ``ct_bank0``, ``ct_bank1`` (wrappers)
     - 23
     - 163
     - 808,039
     - 300,980
     - 62.8%
     - 4.7%
     - 0.006
     - 0.007
   * - ``regs``
     - 40
     - 335
     - 732,394
     - 3,087
     - 99.6%
     - 1.7%
     - 0.002
     - 0.002
   * - ``output``
     - 37
     - 267
     - 31,149
     - 6,815
     - 78.1%
     - 32.2%
     - 0.002
     - 0.002
   * - ``apb``, core reset synchronizer
     - 7
     - 99
     - 254,170
     - 0
     - 100%
     - 0%
     - 0
     - 0
   * - Total
     - 828
     - 6,046
     - 26,967,304
     - 5,913,834
     - 78.1%
     - 34.1%
     - 2.681
     - 3.083

With sign-off's reading of the flop's clock energy the total is 3.78 mW at 8.51 ns and 4.35 mW at 7.40 ns.
Of the 2.68 mW, 1.21 mW sits behind the unit gates and 1.47 mW behind fine gates. A separate enable for every
bit would save the flops 2.84 mW at 8.51 ns, but that is no design, since each enable costs a gate.

On the synthesized netlist of the 135 MHz grade, which has no tree and whose flops are not yet scan flops
(26.15 fJ a cycle for ``sg13g2_dfrbpq_1``), the same counts price at 2.25 mW at 7.40 ns.

Largest needless groups
-----------------------

Open and busy are cycles of the window (busy: something behind the gate changes). The first four are unit gates
whose unit holds work while the fit lanes, the bottleneck at full load, keep it waiting. The lanes score one hit
in 16 cycles (18,432 of the 20,813 cycles), so the hit queue fills up, zero suppression holds a column with
hits it cannot push, the reader holds a finished column that zero suppression does not take, and clustering
holds an open cluster and the event's end token between results. Their units change state in 9% to 46% of the
cycles in which their gates are open.

.. list-table:: Release 2.0 routed netlist, gate-exact saving
   :header-rows: 1
   :widths: 22 27 9 9 9 9 15

   * - Gate or group
     - Enable (``rtl/shr.sv`` unless named)
     - Open
     - Busy
     - mW at 8.51 ns
     - mW at 7.40 ns
     - Cause
   * - ``u_gate_ct_read``, 23 bits and 168 gates below
     - ``bank_full | ~unit_idle[4] | ~sync_rst_n``
     - 17,473
     - 3,772
     - 0.534
     - 0.614
     - a bank is owned until its end token leaves, through every stall
   * - ``u_gate_hit_queue``, 6 bits and 81 gates below
     - ``hit_valid | ~unit_idle[6]``
     - 18,345
     - 2,297
     - 0.290
     - 0.334
     - entries wait for the lanes
   * - ``u_gate_cluster``, 20 bits and 65 gates below
     - ``result_valid | end_valid | ~unit_idle[8]``
     - 18,441
     - 8,494
     - 0.217
     - 0.250
     - ``open`` and ``head_valid`` hold the unit busy
   * - ``u_gate_zero_suppress``, 3 bits and 16 gates below
     - ``column_valid | ~unit_idle[5]``
     - 17,309
     - 1,521
     - 0.094
     - 0.108
     - a held hit waits for ``hit_ready``
   * - Products of the fit lanes, 56 fine gates, 432 bits
     - ``fetch_data`` (``shr_fit_lane``)
     - 18,432
     - 9,807 (mean)
     - 0.672
     - 0.773
     - data: many 8-bit groups of a product repeat
   * - Template read capture, 24 fine gates, 192 bits
     - ``read_pending`` (``shr_sram_256x48``)
     - 18,432
     - 11,299 (mean)
     - 0.237
     - 0.273
     - data: fields of consecutive template words repeat
   * - ``u_gate_ct_write``, 17 bits and 90 gates below
     - ``px_valid | cm_valid | bank_release | ~unit_idle[3] | ~sync_rst_n``
     - 20,628
     - 18,438
     - 0.051
     - 0.059
     - short waits of the writer

The fine-gate groups are loads of a correct enable whose data repeats. The worst fine gates hold the upper
bits of a product or of a template word, or the beat tag of the input and pedestal stages, and change 1 to 48
times in 18,432 loads. No enable can see that ahead of the edge, and the counts depend on the testbench's
samples and templates, so they are no lever. The macro gates (each template and the pedestal table open
18,432 cycles, each bank about 3,300) were not judged, because a macro read has no register change to judge it
by. The fit lanes' and the fit result's unit gates are busy in every cycle they are open.

Unit-gate enables
-----------------

We tried the four unit-gate enables in a scratch copy of the RTL outside the repository, to see how close a
plain enable comes to the gate-exact count and what breaks. The copy is no part of the design, and ``rtl/`` is
unchanged.

.. list-table:: Trial enables, RTL simulation of ``+test=workload`` at 8.51 ns
   :header-rows: 1
   :widths: 16 44 10 10 10

   * - Unit gate
     - Enable tried
     - Open now
     - Open with it
     - Busy
   * - ``hit_queue``
     - ``(hit_valid & hit_ready) | queue_pop``
     - 18,345
     - 2,297
     - 2,297
   * - ``cluster``
     - ``result_valid | end_valid | work``, with ``work = in_valid | divide_busy | record_valid |
       event_complete`` out of ``shr_cluster``
     - 18,441
     - 8,494
     - 8,494
   * - ``zero_suppress``
     - ``(column_valid | ~unit_idle[5]) & ~stall``, with ``stall = busy & (pending != 0) & hit_valid &
       ~hit_ready & ~(end_valid & end_ready)`` out of ``shr_zero_suppress``
     - 17,309
     - 1,652
     - 1,521
   * - ``ct_read``
     - ``(bank_full | ~unit_idle[4] | ~sync_rst_n) & ~(stall & sync_rst_n)``, with a stall term of
       ``shr_ct_read``: a column waits at the output, the next one is filled, no read is in flight and none of
       ``issue``, ``column_load``, ``pick``, ``promote``, ``bank_full``, ``bank_release`` or a read select is
       active
     - 17,473
     - 3,892
     - 3,772

The open counts of the unchanged RTL equal those of the netlist. With the four enables the copy passed all 11
runs of the testbench and the reset sweeps S12, S13, S15 and S16 (design review rows S12 to S16, 8.51 ns only),
with the same checks made and no failures. The four enables reach 99% of the gate-exact saving of their gates,
1.13 mW at 8.51 ns and 1.30 mW at 7.40 ns.

.. list-table:: Slack at the unit gates' enables, slow corner
   :header-rows: 1
   :widths: 22 26 26 26

   * - Gate
     - Release 2.0 routed, 8.51 ns (sign-off's parasitics)
     - 135 MHz synthesis, 7.40 ns, ideal clocks
     - Trial synthesized the same way
   * - ``u_gate_ct_read``
     - +4.99 ns
     - +6.15 ns
     - +4.12 ns, from ``pending`` of zero suppression through ``column_ready``
   * - ``u_gate_zero_suppress``
     - +5.82 ns
     - +6.34 ns
     - +4.92 ns
   * - ``u_gate_hit_queue``
     - +5.21 ns
     - +6.03 ns
     - +5.31 ns
   * - ``u_gate_cluster``
     - +4.08 ns
     - +5.58 ns
     - +5.15 ns

A unit gate sits near the root, so its clock arrives about 1.4 ns ahead of its registers' (``u_gate_hit_queue``
at 0.90 ns, its flops at 2.28 ns in release 2.0). With that taken off, every tried enable should still keep
about 2.5 ns at 7.40 ns. The risk lies elsewhere. Synthesis's own estimate at 7.40 ns (ideal clocks, wires by
fanout, before any repair) worsens from -1.26 ns (``u_fit_result``) to -2.08 ns with the four enables, -2.06 ns
without the reader's and -2.02 ns with only the hit queue's and clustering's. Each time the worst path is the
one that is already -0.69 ns on the unchanged RTL: ``pending`` of zero suppression through ``column_ready``
and the reader's ``accept`` to 53 fine-gate enables of the reader. With the zero-suppression stall term, which
shares ``pending`` with ``column_ready``, synthesis built ``column_ready`` deeper, and it reached the reader
1.2 ns later (4.51 ns against 3.32 ns). With only the hit queue's and clustering's enables it arrived at
3.13 ns, and the loss came from a weaker last cell on the 53 enables, which repair in the layout buffers. This
is the known risk of late, wide fine-gate enables. Whether the path closes at 7.40 ns with the zero-suppression
or reader term can only be told from a placed trial, which was not run.

.. list-table:: Risk of each enable
   :header-rows: 1
   :widths: 16 14 70

   * - Unit gate
     - Saving at 7.40 ns
     - Risk
   * - ``hit_queue``
     - 0.334 mW
     - Low. Every register of the queue changes only on a push or a pop, and its clears are asynchronous, so
       no reset term is needed. ``queue_pop`` already drives the lanes' gates as ``fit_start`` (+4.29 ns at
       8.51 ns on release 2.0).
   * - ``cluster``
     - 0.250 mW
     - Low. ``work`` adds a 9-bit compare behind the end FIFO's read pointer. The unit has asynchronous clears
       only and drives no macro.
   * - ``zero_suppress``
     - 0.108 mW
     - Low in function, since the stall term covers every state change of the unit. Medium in timing, because
       it made ``column_ready`` 1.2 ns later in synthesis (above).
   * - ``ct_read``
     - 0.614 mW
     - High. The stall term names 15 conditions, and a missed one freezes the reader with a bank owned. The
       unit drives the bank read selects, which must clear at the first edge of a core reset (rows S12, S14,
       S16), so ``~sync_rst_n`` must keep overriding the stall. The term takes ``column_ready``, the latest
       enable input of the block.

None of these touches scan: the test enable stays on ``scan_en``, and shift mode opens every gate as before.

Conclusion
----------

At full load 78% of the clocked register bit-cycles change nothing, but most of that is data held by correct
enables. Gate-exact enables on every gate would save 2.7 mW at 8.51 ns and 3.1 mW at 7.40 ns (3.8 and 4.4 mW
with sign-off's reading of the flops), and only the unit gates' 1.2 mW (1.4 mW at 7.40 ns) can be reached by
changing an enable. The hit queue's and clustering's enables take 0.58 mW at 7.40 ns for little risk, and the
reader's and zero suppression's another 0.72 mW for a real one. Against the 135 MHz grade's goal of 40.54 mW
that is 1.4% and 1.8%.

The gain is small against its risk. The hit-queue and clustering enables are worth taking only if the 135 MHz
grade's layout misses its power goal by less than about 0.5 mW, and the reader's only if it misses by up to
about 1.2 mW and a placed trial shows that ``column_ready`` still closes at 7.40 ns. Otherwise release 2.0's
conclusion stands for the 135 MHz grade too: the RTL offers no power lever worth its risk.

What was not run or checked
---------------------------

- The counts come from a simulation without delays. Glitches on enables and clock nets are not counted, and the
  gate's latch is the kit's functional model.
- Idle and partial load were not counted, only ``+test=workload``.
- The 135 MHz grade has no routed layout yet, so its figures are release 2.0's tree power scaled by the period.
  Its synthesized netlist gave the same counts, and its own price without a tree.
- The fine-gate saving rests on the testbench's samples and templates.
- The trial copy was simulated at 8.51 ns only, the testbench in the RTL simulator and the sweeps in Verilator
  as the Makefile builds them. It had no coverage, mutants, equivalence check, layout or sign-off, and it is not
  in the repository.
- The slacks of the first table column were taken from sign-off's slow parasitics of lp117-1 with OpenSTA by
  hand, and the synthesized ones with ideal clocks and no wires. Neither is part of make.
- The gate's own internal energy when its output toggles, and the leakage, were left out of the saving.
