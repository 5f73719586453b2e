Specification
=============

The strip hit reconstructor serves one side of a silicon strip sensor: 384 strips read by three front-end
chips, each sending six shaper samples per strip for every trigger. It subtracts pedestals and common mode,
keeps strips with a pulse, fits each pulse against a table of templates for amplitude and time, merges adjacent
strips into clusters, and sends one 64-bit record per cluster. It is hardened flat as one level, ``shr``, on
IHP SG13G2, and closes at 117.5 MHz at the slow corner (1.08 V, 125 C). A second grade closes the same RTL at
135 MHz in the same outline, with the same pins and power feed (section Grades). Ports, registers and record
layouts are in the interface page.

Processing
----------

All results are bit-exact against the reference model in ``tb/shr_model.sv``. Below, ``sat10(v)`` clamps
``v`` to [-512, 511], ``>>`` is an arithmetic shift (rounding toward minus infinity), and ``/`` truncates
toward zero. For strip ``i`` in sample ``s``, with pedestal ``p``, noise ``n`` and mask ``m`` from its table
word and ADC code ``a``:

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
   * - Pedestal
     - ``x(i,s) = sat10(a - p)``
   * - Zero-suppression threshold
     - ``T(i) = min(511, (zs_k * n) >> 2)``
   * - Common-mode threshold
     - ``C(i) = min(511, (cm_k * n) >> 2)``
   * - Group
     - ``c = i / 32`` (12 groups)
   * - Common mode
     - over the strips of group ``c`` with ``m = 0`` and ``x(i,s) <= C(i)``: ``cm(c,s) = sum / count``,
       and 0 when ``count`` is 0
   * - Corrected sample
     - ``y(i,s) = 0`` for a masked strip, else ``sat10(x(i,s) - cm(c,s))``
   * - Zero suppression
     - strip ``i`` is a hit when ``y(i,s) > T(i)`` for three consecutive samples ``s, s+1, s+2`` (``s`` from
       0 to 3), and the peak, the first ``s`` at which ``y(i,s)`` is largest, is 1, 2, 3 or 4
   * - Dot product
     - ``D(h) = sum over s of y(i,s) * t(S,h,s)``, for the 64 hypotheses ``h`` of template set ``S``, the
       set of the strip's chip in ``TEMPLATE_SET``
   * - Best hypothesis
     - ``h*`` gives the largest ``D(h)``; of equal values the lowest ``h`` wins
   * - Amplitude
     - ``A = min(4095, max(0, (D(h*) + 64) >> 7))``; with the sample and coefficient ranges the upper
       clamp is never reached (the largest ``D`` is 393,216, which gives 3,072)
   * - Time
     - ``t = h*``, in 1/16 sample
   * - Chi-square
     - ``X = min(65535, max(0, Q2 - (D(h*)^2 >> 14)))`` with ``Q2 = sum over s of y(i,s)^2``
   * - Clustering
     - hits of one event, in strip order, join the open cluster when the strip is the last strip + 1 and the
       cluster has fewer than 16 strips; otherwise the open cluster closes and a new one opens
   * - Cluster sums
     - first strip ``f``, size, ``Q = sum A``, ``W = sum A * (strip - f)``, ``U = sum A * t``, largest ``X``
   * - Position
     - ``16 * f + 16 * W / Q``, and ``16 * f`` when ``Q`` is 0
   * - Time
     - ``U / Q``, and 0 when ``Q`` is 0
   * - Window
     - a cluster is sent when ``window_low <= time <= window_high``, else dropped and counted

The pedestal-subtracted value saturates before the common mode is taken, and the common-mode subtraction
saturates again. A masked strip is left out of the group mean and forced to zero after the subtraction, so a
dead strip never comes back as minus the common mode.

Units
-----

The pipeline runs west to east. Every unit is in the ``clk_core`` domain except the APB slave.

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``shr_input``
     - AXI4-Stream slave, beat counter, framing flags, event tags, ``s_axis_tready``
   * - ``shr_pedestal``
     - reads the strip's table word, subtracts the pedestal, computes both thresholds
   * - ``shr_common_mode``
     - sums each group without masked and over-threshold strips, divides once the group is complete
   * - ``shr_ct_write``
     - packs six strips of one sample into a bank word, writes samples, thresholds and common mode, builds the
       candidate map, hands full banks to the reader
   * - ``shr_ct_read``
     - reads the candidate columns of a full bank through a 6x6 transposing register, subtracts the common
       mode, releases the bank
   * - ``shr_ct_qualify``
     - applies the hit rule to every candidate column ahead of the reader, in free bank cycles, and clears
       the map bit of each column without a hit, so that the reader leaves it out
   * - ``shr_zero_suppress``
     - applies the hit rule to the six strips of a column, pushes hits in strip order, counts them
   * - ``shr_hit_queue``
     - 8-entry FIFO of hits
   * - ``shr_fit_lane``
     - one per lane (``LANES`` = 4): scores one hypothesis a cycle, keeps the best
   * - ``shr_fit_result``
     - schedules the lanes, picks the best lane, computes amplitude and chi-square, holds a 4-entry result
       buffer, measures the fit latency
   * - ``shr_cluster``
     - merges hits, divides for position and time, applies the window, writes records and trailers
   * - ``shr_output``
     - 4-entry record FIFO and the AXI4-Stream master
   * - ``shr_apb``
     - APB3 slave on ``pclk``, request and acknowledge handshake to the core
   * - ``shr_regs``
     - core side of the handshake, registers, counters, table access
   * - ``shr_sram_512x32``, ``shr_sram_512x64``, ``shr_sram_256x48``
     - macro wrappers with their own clock gate and read capture register
   * - ``shr_sram_pair_512x32``, ``shr_sram_pair_512x64``
     - the same memories in two 256-word macros each, for the 150 MHz derivative (section 150 MHz derivative)
   * - ``shr_clock_gate``, ``shr_sync``, ``shr_reset_sync``, ``shr_isolation``
     - kit clock gate, two-flop synchronizer, reset synchronizer, operand isolation (an AND held apart from
       synthesis, which would otherwise fold it into the load enables behind it)

