Hand-off views of run5
======================

The top level receives ``shr`` as an abstract, a timing model per mode and corner, the netlist, the
parasitics and the hand-off constraints. This run, ``views-run5``, rebuilt them from the signed-off layout of
``run5`` (commit f9cb102). ``build/views-run5`` holds links to that run's ``final.odb``, ``final.def``,
``final.v`` and ``final.gds``, so nothing of ``run5`` was written. The command was::

    make views RESULTS_DIR=build/views-run5 -o build/views-run5/final.odb -o build/views-run5/final.gds

It takes under two minutes. The abstract, the four models and the two constraint files are released in
``views/`` by ``make views-release``, and sign-off compares them with every rebuild.

Cause and fix
-------------

The views that ``make views`` wrote until now had three faults. Both models came from one extraction with
the router's own extractor, at nominal capacitance, while sign-off scales the capacitance by 1.12 at the slow
corner and by 0.88 at the fast one. The hand-off constraints were plain copies of ``constraints/``, which
source a helper by an absolute path on the sign-off machine and so can't be read by the top level's tools.
And the ``shift`` mode had no view at all.

Each corner is now extracted as sign-off extracts it: OpenROAD's extractor on the DEF, the kit's
``IHP_rcx_patterns.rules`` (its only model), the via resistances of the technology LEF, which are the ones
that sign-off sets, and the capacitance scaled per corner. Every net of the two files has the same total
capacitance as in sign-off's own parasitics of ``run5``, to within 0.001 fF. The router's own extractor,
with the same rules and scaling, was tried first. It gave 2.8% more capacitance than sign-off in total and
put the slow model's input setup up to 55 ps off, so it was not kept. Each model is then written from its
own corner's file, in a session of its own.

Models against the flat layout
------------------------------

``make views-compare`` times the flat layout in OpenROAD with sign-off's parasitics of each corner and the
committed SDC, and times one instance of each model under a top with the same ports and the same SDC in
OpenSTA. Both read the SDC as before the clock tree, so every budget counts from the clock's edge at its
port. For each port it takes the setup and hold time that data needs at the port against the capturing
edge at the clock port (the largest over every register that the port reaches, without the clock
uncertainty), and the latest and earliest clock-to-output. The table gives the worst of each port group in
``func`` and the largest difference of a single port (model minus flat), from ``views-run5``.

.. list-table:: ``func``, ns, with differences in ps
   :header-rows: 1

   * - Group
     - Figure
     - Slow, flat
     - Slow, model
     - Diff.
     - Fast, flat
     - Fast, model
     - Diff.
   * - ``s_axis_`` in
     - setup / hold
     - 1.096 / 0.989
     - 1.095 / 1.001
     - -12.1 / +13.6
     - 0.389 / 0.458
     - 0.388 / 0.466
     - -7.8 / +9.0
   * - ``s_axis_tready``
     - latest / earliest
     - 2.684 / 2.385
     - 2.699 / 2.397
     - +14.6 / +12.5
     - 1.080 / 0.961
     - 1.090 / 0.969
     - +9.2 / +7.5
   * - ``m_axis_`` out
     - latest / earliest
     - 2.549 / 1.987
     - 2.564 / 2.000
     - +17.6 / +13.1
     - 1.051 / 0.833
     - 1.060 / 0.840
     - +9.0 / +7.1
   * - ``m_axis_tready``
     - setup / hold
     - 0.410 / 0.869
     - 0.399 / 0.883
     - -11.8 / +13.5
     - 0.115 / 0.387
     - 0.108 / 0.395
     - -7.4 / +8.1
   * - ``apb_`` in
     - setup / hold
     - 2.591 / 0.136
     - 2.602 / 0.141
     - +12.1 / +7.6
     - 0.970 / 0.068
     - 0.981 / 0.071
     - +11.2 / +3.4
   * - ``apb_`` out
     - latest / earliest
     - 1.478 / 1.143
     - 1.484 / 1.148
     - +6.6 / +5.2
     - 0.591 / 0.469
     - 0.595 / 0.471
     - +3.8 / +2.9
   * - ``scan_in``
     - setup / hold
     - 0.397 / 0.970
     - 0.398 / 0.984
     - -13.2 / +14.4
     - 0.118 / 0.454
     - 0.118 / 0.462
     - -8.0 / +8.9
   * - resets
     - setup
     - 2.051
     - 2.047
     - -4.0
     - 0.788
     - 0.785
     - -2.7

