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

``make candidates`` (``tests/cases/candidates/``) measures the rate in 19 cases of candidate columns without a
hit, with every record checked against the model and ``STALLS`` against the bench's own count. Thirteen fixed
layouts place such columns ahead of a band of hits and behind it, in bands alternating between the ends of the
event, at 184 hits above full load, as columns made candidates by two strips of which neither has a run, and in
runs of 25 to 40 columns between hit columns of one event (``middle_gap``, ``early_hit``, ``middle_rising``,
``above_full_gap`` and four layouts with single hits around the run). Six random layouts, four at 144 hits and
two with about half of the events above, are judged against the interface page's rate. From ``middle_rising``
on, the bench also checks the candidate map against the specification's rule. On the RTL of commit 577c66e all
19 cases pass at 117.5 MHz and in the 150 MHz derivative's configuration, and CI runs both. They were not run
at 135 MHz on this RTL. The first seven layouts failed on the RTL before the column qualifier. On the RTL of
commit f3d03db, whose walks stopped at their first column with a hit, every layout with a run between hit
columns but ``sparse_gap`` still failed, seven in all (``runs/candidates.rst``).

The random layouts as drawn did not find that stall. All six passed on f3d03db, as did ``random_gaps`` with
seeds 5 to 24, and the longest run between two blocks of hit columns in the six committed seeds is 28 columns.
The fixed cases measure runs between hit columns, and the random ones guard the other layouts.

Counter clear against an increment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clear crosses from ``pclk`` into the core, so its core cycle is not known to the bench, and the bench
may not look inside the block. The ``registers`` run therefore clears during an input stall. With the output
held low it sends events without hits until the input stalls at an event boundary (the 13th event waits).
From then on every cycle has ``s_axis_tvalid`` high, ``s_axis_tready`` low and run set, so every cycle adds
one to ``STALLS``, and a clear lands in a cycle with an increment wherever the crossing puts it. The bench
checks at the ports that the stall is unbroken from before the first clear to after the last read.

- Eight writes of ``CTRL`` = 0x3 (clear, run kept), each started at a ``pclk`` edge after a wait one
  ``clk_core`` cycle longer than the last, so that the crossing sees a new phase each time. ``STALLS``
  read just after must lie between the cycles from the end of the write to the start of the read and those
  from the start of the write to the end of the read (it reads 26 or 27 in a window of 0 to 57).
  ``EVENTS``, ``HITS``, ``CLUSTERS``, ``ERRORS`` and ``FIT_LATENCY`` read 0.
- Four writes of ``CTRL`` = 0x2 (stop and clear), each followed by a write of run. Stop and clear come
  from one write, so the clear is no earlier than the last cycle with run set. Every stall cycle then either
  precedes the clear or shares its cycle, and nothing is counted once run is 0, so ``STALLS`` must read
  exactly 0, both at once and 40 cycles later. A faulty copy of the counter register, in which the increment
  wins over a clear in the same cycle, reads 1 here.

The first kind proves that the clear meets an increment but cannot tell the lost increment from a clear one
cycle earlier. The second gives the outcome exactly. After the output is released, ``STALLS`` must equal the
bench's count of stall cycles since the last write of run, plus at most the length of that write.

Core reset against one access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface page counts ``pclk`` rising edges from a reset. The bench reads it this way. Edge 1 is the first
rising edge after ``core_rst_n`` rises (or falls), an access starts when ``apb_psel`` rises, and its access
phase begins at the first rising edge at which ``apb_penable`` is high. The bench raises ``apb_penable`` at the
falling edge before that one. Read the other way, with the access phase beginning at the edge after which
``apb_penable`` rises, the boundary after a release would sit one edge earlier, and the access at edge 4 is
served in the RTL.

The release sweep holds ``core_rst_n`` low for 166 ns and releases it 13.7 ns after edge 0, then for 192 ns
with the release 0.3 ns before edge 1. For each edge from 0 to 10 an ``ID`` read is started so that its access phase
begins at that edge, and the bench checks from the master's own timing that it did. Reads up to edge 4 must
end with PSLVERR and return 0, reads from edge 6 on must return the ``ID``, and edge 5 may do either.

On ``rtl/`` the ``core_reset`` run of ``make bench`` refuses one of the two reads at edge 5, at 8.51 ns and at
7.40 ns (``access phase at edge 5 after a release: 1 of 2 refused``). A copy of the bench with probes, built in
the build folder and not kept, showed that it is the read after the release 0.3 ns before edge 1, and that the
read after the early release is served. The same copy, with its failures turned into notes, found this at every
period from 7.0 to 9.6 ns in 0.1 ns steps. Since release 2.0 the APB slave learns of the release through the
core's own synchronizer, which releases two ``clk_core`` edges after ``core_rst_n`` rises. After the early
release that happens well before edge 1. After the late one it happens after edge 1, so the ready flag rises
one ``pclk`` edge later and the read at edge 5 is refused. The interface page allows this because edge 1
comes within two core periods of the rise (section Resets). On release 1.1, whose slave took ``core_rst_n``
itself, the same run served both reads at 8.51 and 7.40 ns, since no synchronizer stage goes metastable in this
simulation.