Corner-turn bank
~~~~~~~~~~~~~~~~

Each bank holds one event. Field ``j`` of a word is bits [10j+9:10j], and bits [63:60] are zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - ``64*s + g`` (0 to 383)
     - ``x(6g+j, s)`` for ``j`` = 0 to 5
   * - ``384 + g`` (384 to 447)
     - ``{m, T}`` of strip ``6g+j`` (mask in bit 9, threshold in bits [8:0])
   * - ``448 + c`` (448 to 459)
     - ``cm(c, s)`` in field ``s``, written one field at a time with the bit mask

The six strips of a column ``g`` are strips ``6g`` to ``6g+5``. Because 32 is not a multiple of 6, a column
can straddle two groups, and each of its strips takes the common mode of its own group.

Candidate map
~~~~~~~~~~~~~

The reader reads only the columns that can hold a hit. While a bank is filled, the writer keeps, for each
column ``g``, group ``c`` and sample ``s``, the largest excess ``E(g,c,s)`` of ``x(i,s) - T(i)`` over the
unmasked strips of column ``g`` in group ``c``. Once ``cm(c,s)`` is known, the column is a candidate in sample
``s`` when ``E(g,c,s) > cm(c,s)`` for any of its groups. Its map bit is set when it is a candidate in three
consecutive samples. A hit in strip ``i`` needs ``x(i,s) - cm(c,s) > T(i)`` in three consecutive samples, so
its column's bit is always set and skipping a column never loses a hit. A single noisy sample sets no bit.

Column qualifier
~~~~~~~~~~~~~~~~

The map cannot tell a pulse from the tail of an earlier trigger's pulse, which falls from sample 0, or from an
early pulse, which still rises in sample 5. Both are over threshold in three consecutive samples without a
hit, and a strip detector sees them all the time. The reader spends a threshold read and six sample reads on
each such column, and it can run ahead of the fit lanes only by the hit queue and its two column registers
(128 to 320 lane cycles). At 144 hits the lanes need every cycle, and a column with one hit gives them only 16,
so such columns stall the input wherever the reader meets them with little work queued: 40 of them behind one
event's hits (2,430 cycles per event in the testbench's ``candidates`` run), or several short runs between
columns of one or two hits.

``shr_ct_qualify`` reads candidate columns as the reader does, in the bank cycles that neither the writer nor
the reader uses, and applies the hit rule to them one sample word at a time. Each strip keeps the largest
sample so far, whether sample 0 still is that largest, its last two over-threshold bits and whether it has had
a run, so the rule needs one value per strip. The unit keeps two common-mode words, one for each group parity,
so a column that spans two groups is read in one pass. A column costs its thresholds and six sample words, and
a common-mode word for each of its groups that the unit does not hold yet.

Each bank gets one walk, which takes every candidate column of the bank in ascending order, decides it and
clears the map bit of each column without a hit (``drop_columns``). The reader therefore reads only columns
with a hit below the walk.

- While the bank fills, a column becomes the walk's next once all its groups have their sample-5 common mode
  written, and the walk clears bits in the writer's map. Such a column sees no map update before the next
  event's first sample.
- When the bank is handed over and the reader takes it at once, the same walk goes on in the reader's map from
  its next column, and a column decided in the cycle of the hand-over is cleared in the map that the reader
  loads. A bank that must wait for the reader loses its columns in flight, and its walk starts again from its
  first undecided column when the reader takes it.
- While the reader scans the bank, the walk reads in the cycles that the reader leaves free. The reader is
  held back by the queue whenever it is ahead of the lanes, which leaves the walk most cycles.

The scan bank's walk has the nearer deadline, so a walk of the filling bank gives way to it between columns.
Each walk chooses its next column a cycle ahead, from a map that can be a cycle old, so a walk can start a
column that the reader has just picked. It then decides that column as well, which costs reads and nothing
else.

The last groups' common mode arrives only with the event's last beats, so the walk cannot finish a bank before
the hand-over. When every column of an event is a candidate it has decided columns 0 to 37 by then and has the
next two in flight, and fewer candidates take it further. The 26 columns from column 38 up must then hold
every hit that the lower columns do not. An event with few hits below column 38 therefore has few columns
without a hit above it, and one with many hits below keeps the reader busy on them, and the walk ahead of it,
for 16 lane cycles a hit. The columns above the last hit are decided while the reader is still on the hits.

