Design review
=============

The plan was reviewed before design work by working concrete cases through it: full-load event streams,
resets of each domain, scan capture, row widths and cell areas against the outline, and the clock gate
delays against the insertion budget. Each fault below was shown with a failing case, and the plan was
changed. A second pass over the plan (rows S1 to S4) added four more cases. The request mask of row S5 changed the
crossing design after that, so it was reviewed the same way, by working each phase of a read and a write
against core reset pulses down to a glitch, ``presetn`` during a core reset, both resets together, and an
access in the first cycle after each release, in a unit harness with synchronizers that may resolve either
way (rows S6 to S10). Row S11 came from the second grade's testbench runs. Rows S12 and S13 came from a
reading of ``shr_apb`` and ``shr_regs`` for three cases that the review of the request mask had left open. Row
S14 came from the testbench and the reset check on the first version of the release 1.2 patch. Rows S15 to S17
came from a review of the release 1.3 patch against the interface page's reset and APB rules, which also read the
counters and the idle flags. Rows S18 to S22 came from a review of release 2.0's power plan and RTL changes
against the specification and the interface page, before the layout work. Rows S23 to S25 came from a review of release 2.1's plan, which takes release 2.0's levers to the 135 MHz grade, against the same pages and the tree stage of the first build at 7.40 ns. Rows S26 to S33 came from a review of release 3.0's compact floorplan plan against the specification, the interface and integration pages and the floorplan script's output, with the first plan's trial layout (run c1) as evidence. Rows S34 to S41 came from a review of the 150 MHz derivative's plan (specification, section 150 MHz derivative, and floorplan page, section 150 MHz plan) against the requirements, the specification and the interface page alone, with the kit's Liberty and LEF to recompute the budgets; its cases are listed below the table, and the first routed build's sign-off parasitics (run s150-1) answer the timing rows. The last column names the test or run that covers each row, and says so where that test or run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All 144 hits of an event in strips 240 to 383. The reader spends about 280 reads on empty columns, the
       8-entry queue holds only 128 cycles of work, the lanes idle and the input stalls to about 2,450
       cycles per event.
     - high
     - Candidate map built by the writer. The reader skips columns that cannot hold a hit. Columns that the
       map marks without a hit (pulse tails from earlier triggers) are found by the column qualifier ahead of
       the reader: one walk per bank decides every candidate column in order, from the time the bank fills
       until the reader has it, and clears each column without a hit from the map (specification, section
       Column qualifier).
     - ``+test=workload`` (random, low and high bands, ``FIGURE cycles_per_event``, trailer bound),
       ``+test=candidates`` (a tail in every third strip outside the band) and ``make candidates`` (50
       cases: long runs between hit columns, several short runs above columns of one or two hits, runs
       just past the walk's reach at the hand-over, random draws, the output held mid-bank and common modes
       that change under columns across two groups, in CI at 117.5 and 150 MHz)
   * - R2
     - The last cluster of an event waits for the next event's first hit, and an event without hits gets no
       trailer.
     - high
     - End-of-event record from zero suppression to clustering, which closes the event after that many
       results, at once for zero.
     - ``+test=partial``, ``+test=idle``, zero-hit event in ``+test=common_mode``
   * - R3
     - A bank or table behind one unit's coarse gate misses the other user's accesses.
     - high
     - Each macro has its own clock gate, enabled by the OR of its users.
     - ``+test=partial``, table load and read-back in ``+test=registers``
   * - R4
     - A group whose strips are all masked or all over threshold has a count of 0, and a divider returns all
       ones.
     - high
     - Common mode is 0 for a count of 0 and the divider is bypassed, in specification, model and RTL.
     - ``+test=common_mode`` (count 0, 1, 32 at -512 and +511)
   * - R5
     - A dead strip stored as 0 comes back as minus the common mode after the read-side subtraction and is
       fitted.
     - medium
     - Masked strips are left out of the mean and forced to zero after the subtraction.
     - ``+test=common_mode`` (masked strip beside a large common mode)
   * - R6
     - ``presetn`` falls between the core's two synchronizer edges, and the core writes a reset address and
       data.
     - high
     - Address and write data in ``pclk`` registers without reset, held until the acknowledge is seen low.
     - ``+test=apb_reset`` (pulse at each phase of a write)
   * - R7
     - ``core_rst_n`` pulses during an APB access: a read ends OKAY with cleared data, or a write is done
       twice.
     - high
     - Core-ready flag on the APB side, PSLVERR while not ready, read data held without reset, and the core
       takes a request only after seeing it low once.
     - ``+test=core_reset`` (pulse at each phase of a read and a write, access right after release)
   * - R8
     - Scan capture pulses both clocks, and a ``pclk`` request races into the first ``clk_core``
       synchronizer stage.
     - medium
     - Each capture pulses one clock only.
     - Scan shift simulation of the stitched netlist, which pulses one clock per capture
   * - R9
     - Pedestal table, bank and template on one edge need 1,798 um plus gaps and halos, more than the core
       width.
     - high
     - The pedestal table stands alone in the west half. The floorplan script checks each row's width.
     - Floorplan script row check, first placement run record
   * - R10
     - A 220 um channel between two template macros cannot hold two lanes (about 88,000 um2 of cells).
     - medium
     - Lane regions about 300 um high between the pin edges, reaching west as far as their area needs.
     - First placement run record (lane density and congestion)
   * - R11
     - The cell estimate was 17% below the planned 32,000 cells, so the core was drawn too small.
     - medium
     - The outline is planned from 32,000 cells and fixed from the real count at RTL freeze.
     - First synthesis record with cells per unit (29,345 cells at four lanes)
   * - R12
     - One clock gate level costs up to 0.65 ns, so two levels take 1.3 ns of the 2.7 ns insertion budget.
     - medium
     - Gates drive small loads, coarse gates only where the power targets need them, insertion measured by a
       script.
     - Insertion-delay script on every routed layout (1.61 ns largest, run4)
   * - S1
     - The core-ready flag is cleared asynchronously to ``pclk`` but steers the APB state machine, whose flops
       can capture it differently, so the master hangs or sees PREADY without PSLVERR. Simulation cannot show
       it.
     - high
     - The flag passes through a ``shr_sync`` on ``pclk`` before the state machine uses it.
     - Structure of ``shr_apb`` and sign-off's crossing check, which found the request leaving through a gate
       and passed once it left a register
   * - S2
     - One noisy sample over threshold in each of groups 0 to 6 sets every group's map bit, so a band of hits
       at strips 240 to 383 costs about 136 idle lane cycles per event.
     - high
     - One map bit per six-strip column, set only when the column is a candidate in three consecutive
       samples.
     - ``+test=workload`` (noisy single samples outside the band): 2,304 cycles per event
   * - S3
     - The output is blocked for 500 cycles while hits are fitted. Clustering cannot take results, and
       nothing stops the lanes, so results are overwritten and the event's trailer never leaves.
     - high
     - A hit is popped only when the result buffer has a place for it, counting the hits in the lanes. The
       lanes never stall after a pop.
     - ``+test=backpressure``, with the output held low for 500 and 5,000 cycles
   * - S4
     - The zero-suppression threshold is lowered between the filling and the reading of a bank. The map
       built with the old threshold skips a column that now holds a hit, and the result matches neither
       threshold.
     - high
     - Settings, like tables, can be written only while the block is stopped and idle. Other writes end
       with PSLVERR.
     - ``+test=registers`` (refused writes while running)
   * - S5
     - A core reset shorter than two ``pclk`` cycles ends before the APB side's ready flag has fallen. A
       request started in that window reaches a core that is already running, the write is done, and the
       access still ends with PSLVERR.
     - high
     - A second flag, set at once by the core reset, clears the request register that the core samples until
       the ready flag is seen low. Found by the testbench's core reset sweep, and reviewed afterwards as
       rows S6 to S10 record.
     - ``+test=core_reset`` (core reset at each phase of a read and a write)
   * - S6
     - ``core_rst_n`` low for 0.4 ns, ending 0.7 ns before a ``pclk`` edge. Both reset synchronizers of the
       APB side see the release at that edge, but the ready flag's first stage still takes the old value, so
       the flag is low for one edge only. An access refused at that edge leaves the request mask set for
       good, because it waited for the access to end, and every later access hangs.
     - medium
     - The mask clears on the ready flag alone (commit 70deaff). At any edge where the flag is low, the
       refusal already ends the access in flight and nothing can start.
     - ``make apb-crossing`` (unit harness with a synchronizer model whose first stage may take the old
       value), in CI
   * - S7
     - A pedestal write is carried out and acknowledged by the core, and a one-cycle core reset follows with
       no ``pclk`` edge in between. The access ends with PSLVERR and the word is written, while the interface
       page said only an access not yet acknowledged could end so.
     - low
     - The interface page (section Resets) says that a core reset within one ``pclk`` period after an access
       is carried out may end it with PSLVERR or normally, and the write has taken effect either way.
     - ``+test=core_reset`` (write followed by a one-cycle core reset)
   * - S8
     - ``core_rst_n`` rises and an access starts its access phase at the fourth ``pclk`` edge after it. It
       ends with PSLVERR about five cycles after the rise, beyond the "up to four cycles" of the interface
       page.
     - low
     - The interface page counts ``pclk`` edges from the rise: edge 4 or earlier refused, edge 5 either way,
       every access from edge 6 served.
     - ``+test=core_reset`` (access at each edge 0 to 10 after the release)
   * - S9
     - A core reset 2 ns after the edge that starts a write. The request register clears only at the next
       ``pclk`` edge, so the core, already out of reset, sees the old request high for two of its cycles.
     - low
     - None in the RTL: the core takes a request only after seeing it low after its own reset. The
       specification now says so.
     - ``+test=core_reset`` (core reset just after the start of a write)
   * - S10
     - The interface page gave no minimum reset pulse width, no largest number of wait states, and did not
       say that a write kept by the master across a ``presetn`` pulse is carried out twice.
     - low
     - The interface page gives two cycles of a domain's clock for a full reset, 2 to 8 wait states for a
       served access (up to 10 for the first after ``presetn``) and one or two for a refused one, and the
       repeat after ``presetn``.
     - wait-state bounds in the bench's APB master; ``make apb-crossing`` (random reset pulses)
   * - S11
     - A core reset pulse of 17.5 ns falls at a ``pclk`` edge, and an access's setup phase starts as it rises.
       At the next edge the ready flag still shows the state from before the reset, so the access starts,
       but the mask hides its request from the core. Nothing ends it until the flag falls two edges later,
       and it is refused after three wait states, one more than the interface page allows. Found by the
       bench's ``core_reset`` run at a core period of 7.40 ns, where the bench's reset pulses are shorter
       than at 8.51 ns.
     - low
     - An access whose start the mask hid is refused at the next edge (flag ``request_started`` and the
       request register), so it ends after two wait states. The slave and the core's synchronizer act on the
       same flop.
     - ``+test=core_reset`` at 7.40 ns (the 135 MHz grade's bench run), and at 7.0 to 9.6 ns by hand
   * - S12
     - A core reset falls within about a nanosecond of the ``clk_core`` edge at which a pedestal or template
       word is written. The reset clears the table port's select and write flops at once, and with them the
       macro's address, data and mask, which those flops gate. Just after the edge the macro's inputs change
       inside its hold time (up to about 0.9 ns in the slow-corner model), and just before it the clock gate's
       latch can cut the macro clock short. The word, or a word whose address differs in the falling bits, can
       then hold other data, while the interface page (section Resets) says that the tables keep their
       contents and that the write has taken effect. The ``core_reset`` run at a core period of 8.7 ns meets
       this phase with a reset 0.15 ns after the write edge.
     - medium
     - Fixed in release 1.2 by a functional ECO on both grades' layouts. Every flop whose output reaches a
       macro's enables, address, data or mask, or the enable of a macro's clock gate, resets synchronously: 44
       flops in the input unit, the corner-turn write and read sides, the fit lanes and the table port. The
       units behind them keep their clocks during a core reset, so those flops clear at the first edge. Every
       macro input and gate enable then changes only at a ``clk_core`` edge. A table write is acknowledged at
       the edge that loads it, and the macro writes it whole at the next edge, whatever the reset. The same
       rule covers the pedestal unit's, the fit lanes' and the corner-turn banks' own ports, so no macro access
       is cut by a reset.
     - ``make s12`` (fails on release 1.1, passes on the patch), ``make check-macro_input_resets`` on each final
       netlist (44 registers on release 1.1, none on the ECO layouts), the reset check's 28 macro enables, and
       the testbench's 11 runs on the patched copy at both grades
   * - S13
     - With ``scan_mode`` high the reset synchronizers are bypassed. A core reset pulse that falls and rises
       between two ``pclk`` rising edges while an access waits for its acknowledge sets the request mask at
       once, but the ready flag never sees the pulse. The mask holds the request low, the core was reset and
       never acknowledges, and nothing refuses the access, so it hangs. Any such pulse, with or without an
       access in flight, leaves the mask set, and every later access is refused after two wait states until a
       core reset spans a ``pclk`` edge. At 8.51 ns, 1,127 of the 4,260 pulses that met an access waiting for
       its acknowledge hung it.
     - low
     - Fixed in release 1.3 by a metal-only ECO on both grades' release 1.2 layouts. The ready flag's
       synchronizer samples the release of the core reset synchronizers without the scan bypass, so it keeps
       its two-edge stretch in scan mode too, and every pulse that sets the mask also takes the flag low for at
       least one edge, at which the access in flight is refused and the mask clears.
     - ``make s13`` (fails on release 1.2 with 10,477 failures at 8.51 ns, passes on release 1.3 at 8.51 and
       7.40 ns with 0), and the APB sweep of the release 1.3 patch review (54,720 trials, no hang)
   * - S14
     - The first version of the S12 fix gave the flops a synchronous reset but left the corner-turn and fit-lane
       unit clocks gated. Their gates close as soon as a core reset clears the idle flags, so a write flag or
       read select that was high stays high through the reset. A bank is then written at every edge of the
       reset and after it, and the next event's columns land at shifted addresses. At power-up the flops stay
       unknown, and so do the macro enables.
     - high
     - The corner-turn write and read units and the four fit lanes keep their clocks while the core reset is
       asserted, so their synchronously reset flops clear at the first edge.
     - ``+test=core_reset`` (failed on the first version with a wrong record in event 2), ``make s12``, and
       the reset check's macro enables (20 of 28 unknown on the first version)

   * - S15
     - A core reset runt, too short to clear every flop that it reaches, clears the request mask's
       synchronizer and not the ready flag's, or the reverse. The mask is then set while the flag never falls,
       and an access waiting for its acknowledge hangs as in row S13, with ``scan_mode`` low too. The same holds
       for a runt that resets the core's own synchronizer, and with it the access, but neither of the APB
       slave's. Found by the review of the release 1.3 patch. RTL simulation can't show it without a model of
       the runt.
     - low
     - Fixed in release 1.3 for the APB slave's two synchronizers with ``scan_mode`` low. Fixed in release 2.0
       for a runt that reaches the core's synchronizer: the APB slave keeps one core-reset synchronizer, reset by
       the core's own synchronized reset, so the core, the ready flag and the mask follow one flop. Still open
       with ``scan_mode`` high, where the mask's set pin and that synchronizer take the port so that nothing
       toggles while the chains shift, and for a runt that clears only the core synchronizer's second stage,
       whose pulse ends at the next ``clk_core`` edge and can still be too short for some flops. The interface
       page says so.
     - ``make s15`` (runts modelled by forcing the core synchronizer's flops; fails on release 1.3's RTL with
       1,817 hung accesses of 6,000 at 8.51 ns and 1,689 at 7.40 ns, passes on release 2.0's with 0), in CI
   * - S16
     - With ``scan_mode`` high, a core reset pulse shorter than one ``clk_core`` cycle clears every
       asynchronously reset flop but none of the flops that release 1.2 gave a synchronous reset (row S12),
       since no edge sees it. Their units' gates close, and a stale read select, write column or beat can
       corrupt the next event or leave a bank enabled. A bench derived from ``make s12`` with 2 ns pulses gave
       41 wrong events out of 80 and eight ``bank_read_while_full`` assertions. Pulses of three cycles, and any
       pulse with ``scan_mode`` low, gave none. Found by the review of the release 1.3 patch.
     - medium with ``scan_mode`` high, none with it low
     - Fixed in release 2.0. The core reset synchronizer has a second output without the scan bypass, which
       feeds the synchronous clears and the gate enables' reset terms, so they see every pulse for at least one
       edge (with row S18).
     - ``make s16`` (fails on release 1.3's RTL with 113 of 226 events wrong at 8.51 ns and 105 at 7.40 ns,
       passes on release 2.0's with 0 at both; the control with ``scan_mode`` low passes on both), in CI
   * - S17
     - ``scan_mode`` changes while a reset synchronizer is releasing, or with both of its inputs high. Rising,
       it releases that domain at once, off its clock. Falling, it can assert a fresh reset, or leave a domain
       that was shifted without any reset. A mux cell whose select changes with both data inputs high may also
       glitch its output. No APB hang was found by reading the RTL.
     - low
     - None in the RTL. The interface page says that ``scan_mode`` changes only while both resets are
       asserted, and that both resets must be held for two cycles of their clocks after it falls.
     - Nothing. No run changes ``scan_mode`` during operation.
   * - S18
     - The first version of the S16 fix left four asynchronously reset flops that sample a synchronously
       cleared one (``read_valid`` of the pedestal stage, ``fetch_wait`` and ``fetch_first`` of each fit lane,
       ``column_step``, ``bank_full`` and ``cm_bank`` of the corner-turn writer). With ``scan_mode`` high they
       leave reset as soon as the pulse ends and take the stale value at the next edge. A stray beat moved every
       later event one strip late, and a review bench gave 60 wrong trials of 60 with 2 ns pulses, as many as
       release 1.3.
     - medium with ``scan_mode`` high, none with it low
     - Each takes its input ANDed with the synchronous clear. With ``scan_mode`` low the clear equals the
       asynchronous one, so nothing changes there. The two ``bank_read_while_full`` assertions of the
       corner-turn reader are disabled while either clear is low, because a read started before the pulse may
       complete at the first edge after it, as the interface page allows.
     - ``make s16`` (114 of 226 events wrong on the first version, 0 on release 2.0)
   * - S19
     - The first version of the tree stage's fine-gate step took out every buffer below a fine gate with eight
       registers or fewer. A ``sg13g2_slgcp_1`` driving five registers spread over 575 um gave 0.47 ns of clock
       slew at the typical corner, and 299 of 6,055 clock pins broke sign-off's 150 ps.
     - high (sign-off's ``clocks`` check)
     - The step puts one buffer back at the middle of a gate's registers, of the smallest size that keeps the
       slew within the tree's aim at the slow corner, wherever the gate alone is too slow, and reports any gate
       still over it.
     - The tree stage's report (``Fine gates:`` line) and sign-off's ``clocks`` check
   * - S20
     - The APB crossing harness still wired release 1.3's ports. The register file's new synchronous clear was
       left open, which Verilator ties to 0, so no table access ever started, and all four runs failed on
       release 2.0's RTL.
     - medium (a check of rows S6 and S15 lost)
     - The harness is wired as ``shr`` is, release 1.3's copy keeps a harness of its own, and a missing pin is
       an error in the harness's build.
     - ``make apb-crossing`` on both copies, in CI
   * - S21
     - The APB side now learns of a core reset's release through the core's two-flop synchronizer. An access
       whose access phase begins at ``pclk`` edge 5 after the rise of ``core_rst_n`` was refused in 50 of 160
       release phases at 8.51 ns, where the interface page allowed that only inside one sampling window.
       Edges 3 and 4 were always refused and edges 6 and 7 always served.
     - low (documents)
     - The interface page (section Resets) says that edge 5 may be refused when the first ``pclk`` edge comes
       within about two ``clk_core`` periods of the rise.
     - The review's phase sweep (160 phases at 8.51 and 7.40 ns), which is not one of the project's runs.
       ``+test=core_reset`` and ``make s13`` check edge 6 and later.
   * - S22
     - The reset crossing from the core synchronizer's second stage, a ``clk_core`` register, into the APB
       slave's ``pclk`` synchronizer was missing from the sign-off configuration's crossings.
     - low
     - The configuration of release 2.0 lists it as a reset crossing in ``func``.
     - Sign-off's ``crossings`` check on release 2.0
   * - S23
     - In ``shift``, ``scan_en`` into the ``pclk`` registers is timed under the crossing bound of one core period
       from the mean ``clk_core`` arrival, since its input delay counts from that arrival. Release 2.0's tree of
       ``buf_2`` and ``buf_4`` raised the mean from 1.709 ns to 2.161 ns. Release 2.0's layout timed at 7.40 ns
       read about -0.17 ns, and the first build of release 2.1 (p0) gave -0.152 ns in sign-off.
     - high
     - The 14 buffers between the clock port and the 13 unit gates take ``buf_8`` (0.19 ns off the mean), and
       the ``scan_en`` branch of the ``pclk`` registers is sized like the others. The review's proposal to time
       each domain's ``scan_en`` pins against that domain alone was not taken, because it removes a bound of
       the constraints.
     - Sign-off's ``slack`` check, ``shift`` at the slow corner: +0.125 ns on R1 and on release 2.1
   * - S24
     - With the levers as they stand the full-load power comes out about 0.25 mW under the goal. Buying the
       mean arrival back with larger cells in the whole tree costs 0.73 to 1.91 mW at the tree stage and
       misses the goal.
     - medium
     - Only the unit gates' feed is resized (0.15 mW at the tree stage). The gate-activity count stands
       ready with 0.58 mW of low-risk enables, which release 2.1 did not need.
     - Sign-off's ``power`` check: 40.28 mW against 40.54 mW
   * - S25
     - The plan named the east output path as where a later tree would bind. Its output delay counts from the
       mean arrival, so the insertion delay does not enter it (+0.84 ns at the tree stage of p0). The
       ``scan_en`` crossing of row S23 is where it lands.
     - low (documents)
     - The floorplan page names the ``scan_en`` crossing as the path that the mean arrival binds.
     - The worst-path record of release 2.1
   * - S26
     - The first compact plan put the template column flush with the core's east edge and left 143.62 um
       between the halos of ``u_template3`` and ``u_template1``, 88,500 um2 against about 76,500 um2 that
       clustering and output need at 0.9 density (124,000 um2 with lane 3). On c1 ``u_cluster`` sat in the
       lower lane region, the 7.84 um strip beside ``u_template3`` carried 21 to 23 wires on 19 tracks, global
       routing ended 137 tracks over, and full load read 35.21 mW.
     - medium
     - Second plan: lane regions of 220 um, so the gap between the pairs is 181.42 um (111,842 um2), and the
       template column a halo (20 um) off the east edge.
     - Run c2: 35 tracks over on 27 edges, 34.74 mW; the channel table of the floorplan page
   * - S27
     - The floorplan page said that the integration page lists release 3.0's pins, but that page still gave
       release 1.0's outline and pin spans only.
     - medium
     - The integration page has a section on release 3.0 with its outline, every pin position, the feed
       straps and vias, and its views.
     - Integration page, section The compact derivative
   * - S28
     - The specification said that no point of a TopMetal1 strap is more than 75 um from a feed; every ``VSS``
       strap runs 142.66 um past its southmost crossing (about 0.8 mV more).
     - low (documents)
     - The sentence gives the strap ends beyond the crossings.
     - Sign-off's ``ir`` check on release 3.0
   * - S29
     - The plan's clock paragraph gave the clock pin as 283 um closer to the east side (140.6 um in that plan),
       release 2.0's farthest macro clock pin as 2,390 um away (1,901 um), and fewer buffers ahead of each
       macro, while c1's tree came 0.16 ns later at the registers' mean than release 2.0's.
     - low (documents)
     - Distances taken from the DEF; the paragraph gives the runs' insertion figures.
     - Own insertion delay check (c3: 2.034 ns)
   * - S30
     - The row and column span checks counted pins at 2.0 um, while the pins take five tracks (2.10 or 2.40
       um), so the east column's spare read 8.66 um where it was 4.06 um.
     - low
     - The span checks count each edge's pin places at five tracks.
     - Floorplan log of every release
   * - S31
     - Figures that did not recompute: die area 1,993,911 um2 (1,993,871), core 1,950,216 um2 (1,950,246),
       188 um lower (189.00), and lane regions sized from the setting rather than the placed macros.
     - low (documents)
     - Figures corrected; the floorplan script reports the placed lane gaps.
     - Floorplan log, specification section Compact outline
   * - S32
     - The channel table left out the banks' and templates' write-mask pins and the templates' write data.
     - low (documents)
     - The table counts 205 pins a bank and 156 a template; every channel still needs under half its tracks.
     - Floorplan page, section Macros and channels
   * - S33
     - CI ran the flow through placement for releases 2.0 and 2.1 only, so release 3.0's span checks and
       floorplan check ran only by hand.
     - low
     - CI runs release 3.0 through placement and stitching with the early sign-off, the equivalence check and
       the floorplan check.
     - CI
   * - S34
     - Template reads at 6.66 ns. The 256x48 macro reads in 5.325 ns at a realistic slew and load, the slowest
       of the derivative's memories once the banks are pairs. From release 2.1's +0.855 ns at 7.40 ns the
       template read keeps about +0.115 ns, and a lead 0.1 ns under its 0.5 ns aim, which the tolerance allows
       and no step trims back, would take it under zero. The plan's clock-plan column gave 6.08 ns with no lead
       and left out the wire, derate and skew.
     - high (as filed)
     - The column now gives the access at that slew and load and the measured slack. Run s150-1 gave the
       templates +0.819 to +1.072 ns with tree-stage leads of 0.42 to 0.57 ns, so the aim stays 0.5 ns.
     - Sign-off's slack check on every routed build; s150-1, s150-4
   * - S35
     - ``m_axis_tready`` into ``u_output``'s gates. The plan's remedy, fine gates at the leaves, is release
       2.1's tree already, which gave +0.595 ns at 7.40 ns, so it would gain nothing and leave -0.15 ns.
     - medium
     - The row now says that no fix is planned and gives the measured figure: +0.366 ns to
       ``u_output.count[1]`` and +0.492 ns to a gate at slow (s150-1). The multiplexer per bit stays the step if
       a later layout loses it.
     - Sign-off's slack check; s150-1, s150-4
   * - S36
     - Outline. 755,099 um2 of macros and release 2.0's 707,304 um2 of cells fill 55.2% of release 1.0's core,
       so the plan's places and spans are drawn on an outline that 52% rules out.
     - medium
     - The plan uses release 1.0's outline only until the derivative's own is derived at its RTL freeze, as
       the job asks (55.8% in s150-1). The floorplan script recomputes every span and place on the derived
       outline and the pins are re-spaced as in release 3.0.
     - Own utilization check; the derived outline's run
   * - S37
     - Lower leads move hold. The banks' aim falls from 0.8 to 0.5 ns and the table's from 0.7 ns, which moves
       their input hold checks 0.3 ns later against about 0.9 to 1.0 ns of macro hold at slow.
     - low
     - Measured: the worst hold at a macro input in s150-1 is +0.275 ns at slow and +0.042 ns at fast, both on
       ``u_template0``'s data from the APB table port, with the banks' inputs above that. The aims stay.
     - Sign-off's slack check (hold at both corners)
   * - S38
     - Pair channel tracks. 80 um with the layer adjustments gives about 257 horizontal tracks (262 and 250 as
       placed), not 290, so the 210 nets through each mouth take about 80% of them, against at most half in
       release 3.0's channels.
     - low
     - The floorplan page gives the corrected counts and says that Metal5 over the macros, which their LEF does
       not block, takes the rest. Run b150-2 routed with 0 markers.
     - Global-route congestion map and the router's markers of each build
   * - S39
     - Pedestal pair's capture. The high macro's outputs lie 456 um from the low macro's, and a capture
       register beside the low macro puts about 78 fF on them, over the 64 fF limit of ``A_DOUT``.
     - low
     - No constraint added: the repair buffers the long legs, sign-off's electrical check passed in s150-1, and
       the table's read keeps +0.617 ns, the lowest of the reads.
     - Sign-off's electrical and slack checks
   * - S40
     - Pedestal words 384 to 511. The plan said the high macro's upper 128 words are never addressed, but the
       APB table port reaches all 512 words of the table.
     - low
     - The specification now says that words 384 to 511 live in the high macro's words 128 to 255 and read
       back what was written.
     - ``make memory-pairs`` (words 383, 384 and 511 through the 32-bit pair)
   * - S41
     - Fit latency. Counted from the plan's list, the latency comes to 27 cycles unless the step-0 read falls
       in a cycle that the list does not state.
     - low
     - The specification now has a cycle table: step 0's address reaches the macro in cycle 1 and the result
       stands in the buffer in cycle 26.
     - The bench's ``bench_fit_latency_cycles`` (26 on the derivative) and the RTL's latency assertion

The review of the 150 MHz plan also worked these cases without a fault: the bank and table read budgets from
the kit's Liberty (+0.74 and +0.80 ns with the planned leads), every figure of the path table less 0.74 ns, the
best score's square as concatenated partial products (exact for every score), the sum of squares off the
latency path, the new select and pending paths, the macros' minimum clock pulse, the pair boundary at words 255
and 256 and the threshold and common-mode words, reads alternating between the halves and back to back, a write
and a read of the two halves in consecutive cycles at the bank hand-over, the select and the pending flags
after a core reset and at power-up, the gate enables changing only at edges, both macros of a pair clocked
during shift as the single wrapper is, the spans table's arithmetic, the places on whole rows and sites, the
stream pins between the lower pair's halo and the table's, the farthest macro clock pin against the insertion
budget, the throughput with the added stage, and the shift enable's constraint. It noted that the integration
page should state what the derivative's shift-enable budget asks of the tester, which it now does.

The review of the release 1.3 patch also read the counters and the input unit's idle flags. Each counter half,
``counters_clear`` and ``fit_latency_max`` reset asynchronously, a counter read is taken in one execute cycle and
can't be torn, and a core reset adds no count. The idle flags cover every stage from the input unit's event
flag to the record FIFO without a gap, so the stopped-and-idle condition for settings and tables never holds with
an event inside. With ``scan_mode`` high, the case of row S16 keeps ``STATUS.idle`` low for about 20 cycles after
the pulse, so a table access in that window is refused. A ``presetn`` sweep in both modes (9,972 trials each)
gave no hang and no wrong read, and repeated some table writes, which the interface page allows for an access
held across ``presetn``.

A register write in the same cycle as a core reset is safe, because the setting's asynchronous clear wins over
the clock, and the interface page already says that the reset clears it. Refusals while ``CTRL.run`` is set come
from the register file alone. The core decides them in its execute cycle and answers through the normal
handshake with 2 to 8 wait states. It writes no setting, starts no table access and returns 0 for a read, and
the slave's own refusal and the mask stay idle while the core runs. That earlier reading, for rows S12 and S13,
covered ``shr_apb``, ``shr_regs``, the reset synchronizers and the table macros' wrapper in full, and ``shr`` and
``shr_pedestal`` in part. The input unit, the idle flags and the counters were read later, by the review of the
release 1.3 patch above. Neither review covered physical timing or metastability beyond the synchronizer model,
and these stay open. Since release 1.2 no
macro access can be cut by a core reset (row S12), so whether a cut read disturbs what a macro stores no longer
needs an answer. A reset that falls within a flop's setup window at a ``clk_core`` edge can still leave a macro
select flop metastable for a short time after that edge, as at any asynchronous input.

The review of release 2.0 read the specification, the interface page, this table, the power plan, the RTL
changes and the tree stage's fine-gate step in full, with ``shr``, ``shr_apb``, ``shr_reset_sync``, ``shr_sync``,
``shr_clock_gate``, ``shr_input``, ``shr_pedestal``, ``shr_fit_lane`` and ``shr_regs`` whole and the corner-turn
units in part. It checked every synchronously reset flop and reset term of the unit gates, shift safety with
``scan_mode`` high (no asynchronous set or clear follows a scan flop), ``presetn``, which is unchanged, and
``make s12`` and ``make s13`` on release 2.0's RTL at both core periods. It did not read the other units, the
testbench or the model, and it ran no layout.