In ``shift`` the same groups differ by 17.6 ps at most as well. Its own figures are those of the scan
ports. At the slow corner ``scan_en`` needs 0.958 ns of setup (model 0.947), ``scan_in`` at most 0.970 ns
of hold (model 0.984), and ``scan_out`` arrives between 1.913 and 3.312 ns (model 1.917 and 3.329). No
difference in either mode passes 20 ps.

The remainder has one pattern. At every group the model's clock reaches the registers about 13 ps later than
in the flat layout at the slow corner and about 8 ps later at the fast one, so the model is that much
pessimistic on clock-to-output and input hold, and that much optimistic on input setup and on the earliest
output. Release 1.3 found the cause (section Clock lag of the models). The model came out with the same bytes
whether its SDC had the driving cells or not and whether the clock ports had a 0.09 ns slew or none.

Before and after, with the models that the earlier ``make views`` wrote from the same database, as the
largest difference of a single port in ``func``:

.. list-table:: Model minus flat, ps
   :header-rows: 1

   * - Figure
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - Input setup
     - -64.2 (``apb_psel``)
     - -13.2
     - +62.4 (``apb_psel``)
     - +11.2
   * - Input hold
     - -68.7 (``scan_in[2]``)
     - +14.4
     - -39.6 (``scan_in[0]``)
     - +9.0
   * - Latest output
     - -118.0 (``s_axis_tready``)
     - +17.6
     - -11.8
     - +9.2
   * - Earliest output
     - -103.0 (``s_axis_tready``)
     - +13.1
     - -11.6
     - +7.5

The old slow model gave ``s_axis_tready`` at 2.566 ns against 2.684 ns flat, 4.4% early. The comparison
fails above 20 ps, and it failed on both old models.

Hand-off constraints
--------------------

``views/shr_func.sdc`` and ``views/shr_shift.sdc`` are the committed SDC files with the helper resolved.
The committed constraints count each budget from the register nearest the mean arrival of its clock, and
the timer takes that register's late arrival for ``-max`` and its early one for ``-min``. The copies state
both at each corner, as measured on the layout with the parasitics above, and add them to the input budgets
or take them off the output budgets. The variable ``shr_corner`` picks the corner, and the slow one is
taken where it is not set. Clocks are propagated without condition.

.. list-table:: Clock arrival at the reference register, early and late, ns
   :header-rows: 1

   * - Clock
     - Slow
     - Fast
   * - ``clk_core``
     - 1.440 / 1.592
     - 0.615 / 0.680
   * - ``pclk``
     - 0.568 / 0.627
     - 0.245 / 0.271

Their midpoints agree to within 2 ps with the mean arrivals in sign-off's timing reports of ``run5``
(1.517 and 0.647 ns for ``clk_core``, 0.596 and 0.256 ns for ``pclk``). The flat layout timed with each
copy gives every port the slack that it has with the committed SDC as sign-off reads it, to within 2.0 ps,
in both modes and at both corners. That
reading in turn was compared once with sign-off's own report of ``run5`` and agreed to 0.1 ps at every port.
A first version counted both sides from the midpoint and was 76 ps off at the slow corner (32 ps at the fast
one), which the same comparison caught. The generator stops if the committed SDC takes its budgets in any
other form than the one that it resolves, and it was seen to stop on a copy with the helper's call written
inline.

Shift mode
----------

The ``shift`` mode gets its own models at both corners, rather than figures for the top level to apply by
hand. In the functional models ``scan_en`` and ``scan_out`` have no arcs at all, because ``scan_en`` is held
at 0 and the scan outputs are gated by ``scan_mode``. The top level times scan shift through exactly those
ports, and ``scan_en`` reaches both clock domains and the test enable of every clock gate. With
``scan_mode`` at 1 the resets also reach every clear directly, which changes their arcs (``core_rst_n``
needs 4.495 ns in ``shift`` against 2.051 ns in ``func`` at the slow corner). A model is one more session of
a few seconds on the same parasitics, and it is compared with the flat layout like the functional ones.

