Sign-off of release 2.0
=======================

Release 2.0 of the 117.5 MHz grade was built and signed off from clean checkouts by ``make signoff
THREADS=8``, each in an empty results folder: synthesis, the layout, the views and power reports, the whole
sign-off of ``signoff/shr_lp.toml``, every own check and ``make lef-compare``. Each clean build gave the same
``final.def`` and synthesized netlist, byte for byte, as the working build at four threads (lp117-1,
``runs/power_lp.rst``).

First run: two planted faults missed
------------------------------------

On commit 0f4a8a2 the run took 67 minutes, 46 of them in the DRC deck, and every check passed but
``faults``::

    FAIL  faults       10 of 12 items passed, 510 s
            error hit_queue_flop_clock_tied: the fault's build failed, which is no catch ...: [ERROR ODB-0373]
                  Attempt to connect iterm to dont_touch net spare_hit_queue_flop_1_low
            fail ct_read_gate_stuck_on: the command exited with 0 and did not print 'over 15%'
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL shr_lp (not signed off): 30 passed; failed: faults; not applicable: lock, frozen, levels

The gated-flop fault ties a hit-queue flop's clock to a spare's tie net. Release 1.2 and 1.3 added their spares
in an ECO and left the tie nets free, but release 2.0's route stage holds them as dont_touch, so the fault could
not be built. It now frees the net first, and on a copy of the layout the check failed as it should (``flops
outside the spare cells have the clock tied to a constant, such as u_hit_queue.count[0]``).

The idle-power fault sticks the corner-turn reader's unit gate on. On release 2.0 the tree below a unit gate
draws so little that idle power stayed under 15% of full load, so the check passed and the fault was not caught.
That is a weaker fault on a lighter tree, not a weaker check: with every unit gate stuck on, idle rose to 33.7%
and partial load to 48.2%, and the check failed. Release 2.0's configuration plants that fault instead
(``unit_gates_stuck_on``), and releases 1.1 to 1.3 keep theirs in ``signoff/shr_idle_fault.toml``.

Second run: SIGNOFF PASS
------------------------

On commit ada001f, with both faults mended, ``make signoff THREADS=8`` took 66 minutes, 45 of them in the DRC
deck, and passed::

    PASS  rebuilt      9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  power        4 of 4 items passed, 787 s
    PASS  mutants      2 of 2 items passed, 1033 s
            note: survivor 5 (all): ... u_fit_result.queue_pop stuck at 1 in 'queue_pop && alloc_pointer == 2'(e)' ...
            note: survivor 24 (all): ... u_ct_write.bank_full is never reset
            note: survivor 107 (control): ... u_cluster.record_valid is never reset
    PASS  rtl          7 of 7 items passed, 1064 s
    PASS  drc          3 of 3 items passed, 2672 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       12 of 12 items passed, 586 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shr_lp: 31 passed; not applicable: lock, frozen, levels

The lock check had no locked copy to compare in the clean checkout; in the working tree it passed (3 of 3).
``frozen`` does not apply, since release 2.0 is a new layout. The goals held the outline and the power goal
(34.80 mW, at most 35.29 mW).

Own checks and abstract of the first run, which the second repeated::

    PASS  power_ratio: idle 8.8%, partial 28.3% at typ_1p20V_25C and idle 8.8%, partial 28.4% at slow_1p08V_125C
          of full load (at most 15% and 40%)
    PASS  utilization: 51.3% in build/shr_lp/final.odb, 52% +- 2.0 wanted
    PASS  gated_flops: 5948 of 6046 flops (98.4%) behind a gate in build/shr_lp/final.odb, 36 tied flops set aside
    PASS  insertion_delay: largest 2.216 ns, at most 2.70 ns
    PASS  reset_xcheck: 13 control output bits and 28 enables of 7 macros known in 95 samples through reset
    PASS  scan_shift: 8 of 8 chains shift end to end, 6046 flops, captures on one clock each
    PASS  macro_input_resets: 7 macros, 805 input bits and clock gate enables, 0 asynchronously reset registers
          in their fan-in
    PASS  spare_access: 324 of 324 spares reachable in build/shr_lp/final.odb
    LEF MATCH: 198 pins

Main figures of the report: setup slack +1.474 ns in ``func`` and +0.938 ns in ``shift`` at the slow corner,
hold +0.035 ns at the fast corner, 34.80 mW on the full-load workload (goal at most 35.29 mW), of which the
clock group is 5.99 mW, 0.84 mV (0.07%) of static drop on the worse rail, 0 DRC markers, 0 router markers,
2.15 m of signal wire and 28,872 cells after synthesis. The three surviving mutants are those of release 1.3 (5,
24 and 107). The record check compared 19 figures with the rows that the ``--record`` run on lp117-1 wrote.

The release 1.3 layouts, rebuilt by make from the recovered release 1.1 sources after release 2.0's flow
changes, gave the same ``final.def`` bytes as before on both grades, and sign-off's bench, size, placement,
slack, routing, power, frozen and record checks on them passed, with record 14 of 14 on each
(``build/rec13chk-117``, ``build/rec13chk-135``). With release 1.3's views of the 117.5 MHz grade moved to
``views/release_1.3``, sign-off's rebuilt check passed 9 of 9 on both release 1.3 configurations. No whole
sign-off of release 1.3, 1.2 or 1.1 was repeated.