A core reset 2 ns after the first edge of a write's access phase (one ``clk_core`` cycle or 87 ns wide,
four times) catches the request on its way to the core. The request register clears only at the next
``pclk`` edge, so after the one-cycle pulse the core has left reset while the old request is still high. The
write must end with PSLVERR, and the pedestal word (an unused word, 400 to 403) must still read its old value
after the reset.

The last case sweeps a one-cycle core reset across a pedestal write (word 420) in 1 ns steps, from 40 ns to
110 ns after ``apb_penable`` rises. The bench cannot see when the core writes the word, so it fixes the phase
instead. Each write starts at a ``pclk`` falling edge that lies 1.0 ns, and in a second sweep 5.0 ns, after a
``clk_core`` rising edge (to within 0.5 ns). Tables keep their contents through a core reset and nothing else
writes the word, so a step that reads back the new value had its reset after the core took the write. Each step
must read back the old or the new value, a step answered OKAY must read back the new one, and once a step has
kept the new value every later step must too. A step that ends with PSLVERR and still keeps the new value
had its reset between the edge at which the core took the write and the acknowledge's first sampling edge,
which is the case on the interface page. The run fails unless each sweep has at least one such step. A step
with its reset more than one ``pclk`` period after the first step that kept the word must end normally.

.. list-table:: Pedestal write with a one-cycle core reset on ``rtl/`` (``core_reset`` run of ``make bench``)
   :header-rows: 1

   * - Core period
     - ``clk_core`` edge before the falling edge
     - Not written, PSLVERR
     - Written, PSLVERR
     - Written, OKAY
   * - 8.51 ns
     - 1.0 ns
     - 13 (40 to 52 ns)
     - 7 (53 to 59 ns)
     - 51 (60 to 110 ns)
   * - 8.51 ns
     - 5.0 ns
     - 9 (40 to 48 ns)
     - 11 (49 to 59 ns)
     - 51 (60 to 110 ns)
   * - 7.40 ns
     - 1.0 ns
     - 9 (40 to 48 ns)
     - 11 (49 to 59 ns)
     - 51 (60 to 110 ns)
   * - 7.40 ns
     - 5.0 ns
     - 5 (40 to 44 ns)
     - 15 (45 to 59 ns)
     - 51 (60 to 110 ns)

The counts are the run's own lines (``core reset across a pedestal write``). The reset times in parentheses,
and the edge times below, come from the copy of the bench with probes, which gave the same counts.

Since release 1.2 the core acknowledges a table write at the edge that loads the table request, and the macro
writes the word at the next edge whatever the reset does. At 8.51 ns that acknowledge edge comes 52.1 to
53.1 ns after ``apb_penable`` rises in the first sweep and 48.1 to 49.1 ns in the second, and at 7.40 ns it
comes at 48.2 and 44.2 ns. In every case the first ``pclk`` rising edge that samples the acknowledge is the one
at 60 ns, so the steps from the acknowledge edge up to 59 ns end with PSLVERR and keep the word, and every
step from 60 ns on ends normally.

On release 1.1 the acknowledge came one core cycle later, at the edge at which the macro writes the word, and
a reset before that edge lost the write. The same run on release 1.1's sources at 8.51 ns gave 22 (40 to
61 ns), 38 and 11 steps in the first sweep. The write landed 0.6 to 1.5 ns after the ``pclk`` edge at 60 ns,
so the acknowledge waited for the edge at 100 ns and most resets in that period cut the access. The second
sweep gave 17, 3 and 51, with the write 2.4 to 3.3 ns before the edge at 60 ns, so only three steps fell in
the gap.

Core reset across record writing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every event in flight is lost on a core reset, and that includes records that clustering has written into
the record FIFO or still holds. The ``core_reset`` run therefore places 20 resets across the writing of one
event's records. The event has 40 hit strips spread at random, and ``m_axis_tready`` is held low while it
runs, so the record FIFO fills after four records and clustering keeps the fifth. A reference pass finds the
first record offered 92 cycles after the event's last beat (``core_reset`` run of ``make bench``), and its
records are then released and checked.

Step ``k`` (0 to 19) sends the same event again and asserts ``core_rst_n`` just after the ``clk_core`` rising
edge that comes ``7k - 20`` cycles after the edge at which the first record was offered, so the resets run
from 20 cycles before the first record until the block has backed up. The step of seven cycles meets a new
phase of the 16-cycle fit rhythm each time. The reset falls 0.4 to 6.9 ns after the rising edge and lasts
three or twelve cycles, and the output is released while it is low. In every step the bench checks that the
first record was offered exactly where the reference pass saw it, or not yet for the three steps before that
point, so that the sweep really spans the writes. After the release no record of the lost event may leave. Run
is set again and the same event is sent once more, and it must come out whole with tag 0, with the counters
agreeing.

Core reset run across core periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench places its resets and accesses by the core period, so each period meets other phases of ``pclk``.
``make core-reset-sweep`` (``tests/cases/core_reset_sweep/sweep.sh``) builds the bench as ``make bench`` does
and runs ``+test=core_reset`` at every period from 7.0 to 9.6 ns in 0.1 ns steps, and at 7.40 and 8.51 ns. A
run passes on the rule of ``make bench``. The target fails when a run at either grade's period fails, when a log
has no final line or when the bench binary is missing. Failures at the other periods are printed but do not
fail it, because the bench has the limits described below. The whole sweep takes about two minutes, most of
it the build. ``CORE_RESET_SWEEP_RTL_DIR`` may name a patched copy of ``rtl/``.

