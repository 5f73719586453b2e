Verification
============

The strip hit reconstructor is verified at its ports by one self-checking testbench, ``shr_tb``
(``tb/shr_tb.sv``), against the reference model in ``tb/shr_model.sv``. The model follows the specification,
section Processing, step by step, and the bench was written from the specification and the interface page
alone. Every record that leaves the block is compared, bit for bit and in order, with the model's list for
its event, and every register read is compared with the value that the interface page gives. A run is chosen
with ``+test=NAME`` and ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the reason on the line before
the simulator stops.

How the bench works
-------------------

The bench instantiates ``shr`` once, as ``dut``, and reaches it only through its ports. ``clk_core`` runs at
``+period_ns`` (8.51 ns by default) and ``pclk`` at 40 ns, with a phase that drifts against ``clk_core``.
``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0.

Stimulus comes from a small model of the sensor. Each strip gets a pedestal (150 to 600 counts) and a noise
value (3 to 5 counts in the standard set-up), and a few strips are marked dead. The three front-end chips
use template sets 0, 1 and 2, each built from a CR-RC shaper pulse with its own shaping time (0.90, 0.95 and
1.00 samples). Hypothesis ``h`` starts the pulse at ``h/16`` sample, and the six coefficients are scaled to a
sum of squares of 16,384 and rounded. An event is the sum of the pedestals, a common-mode offset per group
and sample, uniform noise of a few counts, and pulses of a chosen height and start on chosen strips, clamped
to 10 bits. The bench never decides what a hit is: it asks the model, and it rebuilds an event until the
model finds exactly the number of hit strips that the run needs (144 at full load, 19 at partial load).

Three processes talk to the block:

- The source sends the beats of one event on request and takes the next event back-to-back when it is
  ready. The model runs on an event when its first beat is accepted, with the next event tag, and its records
  join the expected queue.
- The sink drives ``m_axis_tready`` (always high, held low, or high with a given probability) and compares
  each accepted record with the head of the expected queue.
- The APB master makes one access at a time, in the order that the tests queue them, and checks each
  response as the test asked: OKAY, PSLVERR (a refused read must return 0), or either, with the read data
  compared where a value is expected. It keeps the model's copy of the settings and tables up to date with
  every write that was answered OKAY. A test waits for the queue only where it needs to: after setting run,
  before it reads the model's copy, before releasing a blocked output, and before it passes.

The bench drives every input and samples every output on the falling edge of its clock, and samples
``apb_pready`` 10 ns before the rising edge, since an APB slave may derive it from ``apb_penable``. In
Verilator's scheduling an input changed at a rising edge can reach the flops at that same edge, so each beat
would be taken one cycle early. The bench draws its random numbers from its own generators,
one per process, and makes every draw in a statement of its own, because the order in which a simulator
evaluates two calls in one expression is not defined. Every simulator then gets the same stimulus.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Records
     - Each record and its ``m_axis_tlast`` equal the model's, in order. A record with none expected fails.
   * - Output stability
     - While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, ``m_axis_tvalid``, ``m_axis_tdata`` and
       ``m_axis_tlast`` do not change, except through a core reset.
   * - Input ready
     - Once an event's first beat is accepted, ``s_axis_tready`` stays high until its last beat. At an event
       boundary it is low while ``CTRL.run`` is 0 (from the answer to the write that cleared it, and after
       every core reset until run is written again).
   * - Core reset
     - While ``core_rst_n`` is low after the power-on reset, ``s_axis_tready`` and ``m_axis_tvalid`` are low.
   * - Unknown values
     - ``s_axis_tready``, ``m_axis_tvalid``, ``apb_pready`` in an access and ``apb_pslverr`` with ``apb_pready``
       are never X or Z once the power-on reset is released (this matters in four-state simulation).
   * - Trailer
     - An event's trailer leaves after its last beat. Where the output is always ready, it leaves at most
       3,456 cycles after the last beat.
   * - Counters
     - At the end of a run, with all records drained: ``EVENTS``, ``HITS``, ``CLUSTERS`` and ``ERRORS`` equal
       the bench's counts since the last core reset or clear, ``FIT_LATENCY`` is at most 26 (and not 0 once
       a hit was fitted), and ``STATUS`` reads 0x1.
   * - Wait states
     - Counted from the first edge at which ``apb_penable`` is high (see Core reset against one access). An
       access that ends OKAY, or with PSLVERR and no core reset near it, has 2 to 8. For a PSLVERR with
       ``core_rst_n`` low at some time from five edges before the access phase, an access that started after
       the fall has one wait state, or at most two when it started before the second ``pclk`` rising edge
       after the fall, and an access in flight at the fall has at most 8. An access within six edges of a
       ``presetn`` pulse is held to the lower bound only (see Not covered).
   * - Reset history
     - The bench keeps the times of every edge of both resets for the rules above. Falls and rises must
       alternate, and at the end of the run the history must agree with the ports.
   * - Watchdog
     - A run that has not finished after 5 ms of simulated time fails.

