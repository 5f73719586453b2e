Interface
=========

The strip hit reconstructor (``shr``) takes the shaper samples of one sensor side on an AXI4-Stream input,
finds and fits strip hits, and sends cluster records on an AXI4-Stream output. Software sets it up over APB3.
This page gives what is seen at the ports and in the registers. The processing itself is defined in the
specification, section Processing.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - south
     - Core clock, 117.5 MHz (8.51 ns); 25 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - south
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - south
     - Scan mode; replaces the synchronized resets by the reset ports
   * - ``scan_in``
     - in
     - 8
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - Scan chain outputs; 0 while ``scan_mode`` is 0
   * - ``s_axis_tdata``
     - in
     - 16
     - west
     - ADC code in [9:0]; [15:10] must be zero
   * - ``s_axis_tuser``
     - in
     - 3
     - west
     - Front-end chip number in [1:0], frame start in [2]
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - Last sample of an event
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - Input beat accepted (registered)
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - Cluster record or event trailer
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - Marks the trailer, the last record of an event
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - Record valid (registered)
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - Record accepted by the framer
   * - ``pclk``
     - in
     - 1
     - north
     - APB clock, 25 MHz, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - 1
     - north
     - APB reset, active low, asserted asynchronously, released through a synchronizer
   * - ``apb_paddr``
     - in
     - 16
     - north
     - Byte address; bits [1:0] are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - APB3 controls
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - north
     - Read data, valid while ``apb_pready`` is high in the access phase
   * - ``apb_pready``
     - out
     - 1
     - north
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - north
     - Access refused; nothing was changed

Both stream ports follow AXI4-Stream: a beat moves in a cycle where ``tvalid`` and ``tready`` are both high.
``m_axis_tvalid`` and ``m_axis_tdata`` stay unchanged until the record is accepted, except through a core reset.

Input stream
------------

An event is six samples of 384 strips in sample-major order: beat ``n`` (0 to 2,303) carries sample
``n / 384`` of strip ``n mod 384``. Strip ``i`` belongs to front-end chip ``i / 128``. The block counts beats
itself, so every event is exactly 2,304 beats long. The markers are checked against the count and reported in
the trailer, and never restart the count.

.. list-table:: Framing flags (trailer bits [28:25])
   :header-rows: 1

   * - Bit
     - Name
     - Set when, on any beat of the event
   * - 0
     - start
     - ``s_axis_tuser[2]`` differs from (beat index = 0)
   * - 1
     - last
     - ``s_axis_tlast`` differs from (beat index = 2,303)
   * - 2
     - chip
     - ``s_axis_tuser[1:0]`` differs from strip / 128
   * - 3
     - data
     - ``s_axis_tdata[15:10]`` is not zero (the beat is still used, with bits [9:0])

``s_axis_tready`` is low while the core is in reset, while ``CTRL.run`` is 0 at an event boundary, and before
the first beat of an event until one of the two corner-turn banks is free. Once the first beat of an event is
accepted, ``s_axis_tready`` stays high until its last beat is accepted, whatever ``CTRL.run`` does. A change of
``CTRL.run`` reaches the input one cycle after the register changes, so a first beat can still be accepted in
that cycle. Software sees no difference, because an APB write has no fixed cycle relation to the stream. The block
never drops a beat that it accepted.

Event tags count accepted events from 0 after a core reset, modulo 64.

Output stream
-------------

For each event the block sends its cluster records in ascending order of first strip, then one trailer with
``m_axis_tlast`` high. An event without hits, or whose clusters all fall outside the time window, still gets its
trailer. Records of event N all leave before any record of event N+1.

.. list-table:: Cluster record, ``m_axis_tlast`` = 0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [63:62]
     - type
     - 2'b01
   * - [61:56]
     - tag
     - Event tag
   * - [55:43]
     - position
     - Charge-weighted position in 1/16 strip (0 to 6,143)
   * - [42:37]
     - time
     - Charge-weighted time in 1/16 sample (0 to 63)
   * - [36:21]
     - charge
     - Sum of the hits' amplitudes (0 to 65,520)
   * - [20:16]
     - size
     - Number of strips, 1 to 16
   * - [15:0]
     - chi2
     - Largest chi-square of the cluster's hits

.. list-table:: Event trailer, ``m_axis_tlast`` = 1
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [63:62]
     - type
     - 2'b10
   * - [61:56]
     - tag
     - Event tag
   * - [55:47]
     - hits
     - Strips that passed zero suppression (0 to 384)
   * - [46:38]
     - sent
     - Cluster records sent for this event
   * - [37:29]
     - dropped
     - Clusters dropped by the time window
   * - [28:25]
     - flags
     - Framing flags of the event (see above)
   * - [24:0]
     - zero
     -

Throughput and latency
----------------------