We ran it on ``rtl/`` at commit f1c28ee (release 2.0), and on release 1.1's sources, recovered from ``rtl/`` as
``make release-1.1-source`` does, into a build folder. The bench has not changed since the earlier sweep on
release 1.1, and the new run on release 1.1 repeats that sweep's failures with the same messages and delays.

.. list-table:: ``core_reset`` run by core period (``make core-reset-sweep``)
   :header-rows: 1
   :widths: 16 30 22 32

   * - Period (ns)
     - ``rtl/`` at f1c28ee
     - Release 1.1
     - Cause
   * - 7.0 to 7.4, 7.6 to 7.9, 8.1 to 8.3, 8.5, 8.6, 8.9 to 9.2, 9.4, 7.40, 8.51
     - pass
     - pass
     -
   * - 7.5, 8.0, 9.6
     - FAIL: no ``pclk`` falling edge 1.0 ns after a ``clk_core`` rising edge
     - FAIL, the same
     - Phase search (bench)
   * - 8.4
     - FAIL: ``s_axis_tready`` not low in core reset
     - FAIL, the same
     - Check in the same time step as the reset (bench)
   * - 8.7
     - FAIL: write undone by a reset 49.0 ns into it, later than one that kept it
     - FAIL, the same at 56.0 ns
     - Order rule of the pedestal write sweep, 1.0 ns phase (bench)
   * - 8.8
     - pass
     - FAIL: ``s_axis_tready`` not low in core reset
     - Check in the same time step as the reset (bench)
   * - 9.3
     - FAIL: write undone by a reset 51.0 ns into it, later than one that kept it
     - FAIL, the same at 60.0 ns
     - Order rule of the pedestal write sweep, 5.0 ns phase (bench)
   * - 9.5
     - pass
     - FAIL: no reset fell between a pedestal write and its acknowledge (offset 5.0 ns)
     - No step between the write and the sampling edge (bench)

No failure is a fault of the block, and in none of them does the block break a rule of the interface page.
The sources of releases 1.2 and 1.3, recovered the same way, fail at the same six periods as ``rtl/`` (the order
rule at 48.0 and 52.0 ns), so 8.8 and 9.5 ns began to pass with release 1.2. The times and offsets below come
from a copy of the bench with probes, built in the build folder and not kept.

Phase search. Each pedestal write sweep first waits, for at most 100 edges, for a ``pclk`` falling edge that lies
1.0 ns (or 5.0 ns) after a ``clk_core`` rising edge, to within 0.5 ns. The ``pclk`` falling edges lie at 3.7 ns
plus multiples of 40 ns and the ``clk_core`` rising edges at half a period plus whole periods, so only a few
offsets ever occur.
At 8.0 ns five core periods make exactly 40 ns, and every falling edge lies 7.7 ns after a core edge. At 7.5 ns
the offsets are 2.45, 4.95 and 7.45 ns, and at 9.6 ns they are 0.5, 2.1, 3.7, 5.3, 6.9 and 8.5 ns, where 0.5 ns
misses the window by its open bound. This follows from the bench's two clocks alone and does not depend on the
RTL.

Same time step. The port rules are checked 0.1 ns after each ``clk_core`` falling edge. The record sweep lowers
``core_rst_n`` 0.4, 1.7, 3.0, 4.3, 5.6 or 6.9 ns after a rising edge, in turn, and at 8.4 ns the 4.3 ns of steps
3, 9 and 15 is exactly the time of the check. In those steps ``s_axis_tready`` and ``m_axis_tvalid`` are high
before the reset. Verilator runs the check before the synchronizer's asynchronous clear has reached the two output
registers, so the check sees ``core_rst_n`` low and the outputs still high. Both were low 1 ps later in all
three steps. The other resets of the run are placed from ``pclk`` edges and the bench's own waits, so whether
one meets a check depends on the absolute time. On release 1.1 at 8.8 ns the reset of the ``CTRL.run`` write in
step 19 of the 44-step sweep fell on a check after the write had set run. On ``rtl/`` the run reaches that step
at another time, and its reset falls 8.5 ns after a rising edge. Two other resets of that run fall on a check,
with both outputs already low.

Order rule. The pedestal write sweep expects every step after one that kept the word to keep it too. That holds
only while the core acknowledges the write at the same edge in every step. ``apb_request`` rises at the
``pclk`` rising edge 20 ns after ``apb_penable``, and the core acknowledges a table write three edges after its
synchronizer first samples the request. The macro then writes the word at the next edge, even when the reset
falls in between, so a reset after the acknowledge edge keeps the word and one before it loses the write. The
alignment to within 0.5 ns lets the offset vary from step to step. When that range puts a core edge on either
side of the request edge, the steps split between two acknowledge edges one core cycle apart.

- At 8.7 ns the 1.0 ns sweep alternates between offsets of 0.85 and 1.45 ns. At 0.85 ns a core edge samples the
  request 0.05 ns after it rises, and the acknowledge comes 46.15 ns after ``apb_penable`` rises. At 1.45 ns the
  core edge comes 0.55 ns before the request, and the acknowledge at 54.25 ns. The reset at 48 ns (0.85 ns)
  kept the word, and the one at 49 ns (1.45 ns) came before its acknowledge.
