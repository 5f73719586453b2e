Coverage and mutants in CI on the column qualifier's RTL
========================================================

CI scores coverage and mutants in two configurations of ``rtl/``: release 2.0's (``signoff/shr_lp.toml``)
and, from commit 8aa2027 on, the 150 MHz derivative's (``signoff/shr_150.toml``, with ``SHR_MEMORY_PAIRS``,
``SHR_SPLIT_SQUARES``, ``SHR_TEMPLATE_STAGE`` and both pair wrappers). Before that commit the derivative's line
ran the lock, design and bench checks alone, so its own code was scored only in a whole sign-off. Both
configurations draw their mutants from the RTL's text, so the column qualifier (``rtl/shr_ct_qualify.sv``,
RTL of commit 92b119b) gave both a new draw. Every run below was made on that RTL with ``-j 4``, two at a time
at most, while other jobs kept the machine's load between 4 and 14 on 15 cores.

First runs: two survivors in each draw
--------------------------------------

With the locked bench alone, both lines passed::

    signoff run signoff/shr_150.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci37/s150
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  mutants      2 of 2 items passed, 184 s
            note: survivor 24 (all): rtl/shr_fit_result.sv:467: u_fit_result.queue_pop stuck at 1 in 'queue_pop && alloc_pointer == 2'(e)', in the logic of u_fit_result.entry_age
            note: survivor 28 (all): rtl/shr_ct_write.sv:336: u_ct_write.bank_full is never reset
    SIGNOFF PARTIAL shr_150 (not signed off): 5 passed; not run: ...

Release 2.0's line (``--out build/ci37/lp``) left the same two, numbered 6 and 27. The third survivor of the
earlier draws, ``u_cluster.record_valid`` without its reset, was not drawn this time.

Mutant 28 takes the asynchronous reset off ``bank_full``, the writer's one-cycle hand-over of a filled bank to
the reader. With ``scan_mode`` low the reset synchronizer holds every core reset for at least two edges, the
first of which clears ``bank_full`` through its synchronous term, so the mutant cannot be seen. With
``scan_mode`` high the reader's asynchronous clear follows the port. A core reset pulse that falls inside the
hand-over cycle and ends before the next edge leaves the mutant's ``bank_full`` high at that edge, and the
reader, already out of reset, takes a stale bank and sends records that no event asked for. Design review rows
S16 and S18 make such a pulse clear the whole core, and ``make s16`` fails on a wrong or stray record after
one, but by its sweep settings its pulses in traffic fall tens of cycles away from any hand-over. The locked
bench keeps ``scan_mode`` low.

