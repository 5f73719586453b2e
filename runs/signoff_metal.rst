Sign-off of release 1.3
=======================

Both grades' metal-only ECOs were built and signed off from clean checkouts by their make targets at eight
threads, each in an empty results folder, one whole sign-off after the other. The 117.5 MHz checkout built its
layouts (``make build/shr_metal_eco/final.gds ECO=metal THREADS=8``, 15 minutes from an empty folder through
release 1.1's layout and release 1.2's ECO) and then ran ``make signoff THREADS=8`` on commit 9754a6e. The
135 MHz checkout built its layouts and views while the first signed off and ran ``make signoff-135 THREADS=8``
on commit 74ba3b3, which holds the same code apart from the picture script. The runs are metal117-1 and
metal135-1 (``runs/eco_metal.rst``). Both passed, with ``frozen`` judged and every own check passing.

Each clean build gave the same ``final.def`` as the working build, byte for byte, for release 1.2's layout and
for the metal-only ECO. The GDS files differ in their header's time stamp.

117.5 MHz grade (metal117-1)
----------------------------

``make signoff THREADS=8`` took 77 minutes on the layouts built before it, 54 of them in the DRC deck::

    PASS  rebuilt      9 of 9 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 413 s
    PASS  frozen       11 of 11 items passed, 461 s
    PASS  rtl          7 of 7 items passed, 1055 s
            note: not a full proof: 552 of 19818 compare points rest on 20000 random cycles ...
    PASS  mutants      2 of 2 items passed, 1067 s
            note: survivor 5 (all): ... u_fit_result.queue_pop stuck at 1 in 'queue_pop && alloc_pointer == 2'(e)' ...
            note: survivor 24 (all): ... u_ct_write.bank_full is never reset
            note: survivor 107 (control): ... u_cluster.record_valid is never reset
    PASS  lvs          12 of 12 items passed, 1077 s
    PASS  drc          3 of 3 items passed, 3237 s
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       11 of 11 items passed, 626 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shr_metal_eco: 33 passed; not applicable: levels

    PASS  utilization: 52.4% in build/shr_metal_eco/final.odb, 52% +- 2.0 wanted
    PASS  gated_flops: 5942 of 6048 flops (98.2%) behind a gate in build/shr_metal_eco/final.odb, 36 tied flops
          set aside
    PASS  insertion_delay: largest 1.938 ns, at most 2.70 ns
    PASS  reset_xcheck: 13 control output bits and 28 enables of 7 macros known in 95 samples through reset
    PASS  scan_shift: 8 of 8 chains shift end to end, 6048 flops, captures on one clock each
    PASS  power_ratio: idle 11.1%, partial 29.3% of full load (at most 15% and 40%)
    PASS  macro_input_resets: 7 macros, 805 input bits and clock gate enables, 0 asynchronously reset registers
          in their fan-in
    LEF MATCH: 198 pins

The frozen check kept the base layers, pins and outline of release 1.2's layout and the eight layers from Via3
up, with 0 changes each, and the goals read 0 cells added, removed, resized and moved and 5 nets rerouted (at
most 10). The eleven planted faults include the new one of the gated-flop check, a hit-queue flop clocked from a
spare's tie net, which it caught (``flops outside the spare cells have the clock tied to a constant``). The
record check compared 19 figures with the ``shr_metal_eco`` rows of ``runs/signoff.csv``.

Main figures of the report: setup slack +1.136 ns in ``func`` and +1.144 ns in ``shift`` at the slow corner,
hold +0.063 ns at the fast corner, 39.21 mW on the full-load workload, 1.27 mV (0.11%) of static drop on
``VDD`` and 0.87 mV on ``VSS``, 0 DRC markers, 29,324 cells after synthesis and 0 router markers. The three
surviving mutants are those of release 1.2 (mutant 106 there is 107 here, since the patch adds lines).

Macro clock leads at the slow corner, from ``make paths ECO=metal`` on the same layout (mean of 5,949 registers
at 1.901 ns): ``u_ct_bank0`` 0.820 ns, ``u_ct_bank1`` 0.848 ns, ``u_ped_table`` 0.621 ns, ``u_template0`` to
``u_template3`` 0.433 to 0.476 ns, as in release 1.2.

