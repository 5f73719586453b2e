Runs
====

One row per layout run that decided something. Slack is from sign-off's timing where the run reached it,
otherwise from the flow's own report, as the note says. Area is the standard-cell area of the routed design
without fill, and utilization adds the macros (663,324 um2) over the core.

.. list-table::
   :header-rows: 1
   :widths: 8 9 12 10 6 12 8 6 14 15

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - place-1
     - d58dca6
     - placement
     - +0.97 (ideal clocks)
     - 0
     - not timed
     - 0 (estimate)
     - none
     - 49.1% utilization
     - placement.rst
   * - route-1
     - d58dca6
     - GDS
     - +1.287 (flow)
     - 0
     - +0.052 (flow, fast)
     - 0
     - 0 (router)
     - 29,330 instances before the tree
     - power.rst
   * - run1
     - a50a90b
     - whole sign-off, stopped in DRC
     - +2.907 ``func``, -10.248 ``shift``
     - -69,550 ``shift``
     - +0.024 (``shift``, fast)
     - 0
     - 0 (router)
     - 50.3% utilization
     - signoff_first.rst
   * - run4
     - f543bbc
     - whole sign-off, stopped after the port and exception faults
     - +1.145 (ECO trial's reading)
     - 0
     - +0.042 (fast)
     - 0
     - 0 (router)
     - 51.8% utilization, frozen outline
     - signoff_first.rst
   * - run5
     - f9cb102
     - SIGNOFF PASS
     - +1.442 ``func``, +1.413 ``shift`` (sign-off, slow)
     - 0
     - +0.075 (sign-off, fast)
     - 0
     - 0 (kit deck)
     - 51.7% utilization, 30,709 cells after synthesis
     - signoff_frozen.rst
   * - eco-run5
     - 4c3c90b
     - ECO round on a copy of run5
     - +1.421 (round's reading, slow)
     - 0
     - +0.075 (round's reading, fast)
     - not routed
     - not routed
     - unchanged, nothing written
     - eco.rst
   * - hold-miss
     - 4c3c90b
     - ECO round on a copy of run5 with a planted hold miss, routed, sign-off slack check
     - +1.413 (sign-off, slow)
     - 0
     - -0.025 planted, +0.075 after (sign-off, fast)
     - 0
     - 0 (router)
     - one delay cell added
     - eco.rst
   * - run6
     - 70deaff
     - sign-off of the timing, power and layout checks (``--only``), record renewed
     - +0.795 ``func``, +0.659 ``shift`` (sign-off, slow)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0 (router)
     - 51.7% utilization, 30,702 cells after synthesis
     - paths.rst
   * - run7
     - 6d0ca52
     - SIGNOFF PASS, own checks pass; equal to run6
     - +0.795 ``func``, +0.659 ``shift`` (sign-off, slow)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0 (kit deck)
     - 51.7% utilization, 30,702 cells after synthesis
     - signoff_release.rst
   * - repair-a
     - 34c825a
     - run6's commit with the repair margin at 0.6 ns, GDS, sign-off slack and electrical (``--only``)
     - +1.262 ``func``, +1.350 ``shift`` (sign-off, slow)
     - 0
     - +0.057 (sign-off, fast)
     - 0
     - 0 (router)
     - 3,718 cells resized by the repair after the tree
     - repair.rst
   * - g135-a
     - 328e055 and work
     - 135 MHz, first trial with the working repair, sign-off slack, electrical and clocks (``--only``)
     - +0.480 (sign-off, slow)
     - 0
     - +0.077 (sign-off, fast)
     - 0
     - 0 (router)
     - slew 1.25 ns at reset pins behind a repair buffer before the layout's 0.8 ns slew aim
     - repair.rst
   * - g-ties
     - a21ed15 and work
     - both grades, one tie cell per load, sign-off slack, electrical and clocks (``--only``)
     - +1.133 (117.5 MHz), +0.078 (135 MHz)
     - 0
     - +0.066, +0.039
     - 0
     - 0 (router)
     - 6,355 tie cells, utilization 53.9% of the 52% +- 2 allowed; dropped
     - this table
   * - g-trim
     - 217bf62 less two fixes
     - both grades, tie trees sized, sign-off slack, electrical and clocks (``--only``)
     - +1.341 (117.5 MHz), -0.012 (135 MHz, ``u_ct_bank1`` read)
     - -0.043 (135 MHz)
     - +0.066, +0.027
     - 0
     - 0 (router)
     - 117.5 MHz: 1.1 ns slew on a net routed 580 um along Metal1; 135 MHz: no tap for ``u_ct_bank1`` within
       800 um, lead 0.17 ns
     - this table
   * - run8
     - a30019c
     - 117.5 MHz grade, release pins, ``--record`` of bench, placement, constraint, timing, routing, power
       and size checks
     - +1.148 (sign-off, slow)
     - 0
     - +0.059 (sign-off, fast)
     - 0
     - 0 (router)
     - 718,448 um2 of cells, 29,249 cells after synthesis
     - paths_grades.rst
   * - run135-1
     - a30019c
     - 135 MHz grade, release pins, the same ``--record`` checks
     - +0.190 (sign-off, slow, ``shift``)
     - 0
     - +0.069 (sign-off, fast)
     - 0
     - 0 (router)
     - 716,693 um2 of cells, 29,186 cells after synthesis
     - paths_grades.rst
   * - run8 (whole)
     - 97cb69f
     - ``make signoff`` on a clean checkout: 31 passed, faults failed on two stale fault entries; every own
       check passed; faults 8 of 8 after the entries were fixed (5062a74, ``--only faults``)
     - +1.151 ``func``, +1.148 ``shift`` (sign-off, slow)
     - 0
     - +0.059 (sign-off, fast)
     - 0
     - 0 (kit deck)
     - 52.1% utilization, equal to run8
     - signoff_grades.rst
   * - run135-1 (whole)
     - 5062a74
     - ``make signoff-135`` on a clean checkout: SIGNOFF PASS ``shr_135``, own checks pass, LEF MATCH
     - +0.576 ``func``, +0.190 ``shift`` (sign-off, slow)
     - 0
     - +0.069 (sign-off, fast)
     - 0
     - 0 (kit deck)
     - 52.1% utilization, equal to run135-1
     - signoff_grades.rst
   * - run8 (final)
     - 47fb6d6
     - ``make signoff`` on a clean checkout: SIGNOFF PASS ``shr``, own checks pass
     - +1.151 ``func``, +1.148 ``shift`` (sign-off, slow)
     - 0
     - +0.059 (sign-off, fast)
     - 0
     - 0 (kit deck)
     - 52.1% utilization, equal to run8
     - signoff_grades.rst
   * - run135-1 (final)
     - 47fb6d6
     - ``make signoff-135`` on the same checkout: SIGNOFF PASS ``shr_135``, own checks pass, LEF MATCH
     - +0.576 ``func``, +0.190 ``shift`` (sign-off, slow)
     - 0
     - +0.069 (sign-off, fast)
     - 0
     - 0 (kit deck)
     - 52.1% utilization, equal to run135-1
     - signoff_grades.rst
   * - eco117-1
     - 06d35e1
     - functional ECO on run8's database (``make ECO=1``), with scan flops as spare flops, ``--record`` of bench,
       size, placement, constraint, timing, routing, power, frozen and goals
     - +1.137 ``func``, +1.144 ``shift`` (sign-off, slow)
     - 0
     - +0.063 (sign-off, fast)
     - 0
     - 0 (router)
     - 727,012 um2, 52.5% utilization, 865 cells added, 96 removed, 0 moved
     - eco_functional.rst
   * - eco135-1
     - 06d35e1
     - functional ECO on run135-1's database, with scan flops as spare flops, the same ``--record`` checks
     - +0.567 ``func``, +0.187 ``shift`` (sign-off, slow)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0 (router)
     - 726,039 um2, 52.4% utilization, 930 cells added, 96 removed, 0 moved
     - eco_functional.rst
   * - eco117-2 (final)
     - 0c101dc
     - ``make signoff THREADS=8`` on a clean checkout: release 1.1's layout rebuilt, ECO with plain spare
       flops, SIGNOFF PASS ``shr_eco`` with ``frozen`` judged, own checks pass, LEF MATCH
     - +1.136 ``func``, +1.144 ``shift`` (sign-off, slow)
     - 0
     - +0.063 (sign-off, fast)
     - 0
     - 0 (kit deck)
     - 726,489 um2, 52.4% utilization, 865 cells added, 96 removed, 0 moved
     - signoff_eco.rst
   * - eco135-2 (final)
     - 0c101dc
     - ``make signoff-135 THREADS=8`` on a clean checkout: release 1.1's layout rebuilt, ECO with plain spare
       flops, SIGNOFF PASS ``shr_135_eco`` with ``frozen`` judged, own checks pass, LEF MATCH
     - +0.566 ``func``, +0.187 ``shift`` (sign-off, slow)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0 (kit deck)
     - 725,517 um2, 52.4% utilization, 930 cells added, 96 removed, 0 moved
     - signoff_eco.rst
   * - metal117-1 (final)
     - 9754a6e
     - ``make signoff THREADS=8`` on a clean checkout: release 1.1's layout rebuilt, release 1.2's ECO, metal-only
       ECO on one spare ``mux2`` and one rewired gate, SIGNOFF PASS ``shr_metal_eco`` with ``frozen``
       judged, own checks pass, LEF MATCH
     - +1.136 ``func``, +1.144 ``shift`` (sign-off, slow)
     - 0
     - +0.063 (sign-off, fast)
     - 0
     - 0 (kit deck)
     - 726,489 um2, 0 cells added, removed, moved or resized, 5 nets rerouted, Metal1 to Metal3 changed
     - eco_metal.rst, signoff_metal.rst
   * - metal135-1 (final)
     - 74ba3b3
     - ``make signoff-135 THREADS=8`` on a clean checkout: release 1.1's layout rebuilt, release 1.2's ECO,
       metal-only ECO on two spare ``nand2`` and one rewired gate, SIGNOFF PASS ``shr_135_metal_eco`` with
       ``frozen`` judged, own checks pass, LEF MATCH
     - +0.566 ``func``, +0.187 ``shift`` (sign-off, slow)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0 (kit deck)
     - 725,517 um2, 0 cells added, removed, moved or resized, 7 nets rerouted, Metal1 to Metal3 changed
     - eco_metal.rst, signoff_metal.rst
   * - lp-a
     - 0ec20a2 and work (``build/exp/lp3``)
     - release 2.0's RTL, fine gates with one small buffer put back, density 0.8, routed, sign-off power
       (``--only``)
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
     - 37.65 mW at full load
     - power_lp.rst
   * - lp-b
     - 0ec20a2 and work (``build/exp/lp4``)
     - lp-a at density 0.9, routed, sign-off power (``--only``)
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
     - 37.49 mW at full load
     - power_lp.rst
   * - lp-c
     - 9665b54 and work (``build/exp/lp8``)
     - lp-b with fine gates of up to eight bits, routed, sign-off power, clocks, slack and electrical
       (``--only``, on the same settings built by make)
     - +1.343 (sign-off, slow)
     - 0
     - +0.051 (sign-off, fast)
     - 0
     - 0 (router)
     - 35.83 mW; fanout 40 and 30 on two clock buffers and 183.9 ps of clock slew, from a fault of the
       fine-gate step
     - power_lp.rst
   * - lp117-1
     - 97db27c
     - release 2.0 built by make, sign-off power, clocks, slack and electrical, then the ``--record`` checks
       (``--only``)
     - +0.938 (sign-off, slow)
     - 0
     - +0.035 (sign-off, fast)
     - 9 gcell edges over the adjusted capacity, each with free tracks
     - 0 (router)
     - 34.80 mW at full load, 51.3% utilization
     - power_lp.rst
   * - lp117-2
     - 0f4a8a2
     - ``make signoff THREADS=8`` on a clean checkout: release 2.0 built, SIGNOFF FAIL ``shr_lp`` on two planted
       faults alone (30 passed), own checks pass, LEF MATCH
     - +1.474 ``func``, +0.938 ``shift`` (sign-off, slow)
     - 0
     - +0.035 (sign-off, fast)
     - 0
     - 0 (kit deck)
     - 695,124 um2, 51.3% utilization, 34.80 mW
     - signoff_lp.rst
   * - lp117-3 (final)
     - ada001f
     - ``make signoff THREADS=8`` on a clean checkout: release 2.0 built, SIGNOFF PASS ``shr_lp`` (31 passed; lock, frozen and levels not applicable), own checks pass, LEF MATCH
     - +1.474 ``func``, +0.938 ``shift`` (sign-off, slow)
     - 0
     - +0.035 (sign-off, fast)
     - 0
     - 0 (kit deck)
     - 695,124 um2, 51.3% utilization, 34.80 mW
     - power_lp.rst, signoff_lp.rst

   * - lp135-p0
     - 0c7f7ee
     - release 2.0's levers on the 135 MHz grade (``make build/shr_135_lp/final.gds GRADE=135``), sign-off power,
       clocks, slack and electrical (``--only``)
     - +0.508 ``func``, -0.152 ``shift`` (sign-off, slow): ``scan_en`` into the ``pclk`` registers
     - not counted
     - +0.064 (sign-off, fast)
     - 4 gcell edges over the adjusted capacity, each with free tracks
     - 0 (router)
     - 40.29 mW at full load
     - power_135.rst
   * - lp135-R1
     - 0c7f7ee and work (``build/exp135/R1``), then 5b561dd
     - lp135-p0 with the unit gates fed by ``buf_8`` and the ``scan_en`` branch of ``pclk`` sized by effort;
       sign-off power, clocks, slack and electrical (``--only``). The committed settings give the same
       ``final.def``.
     - +0.595 ``func``, +0.125 ``shift`` (sign-off, slow)
     - 0
     - +0.047 (sign-off, fast)
     - 4 gcell edges over the adjusted capacity, each with free tracks
     - 0 (router)
     - 40.28 mW, 695,108 um2, 51.3% utilization
     - power_135.rst
   * - lp135-R2
     - 0c7f7ee and work (``build/exp135/R2``)
     - lp135-R1 with ``buf_16`` feeding the unit gates
     - +0.592 ``func``, +0.155 ``shift`` (sign-off, slow)
     - 0
     - +0.038 (sign-off, fast)
     - 1 gcell edge over the adjusted capacity
     - 0 (router)
     - 40.46 mW; not taken
     - power_135.rst
   * - lp135-1
     - 227cc7b
     - ``make signoff-135 THREADS=8`` on a clean checkout: release 2.1 built, SIGNOFF FAIL ``shr_135_lp`` on the
       record check alone, which had no rows yet (30 passed), own checks pass, LEF MATCH
     - +0.595 ``func``, +0.125 ``shift`` (sign-off, slow)
     - 0
     - +0.047 (sign-off, fast)
     - 4 gcell edges over the adjusted capacity, each with free tracks
     - 0 (kit deck)
     - 695,108 um2, 51.3% utilization, 40.28 mW
     - signoff_135_lp.rst
   * - lp135-2 (final)
     - 05eb7ba
     - ``make signoff-135 THREADS=8`` on a clean checkout: release 2.1 built, SIGNOFF PASS ``shr_135_lp`` (31 passed; lock, frozen and levels not
       applicable), own checks pass,
       LEF MATCH
     - +0.595 ``func``, +0.125 ``shift`` (sign-off, slow)
     - 0
     - +0.047 (sign-off, fast)
     - 4 gcell edges over the adjusted capacity, each with free tracks
     - 0 (kit deck)
     - 695,108 um2, 51.3% utilization, 40.28 mW
     - power_135.rst, signoff_135_lp.rst

   * - c1
     - working tree before c36b302 (lane regions of 240 um, template column flush with the east edge)
     - release 3.0's first plan, routed (``make build/shr_compact/final.gds RELEASE=3.0``), sign-off power,
       clocks, slack and electrical (``--only``)
     - +1.124 ``func``, +0.851 ``shift`` (sign-off, slow)
     - 0
     - +0.071 (sign-off, fast)
     - 84 gcell edges over the adjusted capacity by 137 tracks, each with free tracks; tightest area 110% at
       (1,051, 446) um, west of ``u_template3``
     - 0 (router)
     - 35.21 mW at full load, over the goal of 34.80 mW; 2.20 m of wire
     - power_compact.rst, floorplan.rst
   * - f_d150
     - c36b302 and work (``build/expc/f_d150``)
     - c1's placement with a leaf diameter of 150 um in the tree, routed, sign-off power, clocks and slack
     - +0.813 ``shift`` (sign-off, slow)
     - 0
     - +0.078 (sign-off, fast)
     - 111 gcell edges over the adjusted capacity by 148 tracks
     - 0 (router)
     - 35.20 mW; not taken
     - power_compact.rst
   * - c2
     - c36b302
     - release 3.0's second plan (lane regions of 220 um, template column 20 um off the east edge), routed,
       sign-off power, clocks, slack and electrical (``--only``), own checks, views
     - +1.269 ``func``, +1.189 ``shift`` (sign-off, slow)
     - 0
     - +0.070 (sign-off, fast)
     - 27 gcell edges over the adjusted capacity by 35 tracks, each with free tracks; tightest area 111% at
       (979, 778) um, west of ``u_template1``
     - 0 (router)
     - 34.74 mW at full load, 69.6% utilization, 2.05 m of wire
     - power_compact.rst, floorplan.rst
   * - c3
     - d9f9b52
     - c2 with the macro clock leads trimmed again on the global routes (a ``buf_2`` ahead of ``u_template3``'s
       clock), routed, sign-off power, clocks, slack and electrical (``--only``), own checks, views
     - +1.282 ``func``, +1.192 ``shift`` (sign-off, slow)
     - 0
     - +0.068 (sign-off, fast)
     - as c2 (27 gcell edges over the adjusted capacity by 35 tracks after the repair)
     - 0 (router)
     - 34.74 mW at full load, 69.6% utilization; all seven macro clock leads within 0.1 ns of their aims in
       sign-off's parasitics
     - power_compact.rst, paths_compact.rst
   * - compact-1
     - b59ab48
     - ``make signoff-compact THREADS=8`` on a clean checkout: c2's layout built, SIGNOFF PASS ``shr_compact``
       (31 passed; lock, frozen and levels not applicable), own checks pass, PIN ORDER MATCH (196 signal pins);
       superseded by c3 for the macro clock lead of ``u_template3``
     - +1.269 ``func``, +1.189 ``shift`` (sign-off, slow)
     - 0
     - +0.070 (sign-off, fast)
     - as c2
     - 0 (kit deck)
     - 693,190 um2, 69.6% utilization, 34.74 mW
     - signoff_compact.rst
   * - compact-2
     - f3f35f1
     - ``make signoff-compact THREADS=8`` on a clean checkout: release 3.0 (c3) built, SIGNOFF PASS
       ``shr_compact`` (31 passed; lock, frozen and levels not applicable), own checks pass, PIN ORDER MATCH
       (196 signal pins)
     - +1.282 ``func``, +1.192 ``shift`` (sign-off, slow)
     - 0
     - +0.068 (sign-off, fast)
     - as c2 (27 gcell edges over the adjusted capacity by 35 tracks, each with free tracks)
     - 0 (kit deck)
     - 693,202 um2, 69.6% utilization, 34.74 mW, 1,993,871 um2 die
     - signoff_compact.rst
   * - compact-3 (final)
     - 8a007a8
     - ``make signoff-compact THREADS=8`` on a clean checkout of the commit that adds compact-2's records:
       SIGNOFF PASS ``shr_compact`` (31 passed; lock, frozen and levels not applicable), own checks pass, PIN ORDER
       MATCH (196 signal pins); figures and power reports equal compact-2's
     - +1.282 ``func``, +1.192 ``shift`` (sign-off, slow)
     - 0
     - +0.068 (sign-off, fast)
     - as c2
     - 0 (kit deck)
     - 693,202 um2, 69.6% utilization, 34.74 mW, 1,993,871 um2 die
     - signoff_compact.rst
   * - b150-1
     - fa89e9b (first constraints)
     - the 150 MHz derivative in release 1.0's outline; global routes, stopped by the route stage's guard
     - -0.729 (flow, global routes, ``scan_en`` at a unit gate's test pin); placement -0.189
     - -1.886 (placement)
     - not timed
     - not routed
     - none
     - 699,326 um2 placed, 54.9% utilization with 755,099 um2 of macros
     - derivative_150.rst
   * - b150-2
     - f7f5850
     - routed; sign-off s150-1, stopped after 23 checks
     - +0.366 ``func`` (sign-off, slow)
     - 0
     - +0.042 (sign-off, fast)
     - not kept
     - 0 (router)
     - 724,250 um2, 55.8% utilization
     - derivative_150.rst
   * - b150-3
     - 355d057
     - routed; sign-off s150-2, stopped after 15 checks
     - as b150-2 in ``func``; ``shift`` hold -1.034 at slow on the test pins
     - not kept
     - -1.034 (sign-off, slow, ``shift``)
     - not kept
     - 0 (router)
     - not kept
     - derivative_150.rst
   * - b150-4
     - 0f6a5c8
     - routed; whole sign-off s150-3: 28 passed, failed slack (``shift``), faults and record; the routed area of
       the frozen RTL that gave the outline
     - +0.611 (flow, global routes); ``shift`` -0.638 (sign-off, slow, with 4.3 ns read for ``scan_en``)
     - 0 in ``func``
     - +0.101 (flow, fast)
     - 643 tracks on 222 gcell edges over the adjusted capacity, each with free tracks; tightest area 129%
     - 0 (router and kit deck)
     - 726,611 um2, 55.9% utilization
     - derivative_150.rst
   * - b150-5
     - 8023b4b (layout), ac262e3 (sign-off)
     - the frozen RTL in its derived outline, 2,092.32 x 1,394.82 um; routed; whole sign-off s150-4 with
       ``--record``: 29 passed, failed only the faults check on one fault, which was then retargeted; every own
       check passes; PIN ORDER MATCH (196 signal pins)
     - +0.384 ``func``, +1.197 ``shift`` (sign-off, slow)
     - 0
     - +0.076 (sign-off, fast)
     - 591 tracks on 248 gcell edges over the adjusted capacity, each with free tracks; tightest area 118% on
       0.1% of the die
     - 0 (kit deck)
     - 731,898 um2 (sign-off), 51.9% utilization, 45.73 mW at full load
     - derivative_150.rst, paths_150.rst
   * - s150-5
     - e5b8c46
     - ``make signoff-150 THREADS=8`` on a clean checkout: b150-5's layout built again byte for byte, SIGNOFF PASS
       ``shr_150`` (30 passed; lock, frozen, rebuilt and levels not applicable), own checks pass, PIN ORDER MATCH
       (196 signal pins)
     - +0.384 ``func``, +1.197 ``shift`` (sign-off, slow)
     - 0
     - +0.076 (sign-off, fast)
     - as b150-5
     - 0 (kit deck)
     - 731,898 um2, 51.9% utilization, 45.73 mW, 2,918,410 um2 die
     - derivative_150.rst
   * - q-t1
     - 613ac14
     - first column qualifier, trial layouts of all four setups (``THREADS=3``), sign-off's slack and power
       checks with ``--only``
     - +0.734 (2.0), +0.084 (2.1), +0.654 (3.0), +0.640 (150 MHz) (sign-off, slow)
     - 0
     - +0.044, +0.057, +0.055, +0.060 (sign-off, fast)
     - not read
     - not run
     - 53.7%, 53.7%, 72.8% (over), 54.3% (over); 35.47, 41.04, 35.47, 46.68 mW
     - qualifier.rst
   * - q-t3
     - 84d8ace
     - trial layouts as q-t1; release 2.1 stopped on global routes (``scan_en`` to ``u_apb``, -0.279 ns)
     - +0.720 (2.0), +0.888 (3.0), +0.287 (150 MHz) (sign-off, slow)
     - 0
     - +0.035, +0.058, +0.062 (sign-off, fast)
     - not read
     - not run
     - 52.9%, 71.9%, 53.5%; 34.89, 35.28, 46.06 mW
     - qualifier.rst
   * - q-t4
     - 92b119b
     - trial layouts as q-t1, the landed RTL; releases 2.1 and 3.0 miss their power goals and are not carried
       forward
     - +0.834 (2.0), +0.087 (2.1), +1.008 (3.0), +0.456 (150 MHz) (sign-off, slow)
     - 0
     - +0.054, +0.041, +0.073, +0.019 (sign-off, fast)
     - not read
     - not run
     - 53.1%, 53.3%, 72.0% (over), 53.5%; 35.24, 40.73, 35.12, 45.40 mW
     - qualifier.rst
   * - lp117-4
     - 0df701c
     - ``make signoff THREADS=8`` on a clean checkout: q-t4's release 2.0 layout built again byte for byte,
       SIGNOFF PASS ``shr_lp`` (31 passed; lock, frozen and levels not applicable), own checks pass, LEF MATCH
       (198 pins)
     - +1.097 ``func``, +0.834 ``shift`` (sign-off, slow)
     - 0
     - +0.054 (sign-off, fast)
     - not read
     - 0 (router and kit deck)
     - 744,387 um2, 53.1% utilization, 35.24 mW, 2,700,762 um2 die
     - qualifier.rst
   * - s150-6
     - 5017206
     - ``make signoff-150 THREADS=8`` on a clean checkout of the derivative with the column qualifier: q-t4's
       derivative layout built again byte for byte (16ea8753), SIGNOFF PASS ``shr_150`` (30 passed; lock,
       frozen, rebuilt and levels not applicable), own checks pass, PIN ORDER MATCH (196 signal pins)
     - +0.456 ``func``, +1.251 ``shift`` (sign-off, slow)
     - 0
     - +0.019 (sign-off, fast)
     - not read
     - 0 (router and kit deck)
     - 778,994 um2, 53.5% utilization, 45.40 mW, 2,918,410 um2 die
     - qualifier.rst
   * - t6
     - working tree
     - segment walks with a 64-bit mask of passed columns for each walk, trial layouts of release 2.0 and
       the derivative (``make build/RELEASE/final.gds``), sign-off's power and slack checks with ``--only``
     - +0.891 (2.0), +0.522 (150 MHz) (sign-off, slow)
     - 0
     - +0.042, +0.030 (sign-off, fast)
     - not read
     - not run
     - 53.5%, 54.2% (over); 34.91, 46.00 mW
     - qualifier.rst
   * - t7
     - working tree, 577c66e before a rename
     - trial layouts as t6 with an edge per segment for each walk and the hit queue's push-or-pop
       gate
     - +0.878 (2.0), +0.467 (150 MHz) (sign-off, slow)
     - 0
     - +0.046, +0.052 (sign-off, fast)
     - not read
     - not run
     - 53.3%, 53.8%; 34.70, 45.26 mW
     - qualifier.rst
   * - t8
     - 577c66e
     - trial layouts as t6 of the landed RTL; release 2.0's layout is lp117-5's (aa8bb580)
     - +0.878 (2.0), +0.467 (150 MHz) (sign-off, slow)
     - 0
     - +0.046, +0.052 (sign-off, fast)
     - not read
     - not run
     - 53.3%, 53.8%; 34.70, 45.26 mW
     - qualifier.rst
   * - lp117-5
     - 6a4bcd9
     - ``make signoff THREADS=8`` on a clean checkout: t8's release 2.0 layout built again byte for byte
       (aa8bb580), SIGNOFF PASS ``shr_lp`` (31 passed; lock, frozen and levels not applicable), own checks pass,
       LEF MATCH (198 pins)
     - +1.076 ``func``, +0.878 ``shift`` (sign-off, slow)
     - 0
     - +0.046 (sign-off, fast)
     - not read
     - 0 (router and kit deck)
     - 748,090 um2, 53.3% utilization, 34.70 mW, 2,700,762 um2 die
     - qualifier.rst
   * - s150-7
     - bd36152
     - ``make signoff-150 THREADS=8`` on a clean checkout of the derivative with the segment walks:
       t8's derivative layout built again byte for byte (e6a78cd7),
       SIGNOFF PASS ``shr_150`` (30 passed; lock, frozen, rebuilt and levels not applicable), own checks pass, PIN
       ORDER MATCH (196 signal pins)
     - +0.467 ``func``, +1.200 ``shift`` (sign-off, slow)
     - 0
     - +0.052 (sign-off, fast)
     - not read
     - 0 (router and kit deck)
     - 787,673 um2, 53.8% utilization, 45.26 mW, 2,918,410 um2 die
     - qualifier.rst
   * - w1
     - working tree
     - walk over every candidate column with one common-mode word, trial layouts of release 2.0 and the
       derivative (``make build/RELEASE/final.gds``), sign-off's power and slack checks with ``--only``
     - +0.858 (2.0), +0.469 (150 MHz) (sign-off, slow)
     - 0
     - +0.059, +0.015 (sign-off, fast)
     - not read
     - not run
     - 53.1%, 53.7%; 35.99 (over), 46.96 mW
     - qualifier.rst
   * - w2
     - working tree
     - as w1 with single load enables for the map clears and two common-mode words
     - +0.762 (2.0), +0.544 (150 MHz) (sign-off, slow)
     - 0
     - +0.050, +0.058 (sign-off, fast)
     - not read
     - not run
     - 53.4%, 53.8%; 35.48 (over), 46.63 mW
     - qualifier.rst
   * - w4
     - working tree
     - as w2 with operand isolation in a unit of its own (w3, the same gates in the RTL, gave w2's layout)
     - +0.735 (2.0), +0.325 (150 MHz) (sign-off, slow)
     - 0
     - +0.037, +0.047 (sign-off, fast)
     - not read
     - not run
     - 53.5%, 54.1% (over); 35.27, 46.09 mW
     - qualifier.rst
   * - w5
     - 0eca408
     - as w4 with each walk's next column chosen a cycle ahead (the landed RTL)
     - +1.011 (2.0), +0.566 (150 MHz) (sign-off, slow)
     - 0
     - +0.027, +0.058 (sign-off, fast)
     - not read
     - not run
     - 53.4%, 53.8%; 35.00, 46.25 mW
     - qualifier.rst
   * - lp117-6
     - a3fd3c7
     - ``make signoff THREADS=8`` on a clean checkout: w5's release 2.0 layout built again byte for byte
       (3e01bfe9), SIGNOFF PASS ``shr_lp`` (32 passed; frozen and levels not applicable), own checks pass,
       LEF MATCH (198 pins)
     - +1.011 ``shift``, +1.577 ``func`` (sign-off, slow)
     - 0
     - +0.027 (sign-off, fast)
     - not read
     - 0 (router and kit deck)
     - 750,592 um2, 53.4% utilization, 35.00 mW, 2,700,762 um2 die
     - qualifier.rst
   * - s150-8
     - da5fe71
     - ``make signoff-150 THREADS=8`` on a clean checkout of the derivative with the walk over every candidate
       column: w5's derivative layout built again byte for byte (4f447136), SIGNOFF PASS ``shr_150`` (31 passed;
       frozen, rebuilt and levels not applicable), own checks pass, PIN ORDER MATCH (196 signal pins)
     - +0.566 ``func``, +1.159 ``shift`` (sign-off, slow)
     - 0
     - +0.058 (sign-off, fast)
     - not read
     - 0 (router and kit deck)
     - 787,626 um2, 53.8% utilization, 46.25 mW, 2,918,410 um2 die
     - qualifier.rst
