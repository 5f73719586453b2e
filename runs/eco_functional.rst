Functional ECO of release 1.2
=============================

Release 1.2 fixes design review row S12 on the routed layouts of release 1.1. In release 1.1 a core reset
cleared 44 flops whose outputs reach the SRAM macros' enables, address, data and mask, or the enable of a
macro's clock gate. A reset close to a ``clk_core`` edge could then move a macro's inputs inside its hold time
or cut its clock short. ``eco/macro_inputs.patch`` gives those flops a synchronous reset, keeps the corner-turn
and fit-lane unit clocks running while the core reset is asserted (row S14), and acknowledges a table write at
the edge that loads it. The released RTL and the layout scripts are unchanged, so ``make`` without ``ECO``
still rebuilds release 1.1's databases, and ``make ECO=1`` applies the patch to a copy.

The runs below are eco117-1 and eco135-1, the ECO of each grade built by ``make build/shr_eco/final.gds ECO=1``
and its 135 MHz twin from the release 1.1 databases, which ``make`` rebuilt from the unchanged sources (the
same layouts as run8 and run135-1: every ``final.def`` is byte-identical to the clean build of commit 47fb6d6).
Their figures come from ``--record`` runs of sign-off's bench, size, placement, constraint, timing, routing,
power, frozen and goal checks, and from the flow's logs. In these runs the spare flops were scan flops, which
failed the scan-shift check. With plain spare flops the layouts were built again (eco117-2 and eco135-2), and
their whole sign-offs are in ``runs/signoff_eco.rst``.

The patch
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops given a synchronous reset
     - Other change
   * - ``shr_input``
     - ``beat_valid``
     -
   * - ``shr_ct_write``
     - ``sample_to``, ``threshold_to``, ``cm_to`` (2 each), ``column_address`` (9)
     - unit clock runs during a core reset
   * - ``shr_ct_read``
     - ``read_select0``, ``read_select1``
     - unit clock runs during a core reset
   * - ``shr_fit_lane`` (4 lanes)
     - ``reading``, ``step`` (4)
     - unit clocks run during a core reset
   * - ``shr_regs``
     - ``ped_table_select``, ``template_table_select`` (4), ``table_write``
     - a table write goes from the execute state straight to the acknowledge

Netlist edits
-------------

``flow/eco_netlist.py`` compares 14,999 endpoints of the start's routed netlist with the patched netlist:
every register's data and reset, every clock gate's enable, every macro input bit and every output port,
with ``scan_en`` and ``scan_mode`` at 0. ABC proves them in one miter. An earlier version compared the pairs
by random simulation alone and missed the change of ``u_regs.state[0]``, whose new term needs the execute
state, a table address and a write at once. Sign-off's ``equiv`` found it (2 registers differed and 6
could not be paired), and the miter replaced the simulation.

.. list-table::
   :header-rows: 1

   * - Grade
     - Endpoints that differ
     - Cells copied from the patched netlist
     - Cones copied again without reuse
     - Gates left without loads, removed
   * - 117.5 MHz
     - 100 (44 resets, 48 data, 8 clock gate enables)
     - 227 (16 of them multiplexers that fold a new clock gate into the data of ``step``)
     - 2
     - 96
   * - 135 MHz
     - 100 (the same endpoints)
     - 221
     - 2
     - 96

A copied cone stops at any net of the start that has the same value under 4,096 random patterns. Two such
nets at each grade turned out to differ on rarer patterns, which the second proof found, and those cones were
copied whole. The edited netlist is proved equal to the patched one at every endpoint before the edits are
written.

Layout
------

``flow/eco_functional.tcl`` holds every start cell in place, places each new cell at the middle of the cells
that share its nets, adds the 288 spare cells of ``flow/eco_spares.tcl`` with their tie cells, legalizes the
new cells alone and repairs the slew of the new nets with the start cells held. The first trial placed each
new cell at the middle of all the pins of its nets. A cell on the core reset net then landed near the die's
centre, and four data pins saw slews of 1.0 to 1.4 ns against the 0.8 ns limit. Counting only a large net's
driver, and repairing the new nets, removed every violation.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``frozen``)
     - 117.5 MHz
     - 135 MHz
   * - Start cells moved or resized
     - 0
     - 0
   * - Cells removed
     - 96
     - 96
   * - Cells added (edits, repair buffers, spares and ties, trim cell)
     - 865 (227, 61, 576, 1)
     - 930 (221, 132, 576, 1)
   * - Nets routed again
     - 1,115
     - 1,225
   * - Router markers and antenna violations after the ECO
     - 0 and 0
     - 0 and 0

Timing round
------------

``flow/eco.tcl`` then runs once on sign-off's parasitics of the functional ECO, with ``flow/eco_leads.tcl`` as
its edits. Nothing failed at either grade, so the round repaired nothing and only trimmed the macro clock that
led by more than its aim and the 0.1 ns tolerance: a ``sg13g2_buf_2`` ahead of ``u_ct_bank0`` at 117.5 MHz and a
``sg13g2_dlygate4sd1_1`` ahead of ``u_ct_bank1`` at 135 MHz, each on the net between the macro's gate and its
clock pin. Leads at the slow corner, from sign-off's parasitics (``scripts/path_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Macro
     - Aim
     - 117.5 MHz, release 1.1
     - 117.5 MHz, ECO
     - 135 MHz, release 1.1
     - 135 MHz, ECO
   * - ``u_ct_bank0``
     - 0.8
     - 0.922
     - 0.821
     - 0.771
     - 0.774
   * - ``u_ct_bank1``
     - 0.8
     - 0.845
     - 0.848
     - 0.957
     - 0.745
   * - ``u_ped_table``
     - 0.7
     - 0.619
     - 0.621
     - 0.698
     - 0.700
   * - ``u_template0`` to ``u_template3``
     - 0.5
     - 0.433 to 0.474
     - 0.432 to 0.476
     - 0.428 to 0.519
     - 0.429 to 0.520

Every lead of both grades is now within 0.1 ns of its aim.

Slack
-----

.. list-table::
   :header-rows: 1

   * - Sign-off, slow corner setup and worst hold
     - 117.5 MHz, run8
     - 117.5 MHz, eco117-1
     - 135 MHz, run135-1
     - 135 MHz, eco135-1
   * - ``func`` setup
     - +1.151 ns
     - +1.137 ns
     - +0.576 ns
     - +0.567 ns
   * - ``shift`` setup
     - +1.148 ns
     - +1.144 ns
     - +0.190 ns
     - +0.187 ns
   * - Hold, fast corner
     - +0.059 ns
     - +0.063 ns
     - +0.069 ns
     - +0.050 ns
   * - Power at full load
     - 39.14 mW
     - 39.21 mW
     - 44.93 mW
     - 45.05 mW

The binding paths did not change. The 135 MHz grade's hold slack fell by 19 ps, on an end that the round left
alone because it meets hold.

Not checked
-----------

- The sign-off ``frozen`` table keeps placement, pins and outline. Logic and the clock tree may change, and
  did at the trimmed macro clocks and at the eight clock gates whose enables gained the reset (six unit gates
  and the two fine gates of ``column_address``).
- The spare flops stay off the scan chains, and no check proves that a spare can be taken into use.
- The round's trim was chosen on the router's estimate of the new cell's delay with an ideal new wire. Sign-off's
  parasitics above confirm the result.