Runs
----

Each run starts with a power-on reset: both resets fall 1 ns into the run, so that every flop with an
asynchronous reset sees an edge whatever value it starts with, and ``core_rst_n`` and then ``presetn`` are
released. Port rules are judged from that release on. The run then loads the pedestal words of the 384 strips
and the template sets that it uses while the block is stopped and idle.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Run
     - Drives and checks
     - Covers
   * - ``workload``
     - Eight back-to-back events of exactly 144 hit strips, with the output always ready: four with the hits
       spread at random, two in strips 0 to 143 and two in 240 to 383. Four events also carry single samples
       200 counts over the pedestal in several groups away from the band. Checks every trailer against the
       3,456-cycle bound and the rate against 2,304 cycles per event, and prints the figures below.
     - Throughput and latency on the interface page. Review rows R1 and S2.
   * - ``idle``
     - Set up and running, no events, for 12,000 cycles. Checks that no record leaves and that ``STATUS`` is
       0x1.
     - Idle power run. Review row R2 (nothing waits for a next event).
   * - ``partial``
     - Five events of 19 hit strips, one every 3,917 cycles (30 kHz). Checks that each trailer leaves before
       the next event's first beat, and within 1,613 cycles of its own last beat.
     - Partial-load power run. Review rows R2 and R3.
   * - ``registers``
     - Reset value and access type of every register. Writes to read-only registers and reads and writes at
       unmapped addresses end with PSLVERR, change nothing, and refused reads return 0. Settings keep their
       fields only, and address bits [1:0] are ignored. Every seventh pedestal word (spare bits and unused
       words included) and 24 template words, both halves, are written and read back; the upper half of a
       template word ignores bits [31:16] and reads 0 there. Settings and table accesses are refused while
       running, while stopped in the middle of an event, and while stopped with a full bank waiting behind a
       blocked output; the records of that bank still follow the old settings. ``STATUS`` in the middle of an
       event and with the output blocked. Counter clear alone and with run. Template words written at the
       second address of their window (``paddr[11]`` set) read back at the first and the reverse, in each
       memory, and a template set written only at the second addresses, over junk at the first, then fits
       chip 1's hits. Last, counter clears during an unbroken input stall (described below).
     - Registers and table words on the interface page, the template window's second address, and a
       counter clear in the same cycle as an increment. Review rows R3 and S4.
   * - ``core_reset``
     - A core reset in the middle of an event, with one read and one write while the core is in reset, and
       another while records wait at a blocked output. After each: registers back at reset values, tables
       kept, PSLVERR for at most five ``pclk`` cycles after release and then normal service, and a clean
       event after run is set (the first one starting in the middle of the lost event, so its markers are
       misplaced, with tags restarting at 0). Then 20 core resets across the writing of one event's records
       behind a blocked output (described below). Then a sweep of 44 steps, 11.37 ns apart, of a core reset
       pulse (6 ns or 87 ns wide) placed from the start of an access to past the fall of its acknowledge, for
       a write of ``THRESHOLD``, a write of ``CTRL.run``, a read of ``THRESHOLD`` and a table read. Then
       three cases of one access against a core reset, described below: an ``ID`` read whose access phase
       begins at each edge from 0 to 10 after a release, a pedestal write with a core reset 2 ns into its
       access phase, and a one-cycle core reset swept across a pedestal write. Last, a write and an offered
       beat in the first cycle after release.
     - Resets on the interface page. Review row R7: a read never ends OKAY with other data than before the
       reset, a write never survives the reset or is carried out again after it (``THRESHOLD`` reads its
       reset value, and ``CTRL.run`` stays 0, so ``s_axis_tready`` stays low). The edge from which accesses
       complete after a release, the old request that the core must ignore after a fall, and a core reset
       just after a write is carried out. Records that clustering holds at a core reset are lost.
   * - ``apb_reset``
     - A sweep of 44 ``presetn`` pulses across a write of ``THRESHOLD`` and of a pedestal word while
       stopped, each followed by an access in the first cycle after release. Then six events with 24 more
       pulses across writes of ``CTRL.run`` while the datapath runs. Prints the largest number of wait states
       of an access near a pulse.
     - Review row R6: each write lands whole or not at all, no other register or word changes, the first
       access after release is served, and run is never written as 0. Records keep being checked.
   * - ``framing``
     - Nine events of 20 hit strips: one clean, one per kind of marker error (start missing, extra start,
       early ``s_axis_tlast``, missing ``s_axis_tlast``, wrong chip, bit 15 set in ``s_axis_tdata``), one
       with four errors at once, and one clean. Then 61 clean events of 0 or 2 hit strips back-to-back,
       70 in all. Checks the trailer flags, ``ERRORS`` = 7, and that the trailer of event ``n`` carries tag
       ``n mod 64``.
     - Framing flags on the interface page. The count never restarts on a marker. Event tags wrapping
       from 63 to 0, in records and trailers.
   * - ``backpressure``
     - Six events of 144 hit strips, with ``m_axis_tready`` held low for 500 and then 5,000 cycles, then high
       with a probability of 50%, 5% and 80%. Checks that nothing is lost or reordered, ``s_axis_tready``
       only falls between events, ``STATUS`` shows the blocked output and the waiting event, and ``STALLS``
       equals the bench's count of stalled cycles.
     - Slowing down without loss on the interface page. Review row S3.
   * - ``common_mode``
     - Directed events with noise switched off: a dead group (count 0), a group full of hits (count 0 in the
       pulse samples), a group with one strip left (count 1), a group at -512 and one at +511 with count 32,
       a column across two groups with common modes of +40 and -40, a dead strip with a pulse in a group
       whose common mode is -100, saturated strips, a hit whose every dot product is negative (amplitude 0,
       so position ``16 * f`` and time 0), a flat-topped saturated pulse whose chi-square saturates, an
       event without hits, runs of 40, 16, 17 and 33 adjacent hits, and 24 two-strip clusters spread in
       time with a window of 20 to 40.
     - Review rows R4 and R5. The 16-strip limit, the window and the divisions by zero.
   * - ``random``
     - With ``+seed=N``: random shaping times and template sets per chip (half of them random bytes), random
       pedestal words with 3% dead strips, and two rounds of three events with random thresholds, window
       (wide in the first round), noise, 0 to 200 pulses, wild single samples, gaps in
       ``s_axis_tvalid`` and random output readiness.
     - Everything above at corners that the directed runs do not reach.
   * - ``candidates``
     - Six back-to-back events of exactly 144 hit strips in the low and high bands, in the order high, high,
       low, high, low, low, with a falling tail (200, 120, 100, 80, 0 and 0 counts over the pedestal) in every
       third strip outside the band, so that 40 columns of each event are candidates without a hit. Checks
       the rate against 2,304 cycles per event.
     - Throughput and latency on the interface page with the tails of earlier pulses. Review row R1, the
       column qualifier.

