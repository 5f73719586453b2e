Column qualifier: trial layouts and sign-off
============================================

The column qualifier (specification, section Column qualifier) mends the full-load stall that candidate
columns without a hit caused. On the RTL before it (commit 153dade) the testbench's ``+test=candidates`` run
gave 2,430 cycles per event against 2,304 (``make bench`` on release 2.0's description), and ``make
candidates`` gave 11,997 cycles for five events against 11,520 (``runs/candidates.rst``). The RTL went through
three versions before the layouts met release 2.0's limits. Each was laid out as a trial in all four setups
with ``make build/RELEASE/final.gds THREADS=3`` in a results folder of its own, then timed and priced by
sign-off's ``slack`` and ``power`` checks (``--only``, ``-D results=``) and measured by ``make
check-utilization``. The reference is commit 153dade laid out the same way in a worktree: release 2.0 gave
34.798 mW and release 3.0 34.743 mW, the figures of their sign-offs lp117-3 and compact-2.

.. list-table:: Trial layouts: full-load power (mW), worst setup and hold slack at sign-off's corners (ns),
   utilization
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - RTL
     - Release 2.0 (goal 35.29 mW, 52% +- 2)
     - Release 2.1 (goal 40.54 mW, 52% +- 2)
     - Release 3.0 (goal 34.80 mW, 70% +- 2)
     - 150 MHz derivative (no power goal, 52% +- 2)
   * - 613ac14, first qualifier
     - 35.47, +0.734, +0.044, 53.7%
     - 41.04, +0.084, +0.057, 53.7%
     - 35.47, +0.654, +0.055, 72.8%
     - 46.68, +0.640, +0.060, 54.3%
   * - working tree, without the data stage and with one common-mode word
     - 35.70, +0.663, +0.048, 53.1%
     - not laid out
     - 35.76, +0.669, +0.052, 72.0%
     - 46.17, +0.420, +0.015, 53.4%
   * - 84d8ace, skip edges in place of map clears
     - 34.89, +0.720, +0.035, 52.9%
     - stopped on global routes (-0.279)
     - 35.28, +0.888, +0.058, 71.9%
     - 46.06, +0.287, +0.062, 53.5%
   * - 92b119b, sample words registered in the unit (landed)
     - 35.24, +0.834, +0.054, 53.1%
     - 40.73, +0.087, +0.041, 53.3%
     - 35.12, +1.008, +0.073, 72.0% (fails)
     - 45.40, +0.456, +0.019, 53.5%

What each step found
--------------------

The first qualifier took 47.7 k um2 after synthesis (508 flops) and raised release 2.0's power by 0.67 mW.
Sign-off's power by instance put 0.26 mW of that in ``shr_ct_write``, whose map bits had taken a second load
enable for the qualifier's clears and with it a second set of fine clock gates that run whenever the writer
does, and only 0.12 mW in the qualifier itself, which is busy for 482 of the workload's 20,813 cycles. The
second version held one common-mode word (a column across two groups is read in two passes) and one value a
strip, which brought the unit to 33.5 k um2, but it computed the hit rule straight from the banks' capture
registers. The third gave the reader prefix and suffix masks in place of clears, which took ``shr_ct_write``
back to 0.93 mW (0.92 mW before the qualifier).

On the second and third versions the tree builder reported skew on purpose (CTS-0911: 182 to 218 ps kept
back) where every earlier layout found nothing to gain by it, release 3.0's tree took 2,044 buffers against
1,477, and release 2.1's layout stopped on global routes with ``scan_en`` to ``u_apb.apb_prdata[8]`` at
-0.279 ns, its registers' mean clock arrival 0.16 ns later than before. The hit rule then ran from the capture
registers at the north and south edges through an 11-bit subtraction and two comparisons in one cycle. The
landed version registers each sample word inside the unit first. Release 3.0's tree then found no gain in
skew on purpose again (1,560 buffers), and release 2.1 routed.

Release 2.0's power on the landed RTL is still 0.44 mW over the reference. The qualifier accounts for 0.085 mW
of it. The rest is the clock tree: below the 13 unit gates of the other units the tree holds 884 buffers
against 806 in the reference layout (counted on ``final.v`` from each unit gate to its registers), because
the 2,454 cells of the new unit move the other units' registers apart. Releases 2.1 and 3.0 meet the same
growth with less room under their goals, and release 3.0's outline, sized at 70% of release 2.0's routed area,
has 0.1% of its core left under the 72% bound with the qualifier in it. Neither is carried forward (README,
section Status).

Sign-off
--------

Both layouts of the landed RTL build the same ``final.def`` at three and at eight threads (release 2.0
59ffb342, the derivative 16ea8753). Their rows of ``runs/signoff.csv`` come from ``signoff run ... --only
bench,size,placement,routing,power,slack,constrained,exceptions --record`` on those layouts, and release 2.0's
views from ``make views`` and ``make views-release`` (sign-off's rebuilt check, 9 of 9).

Run lp117-4, ``make signoff THREADS=8`` on a clean checkout of commit 0df701c, took 28 min 34 s (20 of them
in the DRC deck), built the same ``final.def`` and passed::

    PASS  power        4 of 4 items passed, 352 s
    PASS  mutants      2 of 2 items passed, 555 s
            note: survivor 6 (all): rtl/shr_fit_result.sv:467: u_fit_result.queue_pop stuck at 1 ...
            note: survivor 27 (all): rtl/shr_ct_write.sv:336: u_ct_write.bank_full is never reset
    PASS  drc          3 of 3 items passed, 1200 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       12 of 12 items passed, 230 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shr_lp: 31 passed; not applicable: lock, frozen, levels
    LEF MATCH: 198 pins

Every own check passed on it (utilization 53.1%, gated flops 98.5%, insertion delay 2.323 ns, idle 8.9% and
partial 28.7% of full load). Mutant 27 is answered by the hand-over bench, which landed after 0df701c
(``runs/ci_checks.rst``).

Run s150-6, ``make signoff-150 THREADS=8`` on a clean checkout of commit 5017206, took 27 min 14 s, built the
derivative's ``final.def`` of q-t4 again (16ea8753) and passed::

    PASS  mutants      2 of 2 items passed, 614 s
            note: survivor 24 (all): rtl/shr_fit_result.sv:467: u_fit_result.queue_pop stuck at 1 ...
    PASS  ir           2 of 2 items passed, 471 s
    SIGNOFF PASS shr_150: 30 passed; not applicable: lock, frozen, rebuilt, levels
    PIN ORDER MATCH: 196 signal pins in the same names, layers, sides and order

Every own check passed (utilization 53.5%, gated flops 98.5%, insertion delay 2.111 ns, idle 8.4% and partial
28.2% of full load, 324 of 324 spares reachable).

One trial tried the lever that the gate-activity count named for a miss of less than 0.5 mW
(``runs/gate_activity.rst``, section Unit-gate enables): the hit queue's unit gate opened only on a push or a
pop, ``(hit_valid & hit_ready) | queue_pop``, on the landed RTL in the working tree. All twelve bench runs and the
S12 and S16 sweeps passed on it. Its trial layouts (q-t5, sign-off's power and slack checks with ``--only``)
gave release 2.0 34.85 mW and +0.898 ns, release 3.0 34.92 mW (over 34.80 mW) and +0.725 ns at 72.0%
utilization, the derivative 45.20 mW and +0.582 ns, and release 2.1 40.71 mW with ``scan_en`` to
``u_apb.apb_write_data[0]`` at -0.120 ns in ``shift``. It carried neither release 2.1 nor 3.0 forward, so it was
not taken, and the signed-off layouts stand.

Not done: releases 2.1 and 3.0 were not tuned further; one trial of
release 2.1 with ``-may_skew 0`` added to the tree builder's options built the same tree (188 ps kept back,
1,631 buffers) and was stopped before its power check. ``make paths`` was not run on the new layouts.

Segment walks
-------------

On the landed RTL of 92b119b each walk stopped at its first column with a hit. Candidate columns without a hit
that lay between two hit columns of one event therefore stayed in the reader's map, and the reader read them at
about seven cycles each while the lanes drained the hit queue. A run of more than about 25 such columns stalled
the input at full load. Seven of the 19 cases of ``make candidates`` failed on that RTL (exported from commit
f3d03db) at GRADE=117 and GRADE=150, among them ``middle_gap`` with 11,814 cycles for five events against
11,520 (``runs/candidates.rst``).

Commit 577c66e splits the 64 columns into four segments of 16 (specification, section Column qualifier). The
upward walk goes on at the bottom of the next segment from each column with a hit, and while the reader scans
the bank a downward walk runs in each segment from that of the upward walk's last hit upwards. The reader then
meets at most 15 unmarked columns without a hit between two hit columns, which the hit queue and the column
registers cover. A downward walk that has decided its last column now ends, where it used to hold the unit's
clock gate open until the reader's next bank.

Each trial was laid out with ``make build/RELEASE/final.gds`` in a results folder of its own, then timed and
priced by sign-off's ``power`` and ``slack`` checks (``--only``) and measured by ``make check-utilization``.
Releases 2.1 and 3.0 are not carried forward, so only release 2.0 and the derivative were laid out.

.. list-table:: Trial layouts of the segment walks: full-load power (mW), worst setup and hold slack (ns),
   utilization, and the qualifier after synthesis in release 2.0
   :header-rows: 1
   :widths: 22 26 26 26

   * - RTL
     - Release 2.0 (goal 35.29 mW, 52% +- 2)
     - 150 MHz derivative (no power goal, 52% +- 2)
     - Qualifier after synthesis
   * - 92b119b, first walks (before)
     - 35.24, +0.834, +0.054, 53.1%
     - 45.40, +0.456, +0.019, 53.5%
     - 2,526 cells, 363 flops
   * - t6, a 64-bit mask of passed columns for each walk
     - 34.91, +0.891, +0.042, 53.5%
     - 46.00, +0.522, +0.030, 54.2% (fails)
     - 2,955 cells, 487 flops
   * - t7, an edge per segment for each walk (577c66e before a rename)
     - 34.70, +0.878, +0.046, 53.3%
     - 45.26, +0.467, +0.052, 53.8%
     - 2,706 cells, 399 flops
   * - t8, 577c66e (landed)
     - 34.70, +0.878, +0.046, 53.3%
     - 45.26, +0.467, +0.052, 53.8%
     - not counted

The first form, t6, kept every column that a walk passed in a 64-bit mask for each walk. It added 124 flops to
the unit and took the derivative's layout to 54.2%, over its 54% bound. Within a segment the upward walk
passes a run from the bottom and the downward walk a run from the top, so t7 keeps only the edge of each run,
20 flops for either walk. That brought the unit back to 399 flops and the derivative to 53.8%, and it is the
landed form.

The longer walks read more. In ``+test=workload`` the qualifier's bank reads went from 184 on f3d03db to 360 on
577c66e (RTL simulation of the locked bench). Each walk reads every column with a hit at which it stops once
more than the reader does, up to one per segment for each walk. The hit queue's unit gate now opens only on a
push or a pop, ``(hit_valid & hit_ready) | queue_pop`` in place of ``hit_valid | ~unit_idle[6]``, which pays for
those reads. Trial q-t5 above had tried that enable alone. With both changes release 2.0 draws 34.70 mW in t7,
0.54 mW under 92b119b's layout.

On 577c66e's RTL ``make bench`` passed all twelve runs (2,304 cycles per event, fit latency 25 cycles), and
``make candidates`` passed all 19 cases at GRADE=117 and GRADE=150. Sign-off's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` checks on ``signoff/shr_lp.toml``, on the same RTL before the rename, gave 99.7% of
lines, 99.4% of branches, every control mutant caught and one survivor, ``u_fit_result.queue_pop`` in the entry
age, as before.

Release 2.0's figures of t8 are those of its sign-off lp117-5, which built the same layout. The derivative's
come from sign-off's ``power`` and ``slack`` checks (``--only``) on t8's layout.

Not done: the qualifier's synthesis figures on t8, layouts of releases 2.1 and 3.0, ``make candidates`` at GRADE=135, and coverage and mutants in the derivative's configuration outside CI.

A first clean run of ``make signoff`` on commit cb8992a failed sign-off's ``rebuilt`` check (0 of 9), because
the released views were still those of lp117-4, and its ``record`` check would have compared the figures with the
old rows of ``runs/signoff.csv``. It was stopped in the DRC deck, after every other check that it had reached had
passed. The views (96301a4) and both records (6a4bcd9, bd36152) were renewed from the working builds first.

Run lp117-5, ``make signoff THREADS=8`` on a clean checkout of commit 6a4bcd9, took 28 min 18 s (19 of them in
the DRC deck), built t8's ``final.def`` again (aa8bb580, as in the working build) and passed::

    SIGNOFF PASS shr_lp: 31 passed; not applicable: lock, frozen, levels
    LEF MATCH: 198 pins

Every own check passed on it (utilization 53.3%, gated flops 98.5%, insertion delay 2.298 ns, idle 9.0% and
partial 29.0% of full load at the typical corner). Sign-off's power check gave 34.70 mW, with the clock network
at 5.80 mW and the macros at 16.03 mW, against 35.24, 6.33 and 16.02 mW in lp117-4. The worst setup path in
``func`` runs inside the qualifier (``u_ct_qualify.down_below[6]`` to ``u_ct_qualify.step[3]``, +1.076 ns), and
in ``shift`` from ``scan_en`` to ``u_apb.warm_stage[1]`` (+0.878 ns). The only surviving mutant is
``u_fit_result.queue_pop`` in the entry age. ``make views-compare`` on the same layout puts the models within
19.6 ps of sign-off's flat timing (``s_axis_tdata[2]``, slow corner), 0.4 ps under the 20 ps allowed.

Run s150-7, ``make signoff-150 THREADS=8`` on a clean checkout of commit bd36152, took 30 min 28 s
(21 of them in the DRC deck), built t8's ``final.def`` again (e6a78cd7) and gave::

    SIGNOFF PASS shr_150: 30 passed; not applicable: lock, frozen, rebuilt, levels
    PIN ORDER MATCH: 196 signal pins in the same names, layers, sides and order

Every own check passed on it: utilization 53.8%, gated flops 98.5% (6,573 of 6,674), insertion delay 2.186 ns,
idle 9.1% and partial 29.2% of full load, 324 of 324 spares reachable. Setup +0.467 ns in ``func`` and +1.200 ns
in ``shift``, hold +0.052 ns, 45.26 mW.

``make paths`` ran on the working builds of both layouts (byte for byte those of lp117-5 and s150-7), with the
parasitics of their record runs linked into each results folder. In both the worst ``func`` setup path is the
downward walk's choice of its next column, from ``u_ct_qualify.down_below[6]`` through the segment's open
columns and the find-first-set to ``u_ct_qualify.step[3]``, about 35 cells deep: +1.075 ns at 8.51 ns and
+0.467 ns at 6.66 ns. The worst hold paths are those of sign-off's report (+0.046 ns into ``u_template1`` and
+0.052 ns from ``scan_in[3]`` into the hit queue).

Walk over every candidate column
--------------------------------

The segment walks left up to 15 candidate columns without a hit in a row to the reader in each segment. Two or
more such runs above columns of one or two hits still idled the fit lanes, because a column with one hit gives
them only 16 cycles and the next run then starts with the queue drained. ``make candidates`` measured 2,349 to
2,401 cycles per event in the several-run cases on commit cdcf0da (``runs/candidates.rst``). Commit 0eca408
gives each bank one walk over every candidate column in order, from the time that the bank fills until the
reader has it, and clears each column without a hit from the map (specification, section Column qualifier).

Each form was laid out as a trial of release 2.0 and of the derivative with ``make build/RELEASE/final.gds
THREADS=6`` in a results folder of its own, timed and priced by sign-off's ``power`` and ``slack`` checks
(``--only``, ``-D results=``) and measured by ``make check-utilization``.

.. list-table:: Trial layouts of the walk over every candidate column: full-load power (mW), worst setup and
   hold slack (ns), utilization
   :header-rows: 1
   :widths: 34 33 33

   * - RTL
     - Release 2.0 (goal 35.29 mW, 52% +- 2)
     - 150 MHz derivative (no power goal, 52% +- 2)
   * - cdcf0da, segment walks (lp117-5 and s150-7)
     - 34.70, +1.076, +0.046, 53.3%
     - 45.26, +0.467, +0.052, 53.8%
   * - w1, one walk per bank, one common-mode word
     - 35.99, +0.858, +0.059, 53.1%
     - 46.96, +0.469, +0.015, 53.7%
   * - w2, as w1 with single load enables for the map clears and two common-mode words
     - 35.48, +0.762, +0.050, 53.4%
     - 46.63, +0.544, +0.058, 53.8%
   * - w3, as w2 with the banks' read data ANDed with each unit's read valid in the RTL
     - the same ``final.def`` as w2
     - the same as w2
   * - w4, as w2 with operand isolation in a unit of its own
     - 35.27, +0.735, +0.037, 53.5%
     - 46.09, +0.325, +0.047, 54.1% (fails)
   * - w5, as w4 with each walk's next column chosen a cycle ahead (0eca408)
     - 35.00, +1.011, +0.027, 53.4%
     - 46.25, +0.566, +0.058, 53.8%

Sign-off's power by instance put w1's 1.29 mW over lp117-5 in the reader (+0.29 mW), the writer (+0.24 mW), the
qualifier (+0.25 mW) and the clock tree. The reader's map had taken a clear in every cycle, which kept its 64
bits off their clock gate, and each bit of the writer's map had taken a load enable of its own. w2 gives both
maps one enable for the clears, and keeps the common-mode words of both groups that a column spans, so that a
column is read in one pass. That took the walk's reach at the hand-over from column 35 to 38 when every column
is a candidate, and the workload's qualifier reads from 2,698 to 2,434.

The rest of w2's excess sat in registers that load once a column or less, such as the qualifier's common-mode
words (0.063 mW) and thresholds (0.033 mW) and the reader's transposing register: their inputs follow the banks'
capture registers, which every read of either unit changes, and a scan flop's input draws power whether its
clock is gated or not. w3 ANDed the data with each unit's read valid in the RTL, and synthesis folded the gates
into the load enables behind them and gave the same netlist. w4 puts the gates into ``shr_isolation``, a unit of
its own that synthesis keeps: the qualifier's common-mode words fell to 0.004 mW and its thresholds to 0.008
mW, and the reader lost 0.055 mW. The derivative's layout then went over its utilization bound. Its worst path
had become the scan walk's choice of its next column, from the reader's map (``u_ct_read.scan_map[2]``)
through the reader's find-first-set, which the qualifier used to skip the reader's next column, and its own, to
``u_ct_qualify.step[3]``, about 45 cells at +0.325 ns, and the router had sized up that cone. w5 chooses each
walk's next column a cycle ahead into a register, and no longer skips the reader's next column (the walk can
then decide a column that the reader reads as well, which costs reads and nothing else). The derivative's
slack came back to +0.566 ns and its utilization to 53.8%, and release 2.0 draws 35.00 mW, 0.29 mW under its
goal.

A form in which only the filling bank is walked, and the reader's map is never cleared, failed five cases of
``make candidates`` (``alternating``, ``split_columns``, ``sparse_last``, ``random_gaps_1`` and
``random_above_1``): the columns above the walk's reach that lie behind the last hit were then read by the
reader at the end of the bank, with the lanes on the last hits. It was not laid out.

The workload has no candidate column without a hit, so every qualifier read in it is spent on hit columns. On
0eca408's RTL the qualifier makes 2,441 reads in ``+test=workload`` (1,658 while the bank fills, 783 while it
is scanned) against the reader's 2,434, and decides 339 columns, all with a hit. These counts, and the figures
below on idle lanes, come from a probe in a copy of the testbench outside the repository that counts the
qualifier's reads and decisions and the cycles in which lane 0 is idle after the first fit.