With ``m_axis_tready`` held high the block accepts back-to-back events of up to 144 hits each without lowering
``s_axis_tready`` (2,304 cycles per event), wherever the hits lie and whatever the other strips carry, such as
the tails of earlier triggers' pulses. Each hit costs 16 cycles of the four fit lanes, so an event of more than
144 hits takes 16 cycles a hit. The latency from a hit's pop off the hit queue to its fit result is at most 26
cycles, and ``FIT_LATENCY`` keeps the largest value seen. It is counted to the cycle in which the result is ready
in the result buffer, so output backpressure does not add to it. Under the same conditions the trailer of an
event leaves at most 3,456 cycles (1.5 event periods) after the event's last beat was accepted. With more hits,
or with ``m_axis_tready`` held low, the block slows down without loss: the record FIFO fills, clustering and
fitting stop taking new hits, the hit queue fills, the bank being read is held, and ``s_axis_tready`` stays low
before the first beat of the next event.

APB
---

With ``clk_core`` at least 1.5 times as fast as ``pclk``, an access that the core serves has between two and eight
wait states while the request crosses into the core clock domain and the acknowledge crosses back (four to seven at
the specified clocks). The core acknowledges a register access three ``clk_core`` edges after its synchronizer
first samples the request, and a table write at the same edge, the one that loads the word into the table port.
The macro writes the word at the next edge. A table read is acknowledged three edges later, once the word is
captured. At the specified clocks a register access or a table write has four wait states and a table read five,
other than the first access after ``presetn`` rises, which can take two more, up to ten, while the slave's
synchronizers fill. An access to an unmapped address, a write to a read-only register, and a refused write (below)
end with ``apb_pslverr`` high and change nothing. A refused or unmapped read returns 0. An access refused because
the core is in reset (see Resets) has one wait state, or two when it starts in the two ``pclk`` cycles in which
the APB side learns of the reset.

The configuration registers and the tables may be written only while the block is stopped and idle
(``CTRL.run`` = 0 and ``STATUS.idle`` = 1); tables may be read only then too. Otherwise the access ends with
``apb_pslverr`` and changes nothing, so settings and tables never change under an event. ``CTRL`` may be
written at any time.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x5348_5201
     - Block identifier
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] run; [1] clear counters (write 1; reads 0)
   * - 0x0008
     - STATUS
     - RO
     - 0x1
     - [0] idle; [1] event in input; [2] waiting for a bank (a first beat offered with ``CTRL.run`` 1 and no
       bank free); [3] output blocked (record FIFO full)
   * - 0x000C
     - THRESHOLD
     - RW, stopped
     - 0x0C0C
     - [5:0] ``zs_k``; [13:8] ``cm_k``; both in 1/4 noise units
   * - 0x0010
     - WINDOW
     - RW, stopped
     - 0x3F00
     - [5:0] ``window_low``; [13:8] ``window_high``; in 1/16 sample
   * - 0x0014
     - TEMPLATE_SET
     - RW, stopped
     - 0
     - [3:0] set of chip 0; [7:4] chip 1; [11:8] chip 2
   * - 0x0018
     - FIT_LATENCY
     - RO
     - 0
     - [5:0] largest pop-to-result latency in cycles
   * - 0x001C
     - EVENTS
     - RO
     - 0
     - Trailers written to the record FIFO
   * - 0x0020
     - HITS
     - RO
     - 0
     - Fit results
   * - 0x0024
     - CLUSTERS
     - RO
     - 0
     - Cluster records written to the record FIFO
   * - 0x0028
     - STALLS
     - RO
     - 0
     - Cycles with ``s_axis_tvalid`` high, ``s_axis_tready`` low and ``CTRL.run`` = 1
   * - 0x002C
     - ERRORS
     - RO
     - 0
     - Events with any framing flag
   * - 0x1000 to 0x17FC
     - PEDESTAL
     - RW, stopped
     - none
     - Pedestal table word ``(paddr - 0x1000) / 4`` (0 to 511)
   * - 0x8000 to 0xBFFC
     - TEMPLATE
     - RW, stopped
     - none
     - Template memory ``m`` = ``paddr[13:12]``, word ``w`` = ``paddr[10:3]``; ``paddr[2]`` = 0 gives
       word bits [31:0], 1 gives bits [47:32] in [15:0] (writes ignore [31:16], reads return 0 there);
       ``paddr[11]`` is ignored, so each memory appears twice in its 4 KB window

Bits outside the fields read 0 and are ignored on write.

Counters are 32 bits and wrap. A write of 1 to ``CTRL[1]`` clears them and ``FIT_LATENCY``; an increment in the
same cycle is lost. ``EVENTS`` and ``CLUSTERS`` count a record when clustering writes it into the record FIFO, not
when it leaves the port, so records that wait in the FIFO behind a blocked output at a clear are not counted again.
``STATUS.idle`` is 1 when no event is in the input, no bank is full, and the hit queue, the fit lanes, the result
buffer, clustering and the record FIFO (its four entries include the record offered on ``m_axis``) are all
empty.