- At 9.3 ns the 5.0 ns sweep cycles through 5.45, 4.85 and 5.15 ns, with the acknowledge at 56.85, 48.15 and
  57.15 ns. The reset at 50 ns (4.85 ns) kept the word, and the one at 51 ns (5.15 ns) did not.

Each outcome is one that the interface page allows (section Resets). At 7.6 ns (1.0 ns sweep) and 8.1 ns
(5.0 ns sweep) such a split can occur too, but the offsets that the runs met lie on one side of it. On release
1.1 the word was written at the acknowledge edge itself, one core cycle later, so the same splits failed at 56
and 60 ns.

No step between the write and the sampling edge. Each sweep must also have a step that ends with PSLVERR and
keeps the word, which needs a reset between the edge that makes the write certain and the first ``pclk``
rising edge that samples the acknowledge. On release 1.1 at 9.5 ns every step of the 5.0 ns sweep met the
offset 4.95 ns, and the word was written 59.55 ns after ``apb_penable`` rose, 0.45 ns before that sampling edge.
The only step in the gap, at 60 ns, lies on the sampling edge itself, where Verilator runs the edge first. On
``rtl/`` the acknowledge at 50.05 ns makes the write certain, and the nine steps from 51 to 59 ns end with
PSLVERR and keep the word. Note that the steps at 60 and 100 ns always fall on a ``pclk`` rising edge, where the
outcome depends on the simulator's order within one time step.

A run stops at its first failure, so at 7.5, 8.0, 8.4, 8.7, 9.3 and 9.6 ns the rest of the locked bench's run
does not run. The copy with probes turned the four limits above into notes, looked again 1 ps later where a
port rule failed in reset, and ran all 29 periods to the end on ``rtl/``. Every run ended with ``BENCH PASS``,
so no other check of the run fails at any period of the sweep.

The target was seen to fail on a copy of ``rtl/`` in which the ``s_axis_tready`` register of ``shr_input`` is
cleared only at a clock edge (its asynchronous reset taken out). Every run, both grades' periods among them,
failed with ``s_axis_tready not low in core reset``, and the target ended with an error. It also failed on a
missing bench binary and on a run whose log was empty.

APB crossing harness
--------------------

Some faults of the crossing show only when a synchronizer's first stage resolves late, which a two-flop model
never does. The unit harness in ``tests/cases/apb_crossing`` therefore runs ``shr_apb``, ``shr_regs`` and the
core's ``shr_reset_sync`` with a model of ``shr_sync`` of its own, and a stub of the pedestal table that
returns read data two cycles after the select, as the macro's capture register does. When the input of the
model's first stage moved within ``+window_ps`` before the clock edge, the stage takes the value from before
the window or the new one, at random from ``+seed`` (``+resolve=old`` always keeps the old one). The window is
1.5 ns, far wider than a real flop's, so that late resolution happens often. ``shr_reset_sync`` runs
unchanged, so its release is never late in the harness. Unlike the top-level bench, the harness sits on the
signals between the slave and the register file.

``make apb-crossing`` builds it in Verilator and runs two kinds of test. Each run must end with
``APB CROSSING PASS``, and ``make ci`` runs the target after the sign-off checks.

- ``glitch``: ``core_rst_n`` falls for 0.4 ns and rises 0.7 ns before ``pclk`` edge E, and the ready flag's
  first stage keeps its old value at E while both reset synchronizers take the release. The ready flag is
  then low at edge E + 3 alone. A write whose access phase begins at E + 2 starts, is masked and is refused at
  E + 3 after two wait states (the run fails if it sees another timeline), and every later access must be
  served within eight wait states.
- ``random`` with seeds 1 to 3: 2 ms each of random reads and writes of ``ID``, ``THRESHOLD`` and pedestal
  words, with a reset scenario every 0.2 to 3 us. The eight scenarios are a core glitch of 0.1 to 1.5 ns, a
  core pulse of one ``clk_core`` cycle (within 1 ns), a core pulse of up to three ``pclk`` periods, a core
  reset of 0.1 to 1 us, a ``presetn`` pulse of 0.1 to 300 ns, two short core pulses close together, a
  ``presetn`` pulse inside a core reset, and both resets together, released in either order. The master
  drops its access when ``presetn`` falls.

.. list-table:: Harness checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - No hang
     - Every access ends within 40 wait states. A served access has 2 to 8, and a refused one at most 8,
       unless it lies within six edges of a ``presetn`` pulse.
   * - Refusals
     - PSLVERR only with ``core_rst_n`` low at some time from five edges before the access phase. An access
       that finds the ready flag low at its first edge is refused there (one wait state) and raises no
       request. One that started after the fall has at most two wait states.
   * - Requests
     - ``apb_request`` rises only in an access phase, carries that access's address, data and direction, never
       rises while ``core_rst_n`` is low, is low one ``pclk`` edge after a fall, and never comes from an
       access that started while the core was in reset or in the two ``pclk`` cycles after the fall.
   * - Taken once
     - ``core_ack`` rises at most once per request, and never for a request raised before a core reset that
       came before the acknowledge. A table write is carried out at most once, with the request's word and
       data, and a setting changes only to the value of the last write request.
   * - Data
     - An OKAY read returns the data that the core held at its acknowledge, which equals the register or
       word. An OKAY write was carried out. A refused read returns 0. A write carried out and refused had a
       core reset within one ``pclk`` period of its acknowledge.
   * - Monitor
     - Rises of ``apb_request`` and ``core_ack`` that the edge monitors missed, and input changes that the
       synchronizer model missed, fail the run.

