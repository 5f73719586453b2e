Full load with candidate columns that hold no hit
=================================================

The interface page (section Throughput and latency) promises 2,304 cycles per event, with ``s_axis_tready``
high throughout, for back-to-back events of up to 144 hits with ``m_axis_tready`` held high, and 16 cycles per
hit above that. Strips that make their column a candidate without holding a hit cost the corner-turn reader
about seven cycles a column, and before the column qualifier (commit 613ac14) they stalled the input at full
load. ``make candidates`` (``tests/cases/candidates/candidates_tb.sv``) measures that rate on 25 fixed
layouts and on random ones, and checks the records of one more with the output held (``held_tails``). The
locked testbench's ``+test=candidates`` covers one of them.

Every run keeps the settings at their reset values (THRESHOLD 0x0C0C, WINDOW 0x3F00, TEMPLATE_SET 0, read back
before the run), loads pedestals of 100 to 400 counts with noise of 2 to 14 (8 to 14 in ``cm_steps``), no
masked strip and template set 0 of unit norm, and sets ``CTRL.run``. The source then offers the events back to
back with correct markers and ``s_axis_tvalid`` high in every cycle. Strips with no part in the layout sit exactly at their pedestal. Every
record is compared with the reference model, and the testbench also checks that the model finds exactly the
placed hits and that the candidate map, computed by the specification's rule, holds at least one column
without a hit. For the cases from ``middle_rising`` on, the map must also hold exactly the columns with a hit or
a tail. At the end it reads ``STALLS``, which must match the stall cycles that it counted, and
``EVENTS``, ``HITS``, ``CLUSTERS``, ``ERRORS`` and ``STATUS``.

Cases
-----

A tail is pedestal + (120, 90, 80, 70, 0, 0), or (0, 0, 70, 80, 90, 120) where named. It is over threshold in
three samples but peaks in sample 0 or 5, so it is no hit. A hit strip carries a pulse at least 60 counts over
its pedestal in every sample, peaking in sample 1 to 4. Columns are the six strips ``6g`` to ``6g+5``.

.. list-table::
   :header-rows: 1
   :widths: 14 50 14 22

   * - Case
     - Layout of each event
     - Events
     - Pass when
   * - ``tail_falling``
     - 144 hits in strips 240 to 383, tails in strips 0, 3, ..., 237 (40 columns without a hit ahead of the
       hits)
     - 5
     - 11,520 cycles, no stall
   * - ``tail_rising``
     - the same with the rising tail
     - 5
     - 11,520 cycles, no stall
   * - ``alternating``
     - end band as above, or start band (hits in strips 0 to 143, tails in every third strip of 144 to 383),
       in the order end, end, start, end, start, start, end, start
     - 8
     - 18,432 cycles, no stall
   * - ``above_full``
     - 184 hits in strips 200 to 383, tails in every fifth strip of 0 to 199
     - 7
     - first beats at most 2,944 cycles apart from event 2 on
   * - ``split_columns``
     - bands in the order of ``alternating``. In every column outside the band, strips 1 and 4 of the column
       are over threshold in three consecutive samples between them, but neither in three (over in samples
       k and k+1, then k+2 in the other strip, or the two other splits of the three samples)
     - 8
     - 18,432 cycles, no stall
   * - ``middle_gap``
     - hits in columns 0 to 11 and 52 to 63 (144), tails in every third strip of columns 12 to 51
     - 5
     - 11,520 cycles, no stall
   * - ``early_hit``
     - hits in column 0 and in strips 246 to 383 (144), tails in every third strip of 6 to 245, so 40 columns
       without a hit lie between the first hit column and the rest
     - 5
     - 11,520 cycles, no stall
   * - ``middle_rising``
     - hits in columns 0 to 11 and 42 to 53 (144), rising tails in every third strip of columns 12 to 41
     - 5
     - 11,520 cycles, no stall
   * - ``above_full_gap``
     - 184 hits in strips 0 to 89 and 290 to 383, tails in every third strip of 90 to 289
     - 7
     - as ``above_full``
   * - ``sparse_gap``
     - one hit in each of columns 0 to 17, tails in every third strip of columns 18 to 42, hits in columns 43
       to 63 (144)
     - 5
     - 11,520 cycles, no stall
   * - ``sparse_first``
     - one hit in column 0, tails in every third strip of columns 1 to 25, hits in columns 26 to 46, one hit in
       each of columns 47 to 63 (144)
     - 5
     - 11,520 cycles, no stall
   * - ``sparse_long``
     - one hit in each of columns 0 to 5, tails in every third strip of columns 6 to 40, hits in columns 41 to
       63 (144)
     - 5
     - 11,520 cycles, no stall
   * - ``sparse_last``
     - one hit in each of columns 0 to 16, hits in columns 17 to 37, tails in every third strip of columns 38
       to 62, one hit in column 63 (144)
     - 5
     - 11,520 cycles, no stall
   * - ``random_gaps``
     - a new random layout for every event at 144 hits (below)
     - 10
     - 23,040 cycles, no stall
   * - ``random_above``
     - the same, with about half of the events at 145 to 192 hits
     - 10
     - the schedule below
   * - ``two_runs``
     - one hit in column 0, tails in columns 1 to 15, one hit in column 16, tails in columns 17 to 31, hits in
       strips 192 to 333 (columns 32 to 54 and the first four strips of 55), 144 hits
     - 5
     - 11,520 cycles, no stall
   * - ``three_runs``
     - two hits in column 0, tails in columns 1 to 15, one hit in column 16, tails in columns 17 to 31, one hit
       in column 32, tails in columns 33 to 39, columns 40 to 62 full, two hits in column 63 (144)
     - 5
     - 11,520 cycles, no stall
   * - ``bounded_runs``
     - two hits in column 0, tails in columns 1 to 14, one hit in each of columns 15 and 16, tails in columns 17
       to 30, one hit in each of columns 31 and 32, tails in columns 33 to 39, columns 40 to 61 full, five hits
       in column 62 and one in column 63 (144)
     - 5
     - 11,520 cycles, no stall
   * - ``band_runs``
     - columns 0 to 15 full, one hit in column 16, tails in columns 17 to 31, one hit in column 32, tails in
       columns 33 to 47, columns 48 to 54 full, four hits in column 55 (144)
     - 5
     - 11,520 cycles, no stall
   * - ``above_full_runs``
     - one hit in column 0, tails in columns 1 to 15, one hit in column 16, tails in columns 17 to 31, columns
       32 to 61 full, one hit in each of columns 62 and 63 (184)
     - 7
     - as ``above_full``
   * - ``single_run``
     - one hit in column 0, tails in columns 1 to 15, hits in strips 96 to 238 (144)
     - 5
     - 11,520 cycles, no stall
   * - ``spaced_runs``
     - one hit in each of columns 0, 16, 32 and 48, tails in the nine columns above each of them (1 to 9, 17 to
       25, 33 to 41 and 49 to 57), columns 10 to 15, 26 to 31, 42 to 47 and 58 to 62 full, two hits in column
       63 (144)
     - 5
     - 11,520 cycles, no stall
   * - ``random_runs``
     - a new random layout of runs for every event at 144 hits (below)
     - 10
     - 23,040 cycles, no stall
   * - ``random_runs_above``
     - the same at 145 to 192 hits
     - 10
     - the schedule below
   * - ``reach_low``
     - one hit in column 0, tails in columns 1 to 39, columns 40 to 62 full, five hits in column 63 (144)
     - 5
     - 11,520 cycles, no stall
   * - ``reach_mid``
     - one hit in each of columns 0 and 2, tails in columns 1 and 3 to 38, columns 39 to 61 full, tails in
       column 62, four hits in column 63 (144)
     - 5
     - 11,520 cycles, no stall
   * - ``reach_rising``
     - ``reach_low`` with the rising tail
     - 5
     - 11,520 cycles, no stall
   * - ``reach_high``
     - tails in columns 0 to 34, one hit in each of columns 35 to 40, columns 41 to 63 full (144)
     - 5
     - 11,520 cycles, no stall
   * - ``random_reach``
     - a new random layout for every event at 144 hits, every column a candidate (below)
     - 10
     - 23,040 cycles, no stall
   * - ``random_mixed``
     - a new random layout of blocks and runs for every event at 144 hits (below)
     - 10
     - 23,040 cycles, no stall
   * - ``held_tails``
     - four hits in each of columns 0 to 35 with tails in columns 36 to 63, and tails in columns 0 to 39 with
       columns 40 to 63 full, in turn, with ``m_axis_tready`` held low during every other event (below)
     - 10
     - every record, counter and trailer, no rate
   * - ``cm_steps``
     - groups raised by different offsets, hits just over threshold in the columns that straddle two groups
       and beside them, tails in the other columns (below)
     - 10
     - 23,040 cycles, no stall