The bench's runs are ``workload``, ``idle``, ``partial``, ``registers``, ``core_reset``, ``apb_reset``, ``framing``,
``backpressure``, ``common_mode``, ``random`` with seeds 1 and 2, and ``candidates``. Together they took 4.4 s of
run time on the RTL of commit 92b119b at 8.51 ns (one run after another, outside ``make bench``), 1.1 s of it in
``framing``, against a budget of 40 s.

``make candidates`` (``tests/cases/candidates/``) measures the rate in 48 cases of candidate columns without a
hit, and checks the records of two more, with every record checked against the model and ``STALLS`` against the bench's own count. The fixed
layouts place such columns ahead of a band of hits and behind it, in bands alternating between the ends of the
event, at 184 hits above full load, as columns made candidates by two strips of which neither has a run, in
runs of 25 to 40 columns between hit columns of one event, in two or three runs of up to 15 columns above
columns of one or two hits (``two_runs``, ``three_runs``, ``bounded_runs``, ``band_runs`` and, at 184 hits,
``above_full_runs``), and in runs that reach past column 38, where the qualifier's walk stands at the
hand-over when every column is a candidate (``reach_low``, ``reach_mid``, ``reach_rising``, ``reach_high``).
``held_tails`` holds ``m_axis_tready`` low while the reader is in the middle of a bank with unread hit columns
and the next event, with tails in the same columns, fills and is walked. ``cm_steps`` raises groups by common
modes that change from group to group and from event to event, with hits just over the rule's threshold in the
columns across two groups and beside them. Both judge every record, and both also run as an extra bench of
sign-off's coverage and mutant checks in either configuration.
Six random families draw gaps between blocks of hit columns, runs after columns of one or two hits, runs
around the walk's reach and mixed layouts, at 144 hits and above, and are judged against the interface page's
rate. From ``middle_rising`` on, the bench also checks the candidate map against the specification's rule.
``runs/candidates.rst`` gives every case's layout and figures.