.. list-table:: ``make apb-crossing`` on the RTL
   :header-rows: 1

   * - Run
     - Accesses
     - OKAY
     - PSLVERR
     - Dropped by ``presetn``
     - Core resets
     - Wait states, served (near ``presetn``)
   * - ``glitch``
     - 7
     - 6
     - 1
     - 0
     - 2
     - 4 to 5
   * - ``random``, seed 1
     - 6,665
     - 5,138
     - 1,225
     - 302
     - 1,137
     - 4 to 5 (4 to 7)
   * - ``random``, seed 2
     - 6,614
     - 5,155
     - 1,135
     - 324
     - 1,113
     - 4 to 5 (4 to 8)
   * - ``random``, seed 3
     - 6,590
     - 5,169
     - 1,123
     - 298
     - 1,144
     - 4 to 5 (4 to 8)

The harness was run on the slave before the request mask was fixed (``APB_SOURCE`` names the copy). The
``glitch`` run hangs at the read after the glitch, exactly as the failing case predicts, and seeds 1 and 2
fail as well (a hang, and a read refused after 27 wait states once a later reset freed the mask), while
seed 3 passes. With the window set to 0 the same copy passed 40 random seeds out of 40, so the two-flop
model alone would not have found the fault. With a window of 1.5 ns, 45 of the first 100 seeds fail on it,
and the fixed slave passes all 100.

Macro inputs under a core reset
-------------------------------

Release 1.2 makes every flop that reaches a macro's inputs or its clock gate's enable reset synchronously (review
row S12). Three checks cover it, and each was seen to fail on release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - What it does
     - Release 1.1 and release 1.2
   * - ``make s12`` (``tests/cases/s12``)
     - Loads the tables, then asserts ``core_rst_n`` for three cycles at 16 phases of the core period, from four
       cycles before to two cycles after each table write edge (224 resets, pedestal and all four template
       memories), and at 80 points in back-to-back events. A watcher on each of the seven macros fails when
       an enable, address, data or mask pin, or the wrapper's clock gate enable, changes other than at a
       ``clk_core`` rising edge, or when a macro writes at an edge after one at which ``core_rst_n`` was low.
       Every table word is read back.
     - Fails on release 1.1 (``u_ped_table: A_ADDR A_DIN changed 0.532 ns after a clk_core edge``), passes on
       the patched copy (645,986 pin changes, 60,018 macro writes, 522,081 reads, 960 read-backs)
   * - ``make check-macro_input_resets``
     - Traces every macro input bit and each macro clock gate's enable (805 in all) back through gates to
       registers, and fails on any register whose clear or preset is not tied off
     - 44 registers on release 1.1's layout, none on either grade's ECO layout
   * - ``make check-reset_xcheck``
     - The four-state reset simulation, which also requires the three enables of each macro and its gate's
       enable (28 pins) to be known from the third core cycle of reset
     - Passes on both. On the patched RTL with the unit clocks still gated in reset it failed with 20 of the
       28 enables unknown, which led to keeping those clocks on during a reset

The locked testbench passes all 11 runs on the patched copy at 8.51 and 7.40 ns. A first version of the patch
left the corner-turn units' clocks gated during a reset, so their write flags and read selects kept their
values through it. The ``core_reset`` run failed on that version (a bank written at shifted addresses, and the
read-select assertion of ``shr_ct_read``), as did the S12 harness. The harness needs no table-write timing of
its own. It predicts the write edge from the request's synchronizer and checks the prediction on every write.
It does not compare records in traffic, which the testbench does, and it never drives ``scan_mode`` high.

The table write's acknowledge moved one edge earlier, so a table write now has four wait states at the
specified clocks. The faulty copy of the bench in section Proving the checks whose served bound was lowered to
4 was caught by a pedestal write with 5 wait states. On the patched RTL only a table read has 5, and that copy
was not run again.

APB accesses in scan mode
-------------------------

Release 1.3 keeps the ready flag's two-edge stretch with ``scan_mode`` high (review row S13). ``make s13``
(``tests/cases/s13``) drives the top level with both clocks running and ``scan_en`` low, loads eight unused
pedestal words, and then, once with ``scan_mode`` high and once with it low as the control, starts an access
and drops one core reset pulse into one of the six ``pclk`` periods from its setup edge on. The fall moves
across the period in 0.25 ns steps, and ten pulse widths run from 20 ps to just under a ``pclk`` period, so
some pulses span ``clk_core`` edges and some don't. Reads of ID, STATUS, THRESHOLD and a pedestal word and
writes of THRESHOLD and a pedestal word take turns, which gives 9,600 pulses in each mode. The access that a
pulse meets must end within eight wait states, a refused read must return 0, a read that ends normally must
return the right value, and from the sixth ``pclk`` edge after the release an ID read and a read-back of the
item must be served. A 111 fs offset keeps every reset edge off both clocks' edges.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - RTL
     - ``scan_mode`` high, 8.51 ns
     - ``scan_mode`` high, 7.40 ns
     - ``scan_mode`` low, both periods
   * - Release 1.2
     - FAIL: 38,172 accesses, 1,127 hung, 10,477 failures
     - FAIL: 38,386 accesses, 1,152 hung, 10,716 failures
     - pass: 28,822 accesses, 3,470 refused, 0 failures
   * - Release 1.3
     - pass: 28,822 accesses, 3,470 refused, 0 failures
     - pass: 28,822 accesses, 3,470 refused, 0 failures
     - pass, the same counts

