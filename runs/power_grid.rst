Static drop fed from the chip's grid
====================================

Until now sign-off fed the static drop analysis over the whole length of every TopMetal1 strap, which is how
it reads a block's supply pins, and it took the power of the whole workload run, table loading and drain
included. Both made the figure look smaller than the chip will see. The chip reaches the block only where its
TopMetal2 straps cross ours, so the specification (section Power feed from the chip) now requires a chip grid
of horizontal TopMetal2 straps, 10 um wide, one per net every 150 um, with a via array at every crossing.
``flow/chip_grid.py`` turns that into 234 ``VDD`` and 216 ``VSS`` feed points on the TopMetal1 straps
(``signoff/shr.sources.toml``), and sign-off's power window is now the workload run's load window, 206,482 to
383,601 ns.

We also fed the straps only at their north and south ends, the case where the chip routes no TopMetal2 over
the block at all. That run used a copy of the configuration with the end points (``flow/chip_grid.py --ends``,
52 ``VDD`` and 54 ``VSS`` points), in ``build/ir-ends``.

Both runs are sign-off runs of the power and ir checks alone (``--only power,ir``) on layout run5, with the
configuration of commit 7e153a6.

.. list-table:: Static drop at the typical corner (1.2 V)
   :header-rows: 1

   * - Feed
     - Power
     - ``VDD``
     - ``VSS``
   * - Every TopMetal1 strap over its length, whole run (run5's sign-off)
     - 13.76 mW
     - 0.90 mV (0.08%)
     - 0.78 mV (0.06%)
   * - Chip grid crossings at 150 um, load window
     - 38.77 mW
     - 1.01 mV (0.084%)
     - 0.91 mV (0.076%)
   * - North and south strap ends only, load window
     - 38.77 mW
     - 3.47 mV (0.29%)
     - 2.89 mV (0.24%)

The power at full load is almost three times the earlier figure. Of the 38.77 mW, 16.01 mW is in the SRAM
macros, 9.85 mW in the clock network, 9.15 mW in the other sequential cells and 3.76 mW in combinational
logic. The drop still stays far below the 1.5% that the block keeps of the 3% budget, even with no TopMetal2
over the block, so the grid needs no Metal5 mesh over the standard cells. The worst points lie in the
Metal1 rails and via stacks halfway between two straps, which the feed does not change, and the strap itself
adds about 2.5 mV when it is fed only at its ends. The floorplan page's estimate of 11.1 mV for the strap fed
at its ends assumed 70 mW of standard-cell power with a hot spot of twice the mean, which is why it lies above
the measured figure.

Sign-off does not judge current density. Its solver reports a largest segment current of 0.22 mA on ``VDD`` in
the chip-grid run and 1.0 mA with the ends alone, against 33 mA that a TopMetal1 strap may carry. We did not
compare each segment of ``ir/VDD.current.csv`` with its own layer's limit.