Clock lag of the models (release 1.3)
-------------------------------------

The lag has its cause in the 1 mm of wire between the ``clk_core`` pin and the tree's root buffer. The model
writer takes a clock port's slew as an ideal ramp at the pin, and the timer adds it to the slew of that wire.
Flat timing drives the port with a cell and propagates that cell's waveform along the whole wire, so the root
buffer sees a smaller slew. The root ``sg13g2_buf_16`` moves by about 0.5 ps for each ps of input slew, so the
model reads the clock late. The parasitics are not the cause: the port net's capacitance and resistance are the
same in both extractions (0.1034 pF at a unit of 1.12 pF, 568 ohm). On release 1.2's 117.5 MHz layout, at the
slow corner and behind the ``sg13g2_buf_8`` of the constraints, for the path to ``m_axis_tdata[51]``:

.. list-table:: Root buffer input
   :header-rows: 1

   * - Port drive
     - Arrival (ns)
     - Slew (ns)
   * - Ideal edge at the pin
     - 0.0302
     - 0.0575
   * - Ideal ramp of 0.12 ns at the pin, as the model assumes
     - 0.0302
     - 0.1775
   * - ``sg13g2_buf_8`` driving the pin, as flat timing does
     - 0.1024
     - 0.1421

The output arrived at 2.8373 ns in the model against 2.8056 ns flat. ``pclk`` has a short port wire (0.026 pF
against 0.132 pF), so the APB ports lagged only 2 to 6 ps. The writer has no option for the port's drive, and
the model came out with the same bytes with or without ``set_driving_cell``.

From release 1.3 on, ``flow/views.tcl`` times each clock to the output that it reaches by its worst path, in
the flat layout, with an ideal edge and behind each of ``sg13g2_buf_1`` to ``buf_16``, and
``flow/views_clock.tcl`` times the model to the same output behind the same drivers. What the model reads late
beyond the flat layout, over the ideal edge, is taken off every clock-indexed delay and check table of the
model at the pin slew that each driver gives, late for clock-to-output and hold, early for the earliest output
and setup. About 740 tables change in each model, and a second run gives the same bytes. The earlier releases'
views are written as they were released.

.. list-table:: ``make views-compare``, largest difference of one port, model minus flat (ps)
   :header-rows: 1

   * - Layout
     - ``func``, slow
     - ``func``, fast
     - ``shift``, slow
     - ``shift``, fast
   * - Release 1.2, 117.5 MHz, before
     - +31.7 (``m_axis_tdata[51]``), 11 groups over 20
     - +15.6 (``m_axis_tdata[13]``)
     - +31.6 (``m_axis_tdata[51]``), 13 groups over 20
     - +15.6
   * - Release 1.2, 117.5 MHz, after
     - +10.5 (``s_axis_tdata[9]``)
     - +6.9 (``m_axis_tdata[13]``)
     - +10.4 (``s_axis_tdata[9]``)
     - +7.0 (``m_axis_tdata[13]``)
   * - Release 1.3, 117.5 MHz (metal117-1)
     - +10.5 (``s_axis_tdata[9]``)
     - +6.9 (``m_axis_tdata[13]``)
     - +10.4 (``s_axis_tdata[9]``)
     - +7.0 (``m_axis_tdata[13]``)
   * - Release 1.3, 135 MHz (metal135-1)
     - +17.5 (``s_axis_tdata[9]``)
     - +10.1 (``s_axis_tdata[9]``)
     - +17.5 (``s_axis_tdata[9]``)
     - +10.1 (``s_axis_tdata[9]``)
   * - Release 2.0, 117.5 MHz (lp117-1)
     - +15.9 (``s_axis_tdata[7]``)
     - +12.0 (``s_axis_tdata[7]``)
     - +15.9 (``s_axis_tdata[7]``)
     - +11.3 (``s_axis_tdata[7]``)
   * - Release 2.1, 135 MHz (lp135-R1)
     - +15.0 (``s_axis_tuser[2]``)
     - +10.0 (``s_axis_tuser[2]``)
     - +14.9 (``s_axis_tuser[2]``)
     - +9.9 (``s_axis_tuser[2]``)
   * - Release 3.0, 117.5 MHz, compact outline (c2)
     - +9.7 (``s_axis_tvalid``)
     - +6.5 (``s_axis_tvalid``)
     - +8.9 (``s_axis_tvalid``)
     - +6.5 (``s_axis_tvalid``)
   * - Release 3.0, 117.5 MHz, compact outline (c3, released)
     - +8.5 (``s_axis_tvalid``)
     - +5.4 (``s_axis_tvalid``)
     - +8.0 (``apb_pwdata[17]``, hold)
     - +5.4 (``s_axis_tvalid``)