With that probe, on 0eca408's RTL, neither the cases of ``make candidates`` that it was run on (the 19 of
commit cdcf0da and the five several-run layouts) nor a swept family left the lanes idle because of a candidate
column without a hit. The family makes every column a candidate and puts up to six single hits below column F,
a run of one to seven tails from column F up and full columns above, for every F from 30 to 41 at which 144
hits fit. Ten of 100 seeds of a second draw (a tail, one or two hits, or more, drawn column by column) left the
lanes idle for 6 or 7 cycles once, in the event after a hand-over that came 12 cycles late, with the reader on
hit columns. The hand-over follows the event's last common-mode write, whose time varies with the data by that
much, and the segment walks' RTL gives the same hand-over times on those layouts. None of it costs the input a
cycle.

Sign-off of the walk over every candidate column
------------------------------------------------

Sign-off's mutant check on 0eca408's RTL first left two more survivors than before in both configurations: the
reader's bank check on a map clear stuck at true (a control mutant) and the qualifier's test of its kept high
common-mode word inverted. ``make candidates`` gained ``held_tails`` and ``cm_steps`` (commit ab976a1), which
kill both, and both configurations run them as an extra bench of the coverage and mutant checks (``signoff/``).
The check then caught 27 of 30 mutants and 20 of 20 control mutants in either configuration, with 99.73% of
lines and 99.62% of branches covered in release 2.0's (99.63% in the derivative's). Three survive, and the
verification page gives the reasons.