In the sparse cases the single hit of column ``g`` is in strip ``6g + g mod 6``. In ``sparse_gap``,
``sparse_first`` and ``sparse_long`` the single hits leave little work queued for the fit lanes when the reader
reaches the run of columns without a hit. In ``sparse_first`` the run follows the first hit column of the event,
and the event ends with single hits, so that less is queued when the next bank is handed over. ``sparse_last``
is the mirror case, whose run ends right below the last hit column.

In the cases from ``two_runs`` on, a tail column carries the falling tail in its strips 0 and 3, and a column of
``n`` hits holds them in its strips 0 to ``n - 1``. A full column has six hits.

A random layout has 24 to 56 hit columns of 1 to 6 hits each, at random strips of the column, in one to six
blocks. The other columns form runs of random length ahead of the blocks, between them and behind them. A run
carries falling or rising tails, now and then both, in one to six strips of each column, and one column in ten
is quiet. A quarter of the free strips of hit columns carry a tail. Few hit columns and uneven runs are drawn
more often, because long runs between hit columns are what costs cycles. The seed is the number that ends the
case name (``random_gaps_3``), or ``+seed=N``, and ``make candidates`` runs ``random_gaps`` with seeds 1 to 4 and
``random_above`` with seeds 1 and 2.

A ``random_runs`` layout is built from column 0 up out of blocks. A block is either a band of 1 to 8 full
columns or a column of one or two hits with a run of 1 to 15 tail columns above it, and the two are drawn with
equal chance. Blocks are drawn until the event holds its hits, 144 in ``random_runs`` and 145 to 192 in
``random_runs_above``. The last band is cut short to the hits that are left, and so is a hit column drawn with
two hits where one is left. A run is drawn no longer than leaves room above it for the remaining hits in full
columns, and where no run fits, the block is a band. The columns above the last block are all quiet or all
tails, drawn with equal chance, but always tails in an event without a run, because every event must hold a
candidate column without a hit. Every column below the last hit is therefore a hit column or a tail column, and
every one of them is a candidate. ``make candidates`` runs ``random_runs`` with seeds 1 to 6 and
``random_runs_above`` with seeds 1 and 2. The log gives the blocks of every event in order, as ``2+15`` (a column
of two hits and 15 tail columns), ``6 full`` (a band) and ``3 full + 4`` (a band cut to three full columns and
four hits), with the longest run.

