Sign-off of release 3.0
=======================

Release 3.0, the 117.5 MHz grade in the compact outline, was built and signed off from clean checkouts by
``make signoff-compact THREADS=8``, each in an empty results folder: synthesis, the layout, the views and power
reports, the whole sign-off of ``signoff/shr_compact.toml``, every own check and ``make lef-compare
RELEASE=3.0``, which compares the abstract with release 1.0's in pin names, layers, sides and order.

First run: c2's layout
----------------------

On commit b59ab48 the run (compact-1) laid out c2, the second floorplan before the route stage's lead trim, and
took 57 minutes, 37 of them in the DRC deck. Every check passed::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  crossings    10 of 10 items passed, 118 s
    PASS  slack        39 of 39 items passed, 177 s
    PASS  routing      6 of 6 items passed, 543 s
    PASS  power        4 of 4 items passed, 554 s
    PASS  ir           2 of 2 items passed, 753 s
    PASS  lvs          12 of 12 items passed, 832 s
    PASS  mutants      2 of 2 items passed, 947 s
    PASS  drc          3 of 3 items passed, 2210 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       12 of 12 items passed, 530 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shr_compact: 31 passed; not applicable: lock, frozen, levels

with every own check passing and ``PIN ORDER MATCH: 196 signal pins in the same names, layers, sides and
order``. Its figures equal c2's working build: 34.74 mW, setup +1.189 ns, hold +0.070 ns, 0.91 mV (0.08%) of
static drop, 2.05 m of wire. It was not the release, because the project's path report on c2's parasitics put
``u_template3``'s clock 0.014 ns beyond its lead tolerance, which no sign-off check judges
(``runs/paths_compact.rst``). The route stage's trim on global routes (commit d9f9b52) mended it, which made c3.

Second run: c3's layout, the release
------------------------------------

On commit f3f35f1, which holds the route stage's lead trim, c3's views and c3's rows of ``runs/signoff.csv``,
the run (compact-2) took 60 minutes, 40 of them in the DRC deck, and passed::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  crossings    10 of 10 items passed, 112 s
    PASS  slack        39 of 39 items passed, 159 s
    PASS  power        4 of 4 items passed, 558 s
    PASS  routing      6 of 6 items passed, 721 s
    PASS  lvs          12 of 12 items passed, 922 s
    PASS  ir           2 of 2 items passed, 982 s
    PASS  mutants      2 of 2 items passed, 1114 s
            note: survivor 5 (all): rtl/shr_fit_result.sv:418: u_fit_result.queue_pop stuck at 1 in ...
            note: survivor 24 (all): rtl/shr_ct_write.sv:328: u_ct_write.bank_full is never reset
            note: survivor 107 (control): rtl/shr_cluster.sv:366: u_cluster.record_valid is never reset
    PASS  drc          3 of 3 items passed, 2372 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       12 of 12 items passed, 572 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shr_compact: 31 passed; not applicable: lock, frozen, levels

Its ``final.def`` equals c3's working build byte for byte, and the rebuilt views equalled the committed ones.
The lock check had no locked copy to compare in the clean checkout; in the working tree it passed (3 of 3).
``frozen`` does not apply, since release 3.0 is a new layout. The goals held the outline (1,993,871 um2, within
1,993,800 to 1,993,950 um2) and the power goal (34.74 mW, at most 34.80 mW). The planted faults are those of
release 2.0, with the grown outline's expected line taken as any failure of the utilization check, since the
grown compact outline reads 57.5% rather than a figure in the forties.

Own checks and abstract::

    PASS  utilization: 69.6% in build/shr_compact/final.odb, 70% +- 2.0 wanted
    PASS  gated_flops: 5948 of 6046 flops (98.4%) behind a gate in build/shr_compact/final.odb, 36 tied flops set aside
    PASS  insertion_delay: largest 2.034 ns, at most 2.70 ns
    PASS  reset_xcheck: 13 control output bits and 28 enables of 7 macros known in 95 samples through reset
    PASS  scan_shift: 8 of 8 chains shift end to end, 6046 flops, captures on one clock each
    PASS  power_ratio: idle 8.6%, partial 27.9% at typ_1p20V_25C and idle 8.6%, partial 27.9% at slow_1p08V_125C
          of full load (at most 15% and 40%)
    PASS  macro_input_resets: 7 macros, 805 input bits and clock gate enables, 0 asynchronously reset registers
          in their fan-in
    PASS  spare_access: 324 of 324 spares reachable in build/shr_compact/final.odb
    PIN ORDER MATCH: 196 signal pins in the same names, layers, sides and order

Main figures of the report: setup slack +1.282 ns in ``func`` and +1.192 ns in ``shift`` at the slow corner,
hold +0.068 ns at the fast corner, 34.74 mW on the full-load workload, of which the clock group is 6.00 mW and
the macros 16.01 mW, 0.91 mV (0.08%) of static drop on the worse rail, 0 DRC markers, 0 router markers, 2.05 m
of signal wire, 693,202 um2 of cells (69.6%), 131.7 ps of clock-pin slew at the typical corner and 28,872
cells after synthesis. The three surviving mutants are those of releases 1.3 to 2.1 (5, 24 and 107). The
power reports at three loads in ``views/shr_compact/power/`` are this run's.

Third run: the released commit
------------------------------

On commit 8a007a8, which adds to f3f35f1 only documents, run records and the power reports of compact-2, the
run (compact-3) took 61 minutes, 40 of them in the DRC deck, and gave the same result::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  slack        39 of 39 items passed, 172 s
    PASS  power        4 of 4 items passed, 733 s
    PASS  lvs          12 of 12 items passed, 912 s
    PASS  ir           2 of 2 items passed, 969 s
    PASS  drc          3 of 3 items passed, 2399 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       12 of 12 items passed, 551 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shr_compact: 31 passed; not applicable: lock, frozen, levels

Every own check passed with the same lines as compact-2's, and ``PIN ORDER MATCH: 196 signal pins``. Its
figures equal compact-2's (``power_mw=34.743``, ``setup_slack_ns=1.1915``, ``hold_slack_ns=0.067901``,
``synth_cells=28872``, ``wire_length_um=2.0462e+06``), and the seven power reports it wrote equal the committed
ones byte for byte.