Table words
-----------

.. list-table:: Pedestal table word, one per strip (words 384 to 511 are unused)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - pedestal
     - Unsigned, ADC counts
   * - [17:10]
     - noise
     - Unsigned, ADC counts
   * - [30:18]
     - spare
     - Stored and read back, unused
   * - [31]
     - mask
     - 1 for a bad strip

A template word holds six signed 8-bit coefficients, coefficient ``s`` (for sample ``s``) in bits
[8s+7:8s], scaled so that a unit-norm template has a sum of squares of 16,384 (7 fraction bits). The template
of set ``S`` (0 to 15) and hypothesis ``h`` (0 to 63) is word ``16*S + h / 4`` of memory ``h mod 4``.

Resets
------

``core_rst_n`` resets the whole ``clk_core`` domain: settings return to their reset values, ``CTRL.run`` to 0,
counters to 0, and every event in flight is lost. The tables keep their contents. While the core is in reset,
``s_axis_tready`` and ``m_axis_tvalid`` are low (a record being offered is withdrawn) and every APB access ends
with ``apb_pslverr``. After ``core_rst_n`` rises, counting ``pclk`` rising edges from the rise (an access phase
begins at the edge at which the slave first samples ``apb_penable`` high), an access whose access phase begins at
edge 4 or earlier ends with ``apb_pslverr``, as may one that begins at edge 5 when the first ``pclk`` edge comes
within about two ``clk_core`` periods of the rise, because the APB side learns of the release through the core's
own synchronizer. From edge 6 on every access completes normally. ``s_axis_tready`` stays low
until software sets ``CTRL.run``. The first accepted beat after a core reset is beat 0 of an event, whatever its
markers say.

``presetn`` resets the APB slave alone. The datapath, the registers and the counters carry on. An access that
had already crossed into the core may still complete there (a write takes effect), but its response is lost.
The first access after ``presetn`` rises is answered by the rules above, after the core has finished any access in
flight.

A core reset that arrives within one ``pclk`` period after the core has carried out an access may end that access
with ``apb_pslverr`` or normally. A write has taken effect either way: a table word keeps it, while a setting is
then cleared by the reset itself. Software should read back what it wrote after any core reset. An access that
starts while the core is in reset, or in the two ``pclk`` cycles in which the APB side learns of it, never reaches
the core, unless ``presetn`` rose within the last six ``pclk`` edges. The slave then holds such an access, as it
holds any access in its warm-up, until the fifth ``pclk`` edge after ``presetn`` rises (the third with
``scan_mode`` high, which bypasses its reset synchronizer) and answers it as one whose access phase begins at that
edge.

A reset of either domain may arrive at any time. A reset held low for at least two cycles of its domain's clock
clears the whole domain as described above. A shorter pulse, down to a glitch, may leave part of the domain as it
was, but every APB access still ends, with ``apb_pslverr`` or normally, and none hangs. That holds for every
pulse that clears each flop that it reaches. The APB slave takes the core reset from the core's own
synchronizer, so a runt that clears that synchronizer reaches the slave as a whole pulse. A runt below the flops'
minimum reset pulse width that clears only the synchronizer's second stage gives a pulse that ends at the next
``clk_core`` edge, which can still be too short for some flops (design review row S15). If the APB master keeps an
access across a ``presetn`` pulse, the slave serves it again after the reset, so a write can be carried out twice.
No port accepts a transfer while the logic behind it is in reset.

A core reset never disturbs the macros. Every macro input and every macro clock enable comes from flops that
change only at ``clk_core`` edges, also when the core reset falls. An access that a macro takes at the first
``clk_core`` edge after the reset falls was started at the edge before, and it completes whole at that edge. A
table write whose acknowledge was raised is therefore written. From the second edge of the reset on, no macro is
enabled, and none is until the reset has ended.

With ``scan_mode`` high the reset synchronizers are bypassed for the asynchronous clears, so every asynchronous
reset pin follows its port. The synchronous clears behind the macros and the reset terms of the unit gates take
the core synchronizer's release without the bypass, so a core reset shorter than a ``clk_core`` cycle still clears
them, and the flops that sample them see the clear too (design review row S16). The APB rules above still hold:
the ready flag keeps the synchronizer's two-edge stretch in scan mode too, so an access that meets a core reset
ends with ``apb_pslverr`` or normally, and none hangs (row S13). One rule needs ``scan_mode`` low. A runt on
``core_rst_n`` that clears only some of the APB slave's flops can leave the request mask set and hang an access
(row S15), because in scan mode the mask's set pin takes the port. ``scan_mode`` itself changes only while both
resets are asserted, and both stay asserted for two cycles of their clocks after it falls (row S17).
