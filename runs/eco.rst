ECO round at sign-off's margins
===============================

The timing ECO (``make eco``, ``flow/eco.tcl``) repairs the routed and filled database of a results folder.
Its first trial, on a copy of an earlier layout, added 173 hold buffers although nothing failed, because it
repaired hold up to a margin of its own of 0.05 ns on top of the 0.05 ns hold uncertainty of the constraints.
A round now works only on what fails at the constraints' own margins (0.255 ns setup and 0.05 ns hold
uncertainty, 5% derates), timed on sign-off's own parasitics of both corners.

Cause and fix
-------------

Lowering the margin to 0 is not enough. In a trial session on the copy of ``run5``, with no endpoint failing,
a hold repair at a margin of 0 still added one buffer and resized one cell, because the repair also pads ends
that meet hold narrowly (two ends there, the worst of them at +0.075 ns). The round now works as follows.

- It reads ``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef`` from sign-off's ``parasitics`` folder, each
  with ``read_spef -corner``. The make step stops when either file is missing or older than the database.
- It prints the worst setup and hold slack of each corner. When no endpoint fails and no slew, capacitance or
  fanout limit is broken, it repairs nothing and writes no database.
- Otherwise every cell and net off the failing paths is held with ``set_dont_touch``, and the repair runs at
  margins of 0, so only the failing paths can change.
- If the repair leaves a failing endpoint, the round stops without a database.
- Every added, resized, removed or moved cell and every rerouted net is listed in ``eco_changes.rpt``. The
  routed result is timed with the rerouted nets extracted and every other net on sign-off's parasitics.

Both corners are timed in one session, which gives sign-off's figures here because no clock is generated or
divided. On the copy of ``run5`` the round read +0.075 ns of fast hold, and sign-off of ``run5`` +0.075381 ns.

Runs
----

Every run started from a copy of ``run5`` in ``build/eco-run5`` (``final.odb``, ``final.def``, ``final.v``,
``final.spef`` and sign-off's per-corner parasitics). The copy holds none of the earlier checkpoints, so make
gets ``-o`` for its final database::

    make -o build/eco-run5/final.odb eco RESULTS_DIR=build/eco-run5 THREADS=4
    make -o build/eco-run5/final.odb eco-case RESULTS_DIR=build/eco-run5 THREADS=4
    signoff run signoff/shr.toml -D results=build/eco-run5/hold-miss --only slack -j 4 --out build/eco-run5/hold-miss/signoff
    make -o build/eco-run5/hold-miss/final.odb eco RESULTS_DIR=build/eco-run5/hold-miss THREADS=4
    cp build/eco-run5/hold-miss/eco.def build/eco-run5/mended/final.def
    signoff run signoff/shr.toml -D results=build/eco-run5/mended --only slack -j 4 --out build/eco-run5/signoff-slack

Signed-off database (``eco-run5``)
----------------------------------

The round found nothing to repair and wrote nothing::

    ECO: before, slow corner: worst setup slack +1.421 ns, worst hold slack +0.262 ns
    ECO: before, fast corner: worst setup slack +2.865 ns, worst hold slack +0.075 ns
    ECO: before, failing: 0 setup and 0 hold endpoints, 0 slew, capacitance or fanout limits
    ECO: nothing fails at either corner, so nothing is repaired and no database is written

No ``eco.odb``, ``eco.def``, ``eco.v`` or ``eco.gds`` was written, and the sha256 sums of ``final.odb``,
``final.def`` and ``final.v`` in the copy were the same as those of ``run5`` after the round. The slowest
setup figure (+1.421 ns) is that of the paths under ``set_max_delay`` (the reset and crossing bounds), as a
report by path group in the trial session showed.

Planted hold miss (``hold-miss``)
---------------------------------

``tests/cases/eco_hold_miss.tcl`` (``make eco-case``) takes out the route stage's hold buffer ``hold10354``
(``sg13g2_dlygate4sd3_1``, about 0.25 ns at the fast corner) between ``u_ct_write.threshold_word[31]`` and the
corner-turn SRAM's data pin ``u_ct_bank0.u_macro/A_DIN[31]``, whose hold time is about 0.39 ns. The bypassed net
was routed again by the router, with no DRC marker or antenna violation. Sign-off's slack check then extracted the
case afresh and failed it::

    fail hold/func/fast_1p32V_m40C: -0.025107 ns (at least 0), u_ct_write.threshold_word[31]$_DFFE_PP_/Q to u_ct_bank0.u_macro/A_DIN[31]; 1 of 13982 endpoints miss, by 0.02511 ns in all
    fail hold/func/typ_1p20V_25C: -0.004203 ns (at least 0), u_ct_write.threshold_word[31]$_DFFE_PP_/Q to u_ct_bank0.u_macro/A_DIN[31]; 1 of 13982 endpoints miss, by 0.004203 ns in all

The round, on those parasitics, saw the same miss and mended it with one delay cell::

    ECO: before, fast corner: worst setup slack +2.865 ns, worst hold slack -0.025 ns
    ECO: repair of 0 setup and 1 hold endpoints, free: 2 cells and 3 nets
    ECO: cells added 1, resized 0, removed 0, moved 0, nets rerouted 2
    ECO: u_ct_bank0.u_macro/A_DIN[31], hold slack -0.025 ns before and +0.081 ns after routing

It added ``hold10713`` (``sg13g2_dlygate4sd2_1``) at (356.64, 1115.10) um, beside the place of the removed
buffer, and rerouted ``_1640_`` and the new ``net10513``. A comparison of ``final.def`` and ``eco.def`` of the
case, fill cells aside, found one component and one net added, no component removed, resized or moved, and one
net (``_1640_``) with other pins and other wires. Two fill cells gave way to the new cell and one smaller fill
cell. The router's check found 0 DRC markers and 0 antenna violations, and the GDS was written.

.. list-table:: Hold slack at ``u_ct_bank0.u_macro/A_DIN[31]``, sign-off slack check, ``func`` (``shift`` within 0.0001 ns)
   :header-rows: 1

   * - Corner
     - ``run5``
     - ``hold-miss``
     - ``mended`` (after the round)
   * - fast
     - +0.203 ns
     - -0.025 ns
     - +0.077 ns
   * - typical
     - +0.326 ns
     - -0.004 ns
     - +0.143 ns
   * - slow
     - +0.542 ns
     - +0.019 ns
     - +0.252 ns

On the mended database sign-off's slack check passed ``39 of 39 items`` (setup +1.4132 ns, hold +0.075379 ns,
the same worst figures as ``run5`` to 0.00001 ns). The round's own reading after routing (+0.081 ns at the fast
corner) was 4 ps above sign-off's. It extracts the two rerouted nets with the flow's rules, not sign-off's.

