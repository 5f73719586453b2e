Release history and open items
==============================

The block is hardened in two grades that share the outline, the pins and the power grid, 117.5 MHz and
135 MHz at the slow corner (1.08 V, 125 C). Release 2.0 lays the 117.5 MHz grade out again from its RTL, with
the fixes of the earlier ECOs in it, and spends its setup slack on power. With the column qualifier's walk over
every candidate column in its RTL it draws 35.00 mW at full load, 10.7% under release 1.3's 39.21 mW (34.80 mW
at the tag ``v2.0``, before the qualifier). Release 2.1 did the same for the 135 MHz grade from the RTL of the tag
``v2.0``: 40.28 mW, 10.6% under release 1.3's 45.05 mW. Release 3.0 laid the 117.5 MHz grade out from that
RTL in an outline 26% smaller, at 70% utilization, for 34.74 mW. Releases 2.1 and 3.0 are not carried forward to
the qualifier's RTL (section Column qualifier). Releases 1.0 to 1.3 came before them, and releases 1.1 to 1.3 still
build from the present commit (section Continuous integration and make targets).

Column qualifier
----------------

Strips that make their column a candidate without holding a hit, such as the tail of an earlier trigger's
pulse, cost the corner-turn reader seven reads a column. At full load such columns idle the fit lanes and stall
the input wherever the reader meets them with little work queued: the locked testbench's ``+test=candidates``
measured 2,430 cycles per event against the interface page's 2,304 on the RTL of releases 2.0 to 3.0 and of the
derivative (commit 153dade). Commit 613ac14 added ``shr_ct_qualify`` (specification, section Column
qualifier). Its first walks stopped at their first column with a hit, and its segment walks (commit 577c66e)
still left up to 15 such columns in a row in each segment, so two or more runs above columns of one or two hits
stalled the input again (``make candidates``, nine of 48 cases on the RTL of commit cdcf0da, 2,349 to 2,401
cycles per event in the fixed ones).

Commit 0eca408 gives each bank one walk that decides every candidate column in order, from the time that the
bank fills until the reader has it, and clears each column without a hit from the map, so the reader reads only
hit columns below the walk (``runs/qualifier.rst``, section Walk over every candidate column). All 48 cases of
``make candidates`` pass at GRADE=117 and GRADE=150 on that RTL, and CI runs them.

Release 2.0 and the 150 MHz derivative are carried forward: both are laid out again from that RTL and signed
off from a clean checkout (runs lp117-6, below, and s150-8, section 150 MHz derivative).

Releases 2.1 and 3.0 are not carried forward. They stay as signed off at the tags ``v2.1`` and ``v3.0`` and
carry the full-load stall of candidate columns without a hit. Laid out from the first walks' RTL (commit 92b119b)
with their own settings, release 2.1 drew 40.73 mW against its goal of 40.54 mW, and release 3.0 35.12 mW
against 34.80 mW at 72.0% utilization, over its 70% +- 2 by rounding (``runs/qualifier.rst``). Neither was laid
out from the present RTL, and ``make signoff-135`` and ``make signoff-compact`` were not run on the present
commit. The layouts of the tags are built from the tagged commits.

The same work made the hand-off constraints build again. Commit b26b1bb had put the derivative's shift-enable
budget into ``constraints/shr_shift.sdc`` as a Tcl expression that the views step did not accept, so ``make
views`` and the sign-off targets that need it stopped before sign-off. The views step now writes that budget
out as the number that it read (4.3 ns for the released grades), and the shift-mode hand-off files equal those
written before b26b1bb for the same layouts (commit 22c55ac).

Run lp117-6, ``make signoff THREADS=8`` on a clean checkout of commit a3fd3c7, took 26 minutes and gave
``SIGNOFF PASS shr_lp: 32 passed; not applicable: frozen, levels`` with every own check passing and ``LEF
MATCH: 198 pins``. Its lock check compared the checkout with the specification's locked limits and passed. It
built the same ``final.def`` as the working build and trial w5 (3e01bfe9), and the figures of release 2.0 in
the README's table come from it. Runs lp117-5 and lp117-4 had signed off the segment walks' layout (commit
6a4bcd9, 34.70 mW) and the first walks' (commit 0df701c, 35.24 mW).

150 MHz derivative
------------------

The 150 MHz derivative (level ``shr_150``, release 4.0 when it is signed off) runs ``clk_core`` at 6.66 ns, with
its corner-turn banks and pedestal table built from pairs of 256-word macros, ten macros in all. It is a
configuration of ``rtl/`` that its design description chooses (``designs/shr_150.json``), and its limits are
in ``signoff/shr_150.limits.toml``. Its RTL was frozen at commit fa89e9b (tag ``shr_150-rtl-freeze``) and has
since taken the column qualifier with its walk over every candidate column, its operand isolation and the hit
queue's push-or-pop gate (section Column qualifier) and nothing else. Its outline, derived from the routed area
of the frozen RTL at 52%, is 2,092.32 x 1,394.82 um (2,918,410 um2; specification, section 150 MHz outline), and
the present RTL brings it to 53.8% in trial w5 and by the own check in s150-8. Run s150-8, ``make signoff-150
THREADS=8`` on a clean checkout of commit da5fe71, took 25 minutes, built the same ``final.def`` as the working
build and w5 (4f447136) and gave ``SIGNOFF PASS shr_150: 31 passed; not applicable: frozen, rebuilt, levels``
with every own check passing and PIN ORDER MATCH for all 196 signal pins. That pass is against the derivative's
present limits, which hold no outline or power goal yet; adding them, and releasing the derivative as 4.0 with
its views, are the next step. Runs s150-7 (commit bd36152) and s150-6 (commit 5017206) had signed off the
segment walks' layout and the first walks', and runs s150-4 and s150-5 below the frozen RTL before the
qualifier.

The plan came before the RTL (specification, section 150 MHz derivative; floorplan page, section 150 MHz
plan) and was reviewed (design review rows S34 to S41). Five layouts and four sign-off runs led to the frozen
RTL in its own outline (``runs/derivative_150.rst``), and the RTL did not change after the first of them.