A qualifier that decides every candidate column in one ascending walk per bank, started while the bank fills,
can reach only about column 38 by the time the last beat of an event is in, when every column is a candidate.
The cases from ``reach_low`` on put few hits low, many candidate columns without a hit just below
and above it, and the bulk of the hits higher up. Their tails and hit columns follow the rule of the cases from
``two_runs`` on, with the rising tail where named. Every column of the fixed cases is a candidate.

A ``random_reach`` layout has every column a candidate. A column F is drawn from 30 to 42, and 0 to 8 columns
below it, at random, hold one or two hits each, with tails in the other columns below F. A run of 0 to 8 tail
columns follows from F, then full columns until the event holds 144 hits, the last of them partial where the
count needs it, and tail columns fill the rest. A draw whose full columns do not fit is drawn again. The tails
of one event are all falling or all rising, with equal chance. The log gives F, the hit columns below it as
``2 in 17`` (two hits in column 17), the run, and the columns of the upper hits. ``make candidates`` runs seeds
1 to 6.

A ``random_mixed`` layout is built from column 0 up, like ``random_runs``, and can also hold tails below the
first hit, runs directly above a band, hit columns side by side, hit columns of three to five hits, rising
tails and tails in any strip. Half of the events start with a run of 1 to 20 tail columns. A block is then a
band of 1 to 8 full columns (two chances in five) or a column of 1 to 5 hits (one or two hits three times in
five), followed by a run of 0 to 20 tail columns, none one time in four. A run is drawn no longer than leaves
room for the hits still to place in full columns, and a hit column that would not leave that room becomes a
band. The last band is cut short to the hits that are left. For each event the draw picks falling, rising or
mixed tails (either kind strip by strip), tails in strips 0 and 3 or in any strips of a tail column (each with
a chance of 40%, at least one), and in half of the events a tail in a quarter of the free strips of hit columns.
The columns above the last block are all tails or all quiet, as in ``random_runs``. The log gives the blocks as
``3+12`` (a column of three hits and 12 tail columns), ``6 full+4`` (a band and a run of four) and ``2 full and
5+0`` (a band cut to two full columns and five hits). ``make candidates`` runs seeds 1 to 4.

``held_tails`` aims at the bank that each map clear of the qualifier names (specification, section Column
qualifier). Once a drawn number of records (1 to 8) of an even event has arrived, the sink holds
``m_axis_tready`` low until a drawn 16 to 400 cycles after the last beat of the next event, which the interface
page allows (section Throughput and latency). The record FIFO, the result buffer and the hit queue fill and the
reader stops, while the odd event fills and its walk clears its tail columns 0 to 39. The reader still has the
upper hit columns of the even event to read, so a clear that also reached the bank being read would lose hits.
Without the hold such a clear does not show (section Held output and common-mode steps). The even events hold
their hits in strips 0 to 3 of each column, because clusters of four fill the held pipeline with fewer hits
than full columns do, and the reader stops lower in the event. The testbench checks that each hold begins
before the odd event's first beat of sample 5, and that a record offered while ``m_axis_tready`` is low stays
unchanged until it is taken.

``cm_steps`` aims at the two common-mode words that the qualifier keeps, one for each group parity. Its noise of
8 to 14 lets every group keep an offset of 24 in its mean (the lowest common-mode threshold of its strips). In
event ``e`` every strip of group ``c`` is raised by 22 to 24 counts in each sample where ``(c + e) mod 3`` is
0, and by 0 to 2 elsewhere, so neighbouring groups, groups two apart and one group in consecutive events each
differ by about 22 counts in some events. Offsets are never negative, so the samples of a hit over threshold
stay out of the mean and the common mode equals the offset. Each column that straddles two groups (5, 10, 21,
26, 37, 42, 53 and 58) holds hits in the strips of one of its groups only, drawn for each column, each column
beside it two hits at drawn strips, and every other column tails. These hits are 1 to 3 counts over threshold in
three consecutive samples once the right common mode is removed, with the peak in sample 1 to 4 and zero in the
other samples, so a word about 22 counts too high takes every hit out of the column. Events 2, 5 and 8 cover
columns 0 to 11 only, event 6 starts at column 5 with hits in its upper part and event 9 at column 10 with hits in
its lower part. The walk after a short event therefore starts on groups whose words the walk before read last.
An event holds 14 to 60 hits, so the rate is judged as well.

The cycles run from the first beat of event 0 to the last beat of the last event, both counted. Above full load
every event waits at the input, and the first two events start with both banks free, so that case is judged
by the spacing of first beats from event 2 on. ``random_above`` mixes loads, so its limit is the last beat of a
schedule in which event ``e`` is written in 2,304 cycles and read once it is written and event ``e - 1`` has
been read. The read takes 2,304 cycles, or 16 a hit above 144 hits, and event ``e + 2`` may enter the bank once
it ends. ``random_runs_above`` is judged by the same schedule. A run takes 0.1 to 0.4 s to simulate, and the
build about 15 s.

Results
-------

Commands, with the RTL of commit 613ac14^ exported as
``git archive 613ac14^ rtl | tar -x -C build/candidates_old/``::

    make candidates GRADE=117 THREADS=4 CANDIDATES_RTL_DIR=build/candidates_old/rtl
    make candidates GRADE=117 THREADS=4
    make candidates GRADE=150 THREADS=4 CANDIDATES_RTL_DIR=build/candidates_old/rtl
    make candidates GRADE=150 THREADS=4