The hand-off constraints stay within 2.0 ps of sign-off's reading in every case up to release 1.3, and within
5.6 ps and 6.4 ps on releases 2.0 and 2.1 (an APB address input at the fast corner). The release 2.0 and 2.1 rows
compare against the parasitics of sign-off's slack check on those layouts (``build/paths_lp20`` and
``build/s135/R1``), whose slacks equal those of the whole sign-offs lp117-3 and lp135-1; on both the largest difference sits on a west
data input again, and its cause was not looked for further. On release 3.0 (``make views-compare RELEASE=3.0``
with the parasitics of each layout's sign-off checks, ``build/scomp/c2`` and ``build/scomp/c3``) the largest
difference is on ``s_axis_tvalid``, the west input with the longest path inside the block (a setup figure of
+0.117 ns on c2, where the data inputs read -0.50 to -0.88 ns), and the next is 8.0 ps on the hold of
``apb_pwdata[17]``. The hand-off constraints stay within 1.4 ps (c2) and 0.9 ps (c3) of sign-off's reading.
The cause of the west-input difference was again not found. The release 1.3 rows compare
against the parasitics of the whole sign-offs of those layouts, in their checkouts, and the ``--record`` runs'
parasitics gave the same figures. With inverters in place of the buffers on the clock ports (``sg13g2_inv_2``
and ``inv_8``), which the correction was not built from, ``func``
at the slow corner on release 1.2's layout stayed within 13.3 ps. The largest remaining difference,
``s_axis_tdata[9]``, is 10.5 ps at 117.5 MHz and 17.5 ps at 135 MHz. On release 1.2's layout it was there with
an ideal clock edge too, so it belongs to that data input and not to the clock. It may be the same effect on that
input's own port wire, which the models also take as an ideal ramp, but that was not checked. Every other port of
the 135 MHz layout lies within 7.0 ps. The correction assumes that the top level's clock driver sits at the pin;
with wire of the top level in between it is approximate, and that case was not measured. A top level should keep
20 ps on the block's port paths at either corner, where 35 ps were needed before.

Caveats
-------

A model can't carry the resets' own bound, one core period from the port without clock latency, because
its recovery arcs count from the clock port with the clock latency inside them. Under that bound the model
reads more slack than the flat layout (``core_rst_n`` 3.972 against 2.574 ns in ``shift`` at the slow
corner). At the top level the resets must be timed against a clock through the models, or with the
hand-off constraints on the netlist and parasitics. The crossing bounds between the clocks are given with
``-to``, which the model writer leaves out, and they only touch paths inside the block.

What was checked and what was not
---------------------------------

A second ``make views`` from an empty views folder gave the same bytes in all ten files. Sign-off's
``rebuilt`` check (``signoff run signoff/shr.toml -D results=build/views-run5 --only rebuilt``) passed 7 of 7
items, and needed no other file. ``signoff validate`` passed.

Not checked: the abstract against the GDS or in a top-level floorplan, the netlist in a simulation, the
parasitics read at a top level, the models in any timer but OpenSTA, and a typical-corner model, which was
not asked for. The models carry no power figures.