On release 1.2 every failing pulse fell and rose between two ``pclk`` edges. Of those that met an access
waiting for its acknowledge, about a quarter hung it, and every such pulse, with or without an access in flight,
left later accesses refused after two wait states. On release 1.3 the scan-mode counts equal the control's, and
an access that a pulse met took at most five wait states. Three faulty copies of a first version of the
patched RTL were caught (read data cleared by the core reset, refused reads returning data, and the THRESHOLD
reset value off by one), as was a copy of the harness whose bound for an access met by a pulse was lowered to
four wait states. These ran in a build folder and were not kept. The locked testbench, ``make s12`` and ``make apb-crossing
APB_RTL_DIR=build/eco_1.3/rtl`` pass on release 1.3's copy at both periods.

The harness simulates in two states with zero delay and has no synchronizer that may keep the old value, so it
does not cover metastability, which the APB crossing harness does for the slave alone. It does not drive
``presetn`` pulses, accesses that start while the core is in reset, stream traffic or ``scan_en`` high, and
it applies the sixth-edge rule in scan mode too, which the interface page states for both modes. A runt that
clears only some flops (review row S15) can't be shown in RTL simulation. The review of the patch ran its own
sweep of the slave, the register file and the core's reset synchronizer (54,720 trials on release 1.3, no hang)
and a bench derived from ``make s12`` for row S16, both outside the repository.

Release 1.3 takes no spare flop into use, so scan still reaches all 6,048 functional flops. The 36 spare flops
stay off the chains, and ``make check-scan_shift`` passes on all eight chains of both grades' layouts.

Resets of releases 2.0 and 2.1
------------------------------

Release 2.0 fixes review rows S15 and S16 in the RTL, and two harnesses show each fault on release 1.3's RTL
and its absence on the fixed RTL. Release 2.1 lays out the 135 MHz grade from the same ``rtl/``, so both grades
now carry the fix. Both harnesses build like ``make s13`` and run at the grade's core period, 8.51 ns with
``GRADE=117`` and 7.40 ns with ``GRADE=135``.

``make s15`` (``tests/cases/s15``) models a runt that clears only the core's reset synchronizer. No simulator
models a partial reset, so the harness forces the synchronizer's two flops to 0 with ``core_rst_n`` held high,
holds the force to just past the next ``clk_core`` edge, as a flop cleared by a runt would stay cleared, and
then releases each flop at the value it holds there. The runts sweep six ``pclk`` periods from an access's setup
edge at 200 phases and five widths, from 20 ps to 0.9 of a period, across reads and writes of ID, STATUS,
THRESHOLD and a pedestal word, 6,000 runts in all, with ``scan_mode`` low. The same points then run as pulses on
``core_rst_n`` as the control. The checks are those of ``make s13``, with the sixth-edge rule counted from the
synchronizer's release, and a refused THRESHOLD write must read back the reset value, since the core is always
fully reset here.

``make s16`` (``tests/cases/s16``) runs the block with ``scan_mode`` high and ``scan_en`` low and drops core
reset pulses of 0.5 ns, 2 ns and 0.8 of a period at 16 phases into table writes (edges -4 to +2, two passes) and
into traffic at seven points across input, reading, fitting and idle, 336 pulses. After each pulse the block is
started again and two events are sent, and every event whose trailer leaves is compared record by record with
the reference model. ``s12_macro_watch`` watches all seven macros, and the harness adds that no macro is read
at the edge after the first edge that follows a pulse. The same sweep with ``scan_mode`` low is the control.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Harness
     - Release 1.3, 8.51 ns
     - Release 1.3, 7.40 ns
     - ``rtl/`` (releases 2.0 and 2.1), both periods
   * - ``make s15``
     - FAIL: 1,817 of 18,022 accesses hung
     - FAIL: 1,689 of 18,022 hung
     - pass: 6,000 runts, 18,022 accesses, 2,170 refused, 0 failures; control 0 on both releases
   * - ``make s16``
     - FAIL: 113 of 226 events after a pulse wrong, 11 ``bank_read_while_full``
     - FAIL: 105 of 226 wrong, 10 ``bank_read_while_full``
     - pass: 332 events judged with ``scan_mode`` high and 335 with it low, 0 wrong (226 after a pulse in
       each); control 0 on both releases

The figures come from ``make s15`` and ``make s16`` with ``THREADS=2`` at both grades, on ``rtl/`` and with
``S15_RTL_DIR`` or ``S16_RTL_DIR`` set to release 1.3's copy (``build/eco_1.3/rtl``, release 1.1's recovered
sources with both ECO patches). The control rows of release 1.3 also end with 0 failures.