The last runs were on commit 9a3cbfa, whose ``rtl/`` is that of 92b119b. The same runs at GRADE=135, and on an
export of 613ac14's own ``rtl/``, gave the same figures as the lines of the table, case for case. The figures
do not depend on the grade.

.. list-table:: Cycles, and STALLS, at GRADE=117 and GRADE=150 alike
   :header-rows: 1
   :widths: 16 28 28 28

   * - Case
     - 613ac14^
     - 613ac14 and 92b119b
     - Expected
   * - ``tail_falling``
     - 11,997, STALLS 477: FAIL
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``tail_rising``
     - 11,997, STALLS 477: FAIL
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``alternating``
     - 19,601, STALLS 1,169: FAIL
     - 18,432, STALLS 0: pass
     - 18,432
   * - ``above_full``
     - 3,046 per event: FAIL
     - 2,944 per event: pass
     - 2,944
   * - ``split_columns``
     - 19,601, STALLS 1,169: FAIL
     - 18,432, STALLS 0: pass
     - 18,432
   * - ``middle_gap``
     - 11,814, STALLS 294: FAIL
     - 11,814, STALLS 294: FAIL
     - 11,520
   * - ``early_hit``
     - 11,880, STALLS 360: FAIL
     - 11,880, STALLS 360: FAIL
     - 11,520

Lines of the GRADE=150 run on ``rtl/``::

    pass  candidates alternating on rtl: 18432 cycles for 8 events (2304 per event, limit 2304), STALLS 0
    pass  candidates above_full on rtl: 2944 cycles per event at 184 hits (limit 2944), STALLS 3086
    FAIL  candidates middle_gap on rtl: 11814 cycles for 5 events (2363 per event, limit 2304), STALLS 294, s_axis_tready first low 4608 cycles after the first beat

Before the qualifier ``tail_falling`` loses 477 cycles over five events, about 119 per event once both banks
are in use, and ``above_full`` 102 per event. ``split_columns`` loses exactly what the tails lose, and the
qualifier takes it to 2,304 cycles per event, since it applies the hit rule strip by strip rather than the map's
column rule.

Misses of the first qualifier
-----------------------------

``middle_gap`` and ``early_hit`` failed on the RTL of 613ac14 and 92b119b, with the same figures as before the
qualifier. In both, ``s_axis_tready`` first fell 4,608 cycles after the first beat of event 0, in the cycle in
which the first beat of event 2 was offered, and from there on the first beats were 2,440 cycles apart, 136 more
than an event's 2,304. That qualifier walked up from column 0 while a bank filled and down from column 63 while
it was read, and each walk stopped at its first column with a hit. Columns without a hit that lie between two hit
columns of one event were therefore still read by the reader, about seven cycles each, while the lanes drained
the eight-entry hit queue. Forty such columns cost more than that queue holds. The promise of the interface page
covers every event of up to 144 hits, so both cases stayed in the target as failing, and ``make candidates``
ended non-zero until the segment walks of commit 577c66e mended them (section Runs between hit columns). The same
layouts with 10 or 20 hitless columns between the two hit groups ran at 2,304 cycles per event in a trial build
outside the target.

Checks that the testbench itself can fail: every case failed on 613ac14^ as shown, and on a copy of ``rtl/``
whose amplitude rounds with +63 instead of +64 both cases tried stopped at the first cluster record::

    FAIL  candidates tail_falling on build/candidates_work/rounding/rtl: event 0: expected 407bc2a36c9029fb last 0 (... charge 7012 ...), got 407bc2a36c7029fb last 0 (... charge 7011 ...)

Runs between hit columns
------------------------

The cases from ``middle_rising`` on were run on an export of the RTL of commit f3d03db, with the commands below.
The seven earlier cases gave the figures of the 613ac14 column above, case for case, and GRADE=150 gave the
figures of GRADE=117::

    git archive f3d03db rtl | tar -x -C build/cand41_before/
    make candidates GRADE=117 THREADS=4 CANDIDATES_RTL_DIR=build/cand41_before/rtl
    make candidates GRADE=150 THREADS=4 CANDIDATES_RTL_DIR=build/cand41_before/rtl

The column after the mend is the RTL of commit 577c66e, whose walks cover every 16-column segment
(specification, section Column qualifier). It was run at GRADE=117 and GRADE=150 on that RTL and on the same
RTL before a rename of one signal, and again on an export of the commit for this record::

    git archive 577c66e rtl | tar -x -C build/docs41/
    make candidates GRADE=117 THREADS=2 RESULTS_DIR=build/docs41/r117 CANDIDATES_RTL_DIR=build/docs41/rtl
    make candidates GRADE=150 THREADS=2 RESULTS_DIR=build/docs41/r150 CANDIDATES_RTL_DIR=build/docs41/rtl

All 19 cases passed in both configurations with the same figures, the seven earlier cases at 11,520 and 18,432
cycles without a stall and ``above_full`` at 2,944 cycles per event (STALLS 3,086), so the misses of f3d03db and
of the first qualifier are mended. ``random_above_2`` ends 30 cycles sooner than on f3d03db. ``make ci`` runs
``make candidates`` at GRADE=117 and GRADE=150 from commit cb8992a on. Lines of the GRADE=150 run::

    pass  candidates middle_gap on build/docs41/rtl: 11520 cycles for 5 events (2304 per event, limit 2304), STALLS 0
    pass  candidates above_full_gap on build/docs41/rtl: 2944 cycles per event at 184 hits (limit 2944), STALLS 3086
    pass  candidates random_above_2 on build/docs41/rtl: 24986 cycles for 10 events at 1580 hits (limit 25088), STALLS 1946