Refusals
--------

With sign-off's parasitics pointed at a folder that holds none, the make step stopped before the round started
(``eco: no parasitics of sign-off newer than build/eco-run5/final.odb``). With
``ECO_EDITS=tests/cases/eco_blocked_repair.tcl``, which holds every cell and net of the failing path, on a copy
of the hold-miss case, the repair mended nothing and the round stopped with ``Error: the repair left failing
endpoints or limit violations, so no database is written``.

Not checked
-----------

- Only sign-off's slack check ran on the mended database. Its DRC deck, LVS, antenna, electrical and clock
  checks, equivalence of ``eco.v`` with the RTL, and a whole sign-off did not run.
- The round times the functional constraints with the scan controls free, which time shift paths at the core
  period, and it loads no typical corner. In the planted case the typical miss was mended with the fast one.
- No case with a setup miss or a broken slew, capacitance or fanout limit was run, so those repairs are untried
  on this design.
- The routing of the planted case also took a Metal1 piece of about 1 um off four clock nets far from the
  bypassed net (``clknet_0_u_ct_read__0187_`` lost 0.13 fF in sign-off's fast extraction). The round itself
  changed the wires of ``_1640_`` alone, but a round on ``run5`` may tidy the same pieces.

Signed-off database of commit 70deaff (``run6``)
-----------------------------------------------

The layout that is signed off changed after the fix of review row S6, so the round ran again on it, in the
clean checkout of that commit, with the parasitics of its sign-off run of the timing and layout checks::

    make -o build/shr/final.odb eco SIGNOFF_PARASITICS=build/shr/signoff-pre/parasitics THREADS=4

    ECO: before, slow corner: worst setup slack +0.698 ns, worst hold slack +0.169 ns
    ECO: before, fast corner: worst setup slack +2.661 ns, worst hold slack +0.050 ns
    ECO: before, failing: 0 setup and 0 hold endpoints, 0 slew, capacitance or fanout limits
    ECO: nothing fails at either corner, so nothing is repaired and no database is written

Sign-off's figures on the same layout are +0.659 ns setup (``shift``, slow, under the crossing bound, which
the round times at the core period with the scan controls free) and +0.050 ns hold (fast).