CI runs both harnesses on ``rtl/`` at both grades' periods, and each must pass. It then runs both on release
1.3's copy at 7.40 ns through ``make must-fail``, which passes only when the named harness ends with its own
FAIL line. A pass, a build error or a run that stops without that line fails CI, so CI also fails if a harness
stops finding its fault. The lines that it found were:

- ``FAIL  s15 on build/eco_1.3/rtl: S15 FAIL: write at 161c never ends (a runt on the core synchronizer of
  0.020 ns falling 18.600 ns after the setup edge)``
- ``FAIL  s16 on build/eco_1.3/rtl: S16 FAIL: u_ct_bank0: write at an edge after one with core_rst_n low``

``make must-fail`` was seen to fail when pointed at ``make s15`` on ``rtl/``, which passes (``FAIL  s15  passed,
where it must fail``), and when it looked for the S16 line in the S15 harness's failure (``stopped without its
own verdict``). CI does not run these two harnesses on release 1.3's copy at 8.51 ns.

The first version of release 2.0's S16 fix failed ``make s16`` with 114 of 226 events wrong: four flops with an
asynchronous clear took the stale value of a synchronously cleared one (review row S18). ``make s12``, ``make
s13`` and ``make apb-crossing`` pass on release 2.0's RTL, the last with a harness wired as ``shr`` is now (row
S20), while release 1.3's copy keeps its own harness. Neither harness covers metastability or a runt with
``scan_mode`` high, which stays open (row S15). Neither reaches the edge-5 case of row S21, which the review's
phase sweep ran and which the ``core_reset`` run meets at one release time (section Core reset against one
access). Each run takes under 30 seconds.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Figure
     - Runs
     - Meaning
   * - ``cycles_per_event``
     - workload
     - Cycles from the first accepted beat of the first event to the last accepted beat of the last, plus
       one, divided by the number of events and rounded up. The specification's limit is 2,304.
   * - ``fit_latency_cycles``
     - workload
     - ``FIT_LATENCY`` read at the end of the run. The limit is 26.
   * - ``load_start_ns``, ``load_end_ns``
     - workload, idle, partial
     - The stretch of the run that carries the load, after the tables are loaded, for the power window.

Proving the checks
------------------

Every check has been seen to fail once. Copies of the bench and the model, each with one fault put in by
hand, were run against the RTL: a changed rounding, tie rule, count-0 rule, 16-strip limit, masking rule, framing bit
and chi-square limit in the model; and in the bench a tighter trailer bound, fit latency bound and event rate,
a wrong reset value, wrong expected ``HITS``, ``ERRORS`` and ``STALLS``, a wrong expected value after a
reset in the core reset and APB reset sweeps, a refused write expected to pass, wrong ``STATUS`` values, an
inverted run rule, an inverted reset rule and a trigger period too short for the trailer to leave before the
next event. So did the checks of the tag wrap, the second template address and the counter clear, with a tag
that stops at 63 and a wrong expected tag (``framing``), a wrong read-back at a template word's second
address, a template set not written at the second addresses, and two faulty copies of the counter register,
one in which an increment wins over a clear in the same cycle and one whose clear misses ``STALLS``
(``registers``). A behavioural stand-in of the block, with three faults of its own (one record bit flipped, one
record dropped, ``s_axis_tready`` dropped in an event), failed as well. Each fault ended with ``BENCH FAIL``
at the check that it was aimed at.

The checks of wait states and of one access against a core reset were proved the same way, with faulty copies
of the slave, the register file and the bench, each built and run outside the project tree. Where an older
check of the run caught a fault first, the copy of the bench left that check out (the 44-step sweep and the
one-wait-state check of the read in reset), and for the ready flag two edges late the wait-state rule too.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Failure
   * - Served bound lowered to 4 (bench)
     - ``registers``: a pedestal write served with 5 wait states
   * - Refusal answered one edge late (slave)
     - ``core_reset``: a write refused 191 ns after a core reset fell, with 2 wait states
   * - Ready flag one edge late (slave)
     - ``core_reset``: a write started 33 ns after a core reset fell, refused after 3 wait states
   * - Ready flag two edges late (slave)
     - ``core_reset``: the read at edge 6 after a release refused
   * - Ready flag one edge early (slave)
     - ``core_reset``: the read at edge 4 after a release served
   * - Core takes a request without seeing it low after its reset (register file)
     - ``core_reset``: the write 2 ns into its access phase carried out; harness: a request taken twice
   * - Late-cut sweep cut short at 55 ns (bench)
     - ``core_reset``: no reset between a pedestal write and its acknowledge
   * - One ``pclk`` period taken as 20 ns in the late-cut check (bench)
     - ``core_reset``: a write refused with its reset 83 ns in
   * - A fall left out of the reset history (bench)
     - ``core_reset``: the history missed an edge
   * - Slave before the request mask was fixed
     - harness: an access hangs
   * - Read data taken at the start of the access (slave)
     - harness: a read returned other data than the core read
   * - PSLVERR on every access (slave)
     - harness: PSLVERR without a core reset near it
   * - Request mask never set (slave)
     - harness: a request from an access started after a fall, and ``apb_request`` high one edge after a fall
   * - Last beat left driven after each event of the record sweep (bench)
     - ``core_reset``: the first record offered 1 cycle after the last beat, where the reference pass saw 93
   * - Clustering's divider busy flag without its reset (RTL), with the record sweep alone (bench)
     - ``core_reset``: a cluster record with tag 1 left after a reset of the record sweep

