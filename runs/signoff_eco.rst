Sign-off of release 1.2
=======================

Both grades' ECOs were built and signed off from clean checkouts of commit 0c101dc by their make targets at
eight threads, each in an empty results folder: ``make signoff THREADS=8`` in one checkout and ``make
signoff-135 THREADS=8`` in another, one whole sign-off after the other. The second checkout built its layouts
(``make build/shr_135_eco/final.gds GRADE=135 ECO=1 THREADS=8``) while the first signed off, and ``make
signoff-135`` then found them current and signed them off. Commit 0c101dc holds the code of commit b05b698; the
commits between them and after it change only documents, run records and the CI script.

The runs are eco117-2 and eco135-2. They apply the same ECO as eco117-1 and eco135-1
(``runs/eco_functional.rst``), with plain ``sg13g2_dfrbpq_1`` spare flops in place of scan flops. Both passed,
with ``frozen`` judged and every own check passing.

The start equals release 1.1
----------------------------

Each ECO starts from its grade's release 1.1 database, which make rebuilt in the same checkout from the
unchanged sources and the release's scripts at eight threads (``build/shr``, ``build/shr_135``). A sign-off
run of the release configuration on each start (``signoff run signoff/shr.toml --only
bench,size,placement,slack,routing,power,record -j 4``, and the same with ``signoff/shr_135.toml``, each with
its own ``--out``) compared its figures with the release's rows of ``runs/signoff.csv``, which the ``--record``
runs of run8 and run135-1 wrote::

    PASS  record       14 of 14 items passed, 0 s
    figures: ... synth_cells=29249 ... cell_area_um2=7.1845e+05 wire_length_um=2.3989e+06 power_mw=39.138
             period_ns=8.51 setup_slack_ns=1.1481 hold_slack_ns=0.059057                      (117.5 MHz start)
    PASS  record       14 of 14 items passed, 0 s
    figures: ... synth_cells=29186 ... cell_area_um2=7.1669e+05 wire_length_um=2.3138e+06 power_mw=44.927
             period_ns=7.4 setup_slack_ns=0.19019 hold_slack_ns=0.068607                       (135 MHz start)

Every figure equals the release's row to its last recorded digit: cells after synthesis, cell area, wire
length, power, setup and hold slack, the bench's cycles per event and load window. Size, bench, placement,
slack, routing and power passed on both starts. These runs did not compare the DEF files byte by byte; the
starts of eco117-1 and eco135-1 were byte-identical to the clean build of commit 47fb6d6
(``runs/eco_functional.rst``).

117.5 MHz grade (eco117-2)
--------------------------

``make signoff THREADS=8`` took 87 minutes, the layouts' build included, 56 of them in the DRC deck::

    PASS  frozen       4 of 4 items passed, 558 s
            note: placement: frozen.except allows 96 changes
    PASS  mutants      2 of 2 items passed, 1152 s
            note: survivor 5 (all): ... u_fit_result.queue_pop stuck at 1 in 'queue_pop && alloc_pointer == 2'(e)' ...
            note: survivor 24 (all): ... u_ct_write.bank_full is never reset
            note: survivor 106 (control): ... u_cluster.record_valid is never reset
    PASS  rtl          7 of 7 items passed, 1166 s
            note: not a full proof: 550 of 19818 compare points rest on 20000 random cycles ...
    PASS  lvs          12 of 12 items passed, 1235 s
    PASS  drc          3 of 3 items passed, 3384 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       10 of 10 items passed, 771 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shr_eco: 33 passed; not applicable: levels

    PASS  utilization: 52.4% in build/shr_eco/final.odb, 52% +- 2.0 wanted
    PASS  gated_flops: 5978 of 6084 flops (98.3%) behind a gate in build/shr_eco/final.odb
    PASS  insertion_delay: largest 1.938 ns, at most 2.70 ns
    PASS  reset_xcheck: 13 control output bits and 28 enables of 7 macros known in 95 samples through reset
    PASS  scan_shift: 8 of 8 chains shift end to end, 6048 flops, captures on one clock each
    PASS  power_ratio: idle 11.1%, partial 29.3% of full load (at most 15% and 40%)
    PASS  macro_input_resets: 7 macros, 805 input bits and clock gate enables, 0 asynchronously reset registers
          in their fan-in
    LEF MATCH: 198 pins

The frozen check found 0 changes of placement, pins and outline beyond the 96 removed cells that
``signoff/shr_eco_frozen.toml`` lists, and the goals on the frozen figures read 865 cells added (at most
1,000), 96 removed (150), 0 resized, 0 moved and 1,100 nets rerouted (1,500). The record check compared 19
figures with the ``shr_eco`` row of ``runs/signoff.csv`` from eco117-1: all within 2%, the cell area
726,489 um2 against 727,012 um2, and the setup slack +1.136 ns against +1.137 ns, since the spare flops
changed kind.

Main figures of the report: setup slack +1.136 ns in ``func`` and +1.144 ns in ``shift`` at the slow corner,
hold +0.063 ns at the fast corner, 39.21 mW on the full-load workload, 1.27 mV (0.11%) of static drop on
``VDD`` and 0.87 mV on ``VSS``, 0 DRC markers, 29,327 cells after synthesis and 0 router markers.