.. list-table:: Cycles, and STALLS, at GRADE=117 and GRADE=150 alike
   :header-rows: 1
   :widths: 16 28 28 28

   * - Case
     - f3d03db
     - After the mend
     - Expected
   * - ``middle_rising``
     - 11,613, STALLS 93: FAIL
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``above_full_gap``
     - 3,031 per event: FAIL
     - 2,944 per event: pass
     - 2,944
   * - ``sparse_gap``
     - 11,520, STALLS 0: pass
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``sparse_first``
     - 11,661, STALLS 141: FAIL
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``sparse_long``
     - 11,804, STALLS 284: FAIL
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``sparse_last``
     - 11,628, STALLS 108: FAIL
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``random_gaps_1`` to ``_4``
     - 23,040, STALLS 0 each: pass
     - 23,040, STALLS 0 each: pass
     - 23,040
   * - ``random_above_1``
     - 23,563 at 1,561 hits, STALLS 523: pass
     - 23,563 at 1,561 hits, STALLS 523: pass
     - 23,664
   * - ``random_above_2``
     - 25,016 at 1,580 hits, STALLS 1,976: pass
     - 24,986 at 1,580 hits, STALLS 1,946: pass
     - 25,088

In the failing cases at 144 hits, ``s_axis_tready`` first falls in the cycle in which event 2 is offered (event 3
in ``middle_rising``), and the first beats of events 2 to 4 are 2,332 (``sparse_last``) to 2,404
(``sparse_long``) cycles apart on average. In ``above_full_gap`` they are 3,031 cycles apart, 87 more than 16 a
hit. ``middle_rising``, with 30 columns of rising tails between its hit columns, loses 93 cycles over five events,
where ``middle_gap`` with 40 columns of falling tails loses 294. ``sparse_gap`` passes, while ``sparse_long``, with
six single hits ahead of 35 columns, loses 100 cycles an event.

The random layouts did not find the miss. ``random_gaps`` with seeds 5 to 24 also gave 23,040 cycles and no
stall on f3d03db. In the six seeded runs of ``make candidates`` the longest run between two blocks is 28 columns,
and the fixed cases that fail have runs of 25 to 40. The fixed cases measure the miss, and the random ones
guard the other layouts.

The new checks were each seen to fail once. The failing cases above fail on the rate. On an export of
613ac14^, ``random_gaps_1`` and ``_2`` gave 23,238 and 23,236 cycles (STALLS 198 and 196), and ``random_above_1``
and ``_2`` gave 24,030 and 25,292 cycles against limits of 23,664 and 25,088, all FAIL. A copy of the testbench
outside the target that renders rising tails at the pedestal stopped at the first event::

    FAIL  candidates random_gaps_1 on build/cand41_check/rtl: event 0: candidate map ffff07fc0007faff, but the layout gives fffffffdffbfffff

Not run: other seeds of the fixed cases and of ``random_above``, any case at GRADE=135 on f3d03db or 577c66e,
masked strips, noise on the quiet strips, netlist simulation, and periods other than each grade's own (the
cycle counts depend on the period only through the APB set-up).

Several runs in one event
-------------------------

The cases from ``two_runs`` on hold two or three runs of up to 15 tail columns in one event, each above a
column of one or two hits, where the earlier fixed cases hold one long run. They were run on an export of the
RTL of commit cdcf0da, whose ``rtl/`` is that of 577c66e (the segment walks), made with HEAD at cdcf0da::

    git archive HEAD rtl | tar -x -C build/tests44/before
    make candidates GRADE=117 THREADS=4 RESULTS_DIR=build/tests44/g117 CANDIDATES_RTL_DIR=build/tests44/before/rtl
    make candidates GRADE=150 THREADS=4 RESULTS_DIR=build/tests44/g150 CANDIDATES_RTL_DIR=build/tests44/before/rtl

Both grades gave the same figures, case for case. The 19 earlier cases passed with the figures of the column
after the mend in the section above. Each run of all 35 cases took 21 to 23 s, and a build alone 15 s.
Lines of the GRADE=150 run::

    FAIL  candidates three_runs on build/tests44/before/rtl: 11835 cycles for 5 events (2367 per event, limit 2304), STALLS 315, s_axis_tready first low 4608 cycles after the first beat
    FAIL  candidates above_full_runs on build/tests44/before/rtl: 3007 cycles per event at 184 hits (limit 2944), STALLS 3548
    FAIL  candidates random_runs_1 on build/tests44/before/rtl: 23072 cycles for 10 events (2308 per event, limit 2304), STALLS 32, s_axis_tready first low 11520 cycles after the first beat
    pass  candidates spaced_runs on build/tests44/before/rtl: 11520 cycles for 5 events (2304 per event, limit 2304), STALLS 0

The column 0eca408 comes from the same two commands on that commit's RTL, the walk over every candidate column,
without ``CANDIDATES_RTL_DIR`` (``RESULTS_DIR=build/after117`` and ``build/after150``). Every case passes at
both grades with the same figures, and no case is slower than on cdcf0da.