The same copy of the bench also failed on clustering's divider done flag, weight step, open-cluster flag and
input register flag without their resets, with a wrong record after the reset for the first two and a
refused write of ``THRESHOLD`` for the others (the block was not idle). The full ``core_reset`` run catches
all five before it reaches the sweep.

Release 2.0's own checks were seen to fail on planted faults in its sign-off (``signoff/shr_lp.toml``): the
spare access check on a Metal2 wire laid over ``spare_apb_nand2_1`` (``shut in: spare_apb_nand2_1 (Y, A, B)``),
the idle-power check with every unit gate's enable stuck on (idle 33.7%, partial 48.2%), and the gated-flop
check on a hit-queue flop clocked from a spare's tie net. With only the corner-turn reader's unit gate stuck on,
the fault of the earlier releases, release 2.0's idle power stayed under 15%, so that fault was no catch there
(``runs/signoff_lp.rst``). The power budget script failed on a cut copy of sign-off's instance file, and the
recovery of release 1.1's sources on a wrong sum.

Surviving mutants
-----------------

The sign-off mutant check of this version, run with the design and bench checks alone, caught 29 of 30
mutants and 19 of 20 control mutants. The two that survive every run, mutants 5 and 106, change no transfer
at the ports, so no check that the interface page supports can kill them.

Mutant 5 holds ``queue_pop`` at 1 where ``shr_fit_result`` restarts the age of a result buffer place
(``entry_age``). The place that ``alloc_pointer`` names then has its age restarted in every cycle, but that
place is never in flight. A pop loads a 16-cycle step count, so pops are at least 16 cycles apart. The lanes
and the result stage never stall, so each result is written a fixed time after its pop (``FIT_LATENCY``
reads 25 in the ``workload`` run). At most two places are in flight, and ``alloc_pointer`` comes back to a
place only after three more pops, at least 48 cycles after the place was taken and long after its result was
written. The next pop of the place sets its age anyway, so ``FIT_LATENCY``, the only register that reads the
ages, stays the same.

Mutant 106 takes the reset off the record register of ``shr_cluster`` (``record_valid``). The core reset
lasts at least until the second ``clk_core`` edge after ``core_rst_n`` rises. During the reset the record
FIFO is empty, so ``record_ready`` is high and clustering has nothing to load, and the first edge in reset
clears the held record in the mutant too. All that is left is the output register taking the held record's
data at that edge with ``m_axis_tvalid`` low. The interface page, like AXI4-Stream, leaves ``m_axis_tdata``
free while ``m_axis_tvalid`` is low, so the bench does not check it.

A copy of the bench with probes, built outside the project tree, compared the ports of the RTL and of each
mutant in every cycle of all eleven runs. For mutant 5 they were identical, at most two places were in flight,
and in no cycle without a pop did ``alloc_pointer`` name a place in flight. For mutant 106 they differed only
in ``m_axis_tdata`` with ``m_axis_tvalid`` low, at the six resets of the ``core_reset`` run at which
clustering held a record (one in the blocked-output case and five in the record sweep). The record sweep
above was written for mutant 106 and passes on it.

On the ECO's patched RTL a third mutant survives. The whole sign-off of run eco117-2 caught 28 of 30 mutants
and 19 of 20 control mutants: mutants 5 and 106 as above, and mutant 24, which takes the core reset off
``bank_full`` in ``shr_ct_write``. The draw follows the RTL's text, and release 1.1's sign-off named only
mutants 5 and 106 as survivors. The patch keeps the unit's clock running while the core reset is asserted
(review row S14), and the reset synchronizer holds the reset for at least two ``clk_core`` edges after
``core_rst_n`` rises. The first edge in reset clears ``cm_to`` (now a synchronous reset), so the second loads 0
into ``bank_full`` in the mutant too, and during those edges the corner-turn reader is itself held in reset and
ignores the pulse. The mutant therefore leaves the block as the RTL does after every reset that keeps the
interface page's rules. A copy of the bench with a port probe, built outside the project tree from the patched
copy of the RTL, compared every ``clk_core`` and ``pclk`` cycle of all eleven runs at 8.51 ns, each from a zero
and from a random start state: the ports of the RTL and of mutant 24 were identical in all 22 runs, while the
same probe found mutant 106 different in the ``core_reset`` run. The same change on release 1.1's RTL also left
the ports unchanged in the ``workload``, ``core_reset``, ``registers`` and ``apb_reset`` runs of that probe;
there the stopped clock would carry a pulse that a reset cut short into the first cycle after the reset, which
no run hit. No test that the interface page supports can kill mutant 24 on the patched RTL, and it stays
listed.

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

The segment walks of commit 577c66e changed the draw again. The same check in release 2.0's configuration, on
that RTL before a rename of one signal, scored 99.7% of lines and 99.4% of branches and caught every control
mutant. The one survivor is again ``queue_pop`` in ``u_fit_result``'s entry age. The derivative's
configuration's figures on this RTL are not recorded here.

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
survivor (section Surviving mutants).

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