Macro clock leads at the slow corner on sign-off's parasitics, from ``make paths ECO=1`` on the same layout
(``scripts/path_report.tcl``, mean of 5,949 registers at 1.901 ns): ``u_ct_bank0`` 0.820 ns (aim 0.8),
``u_ct_bank1`` 0.848 ns (0.8), ``u_ped_table`` 0.621 ns (0.7), ``u_template0`` to ``u_template3`` 0.433 to
0.476 ns (0.5).

135 MHz grade (eco135-2)
------------------------

``make signoff-135 THREADS=8`` took 75 minutes on the layouts built before it (about 5 minutes), 52 of them
in the DRC deck::

    PASS  frozen       4 of 4 items passed, 394 s
            note: placement: frozen.except allows 96 changes
    PASS  mutants      2 of 2 items passed, 1063 s
            note: survivor 5 (all): ... u_fit_result.queue_pop stuck at 1 in 'queue_pop && alloc_pointer == 2'(e)' ...
            note: survivor 24 (all): ... u_ct_write.bank_full is never reset
            note: survivor 106 (control): ... u_cluster.record_valid is never reset
    PASS  rtl          7 of 7 items passed, 1080 s
            note: not a full proof: 551 of 19818 compare points rest on 20000 random cycles ...
    PASS  lvs          12 of 12 items passed, 1084 s
    PASS  drc          3 of 3 items passed, 3096 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       10 of 10 items passed, 601 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shr_135_eco: 33 passed; not applicable: levels

    PASS  utilization: 52.4% in build/shr_135_eco/final.odb, 52% +- 2.0 wanted
    PASS  gated_flops: 5978 of 6084 flops (98.3%) behind a gate in build/shr_135_eco/final.odb
    PASS  insertion_delay: largest 1.718 ns, at most 2.70 ns
    PASS  reset_xcheck: 13 control output bits and 28 enables of 7 macros known in 95 samples through reset
    PASS  scan_shift: 8 of 8 chains shift end to end, 6048 flops, captures on one clock each
    PASS  power_ratio: idle 10.5%, partial 29.0% of full load (at most 15% and 40%)
    PASS  macro_input_resets: 7 macros, 805 input bits and clock gate enables, 0 asynchronously reset registers
          in their fan-in
    LEF MATCH: 198 pins

The frozen check found 0 changes of placement, pins and outline beyond the 96 listed removals, and the goals
read 930 cells added, 96 removed, 0 resized, 0 moved and 1,209 nets rerouted. The record check compared 19
figures with the ``shr_135_eco`` row from eco135-1: all within 2%, the cell area 725,517 um2 against
726,039 um2.

Main figures of the report: setup slack +0.566 ns in ``func`` and +0.187 ns in ``shift`` at the slow corner,
hold +0.050 ns at the fast corner, 45.05 mW, 1.72 mV (0.14%) of drop on ``VDD`` and 1.17 mV on ``VSS``, 0 DRC
markers, 29,265 cells after synthesis and 0 router markers. The power script's slow-corner ratios are 10.4%
idle and 29.0% partial.

Macro clock leads at the slow corner, from ``make paths GRADE=135 ECO=1`` (mean of 5,949 registers at
1.710 ns): ``u_ct_bank0`` 0.774 ns, ``u_ct_bank1`` 0.744 ns, ``u_ped_table`` 0.700 ns, ``u_template0`` to
``u_template3`` 0.428 to 0.520 ns.

The core reset sweep and the netlist check
-------------------------------------------

In the 117.5 MHz checkout, after its sign-off, ``make s12`` and ``make s12 S12_RTL_DIR=build/eco/rtl`` gave::

    FAIL  s12 on rtl: S12 FAIL: u_ped_table: A_ADDR A_DIN changed 0.532 ns after a clk_core edge
    resets placed: 224 around table writes, 80 in traffic
    checks made: 645986 pin changes, 60018 macro writes, 522081 macro reads, 960 read-backs
    pass  s12 on build/eco/rtl

and ``make s12 GRADE=135 S12_RTL_DIR=build/eco/rtl`` passed with the same counts. The netlist check,
``scripts/macro_input_resets.py``, on release 1.1's rebuilt 117.5 MHz netlist (``build/shr/final.v``)::

    FAIL  macro_input_resets: 7 macros, 805 input bits and clock gate enables, 44 asynchronously reset
          registers in their fan-in

and on release 1.1's rebuilt 135 MHz netlist (``build/shr_135/final.v``) it failed with the same 44 registers.
On each ECO's final netlist it passed with 0, in the own checks of both sign-offs above.

Continuous integration
----------------------

``.ci/run`` on a third clean checkout of commit 0c101dc, with an empty ``HOME``, ran ``make ci THREADS=8`` and
passed in 10 minutes 12 seconds, while the 135 MHz sign-off ran its DRC deck. It includes the ECO patch applied
to a copy of the RTL, the locked bench on that copy at both grades' periods (``SIGNOFF PARTIAL shr_eco`` and
``shr_135_eco``, 3 checks passed each) and ``pass  s12 on build/eco/rtl``.