.. list-table:: Cycles, and STALLS, at GRADE=117 and GRADE=150 alike
   :header-rows: 1
   :widths: 16 28 28 28

   * - Case
     - cdcf0da
     - 0eca408
     - Expected
   * - ``two_runs``
     - 11,742, STALLS 222: FAIL
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``three_runs``
     - 11,835, STALLS 315: FAIL
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``bounded_runs``
     - 11,739, STALLS 219: FAIL
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``band_runs``
     - 11,586, STALLS 66: FAIL
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``above_full_runs``
     - 3,007 per event, STALLS 3,548: FAIL
     - 2,944 per event, STALLS 3,098: pass
     - 2,944
   * - ``single_run``
     - 11,520, STALLS 0: pass
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``spaced_runs``
     - 11,520, STALLS 0: pass
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``random_runs_1``
     - 23,072, STALLS 32: FAIL
     - 23,040, STALLS 0: pass
     - 23,040
   * - ``random_runs_2``, ``_3``, ``_5`` and ``_6``
     - 23,040, STALLS 0 each: pass
     - 23,040, STALLS 0 each: pass
     - 23,040
   * - ``random_runs_4``
     - 23,045, STALLS 5: FAIL
     - 23,040, STALLS 0: pass
     - 23,040
   * - ``random_runs_above_1``
     - 24,144 at 1,562 hits, STALLS 1,104: pass
     - 24,074 at 1,562 hits, STALLS 1,034: pass
     - 24,176
   * - ``random_runs_above_2``
     - 26,042 at 1,686 hits, STALLS 3,002: pass
     - 26,042 at 1,686 hits, STALLS 3,002: pass
     - 26,144

From event 2 on, the first beats of the fixed cases that fail are 2,367 (``two_runs``), 2,401 (``three_runs``),
2,369 (``bounded_runs``) and 2,360 (``band_runs``, 2,337 on average) cycles apart at most, and 3,007 in
``above_full_runs``, 63 more than 16 a hit. In ``two_runs``, ``three_runs``, ``bounded_runs`` and
``above_full_runs``, ``s_axis_tready`` first falls in the cycle in which event 2 is offered, and in
``band_runs`` when event 3 is. ``single_run``, with one run of 15 columns above a single hit, passes, as does
``spaced_runs`` with four runs of nine. Every fixed case that fails holds two runs of 14 or 15 columns in one
event, at full load or above it. The interface page promises 2,304 cycles per event wherever the hits lie, so the
five cases stay in the target as failing.

The random family found the miss in two of six seeds, at small cost. In ``random_runs_1`` the input first
stalls before event 5, whose bank holds event 3 (runs of 15, 9 and 8 columns above its first three hit
columns), and the
first beats of events 2 to 9 are 2,336 cycles apart at most. In ``random_runs_4`` it stalls for 5 cycles before
event 3, whose bank holds event 1 (runs of 12, 2, 9 and 10 columns), and they are 2,309 apart at most. Both
``random_runs_above`` runs end within their schedules, by 32 and 102 cycles.

The rate checks failed on cdcf0da as shown. A copy of the testbench outside the target that renders the tails
of strips 120 to 383 at the pedestal stopped at the first event of each case tried::

    FAIL  candidates two_runs on build/tests44/before/rtl: event 0: candidate map 00ffffff000fffff, but the layout gives 00ffffffffffffff
    FAIL  candidates random_runs_2 on build/tests44/before/rtl: event 0: candidate map fffff0803c0fffff, but the layout gives ffffffffffffffff

The random draw of ``random_runs`` cannot produce some layouts. Its runs are 15 columns long at most, column 0
always holds hits, a run always sits above a column of one or two hits and never directly above a band, and two
such hit columns always have a run between them (``bounded_runs`` has them side by side in columns 15 and 16).
Hit columns hold one, two or six hits, other than the last one, and the hits sit in the lowest strips of their
column. Tails are falling, in strips 0 and 3 only, and never in hit columns, and no column below the last hit is
quiet. Because a run must leave room for the hits still to place, the upper columns of an event are bands more
often than the lower ones. ``random_runs`` holds 144 hits in every event, so it mixes no loads.

Not run: other seeds of ``random_runs`` and ``random_runs_above``, any of the new cases at GRADE=135, and
netlist simulation.

Runs past the fill-time walk
----------------------------

The cases from ``reach_low`` on were run on an export of the RTL of commit 53ffb0a, whose ``rtl/`` is that of
577c66e (the segment walks), with the testbench of commit 0652b34::

    git archive 53ffb0a rtl | tar -x -C build/tests44b/before
    make candidates GRADE=117 THREADS=4 RESULTS_DIR=build/tests44b/g117 CANDIDATES_RTL_DIR=build/tests44b/before/rtl
    make candidates GRADE=150 THREADS=4 RESULTS_DIR=build/tests44b/g150 CANDIDATES_RTL_DIR=build/tests44b/before/rtl

Both grades gave the same figures, case for case, and the 35 earlier cases gave the figures of the sections
above (the cdcf0da column for the several-run cases). A run of all 49 cases from an empty folder took 20 to
22 s, of which the build was about 11 s. Every event of the new cases held exactly 144 hits in the log. Lines
of the GRADE=150 run::

    pass  candidates reach_low on build/tests44b/before/rtl: 11520 cycles for 5 events (2304 per event, limit 2304), STALLS 0
    FAIL  candidates random_reach_2 on build/tests44b/before/rtl: 23089 cycles for 10 events (2309 per event, limit 2304), STALLS 49, s_axis_tready first low 6912 cycles after the first beat
    FAIL  candidates random_reach_6 on build/tests44b/before/rtl: 23052 cycles for 10 events (2306 per event, limit 2304), STALLS 12, s_axis_tready first low 9216 cycles after the first beat
    pass  candidates random_mixed_1 on build/tests44b/before/rtl: 23040 cycles for 10 events (2304 per event, limit 2304), STALLS 0