Run s150-4, ``signoff run signoff/shr_150.toml -D results=build/shr_150_outline --record`` on the frozen RTL in
its derived outline (layout b150-5, commit 8023b4b), gave
``SIGNOFF FAIL shr_150 (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels,
record``. The fault that failed was aimed at a pair macro whose nearest flop is an address flop, masked after
reset by the select; it now aims at ``u_template0`` (commit ac262e3), and ``signoff run ... --only faults`` on
the same layout then passed all 12 planted faults. Every own check passes on b150-5, and the clean run s150-5
built the same layout again and passed.

.. list-table:: Figures of the 150 MHz derivative in its derived outline (s150-8 and its own checks)
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - Setup slack, slow corner
     - 0 ns at 6.66 ns
     - +0.566 ns in ``func``, +1.159 ns in ``shift``
   * - Hold slack, fast corner
     - 0 ns
     - +0.058 ns
   * - Cycles per event at full load, fit latency
     - 2,304; at most 26 cycles
     - 2,304; 26 cycles (bench, 16 of 16 with ``+test=candidates``)
   * - Die, utilization
     - 52% +- 2 (the outline joins the limits later)
     - 2,092.32 x 1,394.82 um; 53.8% (own check)
   * - Routing, DRC, LVS
     - clean
     - 0 router markers; DRC and LVS clean (kit decks)
   * - Insertion delay of ``clk_core``, slow corner
     - 2.7 ns
     - 2.360 ns (own check)
   * - Flops behind clock gates
     - 90%
     - 98.5%, 6,612 of 6,713 (own check)
   * - Static IR drop
     - 3% per rail
     - 1.02 mV, 0.09%, on the worse rail (VDD)
   * - Power at full load, sign-off's power check (typical corner, workload window)
     - no goal yet
     - 46.25 mW (clock network 8.96 mW, macros 18.30 mW)
   * - Idle and partial load, share of full load (own check)
     - 15% and 40%
     - 9.8% and 29.8% (own check, typical corner)
   * - Macro clock leads, the flow's estimate on global routes
     - 0.5 ns aim, 0.1 ns tolerance
     - not read on s150-8's layout (the own insertion-delay check gives the macros 1.528 ns mean and 1.646 ns
       largest against 1.995 ns mean for the flops); on s150-6's layout three macros (``u_ct_bank0``'s low macro, the
       pedestal pair and ``u_template3``) led by less than the tolerance allows, and sign-off's parasitics were
       not read for the leads
   * - Abstract against release 1.0's pins
     - names, layers, sides and order
     - PIN ORDER MATCH, 196 signal pins (``make lef-compare GRADE=150``)

Before the column qualifier, the derivative's work left releases 2.0, 2.1 and 3.0 unchanged: clean builds at
commits 1bb3785 and f90cfc1 gave the same ``final.def`` bytes as a clean build of commit 8d571d0 for all three
layouts (sha256 8a086a35 for 2.0, fcb9d801 for 2.1 and 6d31ef9d for 3.0). Release 1.1's sources, from which
releases 1.1 to 1.3 build, are recovered with the qualifier's and the derivative's patches reversed first
(``releases/column_qualifier.patch``, ``releases/derivative_150.patch``) and match release 1.1's sums. The
qualifier's patch also holds the walk over every candidate column, the operand isolation and the hit queue's
gate enable (commit c6cb58e).

Release 3.0
-----------

Release 3.0 lays the 117.5 MHz grade out again from ``rtl/``, unchanged, in an outline sized at 70%
utilization: 1,729.44 x 1,152.90 um (1.994 mm2) against release 2.0's 2,012.64 x 1,341.90 um (2.701 mm2), 0.71
mm2 less for each of the concentrator's two instances. It is a derivative beside releases 2.0 and 2.1, not a
replacement: the pins keep their names, layers, sides and order but move with the shorter edges, so the top
level places it as a block of its own (integration page, section The compact derivative). ``make
signoff-compact`` builds it in ``build/shr_compact`` and signs it off with ``signoff/shr_compact.toml``, whose
limits are release 2.0's with the outline goal and full-load power at most release 2.0's 34.80 mW. These
changed:

- The outline is derived from release 2.0's routed area as the specification derives release 1.0's (section
  Compact outline), and the own utilization check holds it to 70% +- 2.
- The east column of release 1.0's floorplan no longer fits. The lane regions give up 80 um each, which makes the
  gap between the template pairs 181.42 um between the halos, and the template column stands 20 um off the east
  edge (floorplan page, section Compact plan). A first plan with 240 um lane regions and the column on the edge
  routed clean but packed the clustering and output units round ``u_template3``; its congestion made the tree
  builder spend skew on purpose, and full load read 35.21 mW (runs c1 and c2, ``runs/floorplan_compact.rst``,
  ``runs/power_compact.rst``).
- The floorplan script spaces release 1.0's pins anew in each shorter edge's span, and its span checks count
  the pins at five tracks. ``make lef-compare RELEASE=3.0`` compares the abstract with release 1.0's in pin
  names, layers, sides and order, and ``make lef-order-cases`` shows it failing on three bad copies.
- The power grid and the chip's TopMetal2 straps keep their pitch and offsets over the smaller outline, which
  gives 176 ``VDD`` and 161 ``VSS`` feed points (``flow/chip_grid.py --release 3.0``).
- The route stage of release 3.0 measures the macro clock leads again on the global routes and trims each lead
  that is more than 0.05 ns over its aim. On c2, sign-off's parasitics had put ``u_template3`` 0.014 ns beyond
  the 0.1 ns tolerance; on c3, the released layout, a ``buf_2`` ahead of its clock brings all seven within it
  (floorplan page, section Clock, scan and spares).
- The worst paths of release 3.0 stand in ``runs/paths_compact.rst``, which also traces why the own path report
  reads the output ports 0.155 ns lower than sign-off at the slow corner: sign-off counts an output budget from
  the late arrival of the register at the mean in setup and its early arrival in hold, and the router's timer the
  other way round, with credit for shared clock path. The hand-off constraints follow sign-off's count, so a top
  level that captures the outputs on ``clk_core`` should keep 0.19 ns at slow off each output's setup budget and
  add 0.08 ns at fast to its hold, or time the boundary flat.
- CI runs release 3.0 through placement and scan stitching with its early sign-off, equivalence check and
  floorplan check, and the pin order cases.
- A fresh review of the compact plan found eight faults (design review rows S26 to S33), the first of which
  led to the second plan.

Release 3.0, the 117.5 MHz grade in the compact outline (1,729.44 x 1,152.90 um, 26% smaller), is the commit
tagged ``v3.0``. On a clean checkout of commit f3f35f1, ``make signoff-compact THREADS=8`` gave ``SIGNOFF PASS shr_compact: 31 passed; not applicable: lock, frozen, levels``, with every
own check passing and the abstract equal to release 1.0's in the names, layers, sides and order of all 196
signal pins (``runs/signoff_compact.rst``, run compact-2). Its full-load power is 34.74 mW against the goal of at most
release 2.0's 34.80 mW, and the die is 1,993,871 um2 in the goal's window. ``rtl/`` did not change, so releases
2.0 and 2.1 stand as signed off. The run before it on c2's layout (compact-1, commit b59ab48) also passed; the
route stage's lead trim then brought ``u_template3``'s macro clock lead within its tolerance, which no sign-off
check judges. The lock check had nothing to compare in the clean checkout and passed in the working tree (3 of
3). Commit 8a007a8 adds only documents, run records and compact-2's power reports, and a clean checkout of it
gave the same pass with the same figures (compact-3); the commits after it change only documents, run
records and the limits file of the 150 MHz derivative.

The figures of the table come from compact-2's whole sign-off and its own checks, unless the last column names
another run.