The answer is an extra bench of both configurations, ``tests/cases/hand_over_pulse/hand_over_pulse_tb.sv``.
With ``scan_mode`` high it sends an event and drops a 2 ns core reset pulse 0 to 63 cycles after its last beat,
one trial per cycle. The hand-over comes 19 cycles after the last beat in both configurations (seen with a probe
in a build folder copy). After each pulse ``s_axis_tready`` must stay low and the output quiet until
``CTRL.run`` is set, and the next event must give exactly the model's records. Built against the mutants check's
own netlist (``build/ci37/s150/mutants/mutated.v``) it passes with no mutant in 1.4 s and fails on mutant 28
(27 in release 2.0's draw at 8.51 ns)::

    BENCH FAIL record 4104000028410000 last 0 after a core reset with no event sent (835413.750 ns)

Mutant 24 holds ``queue_pop`` at 1 where the fit result restarts the age of a buffer place, so the place that
``alloc_pointer`` names is restarted every cycle. That place is never in flight. Pops are at least 16 cycles
apart and each result is written a fixed 25 cycles after its pop (26 in the derivative), so at most two places
are in flight, and ``alloc_pointer`` comes back to a place three pops, at least 48 cycles, after it was taken.
The ages are read only for the place that the result being written fills, which is in flight, so
``FIT_LATENCY`` and every port stay the same. No test can show it, and it stays a survivor within the bar, as
in the earlier draws.

Runs with the hand-over bench
-----------------------------

The same commands on commit 8aa2027, with ``--out build/ci37/s150-final`` and ``build/ci37/lp-final``, passed
with one survivor each::

    PASS  mutants      2 of 2 items passed, 174 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 24 (all): rtl/shr_fit_result.sv:467: u_fit_result.queue_pop stuck at 1 ...
    SIGNOFF PARTIAL shr_150 (not signed off): 5 passed; not run: ...

``mutants.csv`` names the new bench as the run that caught the mutant
(``28,all,caught,hand_over_pulse_tb.sweep=hand_over,rtl/shr_ct_write.sv:336: u_ct_write.bank_full is never
reset``). Its pulses also reach the scan-mode arms of the two reset bypasses (``shr_apb.sv:126``,
``shr_reset_sync.sv:27``), which the locked bench never reaches.

.. list-table:: Coverage and mutants, before and after the hand-over bench
   :header-rows: 1

   * - Configuration
     - Benches
     - Lines
     - Branches
     - Mutants
     - Control mutants
     - Survivors
   * - ``shr_150``
     - locked bench
     - 99.73% (1,491 of 1,495)
     - 99.25% (796 of 802)
     - 28 of 30
     - 20 of 20
     - 24, 28
   * - ``shr_150``
     - with ``hand_over_pulse_tb``
     - 99.73% (1,491 of 1,495)
     - 99.50% (798 of 802)
     - 29 of 30
     - 20 of 20
     - 24
   * - ``shr_lp``
     - locked bench
     - 99.73% (1,463 of 1,467)
     - 99.24% (783 of 789)
     - 28 of 30
     - 20 of 20
     - 6, 27
   * - ``shr_lp``
     - with ``hand_over_pulse_tb``
     - 99.73% (1,463 of 1,467)
     - 99.49% (785 of 789)
     - 29 of 30
     - 20 of 20
     - 6

The bars are 90% of lines and branches, 85% of all mutants and 70% of control mutants, and the locked bench
alone still meets them, which is what binds at a release. The lines and branches left uncovered all pass the
bar and none is excluded: the amplitude's saturation above 4,095 (``shr_fit_result.sv:313``), the carry into a
counter's high half after 65,536 counts (``shr_regs.sv:287``), the qualifier's upward walk passing column 63
without a hit (``shr_ct_qualify.sv:160``) and its downward walk interrupted in the cycle in which it clears a
column (``shr_ct_qualify.sv:242``). Nothing stands in ``signoff/pending`` for either line.

Time in CI
----------

.. list-table:: Wall time of the sign-off lines at ``-j 4``
   :header-rows: 1

   * - Output folder
     - Command
     - Beside it
     - Wall time
   * - ``s150``
     - ``shr_150``, lock to mutants, locked bench
     - ``lp``
     - 184 s
   * - ``lp``
     - ``shr_lp``, lock to mutants, locked bench
     - ``s150``
     - 180 s
   * - ``s150-2``
     - ``shr_150``, lock to mutants, with the new bench
     - ``lp-2``
     - 166 s
   * - ``lp-2``
     - ``shr_lp``, lock to mutants, with the new bench
     - ``s150-2``
     - 154 s
   * - ``s150-3``
     - ``shr_150``, lock to mutants, with the new bench
     - nothing
     - 159 s
   * - ``s150-bench``
     - ``shr_150``, lock, design and bench (the line before 8aa2027)
     - nothing
     - 15 s
   * - ``s150-final``
     - ``shr_150``, lock to mutants, on 8aa2027
     - ``lp-final``
     - 175 s
   * - ``lp-final``
     - ``shr_lp``, lock to mutants, on 8aa2027
     - ``s150-final``
     - 164 s
   * - ``lp-alone``
     - ``shr_lp``, lock to mutants, on 8aa2027
     - nothing
     - 149 s

The ``s150-2`` and ``lp-2`` runs took a copy of the new bench that differs from the committed one in comments
and one variable name. The derivative's line now takes about 2.5 minutes more than before (159 s against 15 s
alone). Release 2.0's line took 149 to 164 s with the new bench against 180 s before, since each survivor holds
the mutants check for about a minute of proof and one fewer is left. The last whole CI measured, on commit
f90cfc1 at ``THREADS=8`` before the column qualifier, took 11 minutes 50 seconds, so CI should now take about 14
minutes, within its 20-minute aim, and both lines stay one after the other in the ``ci`` rule. That is an estimate:
``make ci`` was not run whole on this RTL, and the qualifier may also have changed the time of the placement
runs. No gate-level simulation, and no other configuration's coverage or mutants, was run here.

A whole CI was later run on the segment walks' RTL: ``.ci/run`` on a clean checkout of commit ceb9ce2 with an
empty ``HOME`` passed in 14 minutes 12 seconds, with ``make candidates`` at both grades in it and sign-off's lock check not
applicable in that checkout.