On the RTL of commit 0eca408 all 50 cases pass at 117.5 MHz and in the 150 MHz derivative's configuration, and
CI runs both. They were not run at 135 MHz on this RTL. The first seven layouts failed on the RTL before the
column qualifier, seven more on its first walks (commit f3d03db), and nine on its segment walks (commit
cdcf0da): the five several-run fixed cases, ``random_runs_1`` and ``_4`` and ``random_reach_2`` and ``_6``.
The random families found that miss only now and then and cheaply (5 to 49 stall cycles over ten events),
so the fixed cases are what measure it.

On release 1.3's RTL the whole sign-off of metal117-1 caught 28 of 30 mutants and 19 of 20 control mutants, with
the same three survivors, mutants 5, 24 and 107. The last is mutant 106 above, numbered one higher because the
second patch adds lines. No new mutant survives.

The column qualifier changed the RTL's text and so the draw. On the RTL of commit 92b119b, sign-off's mutant
check (``--only lock,design,bench,coverage,mutants``) caught 29 of 30 mutants and 20 of 20 control mutants in
release 2.0's configuration and in the derivative's, with ``tests/cases/hand_over_pulse/hand_over_pulse_tb.sv``
as an extra bench of both (``runs/ci_checks.rst``). The one survivor is mutant 5 above, ``queue_pop`` held at 1
in ``u_fit_result``'s entry age (numbered 6 and 24). With the locked bench alone ``u_ct_write.bank_full``
without its reset also survived. With ``scan_mode`` high the reader's asynchronous clear follows the port, so
a core reset pulse that falls in the hand-over cycle and ends before the next edge leaves that mutant's
``bank_full`` high while the reader is already out of reset, and a stale bank's records leave. The extra bench
drops a 2 ns pulse 0 to 63 cycles after an event's last beat with ``scan_mode`` high, checks that nothing leaves
and that the next event is exact, and kills it. ``u_cluster.record_valid`` without its reset was not drawn.
Coverage on the same runs: 99.73% of lines and 99.49% of branches (release 2.0's configuration), 99.73% and
99.50% (the derivative's).

The walk over every candidate column of commit 0eca408 changed the draw again. Sign-off's check (``--only
bench,coverage,mutants``) with both extra benches caught 27 of 30 mutants and 20 of 20 control mutants in
release 2.0's configuration and in the derivative's, and covered 99.73% of lines and 99.62% of branches
(99.73% and 99.63% in the derivative's). Before ``held_tails`` and ``cm_steps`` came in, two more survived: the
reader's bank check on a map clear stuck at true, which lets a clear of the filling bank reach the bank being
read, and the qualifier's kept-word test for the high common-mode word inverted. ``held_tails`` and
``cm_steps`` kill them. Three survive:

- ``queue_pop`` held at 1 in ``u_fit_result``'s entry age, as before (mutant 5 above).
- ``scan_wanted`` stuck at 0 in the qualifier's end of a scan walk. A scan walk then also ends when it is
  drained with a column still wanted, which only happens in the cycle in which it takes that column, and it
  starts again at once with its common-mode words read anew. The map that a scan walk works on only loses
  columns, so this costs the walk a read or two at most and changes nothing at the ports that a test could see.
- Bit 4 of ``scan_from`` stuck at 0 where the reader takes a bank. The walk then starts 16 columns lower when
  its reach has that bit set and decides those columns again: only hit columns are left there, so it reads
  them twice, in cycles that the reader leaves free. An event that makes those reads late enough to show needs
  few hits below the reach and many above it, which 144 hits in 64 columns do not allow. No test was written
  for it.

The 150 MHz derivative
----------------------

The derivative's design description (``designs/shr_150.json``) runs the locked bench and model unchanged on
its configuration of ``rtl/``, with the twelve runs of ``design.json``. Eleven take 6.66 ns. The ``core_reset`` run
takes 6.62 ns, because at 6.66 ns its search for a ``pclk`` falling edge at a set offset after a ``clk_core``
edge moves 0.04 ns a ``pclk`` cycle (40 ns is 6.006 core periods) and gives up after 100 cycles, the phase
search limit of section Core reset run across core periods. At 6.62 ns it moves 0.28 ns a cycle and passes. On
the derivative the bench measures 2,304 cycles per event and a fit latency of 26 cycles (sign-off's bench
check, 15 of 15, runs s150-3 and s150-4).

``make memory-pairs`` (``tests/cases/memory_pairs/``) drives both pair wrappers alone, with the kit's models
of the 256-word macros, in random and targeted sequences against a reference array of 512 words: words 255 and
256 back to back, reads alternating between the halves, a write to one half followed by a read of the other,
a write and a read of the same word, masked writes, and words 383, 384 and 511 of the 32-bit pair written and
read back (design review row S40). At every access exactly one macro's ``A_MEN`` is high, the one that
address bit 8 picks, and the other macro's clock does not rise, and in an idle cycle neither is enabled or
clocked. Every read's data must stand at ``read_data`` after the edge that follows the read's edge and hold
until the next read's data arrives. It checked 5,925 and 6,052 reads. ``make memory-pairs-faults`` sees it fail
on five patched copies of the wrappers: the select taken from address bit 7 (both widths), the capture choice
inverted (both widths) and the high macro clocked by the whole select.

CI scores the derivative's configuration for coverage and mutants as it does release 2.0's, with the same
three survivors (section Runs).

With ``GRADE=150`` the four reset sweeps of design review rows S12, S13, S15 and S16 build the derivative's file
list with its defines and the 256-word macro models, and run at 6.66 ns. Under ``SHR_MEMORY_PAIRS`` the
harnesses of ``make s12`` and ``make s16`` watch each macro of the three pairs on its own, with its own clock
gate's enable, so ten macros are watched. ``make s12`` passes with 224 resets around table writes and 80 in
traffic, and checks 1,036,751 pin changes, 60,018 macro writes, 522,081 macro reads and 960 read-backs.
``make s13`` passes with 9,600 pulses in each mode, in which all 28,822 accesses ended (3,469 refused) and none
hung or failed. ``make s15`` passes with 6,000 runts on the core synchronizer and 6,000 control pulses, and in
each sweep all 18,022 accesses ended (2,168 and 2,169 refused) with 0 failures. ``make s16`` passes with 224
pulses around table writes and 112 in traffic in each mode, and judges 332 events with ``scan_mode`` high and
335 with it low, 0 wrong (226 after a pulse in each), with no bank read while full and no macro read out of turn.
The figures come from these runs with ``THREADS=4``. CI runs ``make s12`` and ``make s16`` with ``GRADE=150``, and not
``make s13`` or ``make s15``, whose APB and reset logic the derivative does not configure.

The pair watches were seen to fail in ``make s12 GRADE=150`` on three patched copies of ``rtl/`` in a build
folder:

- the low macro's address in ``shr_sram_pair_512x64`` taken from a register on the falling clock edge
  (``S12 FAIL: u_ct_bank0.u_macro_low: A_ADDR changed 3.330 ns after a clk_core edge``)
- the same fault on the high macro of ``shr_sram_pair_512x32`` (``S12 FAIL: u_ped_table.u_macro_high: A_ADDR
  changed 3.330 ns after a clk_core edge``)
- the low select of ``shr_sram_pair_512x64`` gated by a flop that the core reset clears asynchronously
  (``S12 FAIL: u_ct_bank0.u_macro_low: gate enable A_MEN changed 0.833 ns after a clk_core edge``, 20
  failures), which ``make s16`` also finds

Not covered
-----------

- The 32-bit counters wrapping. No run does it. ``STALLS``, the fastest counter, gains one a cycle, so a wrap
  takes 2^32 cycles (36.5 s of ``clk_core``), about ten hours of this simulator, and no register lets software
  preload a counter. It could be covered by a formal proof on the counter register (from any value, an
  increment gives the value plus one modulo 2^32), which no flow here runs yet, so it stays open.
- The lost increment of a clear with run kept, in the exact cycle. The ports do not show the clear's core
  cycle, so only the stop-and-clear case above checks the outcome exactly.
- ``EVENTS`` and ``CLUSTERS`` after a clear while records wait at a blocked output. The interface page counts a
  record when clustering writes it into the record FIFO, so the records waiting at the clear are not counted
  again, but the bench checks these two counters only after clears with the output empty. A copy of the
  ``registers`` run that read ``EVENTS`` after such a clear found 10 where 14 trailers left the port after the
  clear, four short, as many as the record FIFO holds, which agrees with the page.
- An amplitude over 4,095. A 10-bit sample and an 8-bit coefficient cannot reach it over six samples, so the
  upper limit of the amplitude cannot be seen at the ports.
- The core-ready flag crossing inside the APB slave (review row S1). A simulation cannot show a flop pair
  that captures one asynchronous edge differently, so the crossing check at sign-off covers it. The APB
  crossing harness lets the first stage of every ``shr_sync`` resolve late, but never the release of a
  ``shr_reset_sync``, so an access at edge 5 refused through a late release is reached by no run. The
  ``core_reset`` run reaches the refusal at edge 5 that comes from the core synchronizer's two-edge release
  on ``rtl/`` (section Core reset against one access).
- The wait states of the first access after a ``presetn`` pulse. The interface page allows up to ten, since
  such an access also waits for the slave's warm-up and for the core to finish the access that the reset cut,
  but both benches hold an access within six edges of a pulse to the lower bound and the hang limit only. The
  ``apb_reset`` run of ``make bench`` saw 9 at most (a pedestal read right after a pulse across a pedestal
  write).
- The answer to an access in the slave's warm-up with a core reset near it. The interface page has the slave
  hold such an access until the fifth ``pclk`` edge after ``presetn`` rises and answer it as one whose access
  phase begins at that edge. The APB crossing harness exempts accesses that start within six edges of a
  ``presetn`` pulse from the core reset's edge rules. It checks the data of a served one and that a refused one
  had a core reset near it, but not which of the two the edge rules give. Random seed 2 of ``make apb-crossing``
  meets an access that starts in the warm-up while the core is in reset once (at 780.5 us), and 96 times in
  seeds 1 to 100.
- Scan shift and capture (review row R8), which their own simulation covers.
- Timing: the bench runs without delays, and gate-level runs repeat it on the netlists.
- The ``core_reset`` run at core periods other than the two grades' 8.51 and 7.40 ns, beyond the sweep in section
  Core reset run across core periods. That sweep covers 7.0 to 9.6 ns in steps of 0.1 ns on release 2.0's RTL,
  and at 7.5, 8.0, 8.4, 8.7, 9.3 and 9.6 ns the locked bench stops at a limit of its own, so the rest of the run
  ran there only in a copy of the bench outside the project tree. Periods between the steps and outside that
  range were not run.
- Release 1.1's fault of review row S12 shows in simulation only as macro inputs that change between edges
  (section Macro inputs under a core reset). No run models the macro's hold time or the clock gate's latch, so
  none shows a corrupted word.
- APB accesses with ``scan_mode`` high (review rows S13 and S15 to S17). ``make s13`` covers full core
  reset pulses and ``make s16`` the events after a pulse shorter than a cycle. ``make s15`` models a runt on
  the core synchronizer by forcing its flops, with ``scan_mode`` low only. No run models the analog behaviour
  of a partial reset or a runt with ``scan_mode`` high (row S15), or changes ``scan_mode`` during operation
  (row S17).
- Two of the column qualifier's bank checks on a map clear: the writer's, which keeps a clear meant for the
  bank being read out of the filling bank's map, and the one on the map that the reader loads at a hand-over.
  Hand-made mistakes in either passed every case of ``make candidates``. A clear can only reach them from a walk
  of the other bank late in a fill or in the exact cycle of a hand-over, which no case arranges, and no proof
  shows that the stream cannot.
- Lanes left idle by the reader, inside the block. The ports show only stalls and the rate, so the claim that
  candidate columns without a hit never idle the lanes at full load rests on a probe in a copy of the testbench
  outside the repository (``runs/qualifier.rst``), not on a committed check.