The column 0eca408 comes from the same two commands on that commit's RTL, the walk over every candidate column,
without ``CANDIDATES_RTL_DIR`` (``RESULTS_DIR=build/after117`` and ``build/after150``). Every case passes at
both grades with the same figures, and no case is slower than on cdcf0da.

.. list-table:: Cycles, and STALLS, at GRADE=117 and GRADE=150 alike
   :header-rows: 1
   :widths: 16 28 28 28

   * - Case
     - 53ffb0a
     - 0eca408
     - Expected
   * - ``reach_low``
     - 11,520, STALLS 0: pass
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``reach_mid``
     - 11,520, STALLS 0: pass
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``reach_rising``
     - 11,520, STALLS 0: pass
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``reach_high``
     - 11,520, STALLS 0: pass
     - 11,520, STALLS 0: pass
     - 11,520
   * - ``random_reach_1``, ``_3``, ``_4`` and ``_5``
     - 23,040, STALLS 0 each: pass
     - 23,040, STALLS 0 each: pass
     - 23,040
   * - ``random_reach_2``
     - 23,089, STALLS 49: FAIL
     - 23,040, STALLS 0: pass
     - 23,040
   * - ``random_reach_6``
     - 23,052, STALLS 12: FAIL
     - 23,040, STALLS 0: pass
     - 23,040
   * - ``random_mixed_1`` to ``_4``
     - 23,040, STALLS 0 each: pass
     - 23,040, STALLS 0 each: pass
     - 23,040

The four fixed cases pass on the segment walks, as ``single_run`` does. Each holds one long run of 35 to 39
columns without a hit, and the other runs of ``reach_mid`` are of one column. ``random_reach`` found the miss of
the several-run cases in two of six seeds. In ``random_reach_2`` the input first stalls before event 3, whose bank
holds event 1 (hits in columns 1, 11, 17 and 27 below F = 37, so runs of 9, 5, 9 and 11 tail columns up to the
band at column 39), and the first beats of events 2 to 9 are 2,335 cycles apart at most. In ``random_reach_6`` it
stalls before event 4, whose bank holds event 2 (hits in columns 4, 12, 16 and 31, runs of 7, 3, 14 and 4 columns
up to column 36), and they are 2,316 apart at most. The interface page promises 2,304 cycles per event wherever
the hits lie, so both stay in the target as failing.

Two copies of the testbench outside the target were run on ``reach_rising``, ``random_reach_1``,
``random_mixed_1`` and ``_2``, and both were seen to fail. The first renders rising tails at the pedestal and
stopped every case at its first event with rising tails. The second renders tails only in strips 0 and 3 of a
column. It stopped both ``random_mixed`` cases at their first event with tails in any strips, and passed the other
two, whose tails all lie in strips 0 and 3::

    FAIL  candidates reach_rising on build/tests44b/before/rtl: event 0: no candidate column without a hit
    FAIL  candidates random_mixed_1 on build/tests44b/before/rtl: event 5: candidate map fffefdff3d7febf7, but the layout gives ffffffffffffffff

Both draws leave some layouts out. ``random_reach`` redraws until the full columns fit above F and the run,
so the band never starts above column 42, and in the six seeds F lies between 30 and 40 and the band
starts between columns 30 and 42. The hits below F sit at uniform positions, so with several of them the runs
between are short, and only 7 of its 60 events hold no hit below F. Its columns below F hold one or two
hits, its band is never broken by a tail column, and its tails are of one kind per event, in strips 0 and 3. In
``random_mixed`` a long run early in the event uses up the room, so the upper blocks mostly follow each other
without a run, and the runs are 20 columns long at most (in its 40 events the longest run of an event is 7 to
20). Its hits always sit in the lowest strips of their column, and no column below the last hit is quiet. Both
families hold 144 hits in every event, so they mix no loads.

Not run: other seeds of both families, any of the new cases at GRADE=135, and netlist simulation.

Held output and common-mode steps
---------------------------------

``held_tails`` and ``cm_steps`` were added to find mistakes in two parts of the column qualifier that the rate
cases leave alone: the bank that each map clear names (``drop_bank``), and the bookkeeping of the two
common-mode words. They were run with the testbench of commit ab976a1 on its ``rtl/``, which is that of 0eca408
(the walk over every candidate column)::

    make candidates GRADE=117 THREADS=4 RESULTS_DIR=build/tests44c/g117
    make candidates GRADE=150 THREADS=4 RESULTS_DIR=build/tests44c/g150

All 50 cases passed at both grades, and each run of all of them took 18 s. The 48 earlier cases ran at 11,520,
18,432 or 23,040 cycles without a stall where full load is judged, and within their limits above it
(``above_full_runs`` at 2,944 cycles per event with STALLS 3,098, ``random_runs_above_1`` at 24,074 cycles
against 24,176). Lines of the GRADE=150 run::

    pass  candidates held_tails on rtl: 235 records for 10 events, m_axis_tready low 5 times for 1745 to 2355 cycles, STALLS 6229
    pass  candidates cm_steps on rtl: 23040 cycles for 10 events (2304 per event, limit 2304), STALLS 0

.. list-table:: The new cases on the RTL of 0eca408
   :header-rows: 1
   :widths: 14 36 36 14

   * - Case
     - GRADE=117
     - GRADE=150
     - Expected
   * - ``held_tails``
     - 235 records, holds of 1,746 to 2,356 cycles, STALLS 6,229: pass
     - 235 records, holds of 1,745 to 2,355 cycles, STALLS 6,229: pass
     - every record
   * - ``cm_steps``
     - 23,040, STALLS 0: pass
     - 23,040, STALLS 0: pass
     - 23,040