After the sign-off, ``make views-compare ECO=metal`` in the same checkout, on the sign-off's parasitics, passed
in both modes at both corners. The largest model difference was 10.5 ps at the slow corner and 7.0 ps at the fast
one, and the hand-off constraints stayed within 1.7 ps of sign-off's reading. ``func`` at the slow corner::

    group    ports   figure      reference     other   diff ps  at port
    apb_     input   hold            0.097     0.097      +4.0  apb_pwdata[10]
    apb_     output  latest          1.436     1.439      +2.5  apb_pready
    m_axis_  output  earliest        2.382     2.384      +3.5  m_axis_tdata[20]
    m_axis_  output  latest          3.550     3.554      +5.1  m_axis_tdata[51]
    s_axis_  input   hold            1.260     1.261      -9.2  s_axis_tdata[9]
    s_axis_  input   setup           1.206     1.213     +10.5  s_axis_tdata[9]
    scan_    input   setup           1.066     1.068      +2.8  scan_in[7]
    PASS  views_table: .../model_func_slow_1p08V_125C.tsv is within 0.020 ns of .../flat_func_slow_1p08V_125C.tsv

Release 1.2's models of the same port groups lagged by up to 31.7 ps (``m_axis_tdata[51]``, ``runs/views.rst``).

135 MHz grade (metal135-1)
--------------------------

``make signoff-135 THREADS=8`` took 77 minutes on the layouts and views built before it, 53 of them in the DRC
deck::

    PASS  rebuilt      9 of 9 items passed, 4 s
    PASS  mutants      2 of 2 items passed, 1053 s
            note: survivor 5 (all): ... u_fit_result.queue_pop stuck at 1 in 'queue_pop && alloc_pointer == 2'(e)' ...
            note: survivor 24 (all): ... u_ct_write.bank_full is never reset
            note: survivor 107 (control): ... u_cluster.record_valid is never reset
    PASS  rtl          7 of 7 items passed, 1085 s
            note: not a full proof: 552 of 19818 compare points rest on 20000 random cycles ...
    PASS  drc          3 of 3 items passed, 3185 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       11 of 11 items passed, 764 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shr_135_metal_eco: 33 passed; not applicable: levels

    PASS  utilization: 52.4% in build/shr_135_metal_eco/final.odb, 52% +- 2.0 wanted
    PASS  gated_flops: 5942 of 6048 flops (98.2%) behind a gate in build/shr_135_metal_eco/final.odb, 36 tied
          flops set aside
    PASS  insertion_delay: largest 1.718 ns, at most 2.70 ns
    PASS  reset_xcheck: 13 control output bits and 28 enables of 7 macros known in 95 samples through reset
    PASS  scan_shift: 8 of 8 chains shift end to end, 6048 flops, captures on one clock each
    PASS  power_ratio: idle 10.5%, partial 29.0% of full load (at most 15% and 40%)
    PASS  macro_input_resets: 7 macros, 805 input bits and clock gate enables, 0 asynchronously reset registers
          in their fan-in
    LEF MATCH: 198 pins

The frozen check kept the base layers, pins and outline and the eight layers from Via3 up with 0 changes each,
and the goals read 0 cells added, removed, resized and moved and 7 nets rerouted. The record check compared 19
figures with the ``shr_135_metal_eco`` rows.

Main figures of the report: setup slack +0.566 ns in ``func`` and +0.187 ns in ``shift`` at the slow corner,
hold +0.050 ns at the fast corner, 45.05 mW, 1.72 mV (0.14%) of drop on ``VDD`` and 1.17 mV on ``VSS``, 0 DRC
markers, 29,344 cells after synthesis and 0 router markers. The power script's slow-corner ratios are 10.4%
idle and 29.0% partial.

Macro clock leads at the slow corner, from ``make paths GRADE=135 ECO=metal`` (mean of 5,949 registers at
1.710 ns): ``u_ct_bank0`` 0.774 ns, ``u_ct_bank1`` 0.744 ns, ``u_ped_table`` 0.700 ns, ``u_template0`` to
``u_template3`` 0.428 to 0.520 ns, as in release 1.2.

``make views-compare GRADE=135 ECO=metal`` on the sign-off's parasitics passed in both modes at both corners.
The largest model difference was 17.5 ps at the slow corner and 10.1 ps at the fast one, both on
``s_axis_tdata[9]``, every other port was within 7.0 ps, and the hand-off constraints stayed within 2.0 ps.

Continuous integration
----------------------

``.ci/run`` on a clean checkout of commit 74ba3b3, with an empty ``HOME``, ran ``make ci THREADS=8`` and passed
in about 13 minutes (18:32 to 18:45 by the log's times), while the 117.5 MHz sign-off ran. It includes both
patches applied to copies of the RTL, the locked bench on each copy at both grades' periods (``SIGNOFF PARTIAL``
of ``shr_eco``, ``shr_135_eco``, ``shr_metal_eco`` and ``shr_135_metal_eco``, 3 checks passed each), ``pass
s12`` on both copies, ``pass  s13 on build/eco_1.3/rtl`` at both periods and the APB crossing harness on release
1.3's copy.
