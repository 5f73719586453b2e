Sign-off of the frozen design
=============================

``run5`` is the layout of commit f9cb102 on the frozen outline, built in an empty results folder by the make
stages (synthesis to GDS in about four minutes at six threads). It is the first run with a buffer at every
scan port and ``scan_en`` at 4.3 ns in ``shift``, the two fixes that the whole run on ``run4`` called for. The
sign-off command passed every check that applies, and every own check passed on the same layout.

Sign-off, last lines of its report::

    PASS  slack        39 of 39 items passed, 283 s
    PASS  power        4 of 4 items passed, 696 s
    PASS  ir           2 of 2 items passed, 923 s
    PASS  gatesim      22 of 22 items passed, 952 s
    PASS  mutants      2 of 2 items passed, 1060 s
    PASS  lvs          12 of 12 items passed, 1128 s
    PASS  rtl          7 of 7 items passed, 1230 s
    PASS  drc          3 of 3 items passed, 3448 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``levels`` and ``faults`` do not apply, because the block has no hardened sub-block and lists no faults of its
own. ``frozen`` and ``rebuilt`` do not apply either, since no ECO database or committed view is compared. The
figures are in ``runs/signoff.csv``, written by this run.

.. list-table:: Sign-off timing, worst path of each mode and corner
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack
     - Hold slack
   * - ``func``
     - slow
     - +1.442 ns
     - +0.262 ns
   * - ``func``
     - fast
     - +3.160 ns
     - +0.075 ns
   * - ``shift``
     - slow
     - +1.413 ns
     - +0.262 ns
   * - ``shift``
     - fast
     - +3.009 ns
     - +0.075 ns

Static drop, fed from every TopMetal1 strap as the chip's grid will feed it: 0.90 mV (0.08%) on VDD and
0.78 mV (0.06%) on VSS, against 3%. Sign-off's power figure is 13.76 mW at its own corner and window.

.. list-table:: Own checks on run5
   :header-rows: 1

   * - Check
     - Result
   * - Utilization
     - 51.7% (52% wanted, 2 points either way)
   * - ``clk_core`` insertion delay, slow corner
     - 1.517 ns mean and 1.637 ns largest to flops, 1.024 ns largest to macro clock pins
   * - Flops behind clock gates
     - 5,921 of 6,026 (98.3%)
   * - Control outputs after reset (four-state netlist simulation)
     - 13 of 13 bits known
   * - Scan shift through every chain
     - 8 of 8 chains, 6,026 flops, one clock per capture
   * - Power, typical corner, standard cells only
     - full load 19.59 mW, idle 1.80 mW (9.2%), partial load 5.46 mW (27.8%)

Nothing failed. The DRC deck took 57 minutes of the 61-minute run, almost all of it in two of its extra rule
decks, which run on one core each.