Each hold is one cycle shorter at GRADE=150, and every other figure is the same at both grades. ``held_tails``
takes 2,927 cycles per event on average, because the even event's bank is held and the next even event waits
for it. Each hold began after 2 to 8 records of its even event and 1,227 to 1,612 cycles before the odd event's
first beat of sample 5. A copy of the testbench outside the target that reads the reader's map at each hand-over
showed that when the odd event's last common mode was written, 14 to 20 hit columns of the even event (from
column 16 to 22 up to column 35) were still unread, at both grades.

Mistakes caught
~~~~~~~~~~~~~~~

Each change below was made in a copy of ``rtl/`` outside the target and run through all 50 cases at
GRADE=117, with ``CANDIDATES_RTL_DIR`` naming the copy. The first nine concern the common-mode words of
``shr_ct_qualify``, and the last three the bank of a clear.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Cases that failed
     - First miss
   * - the low group's word is taken when one of its parity is kept, whatever its group
     - ``cm_steps``
     - event 1
   * - the same for the high group's word
     - ``cm_steps``
     - event 0
   * - the kept words stay valid when a walk starts
     - ``cm_steps``
     - event 3, after short event 2
   * - a walk's first column reads no low word that is kept
     - ``cm_steps``
     - event 9, starting at column 10
   * - a walk's first column reads no high word that is kept
     - ``cm_steps``
     - event 6, starting at column 5
   * - a column that needs both words reads only the low one
     - ``cm_steps``
     - event 6
   * - every strip takes the word of the even group
     - ``cm_steps``
     - event 0
   * - a high word is stored in the low group's place
     - ``cm_steps``
     - event 0
   * - a clear of the filling bank also clears the map being scanned
     - ``held_tails``, ``random_above_2``
     - event 0, 80 of 144 hits
   * - a clear of the scanned bank also clears the writer's map
     - none
     -
   * - a clear in the cycle of a hand-over reaches the incoming map of either bank
     - none
     -

Every miss was a record that differed from the model, for example::

    FAIL  candidates held_tails on build/tests44c/mutants/scan_drop_bank/rtl: event 0: expected 403cc1a0f6242f44 last 0 (cluster type 01 tag 0 position 1944 ...), got 8028050000000000 last 1 (trailer tag 0 hits 80 sent 20 ...)
    FAIL  candidates cm_steps on build/tests44c/mutants/cache_clear/rtl: event 3: expected 4310b1401f2408ff last 0 (... position 534 time 10 charge 249 size 4 ...), got 432105600581004e last 0 (... position 1056 time 43 charge 44 size 1 ...)

Three copies of the testbench or the model outside the target show what the checks rest on:

- With no hold (``held_tails`` with its holds left out), ``held_tails`` passed on ``rtl/`` and also on the copy
  whose clears reach the scanned map. The hold is what finds that mistake.
- With every offset at zero, ``cm_steps`` passed on ``rtl/`` and on all nine copies of the common-mode changes.
  The steps are what find them.
- A copy of the model whose common mode of group 1 is 3 counts high failed both cases at the first event, at
  its first cluster in ``held_tails`` and at the layout check in ``cm_steps``::

      FAIL  candidates held_tails on rtl: event 0: expected 400fba40cc842298 last 0 (... charge 1636 size 4 chi2 8856), got 400fba40cde426db last 0 (... charge 1647 size 4 chi2 9947)
      FAIL  candidates cm_steps on rtl: event 0: the model takes strip 32 for no hit

A first try at that copy sent every strip of group 1 three counts above the beats given to the model, and both
cases passed, since a shift of the whole group is exactly what the common mode removes.

Sign-off bench runs
~~~~~~~~~~~~~~~~~~~

With ``+bench`` the testbench ends in ``BENCH PASS``, or ``BENCH FAIL`` with the case and the reason, instead of
the ``CANDIDATES`` lines, and it reads ``+period_ns`` wherever it stands. An extra bench of top
``candidates_tb`` with the files ``tb/shr_model.sv``, ``tb/shr_tb.sv`` and
``tests/cases/candidates/candidates_tb.sv`` would take these runs:

- ``+case=held_tails +bench``
- ``+case=cm_steps +bench``

On the binaries of the runs above, ``+case=held_tails +bench`` took 0.21 s and ``+case=cm_steps +bench`` 0.13
to 0.14 s, with ``+period_ns=8.51`` and ``+period_ns=6.66``. Both ended in ``BENCH PASS``, and
``held_tails`` ended in ``BENCH FAIL`` on the copy whose clears reach the scanned map.

Not run and not caught
~~~~~~~~~~~~~~~~~~~~~~

No case found the last two changes of the table. Only a walk of the other bank can drop a column when either
of them matters, late in a fill or in the cycle of a hand-over, and no stream timing tried reaches that. It is not
shown that none can. The changes were written by hand, so they stand for the mistakes named above and are not
the sign-off tool's own draw. ``held_tails`` has one pair of layouts, falling tails in strips 0 and 3, seed 1 and
one long hold per pair. ``cm_steps`` has no negative offset, no event at full load and noise of 8 to 14 only,
and the offset of group 2 does not change between events 8 and 9, so only event 6 finds a first column that
reads no kept high word. Not run: GRADE=135, other seeds, netlist simulation, and a sign-off run with either
bench, whose configuration is not part of this change.