For example, in the ``two_runs`` case of ``make candidates`` (one hit in each of columns 0 and 16, tails in
columns 1 to 15 and 17 to 31, and the other 142 hits in columns 32 to 55) every column from 0 to 55 is a
candidate. At the hand-over the walk has cleared columns 1 to 15 and 17 to 31 and decided columns 0, 16 and 32
to 37 as hit columns, and columns 38 and 39 are in flight. The reader reads columns 0, 16 and then 32 upwards,
and the walk decides the rest of the band long before the reader gets there.

The qualifier's reads reach the banks' capture registers, which the reader reads too, so both units take the
read data through operand isolation (``shr_isolation``) that holds it at zero outside their own reads. The
qualifier has its own unit clock gate, open only while it walks.

Internal interfaces
-------------------

Each interface is a valid-ready pair unless it is marked as a pulse. A memory request from a unit is zero on
every output (select, write, address, data, mask) while its select is low, so the top level joins the users of
one macro with an OR. A read requested in cycle ``t`` returns its data from the wrapper's capture register in
cycle ``t + 2``, and the data stays there until the next read.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
   * - ``shr_input`` to ``shr_pedestal``
     - pulse ``beat_valid``; ``beat_strip[8:0]``, ``beat_sample[2:0]``, ``beat_adc[9:0]``, ``beat_first``,
       ``beat_last``, ``beat_tag[5:0]``, ``beat_flags[3:0]`` (the event's flags so far, this beat included)
   * - ``shr_pedestal`` to ``shr_common_mode`` and ``shr_ct_write``
     - pulse ``px_valid``; ``px_strip``, ``px_sample``, ``px_value[9:0]`` (``x``), ``px_mask``, ``px_over``
       (``x > C``), ``px_threshold[8:0]`` (``T``), ``px_first``, ``px_last``, ``px_tag``, ``px_flags``
   * - ``shr_common_mode`` to ``shr_ct_write``
     - pulse ``cm_valid``; ``cm_group[3:0]``, ``cm_sample[2:0]``, ``cm_value[9:0]``, ``cm_last`` (group 11 of
       sample 5)
   * - ``shr_ct_write`` to ``shr_input``
     - ``bank_free``: a bank can take the next event
   * - ``shr_ct_write`` to ``shr_ct_read``
     - pulse ``bank_full``; ``full_bank``, ``full_map[63:0]``, ``full_tag[5:0]``, ``full_flags[3:0]``
   * - ``shr_ct_read`` to ``shr_ct_write``
     - pulse ``bank_release``; ``release_bank``
   * - ``shr_ct_write`` to ``shr_ct_qualify``
     - ``final_count[3:0]`` (groups of the filling bank with their sample-5 common mode written),
       ``final_bank``, ``full_map`` (the live map), ``write_next[1:0]`` (banks written in the next cycle)
   * - ``shr_ct_read`` to ``shr_ct_qualify``
     - ``scan_active``, ``scan_which``, ``scan_remaining[63:0]`` (the map being scanned), pulse
       ``scan_start``, ``read_next[1:0]`` (banks read in the next cycle)
   * - ``shr_ct_qualify`` to ``shr_ct_write`` and ``shr_ct_read``
     - pulse ``drop_valid``; ``drop_columns[63:0]`` (the column found without a hit, one bit), ``drop_bank``
   * - ``shr_ct_read`` to ``shr_zero_suppress``
     - ``column_valid``, ``column_ready``; ``column_end`` (an end token, no data), ``column_index[5:0]``,
       ``column_samples[359:0]`` (strip ``j``, sample ``s`` in bits [60j+10s+9:60j+10s]),
       ``column_threshold[53:0]`` (strip ``j`` in [9j+8:9j]), ``column_tag``, ``column_flags``
   * - ``shr_zero_suppress`` to ``shr_hit_queue``
     - ``hit_valid``, ``hit_ready``; ``hit_tag[5:0]``, ``hit_strip[8:0]``, ``hit_samples[59:0]`` (sample
       ``s`` in [10s+9:10s])
   * - ``shr_zero_suppress`` to ``shr_cluster``
     - ``end_valid``, ``end_ready``; ``end_tag``, ``end_hits[8:0]``, ``end_flags[3:0]``
   * - ``shr_hit_queue`` to ``shr_fit_result`` and lanes
     - ``queue_valid``, pulse ``queue_pop``; the head entry
   * - ``shr_fit_result`` to lanes
     - pulse ``fit_start`` (with ``queue_pop``), ``fit_set[3:0]``
   * - lane ``k`` to ``shr_fit_result``
     - pulse ``lane_done``; ``lane_score[20:0]`` (best ``D``), ``lane_index[3:0]`` (``j`` of ``h = 4j + k``)
   * - ``shr_fit_result`` to ``shr_cluster``
     - ``result_valid``, ``result_ready``; ``result_tag``, ``result_strip``, ``result_amplitude[11:0]``,
       ``result_time[5:0]``, ``result_chi2[15:0]``
   * - ``shr_cluster`` to ``shr_output``
     - ``record_valid``, ``record_ready``; ``record_data[63:0]``, ``record_last``
   * - ``shr_apb`` to ``shr_regs``
     - ``apb_request`` (level, crosses through ``shr_sync``), ``apb_address[15:0]``, ``apb_write_data[31:0]``,
       ``apb_write``; back: ``core_ack`` (level), ``core_read_data[31:0]``, ``core_error``
   * - ``shr_regs`` to table users
     - per memory a select, and shared ``table_write``, ``table_address[8:0]``, ``table_write_data[47:0]``,
       ``table_write_mask[47:0]`` (a mask bit of 1 writes its data bit); read data from each wrapper

Bank hand-over
~~~~~~~~~~~~~~

The writer fills the banks in turn. When the last common-mode field of an event is written, it pulses
``bank_full`` with the bank's map, tag and flags, and the bank belongs to the reader. The reader reads the full
banks in order, sends an end token after the bank's last candidate column (also when the map is empty), and
pulses ``bank_release`` once zero suppression has taken the end token. ``bank_free`` is high when the bank
that the next event goes to is released. The writer may still write the last common-mode fields of one bank
while the first beats of the next event go to the other bank.

Fit schedule
~~~~~~~~~~~~

Lane ``k`` scores hypothesis ``h = 4j + k`` in step ``j`` = 0 to 15, reading word ``16*S + j`` of its
template memory. A hit is popped when the lanes can start it and the result buffer has a free place counting
the hits already in the lanes, so a lane never stalls after a pop and a blocked output never loses a result.
The lanes start a new hit in the cycle after the last step of the previous one. Fit latency is counted from
the pop cycle to the first cycle in which the result stands in the result buffer, ready for clustering, and is
at most 26 cycles. Output backpressure holds results in the buffer but never adds to this count.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk_core``
     - 8.51 ns (7.40 ns in the 135 MHz grade)
     - 40 ns
     - the datapath, the registers and the core side of the APB handshake
   * - ``pclk``
     - 40 ns
     - 40 ns
     - the APB slave

The two clocks are asynchronous. An APB access crosses into the core as a four-phase request and acknowledge
handshake, each level through a two-flop ``shr_sync``. Address, write data and the write flag sit in ``pclk``
registers without reset, loaded when a request starts and held until the acknowledge has been seen low, so a
``presetn`` pulse can never change what the core writes. Read data and the error flag sit in a core register
without reset and are held while the acknowledge is high. These are qualified crossings: their data is stable
for at least two cycles of the receiving clock before it is used. They are timed with
``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period and ``set_false_path -hold``.

A reset of one side alone must not break the handshake:

- ``presetn`` resets the request flop, so the core sees the request fall and drops its acknowledge. A new
  request starts only after the acknowledge has been seen low.
- While the core is in reset, the APB side answers every access at once with PSLVERR. It learns this from a
  core-ready flag: a ``shr_reset_sync`` on ``pclk`` whose asynchronous reset is the core's own synchronized
  reset, followed by a ``shr_sync`` on ``pclk``. Taking the core's synchronized reset, rather than the port,
  makes the core's synchronizer the one flop that decides every core reset, so a runt that it takes reaches the
  APB side as a whole pulse (design review row S15). We resynchronize the flag once more because its assertion is asynchronous to
  ``pclk``, and the APB state machine must never see it change between two of its own flops (a split
  could leave the master waiting forever, or give PREADY without PSLVERR). A short core reset is still
  seen, because the flag stays low for two ``pclk`` edges after release.
- After its own reset, the core takes a request only once it has seen the request low, so a request that was
  already served is never carried out twice.
- The ready flag learns of a core reset two ``pclk`` edges late, and a request started in that time could
  reach a core that has already left a short reset. A second flag, set at once through the ready flag's own
  reset synchronizer, clears the request register that the core samples and holds it clear until the
  ready flag is seen low, at which edge any access in flight is refused. The mask clears on the ready flag
  alone, because after a reset pulse shorter than the ready flag's first stage can see, the flag is low for
  one edge only, and a mask that also waited for the refusal would stay set and hang every later access. The
  request register clears at the first ``pclk`` edge after ``core_rst_n`` falls, so for up to one ``pclk``
  period the core can still see the old request high. The core ignores it, because after its own reset it
  takes a request only once it has seen the request low. The request leaves that register directly, so the
  core's synchronizer samples one flop.

Both resets are active low, asserted asynchronously and released through ``shr_reset_sync``. In
``scan_mode`` the synchronized reset of the asynchronous clears is replaced by the reset port, so the tester
controls it. The synchronous clears below and the reset terms of the unit gates take the core synchronizer's
release without that bypass, so a core reset shorter than a cycle still clears them with ``scan_mode`` high
(design review row S16), and the flops with an asynchronous clear that sample them take their input ANDed
with it (row S18).

A flop whose output reaches a macro's enables, address, data or mask, or the enable of a macro's clock gate,
takes the synchronized core reset, without the scan bypass, as a synchronous clear, so a macro's inputs change only at ``clk_core`` edges
(design review row S12). The units that hold such flops, the corner-turn writer and reader and the fit lanes,
keep their coarse clock running while the core reset is asserted, so those flops clear at the first edge.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 25 MHz, ``scan_mode`` is 1, ``scan_en`` is
1 while the chains shift and 0 for a capture, and the eight chains shift: seven on ``clk_core`` and one on ``pclk``, so no chain crosses a domain and no
lockup latch is needed. No chain ends on the first stage of a synchronizer. Each capture pulses one clock
only, so the crossings need no hold check between the domains in capture (a capture on both clocks at once
could race a ``pclk`` request into the first synchronizer stage before the later ``clk_core`` edge).

The chains are stitched by location after placement. Each chain's last flop reaches its ``scan_out`` through an
AND with ``scan_mode``, because most chain tails are datapath flops without a reset: the port is then 0 in
functional mode instead of unknown after reset. The test port's timing in ``shift`` is set here.

.. list-table:: Scan port timing, from the mean clock arrival at the registers
   :header-rows: 1

   * - Port
     - Mode
     - Input or output delay
     - Reason
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 16 ns of the 40 ns period
     - leaves 40% of the period on each side for the tester's skew, the pads and the chip's route to the
       south edge
   * - ``scan_en``
     - ``shift``
     - 4.3 ns, as the stream ports (2.3 ns at the 150 MHz derivative)
     - it reaches both domains, and the copy timed against the other clock falls under the crossing bound of
       one core period
   * - ``scan_in``, ``scan_out``
     - ``func``
     - 4.3 ns, as the stream ports
     - keeps the chain ends short in the flow, which times the chains at the core period

``scan_en`` is timed in ``shift`` against each clock for the flops of its own domain, so its network to every
scan-enable pin and clock-gate test pin is timed. ``scan_mode`` is static in every mode.

Clock gating
~~~~~~~~~~~~

Synthesis infers the fine clock gates from the registers' load enables, and every pipeline register loads
on a valid or an enable, so that at least 90% of the flops sit behind a gate. Each macro has its own gate in
its wrapper, enabled by its select, which is the OR of all the macro's users (a bank's writer and reader, a
table's unit and the APB table port). Every gate is ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.
There are at most two gate levels between the clock port and any flop, because every level costs 0.35 to
0.65 ns of the 2.7 ns insertion budget.

Grades
------

The block comes in two grades that the top level can exchange, and a 150 MHz derivative with faster memories
(section 150 MHz derivative). The 117.5 MHz grade runs ``clk_core`` at
8.51 ns and the 135 MHz grade at 7.40 ns. Both are built from one RTL, and both keep the outline, every pin's
name, layer and position, the power grid and the feed from the chip described below, so one abstract serves
both. They differ in their constraints, the settings of the layout flow and the layout itself, and each has
its own timing models and hand-off constraints.

Each grade's core period is one figure, in ``constraints/grade_117.sdc`` or ``constraints/grade_135.sdc``,
which the mode constraints read first. Every bound that follows the period comes from it: the crossing bound
between the clocks and the bound on both resets are one core period in each grade. The port budgets stay in
nanoseconds, and ``shift`` runs at 25 MHz on both clocks in both grades. The cycle goals (2,304 cycles per event
at full load, a fit latency of at most 26 cycles) are the same, so the 135 MHz grade moves 15% more events
per second.

Outline
-------

The outline was fixed at RTL freeze from the routed design, as the 52% utilization target asks. The routed
layout of the frozen RTL holds 707,304 um2 of standard cells (scan flops, clock tree, repair and hold buffers
included, fill left out) and 663,324 um2 of macros. At 52% that needs a core of 2,635,823 um2, which at 3:2 is
1,988 x 1,326 um. On whole rows of 3.78 um and sites of 0.48 um this gives the frozen outline below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,012.64 x 1,341.90 um (3:2)
   * - Core
     - 1,997.28 x 1,326.78 um, 351 rows of 4,161 sites (2,649,977 um2)
   * - Margin between die and core
     - 7.68 um at the sides, 7.56 um at the top and bottom
   * - Utilization of the routed design on this outline
     - 51.8% (own utilization script)

Compact outline
---------------

Release 3.0 lays out the same RTL at the 117.5 MHz grade in a smaller outline, sized for 70% utilization,
because release 2.0 fills only 51% of its core and the concentrator carries two instances. The outline is
derived as above, from release 2.0's routed area: 695,124 um2 of standard cells (spare cells, clock tree,
repair and hold buffers included, fill left out) and 663,324 um2 of macros, 1,358,448 um2 in all.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Core at 70%
     - 1,358,448 / 0.70 = 1,940,640 um2
   * - Core height at 3:2, sqrt(1,940,640 / 1.5)
     - 1,137.4 um, rounded up to 301 rows of 3.78 um (1,137.78 um)
   * - Die height, with release 1.0's 7.56 um at top and bottom
     - 1,152.90 um
   * - Die width, 3:2 of the die height (1,729.35 um), on whole sites of 0.48 um
     - 3,603 sites, 1,729.44 um
   * - Core width, with 7.68 um at each side
     - 3,571 sites, 1,714.08 um
   * - Die
     - 1,729.44 x 1,152.90 um (1,993,871 um2, 26.2% less than release 2.0's 2,700,762 um2)
   * - Core
     - 1,714.08 x 1,137.78 um (1,950,246 um2)
   * - Utilization of release 2.0's routed area on this core
     - 69.7%

The own utilization check holds release 3.0 to 70% +- 2. The pins keep release 1.0's names, layers, sides and
order and move with the shorter edges (floorplan, section Compact plan), so the top level places release 3.0
as a block of its own. Each TopMetal1 strap and the chip's TopMetal2 straps below keep their pitch and
offsets from the block's south-west corner, so the feed requirements of the next section hold unchanged over
the smaller outline.

150 MHz derivative
------------------

The 150 MHz derivative (level ``shr_150``, release 4.0) runs ``clk_core`` at 6.66 ns. At 7.40 ns the reads of
the 512-word macros already set the limit: their access takes about 6.4 ns at the slow corner, so at 6.66 ns a
bank read would need a clock lead of about 0.9 ns with nothing to spare. The kit's 256-word macros of the same
widths read in about 5.15 ns, so the derivative builds each corner-turn bank from two ``RM_IHPSG13_1P_256x64``
macros and the pedestal table from two ``RM_IHPSG13_1P_256x32`` macros. With the four template memories that
makes ten macros. Everything else, the ports, the formats, the cycle goals and the scan, is the block's as
above.

The derivative is a configuration of ``rtl/``, not a copy. Its design description
(``designs/shr_150.json``) names the pair wrappers in place of the single ones and sets three defines, and
without them the RTL elaborates exactly as in releases 2.0, 2.1 and 3.0.

.. list-table::
   :header-rows: 1

   * - Define
     - Effect
   * - ``SHR_MEMORY_PAIRS``
     - the pedestal table and both banks are ``shr_sram_pair_512x32`` and ``shr_sram_pair_512x64``
   * - ``SHR_SPLIT_SQUARES``
     - each square of the sum of squares gets a register of its own, and the best score's square adds its
       high and low partial products by placing them side by side
   * - ``SHR_TEMPLATE_STAGE``
     - each fit lane registers its template word before the multiply, one more cycle of fit latency

Memory pairs
~~~~~~~~~~~~

A pair has the ports of the single wrapper it replaces. Address bit 8 selects the macro: words 0 to 255 sit
in the low macro and words 256 to 511 at the same offset in the high one. Each macro has its own clock gate,
enabled by its half of the select, so exactly one macro of a pair is clocked and enabled at an access and the
other sees no edge. Write data, mask and the low eight address bits go to both macros.

A read registers which half it went to (``low_pending``, ``high_pending``) at the same edge at which the macro
takes its address. One edge later the capture register loads the data of that half, and holds its value when
neither flag is set, as the single wrapper does. The choice of macro is the only logic between a macro's
output and the capture register, and its select comes straight from a flop. Neither flag has a reset, as in the
single wrapper: both follow the select, which the synchronously cleared flops of the users hold low from the
first edge of a core reset (design review row S12), so both are low one edge after that.

The pedestal unit reads words 0 to 383. Strips 0 to 255 sit in the low macro and strips 256 to 383 in words 0
to 127 of the high one. The APB table port reaches all 512 words, as on the single macro, so words 384 to 511
live in words 128 to 255 of the high macro and read back what was written.

In a corner-turn bank the boundary falls between samples 3 and 4 (section Corner-turn bank):

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
     - Macro, word
   * - 0 to 255
     - samples 0 to 3 of every column
     - low, 0 to 255
   * - 256 to 383
     - samples 4 and 5
     - high, 0 to 127
   * - 384 to 447
     - thresholds and masks
     - high, 128 to 191
   * - 448 to 459
     - common-mode values
     - high, 192 to 203

The writer fills a bank row by row, so it writes the low macro for samples 0 to 3 and the high one from
sample 4 on, and the thresholds (written in sample 0) and the common-mode fields (written in free cycles) go
to the high macro between sample writes to the low one. The reader's transposed read of a column takes its
samples 0 to 3 from the low macro and samples 4 and 5, the threshold word and the common-mode words from the
high one. Consecutive reads may alternate between the macros. Each read is one word of one macro, and its
capture choice travels with it, so the reader sees the same words in the same cycles as with one macro.

Paths at 6.66 ns
~~~~~~~~~~~~~~~~

The worst-path records of release 2.1 at 7.40 ns (runs/paths_lp.rst, section Release 2.1 against release 2.0,
run s135-R1) and of the grades (runs/paths_grades.rst, section 135 MHz grade) list the paths below with less
than 0.8 ns to spare. A register-to-register path loses the whole 0.74 ns by which the period shrinks. The
expected slack at 6.66 ns is that figure less 0.74 ns, before the fix.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 56

   * - Path
     - At 7.40 ns
     - At 6.66 ns
     - Fix in the derivative
   * - ``u_ct_bank0`` read (512x64)
     - +0.599
     - -0.14
     - 256-word macros, 1.27 ns faster at the slow corner, less the pair's select (one ``mux2``, about 0.15 ns);
       the lead aim falls from 0.8 to 0.5 ns
   * - ``u_ct_bank1`` read
     - +0.782
     - +0.04
     - as ``u_ct_bank0``
   * - ``u_ped_table`` read (512x32)
     - +0.576 to +0.618
     - -0.16
     - 256-word macros, as the banks; aim 0.5 ns
   * - ``u_template3`` read, the closest template
     - +0.855
     - +0.12
     - none planned; the aim stays 0.5 ns. The first routed build gave the templates +0.819 to +1.072 ns with
       leads of 0.42 to 0.57 ns (run s150-1, design review row S34)
   * - ``m_axis_tready`` into the clock gates of ``u_output``
     - +0.595
     - -0.15
     - none in the plan beyond release 2.1's tree, whose fine gates sit at the leaves. The first routed build
       gave +0.366 ns (to ``u_output.count[1]``) and +0.492 ns (to a gate) at the slow corner in sign-off's
       parasitics (run s150-1, design review row S35). Should a later layout lose it, synthesis can keep the
       enable off the gates of ``u_output`` (a multiplexer per bit, 66 flops, 1% of the gated flops)
   * - sum of squares in ``u_fit_result`` (10 x 10 bit square and 21-bit sum)
     - +0.608
     - -0.13
     - ``SHR_SPLIT_SQUARES``: the square is registered and added one cycle later. The sum is complete seven
       cycles after the pop, long before the lanes report, so the fit latency does not change
   * - the best score's square in ``u_fit_result``
     - +0.759
     - +0.02
     - ``SHR_SPLIT_SQUARES``: the low partial product (under 2^20) and the high one do not overlap, so they are
       concatenated and only the cross term needs an adder, one adder level less
   * - fit lane product (10 x 8 bits, from the template memory's capture register)
     - +0.700
     - -0.04
     - ``SHR_TEMPLATE_STAGE``: the lane registers the word first, so the multiply starts from a flop beside it;
       one more cycle of fit latency
   * - ``scan_en`` into ``pclk`` flops in ``shift``, under the crossing bound
     - +0.125
     - -0.62
     - the bound cannot be met at 6.66 ns while the port has 4.3 ns from the mean ``clk_core`` arrival (about
       2 ns), which leaves 0.2 ns for the wire across the die. At the derivative ``scan_en`` has 2.3 ns from
       the mean arrival (``constraints/shr_scan_enable_150.sdc``), about 4.3 ns after the clock's edge at the
       port, which leaves about 2 ns for the network under the bound

The fit lane's six-term sum (+0.863 ns at 7.40 ns) keeps about +0.12 ns and needs no stage. Hold does not
change with the period.

With ``SHR_TEMPLATE_STAGE`` the fit latency is 26 cycles, the bound at four lanes. Counted from the pop in
cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step 0 of the hit
     - Step 15
   * - 1
     - template address at the macro
     - 16
   * - 2
     - macro access
     - 17
   * - 3
     - read capture register
     - 18
   * - 4
     - the lane's word register (``SHR_TEMPLATE_STAGE``)
     - 19
   * - 5
     - six products
     - 20
   * - 6
     - six-term sum (score)
     - 21
   * - 22
     -
     - compare and hold done, ``lane_done``
   * - 23 to 26
     -
     - best of four, partial products, square, chi-square written (the result stands in the buffer in
       cycle 26)

Without the stage every cycle from 4 on comes one earlier, which gives the other grades' 25. The lanes still
start a hit in the cycle after the last step of the previous one, so the 2,304 cycles per event at full load
do not change. The testbench measures both (``bench_fit_latency_cycles``, ``bench_cycles_per_event``), and
gives 26 and 2,304 on the derivative.

Clock plan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is release 2.1's: ``buf_2`` and ``buf_4`` below the root, ``buf_8`` feeding the unit gates, fine
gates of at most eight register bits at the leaves, and at most two gate levels to any flop. Insertion delay
must stay within 2.7 ns at the slow corner; release 2.1 reached about 2.0 ns on the same outline.

Each macro's clock is hung a lead ahead of the registers' mean, as in the other grades (floorplan, section
Macro clocks). Both macros of a pair share their wrapper's aim.

.. list-table::
   :header-rows: 1

   * - Macros
     - Access at the slow corner, Liberty at 0.107 ns slew and 10 fF, with the 5% derate
     - Lead aim
     - Read setup slack in run s150-1 (leads at the tree stage)
   * - ``u_ct_bank0``, ``u_ct_bank1`` (two 256x64 each)
     - 5.217 ns, 5.48 ns
     - 0.5 ns
     - +0.696 (0.42 to 0.52), +0.847 (0.54 to 0.55)
   * - ``u_ped_table`` (two 256x32)
     - 5.193 ns, 5.45 ns
     - 0.5 ns
     - +0.617 (0.42 to 0.53)
   * - ``u_template0`` to ``u_template3`` (256x48)
     - 5.325 ns, 5.59 ns
     - 0.5 ns
     - +0.819 to +1.072 (0.42 to 0.57)

Besides the access, a read needs the pair's select (about 0.15 ns), the capture register's setup, the
0.255 ns uncertainty and the wire from the macro to the register, and the lead pays for part of that. The lead
costs the writes as much: at 6.66 ns their address, data and mask keep more than 1.2 ns. A lower lead than the
other grades' 0.8 ns moves the macros' input hold checks later, and in run s150-1 the worst hold at a macro
input was still +0.275 ns at slow and +0.042 ns at fast (``u_template0`` data from the APB table port). Leads
are held to 0.1 ns of their aims and trimmed again on global routes, as in release 3.0.

Constraints of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``constraints/grade_150.sdc`` holds the core period, 6.66 ns, and the mode constraints follow from it as for
the other grades: the crossing bound and the reset bound are one core period. The port budgets keep their
nanoseconds, and the derivative adds no timing exception. ``constraints/shr_scan_enable_150.sdc`` is read
after the grade's core period and before the ``shift`` constraints and the layout's additions, which take the
budget from the variable that it sets (4.3 ns when it is not set). It gives ``scan_en`` 2.3 ns from the mean
arrival instead of 4.3 ns, as the table of paths above gives, with its hold figure unchanged. The layout times the
port the same way, so that the flow sizes its network for the crossing bound.

Three earlier ways failed. With 4.3 ns from the mean arrival in the layout, the first build missed by 0.73 ns
on global routes at the unit gates' test pins, whose clock arrives about 1.3 ns before the registers' mean. A
false path for the other clock's reading of the port left sign-off's crossing check with no bound on 7,127
paths to the test pins, since every path between the domains must have one. Counting the 4.3 ns from each
clock's edge at its port (sign-off's ``against = "pin"``) moved the hold figure to the edge as well, 1 to 2 ns
before the clock reaches the flops (-1.03 ns of hold at slow on 7,012 test pins), and sign-off's lock check
refuses a budget counted that way outside the locked limits.

150 MHz outline
~~~~~~~~~~~~~~~

The derivative's RTL was frozen at commit fa89e9b, the last commit that changed ``rtl/``, after its first full
pass in release 1.0's outline called for no RTL change (runs s150-1 to s150-3). Its outline is derived as
release 1.0's, from the routed area of that RTL: the layout of run b150-4 holds 726,611 um2 of standard cells
(scan flops, clock tree, repair, hold buffers and spare cells included, fill left out) and 755,099 um2 of
macros, 1,481,710 um2 in all (own utilization script).

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Core at 52%
     - 1,481,710 / 0.52 = 2,849,442 um2
   * - Core height at 3:2, sqrt(2,849,442 / 1.5)
     - 1,378.3 um, rounded up to 365 rows of 3.78 um (1,379.70 um)
   * - Die height, with release 1.0's 7.56 um at top and bottom
     - 1,394.82 um
   * - Die width, 3:2 of the die height (2,092.23 um), on whole sites of 0.48 um
     - 4,359 sites, 2,092.32 um
   * - Core width, with 7.68 um at each side
     - 4,327 sites, 2,076.96 um
   * - Die
     - 2,092.32 x 1,394.82 um (2,918,410 um2, 8.1% more than release 1.0's 2,700,762 um2)
   * - Core
     - 2,076.96 x 1,379.70 um (2,865,582 um2)
   * - Utilization of run b150-4's routed area on this core
     - 51.7%

The pins keep release 1.0's names, layers, sides and order and are spaced anew on each edge as in release 3.0
(floorplan, section Compact plan), and the TopMetal1 straps and the chip's TopMetal2 straps keep release
1.0's pitch and offsets from the block's south-west corner, which gives 243 ``VDD`` and 252 ``VSS`` feed points
(``signoff/shr_150.sources.toml``). The limits gain this outline when the specification's owner adds it.

Power feed from the chip
------------------------

The block's supply pins are its TopMetal1 straps (vertical, 2.2 um wide, one ``VDD`` and one ``VSS`` strap
every 75.6 um), and TopMetal2 belongs to the chip. The chip's grid reaches the block only where its TopMetal2
straps cross ours, so the top level must provide the following over each instance.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement on the top level
   * - TopMetal2 straps over the block
     - horizontal, at least 10 um wide, one ``VDD`` and one ``VSS`` strap every 150 um
   * - Placement
     - ``VDD`` strap centres 75 um + k x 150 um and ``VSS`` strap centres k x 150 um from the block's south
       edge (a shift of the whole pattern by up to 75 um changes the drop by little)
   * - Vias
     - a full TopVia2 array at every crossing with a TopMetal1 strap of the same net
   * - Drop above the block
     - at most 1.5% per rail from the pads to the crossings, since the block keeps its own drop below the
       other half of the 3% budget

We chose 150 um because it is the pitch of a chip grid that carries its current on TopMetal2 with about 13% of
that layer (two 10 um straps every 150 um) and leaves the rest for the chip's long signals. Each TopMetal1
strap is then fed every 150 um, so between its first and last crossing no point of it is more than 75 um from a feed. Beyond them a strap runs on to the core's edge, up to 143 um for ``VSS`` at the south end. Sign-off feeds the static
drop analysis at exactly these crossings (one point on the TopMetal1 strap at each crossing's centre), which
is the block's share of the drop. The feed points are generated from the flow's grid settings by
``flow/chip_grid.py``.

The floorplan, macro rows, pins and power grid are described in the floorplan page. The design is hardened
flat as one level, so its sign-off timing is its flat timing: there is no partition whose budgets would have
to be checked against the top.