Release 2.0's views were renewed from the working build, which is w5's layout (``make views`` and ``make
views-release``, commit 2e0f884), and its record from the same layout with ``--record`` (e81ec37). ``make
views-compare`` on it, with the record run's parasitics, puts the models within 13.1 ps of sign-off's flat
timing (``s_axis_tdata[2]``, slow corner, ``func``) and the hand-off constraints within 3.8 ps.

Run lp117-6, ``make signoff THREADS=8`` on a clean checkout of commit a3fd3c7 placed beside the repository's
working copy, took 26 min 13 s, built w5's ``final.def`` again (3e01bfe9) and passed::

    SIGNOFF PASS shr_lp: 32 passed; not applicable: frozen, levels
    LEF MATCH: 198 pins

Its lock check found the specification's locked limits beside the checkout and passed, where lp117-5's had
none to compare with. Every own check passed (utilization 53.4%, gated flops 98.5%, 6,390 of 6,488, insertion
delay 2.140 ns, idle 8.7% and partial 28.9% of full load at the typical corner, 8 of 8 chains, 324 of 324
spares). Sign-off's power check gave 35.00 mW, with the clock network at 5.82 mW and the macros at 16.11 mW,
against 34.70, 5.80 and 16.03 mW in lp117-5. The static drop is 0.875 mV on ``VDD`` and 0.650 mV on ``VSS``.
The worst setup path in ``func`` is the scan walk's choice of its next column, from
``u_ct_qualify.scan_from[4]`` through the candidate mask and the find-first-set to
``u_ct_qualify.scan_index[0]`` (+1.577 ns), and in ``shift`` from ``scan_en`` to ``u_apb.apb_prdata[10]``
(+1.011 ns). The worst hold is +0.027 ns at the fast corner, from ``u_regs.table_data[21]`` into
``u_template1``'s data input, against +0.046 ns on the same kind of path in lp117-5 (``make paths`` on the
working build with the record run's parasitics).

Run s150-8, ``make signoff-150 THREADS=8`` on a clean checkout of commit da5fe71 beside the working copy, took
25 min 17 s, built w5's derivative ``final.def`` again (4f447136, as in the working build) and gave::

    SIGNOFF PASS shr_150: 31 passed; not applicable: frozen, rebuilt, levels
    PIN ORDER MATCH: 196 signal pins in the same names, layers, sides and order

Every own check passed on it: utilization 53.8%, gated flops 98.5% (6,612 of 6,713), insertion delay 2.360 ns,
idle 9.8% and partial 29.8% of full load, 324 of 324 spares reachable. Setup +0.566 ns in ``func``, from
``u_fit_lane2.best_score[0]`` to ``u_fit_result.best_score[3]``, and +1.159 ns in ``shift``, hold +0.058 ns,
46.25 mW (clock network 8.96 mW, macros 18.30 mW), static drop 1.02 mV on ``VDD``. The same three mutants survive.