.. list-table:: Targets and results, 117.5 MHz grade in the compact outline, release 3.0 (``make signoff-compact``)
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Run
   * - Outline
     - 1,993,800 to 1,993,950 um2 (70% of release 2.0's routed area, 3:2)
     - 1,729.44 x 1,152.90 um, 1,993,871 um2 (release 2.0: 2,700,762 um2)
     - sign-off goals, compact-2
   * - Utilization
     - 70% +- 2
     - 69.6% with 324 spare cells
     - own utilization script, compact-2
   * - Full-load power, sign-off's power check (typical corner, workload window)
     - 34.80 mW (release 2.0's)
     - 34.74 mW (clock network 6.00 mW, macros 16.01 mW)
     - compact-2
   * - Cycles per event at full load (144 hits)
     - 2,304
     - 2,304
     - testbench ``+test=workload``, compact-2
   * - Fit latency, pop to result
     - 26 cycles
     - 25 cycles
     - testbench ``+test=workload``, compact-2
   * - Setup slack, every mode, slow corner
     - 0 ns at 8.51 ns
     - +1.282 ns (``func``), +1.192 ns (``shift``)
     - sign-off timing, compact-2
   * - Hold slack, worst mode and corner
     - 0 ns
     - +0.068 ns (fast corner)
     - sign-off timing, compact-2
   * - Cells
     - about 32,000 (64,000 ceiling)
     - 28,872 after synthesis (sign-off's ``synth_cells``)
     - sign-off size, compact-2
   * - Pins against release 1.0
     - same names, layers, sides and order
     - 196 of 196 signal pins in the same order; ``make lef-order-cases`` fails each of three bad copies
     - ``make lef-compare RELEASE=3.0``, compact-2
   * - ``clk_core`` insertion delay
     - 2.7 ns
     - 2.034 ns largest (slow corner)
     - own insertion-delay script, compact-2
   * - Macro clock leads, slow corner, sign-off's parasitics (floorplan page)
     - within 0.1 ns of each aim (0.8, 0.7 and 0.5 ns)
     - banks 0.809 and 0.745 ns, pedestal table 0.666 ns, templates 0.442 to 0.541 ns, all seven within
     - ``make paths RELEASE=3.0`` on c3 with the parasitics of c3's sign-off checks (``runs/paths_compact.rst``)
   * - Flops behind clock gates
     - 90%
     - 98.4% (5,948 of 6,046), with the 36 spare flops, whose clock is tied low, set aside
     - own gated-flop script, compact-2
   * - Idle power, share of full load
     - 15%
     - 8.6% (typical and slow)
     - own power script and ``make power``, compact-2
   * - Partial-load power, share of full load
     - 40%
     - 27.9% (typical and slow)
     - own power script and ``make power``, compact-2
   * - Static IR drop per rail, fed at the chip grid's crossings
     - 3%
     - 0.91 mV (0.08%) on the worse rail at 34.74 mW
     - sign-off ir, compact-2
   * - Spare cells whose pins the router can reach
     - every one
     - 324 of 324
     - own spare access script, compact-2
   * - Control outputs and macro enables after reset, scan chains
     - none unknown, every chain shifts
     - 13 bits and 28 enables of 7 macros known, 8 of 8 chains (6,046 flops)
     - own reset and scan-shift simulations, compact-2
   * - Asynchronously reset registers behind macro inputs (review row S12)
     - none
     - 0 (805 input bits and gate enables of 7 macros)
     - own netlist check, compact-2
   * - Timing models against flat timing, every port, both modes and corners
     - 20 ps
     - 8.5 ps largest (``s_axis_tvalid``, slow corner); hand-off constraints within 0.9 ps
     - ``make views-compare RELEASE=3.0``, c3
   * - Routing, DRC, LVS
     - clean
     - 0 router markers, kit DRC deck with its extra rules clean, LVS clean
     - sign-off, compact-2

Release 2.1
-----------

Release 2.1 lays the 135 MHz grade out again from ``rtl/``, the RTL of release 2.0, in release 1.0's outline,
pins and grid, so that both grades come from one RTL and the top level takes release 2.1 in place of the 135 MHz
grade's release 1.3. Its full-load power in sign-off's check is 40.28 mW, against 45.05 mW for release 1.3
(goal at most 40.54 mW), and every other target of the grade holds (``runs/power_135.rst``). The targets
tables of release 2.0 and of this section are release 2.1's hand-off: release 2.0 for the 117.5 MHz grade, which release 2.1 leaves
as it was signed off, and release 2.1 for the 135 MHz grade. These changed:

- The 135 MHz grade takes release 2.0's clock network: fine gates of up to eight bits, each moved among its
  registers, a tree of ``buf_2`` and ``buf_4``, and gates that drive their registers alone or through one small
  buffer, at a placement density of 0.9. The clock network draws 7.01 mW in place of 11.70 mW.
- The smaller tree put the mean ``clk_core`` arrival at the registers 0.43 ns later, which failed ``shift`` by
  0.152 ns on ``scan_en`` into the APB slave's ``pclk`` registers, timed from that mean under the crossing bound
  (design review row S23). The 14 buffers that feed the unit gates now take ``buf_8``, and that branch of the
  ``scan_en`` tree is sized like the others, which gives +0.125 ns for 0.15 mW at the tree stage (floorplan page,
  section The tree of release 2.1). The constraints are unchanged.
- Rows S15 and S16 are now fixed on the 135 MHz grade too: ``make s15`` and ``make s16`` pass on ``rtl/`` at
  7.40 ns and fail on release 1.3's RTL, in CI. Every spare's pins are reachable (324 of 324), where release 1.3's
  layout had 27 of 288 shut in.
- A count of how often each clock gate opens on the workload, and how often the registers behind it change
  (``runs/gate_activity.rst``), found about 1.3 mW at 7.40 ns behind enables that could be tighter. With the goal
  met by the layout alone, release 2.1 changes no RTL, so release 2.0 stands as signed off.
- The testbench's ``core_reset`` run across core periods from 7.0 to 9.6 ns was repeated on ``rtl/``. It passes at
  both grades' periods and stops at a limit of its own at six others (verification page, section Core reset run
  across core periods).
- The worst paths of releases 2.0 and 2.1 stand in ``runs/paths_lp.rst``.
- Release 1.3 of the 135 MHz grade moved to ``views/release_1.3/shr_135`` and ``make signoff-metal-135``.
  Releases 1.1 to 1.3 of both grades and release 2.0 still build from this commit with the same ``final.def``
  bytes as before.

Release 2.1 of the 135 MHz grade is the commit tagged ``v2.1``. It lays that grade out from the same ``rtl/``,
so both grades now come from one RTL, and ``rtl/`` did not change, so release 2.0 stands as signed off. On a
clean checkout of commit 05eb7ba, ``make signoff-135 THREADS=8`` gave ``SIGNOFF PASS shr_135_lp: 31 passed; not applicable: lock, frozen, levels``, with every own check
passing, the abstract equal to release 1.0's in all 198 pins and 40.28 mW at full load against the goal of
40.54 mW (``runs/signoff_135_lp.rst``, run lp135-2). The run before it, on commit 227cc7b, passed every check but
the record check, whose rows had not been written yet (lp135-1). The lock check had nothing to compare in the
clean checkouts and passed in the working tree (3 of 3). The commits after 05eb7ba change only documents and run
records. ``make s15`` and ``make s16`` pass on ``rtl/`` at 7.40
ns and fail on release 1.3's RTL, in CI.

The figures of the table come from lp135-2's whole sign-off and its own checks, unless the last column names
another run; lp135-R1 is the working build of the same layout, byte for byte.

.. list-table:: Targets and results, 135 MHz grade, release 2.1 (``make signoff-135``)
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Run
   * - Full-load power, sign-off's power check (typical corner, workload window)
     - 40.54 mW (release 1.3's 45.05 mW less 10%)
     - 40.28 mW (clock network 7.01 mW, macros 18.40 mW)
     - lp135-2
   * - Cycles per event at full load (144 hits)
     - 2,304
     - 2,304
     - testbench ``+test=workload`` at 7.40 ns, lp135-2
   * - Fit latency, pop to result
     - 26 cycles
     - 25 cycles
     - testbench ``+test=workload`` at 7.40 ns, lp135-2
   * - Setup slack, every mode, slow corner
     - 0 ns at 7.40 ns
     - +0.595 ns (``func``), +0.125 ns (``shift``, ``scan_en`` under the crossing bound)
     - sign-off timing, lp135-2
   * - Hold slack, worst mode and corner
     - 0 ns
     - +0.047 ns (fast corner)
     - sign-off timing, lp135-2
   * - Cells
     - about 32,000 (64,000 ceiling)
     - 28,811 after synthesis (sign-off's ``synth_cells``)
     - sign-off size, lp135-2
   * - Outline and utilization
     - 2,012.64 x 1,341.90 um, 52%
     - 2,700,762 um2 die, 51.3% with 324 spare cells
     - sign-off placement and own utilization script, lp135-2
   * - Pins against release 1.0
     - same names, layers and positions
     - 198 of 198 pins equal
     - ``make lef-compare``, lp135-2
   * - ``clk_core`` insertion delay
     - 2.7 ns
     - 1.965 ns largest (slow corner)
     - own insertion-delay script, lp135-2
   * - Macro clock leads, slow corner (floorplan page)
     - within 0.1 ns of each aim (0.8, 0.7 and 0.5 ns)
     - banks 0.870 and 0.918 ns (``u_ct_bank1`` 0.018 ns beyond), pedestal table 0.620 ns, templates 0.456 to
       0.586 ns
     - ``make paths GRADE=135`` on lp135-R1 (``runs/paths_lp.rst``)
   * - Flops behind clock gates
     - 90%
     - 98.4% (5,948 of 6,046), with the 36 spare flops, whose clock is tied low, set aside
     - own gated-flop script, lp135-2
   * - Idle power, share of full load
     - 15%
     - 8.4% (typical), 8.3% (slow)
     - own power script and ``make power``, lp135-2
   * - Partial-load power, share of full load
     - 40%
     - 27.8% (typical), 27.9% (slow)
     - own power script and ``make power``, lp135-2
   * - Static IR drop per rail, fed at the chip grid's crossings
     - 3%
     - 0.91 mV (0.08%) on the worse rail at 40.28 mW
     - sign-off ir, lp135-2
   * - Spare cells whose pins the router can reach
     - every one
     - 324 of 324
     - own spare access script, lp135-2
   * - APB accesses across runts that clear only the core's reset synchronizer (review row S15)
     - every access ends
     - 6,000 runts, 0 failures at 7.40 ns (release 1.3: 1,689 of 18,022 accesses hung)
     - ``make s15 GRADE=135``
   * - Events after core resets shorter than a cycle with ``scan_mode`` high (review row S16)
     - every record right
     - 226 events, 0 wrong at 7.40 ns (release 1.3: 105 wrong)
     - ``make s16 GRADE=135``
   * - Control outputs and macro enables after reset, scan chains
     - none unknown, every chain shifts
     - 13 bits and 28 enables of 7 macros known, 8 of 8 chains (6,046 flops)
     - own reset and scan-shift simulations, lp135-2
   * - Asynchronously reset registers behind macro inputs (review row S12)
     - none
     - 0 (805 input bits and gate enables of 7 macros)
     - own netlist check, lp135-2
   * - Timing models against flat timing, every port, both modes and corners
     - 20 ps
     - 15.0 ps largest (``s_axis_tuser[2]``, slow corner); hand-off constraints within 6.4 ps
     - ``make views-compare GRADE=135``, lp135-R1
   * - Routing, DRC, LVS
     - clean
     - 0 router markers, kit DRC deck with its extra rules clean, LVS clean
     - sign-off, lp135-2

Release 2.0
-----------

Release 2.0 lays the 117.5 MHz grade out again from ``rtl/``, which now holds release 1.3's RTL with both ECO
patches folded in, in release 1.0's outline, pins and grid, so that the top level takes it in place of release
1.3. Its full-load power in sign-off's check is 34.80 mW, against 39.21 mW for release 1.3, and every other target
holds (``runs/power_lp.rst``). These changed:

- The clock network draws 5.99 mW in place of 10.10 mW. Synthesis gives a fine gate up to eight register bits
  (808 gates in place of 1,192), each fine gate moves to the middle of its registers ahead of the tree, the tree
  below its root is built of ``buf_2`` and ``buf_4``, and a fine gate drives its registers alone or through one
  small buffer, where the tree builder had hung up to three large ones (floorplan page, section The tree of
  release 2.0). The insertion delay rose from 1.94 ns to 2.22 ns, within 2.7 ns.
- Placement runs at a density of 0.9, so the logic stands together around the middle of the core and the wires
  are shorter. Power pricing of the placement by the workload's port activity, a smaller repair margin,
  power recovery by sizing and wider clock clusters were tried at the tree stage and saved nothing or cost power.
- A core reset shorter than a cycle with ``scan_mode`` high no longer leaves the synchronously reset flops
  behind the macros stale (design review rows S16 and S18). The synchronous clears and the unit gates' reset
  terms take the core synchronizer's release without the scan bypass. ``make s16`` fails on release 1.3's RTL
  and passes on release 2.0's.
- A runt that clears the core's reset synchronizer now reaches the APB slave as a whole pulse, because the
  slave's single core-reset synchronizer is reset by the core's own synchronized reset (row S15). ``make s15``
  fails on release 1.3's RTL and passes on release 2.0's. An access whose access phase begins at ``pclk`` edge 5
  after the reset rises may now be refused more often (row S21, interface page, section Resets).
- 324 spare cells in the same 18 groups, now with two ``sg13g2_and2_1`` each, are placed before routing, and a
  Metal2 track is held free over each spare's output while the router works. ``make check-spare_access``
  finds every spare's pins reachable, where release 1.2's layouts had 21 and 27 shut in.
- Releases 1.1 to 1.3 still build from this commit. make recovers release 1.1's sources from ``rtl/``, and clean
  builds gave the same ``final.def`` bytes as before for the release 1.1, 1.2 and 1.3 layouts of both grades.

Release 2.0 of the 117.5 MHz grade is the commit tagged ``v2.0``. On a clean checkout of commit ada001f, ``make
signoff THREADS=8`` gave ``SIGNOFF PASS shr_lp: 31 passed; not applicable: lock, frozen, levels``, with every own check passing, the abstract equal to
release 1.0's in all 198 pins and 34.80 mW at full load against the goal of 35.29 mW (``runs/signoff_lp.rst``,
run lp117-3). The run before it, on commit 0f4a8a2, passed every check but two planted faults: one fault's
build was mended, and the other was too weak for release 2.0's lighter clock tree and was replaced by a stronger
one. Its figures are the same. The reset sweeps of design review rows S15 and S16 fail on release
1.3's RTL and pass on release 2.0's. The lock check had nothing to compare in the clean checkout and passed
in the working tree (3 of 3), and release 2.0 freezes nothing. The later commits add release 2.1, whose flow
changes keep release 2.0's settings, and a clean build of commit 5b561dd gave release 2.0's ``final.def`` and
views byte for byte.

The figures of the table come from lp117-3's whole sign-off and its own checks, unless the last column names
another run; lp117-1 is the working build of the same layout, byte for byte.

.. list-table:: Targets and results, 117.5 MHz grade, release 2.0 (``make signoff``)
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Run
   * - Full-load power, sign-off's power check (typical corner, workload window)
     - 35.29 mW (release 1.3's 39.21 mW less 10%)
     - 34.80 mW (clock network 5.99 mW, macros 16.01 mW)
     - lp117-3
   * - Cycles per event at full load (144 hits)
     - 2,304
     - 2,304
     - testbench ``+test=workload``, lp117-3
   * - Fit latency, pop to result
     - 26 cycles
     - 25 cycles
     - testbench ``+test=workload``, lp117-3
   * - Setup slack, every mode, slow corner
     - 0 ns at 8.51 ns
     - +1.474 ns (``func``), +0.938 ns (``shift``)
     - sign-off timing, lp117-3
   * - Hold slack, worst mode and corner
     - 0 ns
     - +0.035 ns (fast corner)
     - sign-off timing, lp117-3
   * - Cells
     - about 32,000 (64,000 ceiling)
     - 28,872 after synthesis (sign-off's ``synth_cells``)
     - sign-off size, lp117-3
   * - Outline and utilization
     - 2,012.64 x 1,341.90 um, 52%
     - 2,700,762 um2 die, 51.3% with 324 spare cells
     - sign-off placement and own utilization script, lp117-3
   * - Pins against release 1.0
     - same names, layers and positions
     - 198 of 198 pins equal
     - ``make lef-compare``, lp117-3
   * - ``clk_core`` insertion delay
     - 2.7 ns
     - 2.216 ns largest (slow corner)
     - own insertion-delay script, lp117-3
   * - Flops behind clock gates
     - 90%
     - 98.4% (5,948 of 6,046), with the 36 spare flops, whose clock is tied low, set aside
     - own gated-flop script, lp117-3
   * - Idle power, share of full load
     - 15%
     - 8.8% (typical and slow)
     - own power script and ``make power``, lp117-3
   * - Partial-load power, share of full load
     - 40%
     - 28.3% (typical), 28.4% (slow)
     - own power script and ``make power``, lp117-3
   * - Static IR drop per rail, fed at the chip grid's crossings
     - 3%
     - 0.84 mV (0.07%) on the worse rail at 34.80 mW
     - sign-off ir, lp117-3
   * - Spare cells whose pins the router can reach
     - every one
     - 324 of 324
     - own spare access script, lp117-3
   * - APB accesses across runts that clear only the core's reset synchronizer (review row S15)
     - every access ends
     - 6,000 runts, 0 failures (release 1.3: 1,817 hung)
     - ``make s15``
   * - Events after core resets shorter than a cycle with ``scan_mode`` high (review row S16)
     - every record right
     - 226 events, 0 wrong (release 1.3: 113 wrong)
     - ``make s16``
   * - Control outputs and macro enables after reset, scan chains
     - none unknown, every chain shifts
     - 13 bits and 28 enables of 7 macros known, 8 of 8 chains (6,046 flops)
     - own reset and scan-shift simulations, lp117-3
   * - Asynchronously reset registers behind macro inputs (review row S12)
     - none
     - 0 (805 input bits and gate enables of 7 macros)
     - own netlist check, lp117-3
   * - Timing models against flat timing, every port, both modes and corners
     - 20 ps
     - 15.9 ps largest (``s_axis_tdata[7]``, slow corner); hand-off constraints within 5.6 ps
     - ``make views-compare``, lp117-1
   * - Routing, DRC, LVS
     - clean
     - 0 router markers, kit DRC deck with its extra rules clean, LVS clean
     - sign-off, lp117-3

Release 1.3
-----------

Release 1.3 is a metal-only ECO on the routed and filled layouts of release 1.2, one for each grade, which
``make`` rebuilds from the unchanged sources, release 1.2's patch and its ECO before applying it
(``runs/eco_metal.rst``). Only Metal1 to Metal3 and Via1 and Via2 change, and every cell, fill cell and pin stays
where it was. These changed:

- An APB access no longer hangs on a core reset pulse between two ``pclk`` edges with ``scan_mode`` high
  (design review row S13). The ready flag keeps its synchronizer's stretch in scan mode, and it and the request
  mask follow one signal, the AND of both of the slave's core reset synchronizers, which also covers a runt
  that clears only one of them with ``scan_mode`` low (row S15). The interface page gives the reset rules for
  ``scan_mode`` high (section Resets).
- The change is built from one spare ``mux2`` at 117.5 MHz and two spare ``nand2`` at 135 MHz in the APB group,
  and from the existing gate in front of the mask, rewired. The gate that fed the ready flag's synchronizer
  stays in place with its output cut. No spare flop was used, so scan reaches every functional flop.
- The timing models' clock arcs are corrected for a clock port driven by a cell. The models had read the clock
  up to 28 ps late at the slow corner, because they took the port's slew as an ideal ramp on top of
  ``clk_core``'s 1 mm port wire (``runs/views.rst``).
- The own gated-flop check counts a flop with a tied clock neither as gated nor as ungated and fails if such a
  flop is not a spare. On release 1.2's layouts it gives 98.2% (5,942 of 6,048) on both grades, with the 36
  spare flops set aside.
- ``make s13`` sweeps core reset pulses across APB accesses in both ``scan_mode`` levels. It fails on release
  1.2's RTL and passes on release 1.3's at both grades' periods.

Release 1.2
-----------

Release 1.2 is a functional ECO on the routed and filled layouts of release 1.1, one for each grade, which
``make`` rebuilds from the unchanged sources before applying it (``runs/eco_functional.rst``). It is handed off
with the same views as release 1.1. These changed:

- No core reset can disturb a macro access (design review row S12). The 44 flops whose outputs reach an SRAM
  macro's enables, address, data or mask, or the enable of a macro's clock gate, reset synchronously, and the
  corner-turn and fit-lane unit clocks run while the core reset is asserted (row S14). A table write is
  acknowledged at the edge that loads it, so it has four wait states at both grades (interface page, section
  APB). The software workaround of release 1.1 is gone.
- The ECO changes the logic behind 100 of the 14,999 compared endpoints. Its edits were proved equal to the
  patched RTL's synthesis at every endpoint before they went in, no start cell moved or changed its size, and
  96 gates that lost their loads were removed.
- 288 spare cells in 18 groups over the logic units, each held and tied low, are ready for metal-only fixes
  (floorplan page, section Spare cells).
- The timing round on sign-off's parasitics trimmed the two macro clocks that led by more than their aim and
  tolerance, so every lead of both grades is within 0.1 ns of its aim (``u_ct_bank0`` 0.820 ns at 117.5 MHz in
  eco117-2, ``u_ct_bank1`` 0.744 ns at 135 MHz in eco135-2, aim 0.8 ns).
- The hand-off constraints are plain SDC, one file for each mode and corner of each grade, with literal values.

Release 1.1
-----------

Release 1.1 adds the 135 MHz grade and re-signs the 117.5 MHz grade on the same flow. Both are handed off as
GDS, abstract, timing models of both modes at the slow and fast corners, netlist, per-corner parasitics,
stand-alone constraints and power reports at three loads, and the integration page covers both. Since
release 1.0 these changed:

- The timing repair after the clock tree and on global routes works again. On run6 it found no end under its
  0.05 ns margin and changed nothing. With 0.6 ns the same commit's layout went from +0.659 to +1.262 ns of
  setup slack at sign-off (``runs/repair.rst``).
- ``u_fit_result`` takes the entry's sum of squares a cycle earlier and saturates the chi-square from a 16-bit
  carry chain, which shortened release 1.0's binding path from 34 to 26 cells (bit-exact, same latency).
- ``scan_en`` reaches its 7,259 pins through a planned tree of inverter levels and repeaters, built after
  stitching and held to sign-off (``runs/scan_enable.rst``).
- Each macro clock has its own lead, 0.8 ns for the banks, 0.7 ns for the pedestal table and 0.5 ns for the
  templates, trimmed by delay cells and reported against its aim (floorplan page, section Macro clocks).
- Both grades place their pins where release 1.0's abstract has them, and ``make lef-compare`` holds each
  grade's abstract to it.
- The APB slave refuses an access whose request the core-reset mask hid at the next edge (design review row
  S11). The 135 MHz testbench runs found the case.
- The constraints read each grade's core period from one file, the hand-off constraints no longer carry the
  flow's scan switch, and the layout's own additions stand in a file of their own.
- Buffers behind tie cells are sized, detailed routing starts on Metal2, and a far macro tap is estimated by
  its length, after trial layouts broke sign-off's slew limit or missed a bank's lead (``runs/runs.rst``).

Release 1.0
-----------

Release 1.0 (tag ``v1.0``) was the 117.5 MHz block of layout run7, signed off on a clean checkout of commit
6d0ca52 (``runs/signoff_release.rst``).

Continuous integration and make targets
---------------------------------------

Continuous integration runs ``make ci`` (``.ci/run``): a check that each grade's design descriptions, those of
release 1.1, of the two ECOs and of release 2.1, follow from ``design.json`` and its core period; on ``rtl/``,
the sign-off command's lock, design, testbench, coverage and mutant checks at the 117.5 MHz grade's period and
its lock, design and testbench checks at the 135 MHz grade's, the unit harness of the APB crossing, the core
reset sweeps of design review rows S12 and S13, and those of rows S15 and S16 at both grades' periods; release
1.1's sources recovered from ``rtl/`` by the reversed patches and checked against their sums, release 1.2's patch
and release 1.3's second patch applied to them, the S15 and S16 sweeps seen to fail on release 1.3's copy at
7.40 ns (``make must-fail``), the locked testbench on each patched copy at both grades' periods, the S12 sweep
on each, the S13 sweep on release 1.3's copy at both periods and the APB crossing harness on it; and for
releases 2.0, 2.1 and 3.0, the layouts of ``rtl/``, the flow through placement and scan stitching, the early
sign-off of the placed design, the equivalence check of the stitched netlist against the RTL, and the floorplan
and scan check, with sign-off's lock and design checks of release 3.0 and its pin order cases.
On a clean checkout of commit 8a007a8 with an empty ``HOME``, ``.ci/run`` (``make ci THREADS=8``) passed in 21
minutes 10 seconds, with sign-off's lock check not applicable in that checkout; on commit f3f35f1 it had passed
in 20 minutes 18 seconds while a whole sign-off ran beside it.
Release 3.0's part (its lock and design checks, the flow through stitching, the early sign-off, the equivalence
check, the floorplan check at 68.2% placed and the pin order cases) added about three minutes.

The 150 MHz derivative adds its design description to the first check, sign-off's lock, design and testbench
checks in its configuration, its flow through placement and stitching with the early sign-off, equivalence and
floorplan check (50.7% placed in its derived outline), the memory pair test and the S12 and S16 sweeps in its
configuration. Release 2.1's placement run left CI then, because it lays out the same RTL with release 2.0's
outline, floorplan and scripts. On a clean checkout of commit f90cfc1 with an empty ``HOME``, ``.ci/run`` passed
in 11 minutes 50 seconds, with sign-off's lock check not applicable in that checkout and nothing else running
beside it for most of the time.

With the column qualifier CI scores coverage and mutants in the derivative's configuration too, and both
configurations run the hand-over bench (``tests/cases/hand_over_pulse/``) as an extra bench of those checks
(``runs/ci_checks.rst``). On a clean checkout of commit 553e8bf with an empty ``HOME``, ``.ci/run`` passed in 12
minutes 18 seconds, with sign-off's lock check not applicable in that checkout. With the segment walks CI also
runs ``make candidates`` at GRADE=117 and GRADE=150 (commit cb8992a). On a clean checkout of commit ceb9ce2 with
an empty ``HOME``, ``.ci/run`` passed in 14 minutes 12 seconds, with every case of ``make candidates`` passing
in both configurations and sign-off's lock check not applicable in that checkout. With the walk over every
candidate column, both configurations' coverage and mutant checks also run ``held_tails`` and ``cm_steps`` as an
extra bench. On a clean checkout of commit 3ec2911 beside the specification's locked limits, with an empty
``HOME``, ``.ci/run`` passed in 16 minutes 7 seconds, with all 50 cases of ``make candidates`` passing in both
configurations and sign-off's lock check passing. A first run on commit 79fd5ba had stopped at once on the
check of the generated design descriptions, which did not yet leave ``shr_isolation.sv`` out of the older
releases' sources.

``make signoff`` lays out release 2.0 of the 117.5 MHz grade from ``rtl/`` in ``build/shr_lp``, writes the
views and power reports, runs the whole sign-off of ``signoff/shr_lp.toml``, including the planted faults of the
own checks, then every own check, and compares the abstract with release 1.0's (``make lef-compare``). ``make
signoff-135`` does the same for release 2.1 of the 135 MHz grade in ``build/shr_135_lp`` with
``signoff/shr_135_lp.toml``, and ``make signoff-compact`` release 3.0, the 117.5 MHz grade in the compact
outline, in ``build/shr_compact`` with ``signoff/shr_compact.toml``, comparing its abstract with release 1.0's in
pin names, layers, sides and order. ``make signoff-metal`` and ``make signoff-metal-135`` sign off both grades' release
1.3 (release 1.1's layout rebuilt from the recovered sources, with release 1.2's functional ECO and release
1.3's metal-only ECO applied), ``make signoff-eco`` and ``make signoff-eco-135`` release 1.2's layouts, and ``make
signoff-release`` and ``make signoff-release-135`` release 1.1's. ``RELEASE=1.1`` selects release 1.1's sources
and layout, ``RELEASE=3.0`` the compact layout, ``ECO=1`` or ``ECO=metal`` an ECO, and ``GRADE=135`` the second grade; each grade's default is its
layout of ``rtl/`` (release 2.0 or 2.1). ``make s12``, ``s13``, ``s15`` and ``s16`` run the core reset sweeps
(``S12_RTL_DIR`` and the like name a patched copy, such as ``build/eco_1.3/rtl``), ``make core-reset-sweep``
runs the testbench's ``core_reset`` run from 7.0 to 9.6 ns, ``make views-compare`` holds the models and hand-off
constraints to flat timing, ``make power-estimate`` gives a stage's full-load power, ``make power-budget`` sorts a
routed layout's power by group, ``make gate-activity`` counts how often each clock gate opens on the workload and
what changes behind it, ``make paths`` lists the worst paths and ``make eco`` runs a timing ECO round on
sign-off's parasitics.

make recovers release 1.1's sources from ``rtl/`` by reversing the patches in ``releases/`` and ``eco/``, so that
releases 1.1 to 1.3 of both grades build from the same checkout. At present the qualifier's patch does not match
``rtl/`` (section Open items). A clean build of commit 7718f23, whose flow the later commits leave as it is, gave the
same ``final.def`` bytes as before for all eight layouts of that time (release 1.1, 1.2 and 1.3 of each grade,
2.0 and 2.1). Earlier, a clean build of commit 5b561dd had given sign-off's record check equal to the 135 MHz grade's
release 1.3 rows (14 of 14). ``make signoff-metal-135`` signs off the
135 MHz grade's release 1.3 (signed off as metal135-1 on commit 74ba3b3), ``make signoff-metal`` the 117.5 MHz
grade's, and ``make signoff-eco``, ``make signoff-eco-135``, ``make signoff-release`` and ``make
signoff-release-135`` the earlier releases; none of these whole runs was repeated on this commit.

Layout of the repository
------------------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog, one module per file; top module ``shr``; the RTL of release 2.0 and the 150 MHz
       derivative, with the fixes of both ECOs
   * - ``tb/``
     - the self-checking testbench and the reference model
   * - ``constraints/``
     - each grade's core period (``grade_117.sdc``, ``grade_135.sdc``), the mode constraints ``shr_func.sdc``
       and ``shr_shift.sdc`` that read it, and the layout's own additions ``shr_layout.sdc``
   * - ``designs/``
     - the design descriptions of both grades' release 1.1 layouts, of their functional and metal-only ECOs and
       of release 2.1, written from ``design.json`` (release 2.0's) by ``scripts/grade_design.py``
   * - ``eco/``
     - the ECOs' RTL patches, the record of releases 1.2 and 1.3: release 1.2's ``macro_inputs.patch``, which
       make applies to a copy of release 1.1's sources in ``build/eco``, and release 1.3's
       ``apb_scan_reset.patch``, which it applies after that one in ``build/eco_1.3``
   * - ``releases/``
     - release 2.0's changes to release 1.3's RTL and the sums of release 1.1's files, both written by
       ``scripts/release_patch.sh`` from the tags; make reverses this patch and both ECO patches on a copy of
       ``rtl/`` to recover release 1.1's sources in ``build/release_1.1``
   * - ``flow/``
     - the layout stages, one script each, their settings and the fixed pin positions, the functional ECO
       (``eco_netlist.py``, ``eco_functional.tcl``, ``eco_spares.tcl``, ``eco_leads.tcl``) and the metal-only
       ECO (``eco_metal_netlist.py``, ``eco_metal.tcl``, ``eco_metal_route.tcl``, ``eco_metal_splice.py``,
       ``eco_metal_finish.tcl``)
   * - ``scripts/``
     - the own checks (floorplan and scan settings, utilization, insertion delay, gated flops, reset, scan
       shift, power ratios, macro inputs behind reset flops, spare access, abstract comparison), the power
       reports and budget, the clock-gate activity count and the path listings
   * - ``views/``
     - the released abstract, timing models and hand-off constraints of release 2.0 of the 117.5 MHz grade,
       generated by ``make views``, and those of release 2.1 of the 135 MHz grade in ``views/shr_135/``, by
       ``make views GRADE=135``, and those of release 3.0, the compact layout, with its power reports at three
       loads in ``views/shr_compact/``, by ``make views RELEASE=3.0``. Release 1.3's views stand in ``views/release_1.3/`` (the 135 MHz grade's in
       ``shr_135/`` below it), release 1.2's in ``views/release_1.2/``, release 1.1's in
       ``views/release_1.1/`` and release 1.0's abstract in ``views/release_1.0/``.
   * - ``tests/``
     - the unit harnesses of the APB crossing and of the core reset sweeps of rows S12, S13, S15 and S16, the
       testbench's core reset sweep across periods, the ECO, abstract comparison and gate-activity cases and the
       planted faults of the own checks
   * - ``signoff/``
     - each grade's sign-off configuration, their shared part, the specification's locked limits and the open
       items
   * - ``doc/``
     - specification, interface, floorplan, integration, verification, design review and release history
   * - ``runs/``
     - the run table and the records of the runs that decided something
   * - ``tools/``
     - everything that names the synthesis, layout, simulation and equivalence tools

Open items
----------

No sign-off item is open, and ``signoff/pending`` is gone: release 2.0 is signed off by lp117-6 and the 150 MHz
derivative by s150-8, and all 50 cases of ``make candidates`` pass. Releases 2.1 and 3.0 are not carried forward
and carry the full-load stall of candidate columns without a hit (section Column qualifier). Neither was laid out
from the present RTL, so whether it would now meet their power goals is not known.


The 150 MHz derivative passes sign-off against its present limits (s150-8), and these points of it stay open:

- Its limits hold no outline or power goal yet; the derived outline (2,092.32 x 1,394.82 um) and the
  46.25 mW of s150-8 wait for them. Closure and release 4.0 are the next step.
- Its hand-off views (Liberty, SDC, SPEF, netlist) were neither built nor tried. The views step now writes out
  the shift-enable budget that ``constraints/shr_scan_enable_150.sdc`` sets, but no derivative view was built
  with it. ``make signoff-150`` builds only the abstract.
- Its worst hold is +0.058 ns at the fast corner, from ``u_regs.table_data[17]`` into ``u_template0``'s data
  input, and its setup +0.566 ns in ``func``, from ``u_fit_lane2.best_score[0]`` to
  ``u_fit_result.best_score[3]`` (s150-8). The qualifier's choice of its next column, its worst path in trial
  w4 (+0.325 ns), is now chosen a cycle ahead.
- Its macro clock leads are read only by the flow's estimate on global routes, never in sign-off's parasitics,
  and some have led by less than the floorplan page's tolerance of 0.1 ns around the 0.5 ns aim (section 150 MHz
  derivative).
- The locked bench's ``core_reset`` run cannot place its ``pclk`` phase at 6.66 ns and runs at 6.62 ns in the
  derivative's design description.
- Three mutants survive on the derivative, as on release 2.0 (verification page, section Runs).
- The unknown-enable fault cannot aim at a pair macro, because the address flop nearest to its enable is
  masked by the select after reset; it aims at a template memory.
- The bank pair channels used about 80% of their horizontal tracks on the frozen RTL's layout, against half in
  the other releases; the congestion of the present layout was not read.

These points stay open outside the sign-off command and the own checks for the released grades:

- Three mutants survive the testbenches on the present RTL in both CI configurations (verification page,
  section Runs). ``queue_pop`` stuck at 1 in ``u_fit_result``'s entry age restarts the age of a slot that never
  holds a pending result, so nothing at the ports changes. The other two change only how often the column
  qualifier reads a column: one ends a scan walk in the cycle in which it takes a column and starts it again,
  and one starts a scan walk 16 columns lower when its reach has bit 4 set. No test was found that shows either
  at the ports. lp117-6 names the three, with 27 of 30 mutants and 20 of 20 control mutants caught and 99.7% of
  lines and 99.6% of branches covered.
- ``make paths`` on the working build of lp117-6's layout, with the parasitics of its record run, lists the
  worst paths of release 2.0: +1.576 ns in ``func`` from ``u_ct_qualify.scan_from[4]`` through the scan walk's
  candidate mask and find-first-set to ``u_ct_qualify.scan_index[0]``, +1.011 ns in ``shift`` from ``scan_en``
  to ``u_apb.apb_prdata[10]``, and +0.027 ns of hold at the fast corner into ``u_template1``'s data input. Its
  macro clock leads were not read beyond the own insertion-delay check (macros 1.353 ns mean against 1.962 ns
  for the flops).
- With ``scan_mode`` high a runt can still set the APB slave's request mask alone, because its set pin takes
  the port in scan mode so that nothing toggles while the chains shift, and a runt that clears only the core
  synchronizer's second stage gives a pulse that ends at the next ``clk_core`` edge (design review row S15).
  ``make s15`` models runts by forcing the synchronizer's flops, not the analog behaviour of a partial reset.
- Release 1.3 of the 135 MHz grade, which ``make signoff-metal-135`` still builds, keeps rows S15 and S16 open
  as it left them. Release 2.1 replaces it at the top level.
- A change of ``scan_mode`` is a rule of the interface page, not a feature of the RTL (row S17), and no run
  changes it during operation.
- On the 135 MHz grade's release 1.3 layout 27 of the 288 spares have a pin shut in by routing, four of them in
  the APB group, and the 117.5 MHz grade's release 1.3 layout has 21 (``scripts/spare_access.tcl``). Releases
  2.0 and 2.1 keep the spares' outputs free while they route.
- The edge-5 rule of row S21 rests on the review's phase sweep. The testbench's ``core_reset`` run meets it
  twice and sees one of the two accesses refused, which the rule allows, but no project run sweeps its phases.
- The power figures of releases 2.0 and 2.1 come from sign-off's check on the workload window, and their
  budgets by group (``make power-budget``) split the clock nets' switching between wires and pins by the
  extracted capacitance, which is an estimate. The flops' internal power (8.3 mW at 117.5 MHz, 9.6 mW at 135
  MHz) is now the largest group. The gate-activity count found about 1.3 mW at 7.40 ns behind enables that
  could open less often, 0.58 mW of it at low risk (``runs/gate_activity.rst``). Of those only the hit queue's
  push-or-pop gate was taken, with the segment walks, and with the walk over every candidate column release 2.0
  meets its goal by 0.29 mW (35.00 against 35.29 mW, lp117-6). The other enables are the lever for carrying releases 2.1 and 3.0 forward, whose
  layouts of the first walks' RTL missed their goals by 0.19 and 0.32 mW (``runs/qualifier.rst``).
- At 135 MHz (release 2.1, at its tag) the tightest path is ``scan_en`` under the crossing bound in ``shift`` (+0.125 ns),
  then in ``func`` ``m_axis_tready`` into the output unit's clock gates (+0.595 ns), whose unit gate the faster
  feed moved earlier, and the pedestal table read (+0.618 ns). ``u_ct_bank1``'s clock leads the registers' mean
  by 0.918 ns in sign-off's parasitics, 0.018 ns beyond the tree stage's tolerance of 0.1 ns around its aim; no
  check fails on it (``runs/paths_lp.rst``). A faster grade needs a larger macro lead, and beyond about 150 MHz a
  two-cycle bank read (``runs/paths_grades.rst``).
- At its tag, release 3.0 meets its power goal by 0.06 mW (34.74 against 34.80 mW). The compact outline shortened the
  routed wire by 5% and saved 0.19 mW in the logic gates, but the repair and port buffers took 0.11 mW more, and
  which nets carry that was not traced (``runs/power_compact.rst``). The RTL enables of the gate-activity count
  would widen the margin and were not tried.
- Release 3.0's macro clock leads are all within tolerance in sign-off's parasitics, but ``u_ct_bank1`` and
  ``u_template1`` lead 0.055 and 0.058 ns less than their aims, which a delay cell can't mend; an earlier tap
  would. Its tightest global-route area is 111% full on 0.4% of the die, at the north-west corner of
  ``u_template1``, and routed without a marker. Only two floorplans were run, and no third was needed.
- The testbench's ``core_reset`` run stops at six core periods between the grades' on ``rtl/`` (7.5, 8.0, 8.4,
  8.7, 9.3 and 9.6 ns; ``make core-reset-sweep``), and at eight on release 1.1's RTL. Each stop was traced to a
  limit of the locked bench, and in none does the block break a rule of the interface page (verification page,
  section Core reset run across core periods). The sweep is not part of CI.
- The 32-bit counter wrap is not simulated (2^32 cycles), and no formal proof covers it.
- Release 1.2's fix of design review row S12 is shown in simulation without delays, as macro inputs that change
  only at clock edges, and by the netlist check. No run models the macros' hold time or the clock gates'
  latches. A core reset that falls within a flop's setup window can still leave a macro select flop briefly
  metastable after the edge, as at any asynchronous input.
- The timing models differ from flat timing by up to 13.1 ps on release 2.0 (``s_axis_tdata[2]``, lp117-6's
  layout), 15.0 ps on release 2.1 (``s_axis_tuser[2]``) and 8.5 ps on release 3.0 (``s_axis_tvalid``), at the
  slow corner, within the 20 ps that ``make views-compare`` allows. Release 2.0's layout of the segment walks
  had 19.6 ps there, so the figure moves by several picoseconds from one layout to the next, and a change of the
  layout can fail the comparison. Release 1.3 of the 135 MHz grade had 17.5 ps on
  ``s_axis_tdata[9]``. The largest difference always
  sits on a west data input, and its cause was not found. The models' clock
  correction assumes the top level's clock driver at the pin, so a top level should keep 20 ps on the block's
  port paths. The Liberty models cannot carry the resets' one-period bound, so the top level must time the
  reset nets itself or time the block flat with the hand-off constraints. There is no typical-corner model, and
  the views were not read by a top-level flow.
- The block carries no metal fill, and sign-off does not judge the kit's density rules; fill is left to the
  chip.
- The own power script and sign-off differ by about 3 mW on the standard cells at full load, from the two
  timers' reading of the scan flop's internal power (``runs/power.rst``). The ratios hold with either.
- The timing rounds of release 1.2 repaired nothing, because nothing failed, so setup and electrical repair on
  sign-off's parasitics are still shown only on a planted hold miss. Release 1.3 ran no timing repair, since
  nothing failed and a repair would add cells.
- The repair margin of 0.6 ns was not swept.
