Metal-only ECO of release 1.3
=============================

Release 1.3 fixes design review row S13 on both grades' release 1.2 layouts with a change to the metal layers
alone. With ``scan_mode`` high, a core reset pulse between two ``pclk`` edges set the APB slave's request mask
but never reached its ready flag, so an access waiting for its acknowledge hung and every later one was
refused. ``eco/apb_scan_reset.patch`` applies after release 1.2's patch in a copy of its own
(``build/eco_1.3/rtl``), so make still rebuilds release 1.2's databases from the unchanged sources and
scripts. The runs below are metal117-1 and metal135-1, built by ``make ECO=metal`` from those databases.

The patch
---------

Both core reset synchronizers of ``shr_apb`` lose their scan bypass on the data side. The ready flag samples
the AND of their outputs, so it keeps the two-edge stretch in scan mode, and the mask's set pin takes the same
AND with ``scan_mode`` low and the port with it high, as every reset pin does for test. Any pulse that sets the
mask now also takes the ready flag low for at least one edge, at which the access in flight is refused and the
mask clears. With ``scan_mode`` low the AND also covers a runt that clears one synchronizer and not the other
(review row S15). The review of the patch against the interface page's reset and APB rules found rows S15 to
S17, and read the counters and the idle flags without finding a fault (design review).

The twice-patched RTL was synthesized again and compared with each start's netlist, endpoint by endpoint, with
``scan_mode`` free and ``scan_en`` at 0 (``flow/eco_metal_netlist.py``). Of 14,991 endpoints two differ on
both grades: the ready synchronizer's first stage (``D``) and the mask flop's set pin (``RESET_B``). The edits
add an AND gate and a mux, and the edited netlist was proved equal to the new one at every endpoint before
they went in.

Mapping onto the layout
-----------------------

``flow/eco_metal.tcl`` maps each added cell onto the layout without adding, removing, moving or resizing a
cell. The mux is the existing gate in front of the mask's set pin, whose loads all move to it, so only its
``A0`` pin changes net. The AND has no spare of its kind and is built from spares: on the 117.5 MHz layout from
``spare_apb_mux2_2`` with its select and 0 input joined, and on the 135 MHz layout from ``spare_apb_nand2_1``
and ``spare_apb_nand2_2``, the second as an inverter. There the first four tries found the pins of
``spare_apb_mux2_1``, ``spare_apb_mux2_2``, ``spare_apb_inv_1`` and ``spare_apb_inv_2`` shut in by other nets'
Metal2 (DRT-0073), and the stage left each out and ran again. The gate that fed the ready synchronizer before
lost its only load. It stays in place with its inputs driven and its output cut. A used spare's tie cell keeps
its tie net, now without loads. No spare flop was used, so scan still reaches every functional flop.

.. list-table::
   :header-rows: 1

   * - Grade
     - Spares used
     - Gates rewired
     - Gate left without loads
     - Nets touched
   * - 117.5 MHz
     - ``spare_apb_mux2_2`` (72.8 um)
     - ``u_apb.u_core_lost_sync._02_`` (``A0``)
     - ``u_apb.u_core_reset_sync._02_``
     - 4, and ``u_apb._153_`` removed
   * - 135 MHz
     - ``spare_apb_nand2_1``, ``spare_apb_nand2_2`` (75.9, 98.1 um)
     - ``u_apb.u_core_lost_sync._02_`` (``A0``)
     - ``u_apb.u_core_reset_sync._02_``
     - 6, and ``u_apb._158_`` removed

The touched nets are routed in a scratch session from the edited DEF (``flow/eco_metal_route.tcl``). Every
other net there is a special net, with its wires within 150 um of the edit as special wires, so the router
draws only the touched nets, on Metal2 and Metal3. ``flow/eco_metal_splice.py`` puts their wiring into the
edited DEF, and every other line stays as it was. A first version routed the whole database incrementally. It
redrew a neighbour (``net9498``) to reach a covered spare's pin and took two of the new wires up to Metal4.
Limiting that route to Metal3 sent the 8,358 nets with wires above it back to the router (29,593 markers). A
freed mux used as the AND moved pins off the buffered ``core_rst_n`` and ``scan_mode`` nets, whose wires
reach Metal5, so the mapping now keeps every net with wires above Metal3 on its pins.

The layout holds no metal fill: the kit's density rules are left to the chip, and the block's sign-off does not
judge them. So there is no fill to renew around the new wires.

Results
-------

Each ECO's start was rebuilt by make from the unchanged sources and release 1.2's patch and scripts, and a
sign-off run of release 1.2's configuration on it (bench, size, placement, slack, routing, power, frozen and
record, each with its own ``--out``) matched release 1.2's rows of ``runs/signoff.csv`` (record 14 of 14 on both
grades). The figures below come from ``--record`` runs of sign-off's bench, size, placement, constraint,
timing, routing, power, frozen and goal checks on metal117-1 and metal135-1 (``build/rec117``,
``build/rec135``), which wrote the new rows of ``runs/signoff.csv``, and from the stage's logs. The whole
sign-offs of the same layouts are in ``runs/signoff_metal.rst``.

.. list-table:: Frozen figures and goals
   :header-rows: 1

   * - Figure
     - Goal
     - 117.5 MHz
     - 135 MHz
   * - Cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - at most 10
     - 5
     - 7
   * - Base layers, pins, outline
     - kept
     - 0 changes
     - 0 changes
   * - Via3 to TopMetal2 (8 layers)
     - kept
     - 0 changes
     - 0 changes

Five masks change: Metal1 and Via1 for the vias on the pins that the new wires reach and that the removed
wires leave, Metal2 and Metal3 for the wires themselves, and Via2 between them. The router drew the touched
nets on Metal2 and Metal3 only, and no other net changed. A first sign-off run counted one removed cell, the
used spare's tie cell, whose output the stage had cut and which then stood in the netlist with no pin
connected. The tie cell now keeps its tie net, without loads or wires.

.. list-table:: Sign-off timing, before (release 1.2, eco117-2 and eco135-2) and after, ns
   :header-rows: 1

   * - Figure
     - 117.5 MHz before
     - 117.5 MHz after
     - 135 MHz before
     - 135 MHz after
   * - Setup, ``func``, slow corner
     - +1.137
     - +1.136
     - +0.566
     - +0.566
   * - Setup, ``shift``, slow corner
     - +1.144
     - +1.144
     - +0.187
     - +0.187
   * - Hold, worst, fast corner
     - +0.063
     - +0.063
     - +0.050
     - +0.050

The touched paths run in the ``pclk`` domain, with 40 ns to the next edge, and keep over 34 ns of setup slack
at the slow corner and over 0.2 ns of hold at the fast one (the stage's own timing on the flow's extraction).
The worst paths of every mode and corner are those of release 1.2, a few picoseconds apart from coupling to the
new wires. No violation needed a new cell. Power is 39.21 mW at 117.5 MHz and 45.05 mW at 135 MHz, as before.

What could not be checked
-------------------------

No simulation models a partial reset, so the runt case of review row S15 rests on reading the RTL. The
netlists of the layouts were not simulated with ``scan_mode`` high; sign-off's ``equiv`` and ``rtl`` checks
compare them with ``scan_en`` at 0 and ``scan_mode`` free, and ``make s13`` runs the RTL. The spare cells
that the route found shut in on the 135 MHz layout were not examined one by one beyond the router's message.
