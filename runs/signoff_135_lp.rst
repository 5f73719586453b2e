Sign-off of release 2.1
=======================

Release 2.1 of the 135 MHz grade was built and signed off from clean checkouts by ``make signoff-135
THREADS=8``, each in an empty results folder: synthesis, the layout, the views and power reports, the whole
sign-off of ``signoff/shr_135_lp.toml``, every own check and ``make lef-compare``. Each clean build gave the same
``final.def`` as the working build at four threads (lp135-R1, ``runs/power_135.rst``), and the rebuilt views
equalled the committed ones.

First run: no rows to compare
-----------------------------

On commit 227cc7b the run (lp135-1) took 70 minutes, 46 of them in the DRC deck, and every check passed but the
record check, since the sign-off rows of ``shr_135_lp`` had not been written yet::

    PASS  slack        39 of 39 items passed, 192 s
    PASS  clocks       16 of 16 items passed, 391 s
    PASS  power        4 of 4 items passed, 754 s
    PASS  ir           2 of 2 items passed, 973 s
    PASS  mutants      2 of 2 items passed, 1056 s
    PASS  lvs          12 of 12 items passed, 1067 s
    PASS  drc          3 of 3 items passed, 2763 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       12 of 12 items passed, 621 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for shr_135_lp: run once with --record, and commit it
    SIGNOFF FAIL shr_135_lp (not signed off): 30 passed; failed: record; not applicable: lock, frozen, levels

The ``--record`` run of sign-off's bench, size, placement, constraint, timing, routing, power and goal checks on
lp135-R1's layout (``build/rec135_lp``) passed all 10 and wrote 17 rows, committed as fad7070.

Second run
----------

On commit 05eb7ba, which adds those rows and changes nothing else that the run reads, ``make signoff-135
THREADS=8`` (lp135-2) took 65 minutes, 44 of them in the DRC deck, and passed::

    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  slack        39 of 39 items passed, 182 s
    PASS  power        4 of 4 items passed, 638 s
    PASS  ir           2 of 2 items passed, 851 s
    PASS  mutants      2 of 2 items passed, 1036 s
            note: survivor 5 (all): rtl/shr_fit_result.sv:418: u_fit_result.queue_pop stuck at 1 in ...
            note: survivor 24 (all): rtl/shr_ct_write.sv:328: u_ct_write.bank_full is never reset
            note: survivor 107 (control): rtl/shr_cluster.sv:366: u_cluster.record_valid is never reset
    PASS  drc          3 of 3 items passed, 2631 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       12 of 12 items passed, 580 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shr_135_lp: 31 passed; not applicable: lock, frozen, levels

Its 96 figures equal lp135-1's but for the bench's own simulation time, and its ``final.def`` equals
lp135-R1's byte for byte. The record check compared 19 items with the rows that the ``--record`` run wrote.

The lock check had no locked copy to compare in the clean checkouts; in the working tree it passed (3 of 3).
``frozen`` does not apply, since release 2.1 is a new layout. The goals held the outline and the power goal
(40.28 mW, at most 40.54 mW).

Own checks and abstract, the same in both runs::

    PASS  power_ratio: idle 8.4%, partial 27.8% at typ_1p20V_25C and idle 8.3%, partial 27.9% at slow_1p08V_125C
          of full load (at most 15% and 40%)
    PASS  utilization: 51.3% in build/shr_135_lp/final.odb, 52% +- 2.0 wanted
    PASS  gated_flops: 5948 of 6046 flops (98.4%) behind a gate in build/shr_135_lp/final.odb, 36 tied flops set aside
    PASS  insertion_delay: largest 1.965 ns, at most 2.70 ns
    PASS  reset_xcheck: 13 control output bits and 28 enables of 7 macros known in 95 samples through reset
    PASS  scan_shift: 8 of 8 chains shift end to end, 6046 flops, captures on one clock each
    PASS  macro_input_resets: 7 macros, 805 input bits and clock gate enables, 0 asynchronously reset registers
          in their fan-in
    PASS  spare_access: 324 of 324 spares reachable in build/shr_135_lp/final.odb
    LEF MATCH: 198 pins

Main figures of the report: setup slack +0.595 ns in ``func`` and +0.125 ns in ``shift`` at the slow corner,
hold +0.047 ns at the fast corner, 40.28 mW on the full-load workload (goal at most 40.54 mW), of which the clock
group is 7.01 mW, 0.91 mV (0.08%) of static drop on the worse rail, 0 DRC markers, 0 router markers, 2.22 m of
signal wire, 132.5 ps of clock-pin slew at the typical corner and 28,811 cells after synthesis. The three
surviving mutants are those of releases 1.3 and 2.0 (5, 24 and 107).

Earlier releases
----------------

Release 2.1 changed the flow's settings, the tree stage and the scan enable's tree, each under a setting that
keeps releases 1.1 to 2.0 as they were. From a clean checkout of commit 5b561dd, make rebuilt release 2.0 and
both grades' releases 1.1, 1.2 and 1.3 (the ECOs from release 1.1's layout rebuilt from the recovered sources),
and all seven ``final.def`` files equalled the earlier builds byte for byte. On the rebuilt release 1.3 of the 135
MHz grade, sign-off's bench, size, placement, slack, routing, power, frozen and record checks passed, with record
14 of 14 and frozen 11 of 11 (``build/rec13chk-135`` of that checkout). With its views moved to
``views/release_1.3/shr_135``, sign-off's rebuilt check passed 9 of 9 on ``signoff/shr_135_metal_eco.toml``.
Release 2.0's views, rebuilt by ``make views`` after the flow changes, equal the committed ones, and ``make
views-compare`` gave the same 15.9 ps as before. No whole sign-off of releases 1.1 to 2.0 was repeated, and
``make signoff-metal-135`` was not run.
