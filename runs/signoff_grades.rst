Sign-off of release 1.1
=======================

Both grades were built from one clean checkout of commit 47fb6d6 by their make targets at eight threads, each
in an empty results folder, one whole sign-off after the other. Both passed, with every own check. The layouts
equal run8 and run135-1 of commit a30019c, whose ``--record`` runs wrote the grades' rows of
``runs/signoff.csv``, and every record check compared the whole run with those rows. The commits after 47fb6d6
change only documents and run records.

117.5 MHz grade
---------------

``make signoff THREADS=8`` on a clean checkout of commit 47fb6d6 took 73 minutes, 50 of them in the DRC deck::

    PASS  drc          3 of 3 items passed, 2988 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 641 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shr: 32 passed; not applicable: frozen, levels

    PASS  utilization: 52.1% in build/shr/final.odb, 52% +- 2.0 wanted
    PASS  gated_flops: 5942 of 6048 flops (98.2%) behind a gate in build/shr/final.odb
    PASS  insertion_delay: largest 1.936 ns, at most 2.70 ns
    PASS  reset_xcheck: 13 control output bits known in 95 samples through reset
    PASS  scan_shift: 8 of 8 chains shift end to end, 6048 flops, captures on one clock each
    PASS  power_ratio: idle 11.1%, partial 29.4% of full load (at most 15% and 40%)

Its report gives the same main figures as the earlier run below: +1.151 ns of setup slack in ``func`` and
+1.148 ns in ``shift`` at the slow corner, +0.059 ns of hold at the fast corner, 39.14 mW, 1.27 mV of drop on
``VDD`` and 29,249 cells after synthesis.

The earlier whole run, on a clean checkout of commit 97cb69f, took 82 minutes. All 31 checks that apply passed
except faults, which failed on two of the project's own fault definitions, and every own check passed::

    PASS  drc          3 of 3 items passed, 3342 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  faults       6 of 8 items passed, 646 s
            fail outline_grown: the command exited with 2 and did not print 'FAIL  utilization: 42.'
            error apb_pin_on_south_edge: the fault's build failed, which is no catch ...: Error: no placed pin
            apb_pready in build/shr/scan_stitch.def
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL shr (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

    PASS  utilization: 52.1% in build/shr/final.odb, 52% +- 2.0 wanted
    PASS  gated_flops: 5942 of 6048 flops (98.2%) behind a gate in build/shr/final.odb
    PASS  insertion_delay: largest 1.936 ns, at most 2.70 ns
    PASS  reset_xcheck: 13 control output bits known in 95 samples through reset
    PASS  scan_shift: 8 of 8 chains shift end to end, 6048 flops, captures on one clock each
    PASS  power_ratio: idle 11.1%, partial 29.4% of full load (at most 15% and 40%)

Both faults were caught by their checks, but the entries no longer matched the layout. The grown outline read
43.1% where the entry expected a line starting with 42%, because the block's own utilization rose from 51.7% to
52.1%. The pin fault's script looked for a ``PLACED`` pin in the stitched DEF, while the pins are now ``FIXED``
at release 1.0's positions. Commit 5062a74 fixed both entries. ``signoff run signoff/shr.toml --only faults``
on a clean checkout of that commit, with the same results folder, then passed::

    PASS  faults       8 of 8 items passed, 700 s

The run on 47fb6d6 above is the one whole run with these entries.

.. list-table:: run7 (release 1.0) against run8 (release 1.1), 117.5 MHz
   :header-rows: 1

   * - Figure
     - run7 (6d0ca52)
     - run8 (a30019c)
   * - Cells after synthesis (sign-off)
     - 30,702
     - 29,249
   * - Worst setup slack, ``func``, slow
     - +0.795 ns
     - +1.151 ns
   * - Worst setup slack, ``shift``, slow
     - +0.659 ns
     - +1.148 ns
   * - Worst hold slack, fast
     - +0.050 ns
     - +0.059 ns
   * - Sign-off power, typical corner
     - 39.04 mW
     - 39.14 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 1.10 mV and 0.82 mV
     - 1.27 mV and 0.87 mV
   * - Utilization
     - 51.7%
     - 52.1%
   * - ``clk_core`` insertion delay, largest
     - 1.646 ns
     - 1.936 ns
   * - Flops behind clock gates
     - 98.3%
     - 98.2%

The largest insertion delay grew by 0.29 ns, and the mean register arrival at slow by about 0.27 ns (1.622 to
1.896 ns with the derate). The cause was not traced. It stays 0.76 ns under the 2.7 ns limit.

135 MHz grade
-------------

``make signoff-135 THREADS=8`` on the same checkout of commit 47fb6d6, after the 117.5 MHz run, took 71 minutes,
47 of them in the DRC deck. Sign-off passed, every own check passed, and the abstract equals release 1.0's in
every pin::

    PASS  drc          3 of 3 items passed, 2825 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 626 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shr_135: 32 passed; not applicable: frozen, levels

    PASS  utilization: 52.1% in build/shr_135/final.odb, 52% +- 2.0 wanted
    PASS  gated_flops: 5942 of 6048 flops (98.2%) behind a gate in build/shr_135/final.odb
    PASS  insertion_delay: largest 1.714 ns, at most 2.70 ns
    PASS  reset_xcheck: 13 control output bits known in 95 samples through reset
    PASS  scan_shift: 8 of 8 chains shift end to end, 6048 flops, captures on one clock each
    PASS  power_ratio: idle 10.6%, partial 29.1% of full load (at most 15% and 40%)
    python3 scripts/lef_compare.py views/shr.lef build/shr_135/views/shr.lef
    LEF MATCH: 198 pins

An earlier whole run on a clean checkout of commit 5062a74 gave the same verdict and figures in 76 minutes.

.. list-table:: Main figures of run135-1 (135 MHz)
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, ``func``, slow
     - +0.576 ns (``u_ped_table`` read)
   * - Worst setup slack, ``shift``, slow
     - +0.190 ns (``scan_en`` under the crossing bound)
   * - Worst hold slack, fast
     - +0.069 ns
   * - Cells after synthesis (sign-off)
     - 29,186
   * - Sign-off power, typical corner
     - 44.93 mW
   * - Static drop, ``VDD`` and ``VSS``
     - 1.72 mV (0.14%) and 1.19 mV (0.10%)
   * - Standard-cell area
     - 716,693 um2

Abstract comparison
-------------------

``make lef-compare`` runs ``scripts/lef_compare.py``, which compares the outline and every pin's name,
direction, use, layer and shapes of two abstracts, and fails on any difference. It was seen to fail on a pin
moved by 2 um (``tests/cases/lef_compare/moved_pin.py``)::

    PIN s_axis_tvalid moved: Metal3 RECT 0 604.28 0.72 604.48 -> Metal3 RECT 0 606.28 0.72 606.48
    LEF MISMATCH: 1 differences

It also caught a real fault. Before the pins were fixed, the 135 MHz abstract differed from release 1.0's in
163 pins, because the pin placer followed the new netlist (``LEF MISMATCH: 163 differences``). Since commit
a30019c both grades' abstracts match release 1.0's (``LEF MATCH: 198 pins``). The abstract's antenna figures
follow the routing inside and are counted but not compared.
