Design review
=============

The plan was reviewed before design work by working concrete cases through it: full-load event streams,
resets of each domain, scan capture, row widths and cell areas against the outline, and the clock gate
delays against the insertion budget. Each fault below was shown with a failing case, and the plan was
changed. A second pass over the plan (rows S1 to S4) added four more cases. The last column names the test
or run that covers each row, and says so where that test or run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All 144 hits of an event in strips 240 to 383. The reader spends about 280 reads on empty columns, the
       8-entry queue holds only 128 cycles of work, the lanes idle and the input stalls to about 2,450
       cycles per event.
     - high
     - Candidate map built by the writer. The reader skips columns that cannot hold a hit. Where the map
       cannot help, ``s_axis_tready`` drops before the next event's first beat and nothing is lost.
     - ``+test=workload`` (random, low and high bands, ``FIGURE cycles_per_event``, trailer bound)
   * - R2
     - The last cluster of an event waits for the next event's first hit, and an event without hits gets no
       trailer.
     - high
     - End-of-event record from zero suppression to clustering, which closes the event after that many
       results, at once for zero.
     - ``+test=partial``, ``+test=idle``, zero-hit event in ``+test=common_mode``
   * - R3
     - A bank or table behind one unit's coarse gate misses the other user's accesses.
     - high
     - Each macro has its own clock gate, enabled by the OR of its users.
     - ``+test=partial``, table load and read-back in ``+test=registers``
   * - R4
     - A group whose strips are all masked or all over threshold has a count of 0, and a divider returns all
       ones.
     - high
     - Common mode is 0 for a count of 0 and the divider is bypassed, in specification, model and RTL.
     - ``+test=common_mode`` (count 0, 1, 32 at -512 and +511)
   * - R5
     - A dead strip stored as 0 comes back as minus the common mode after the read-side subtraction and is
       fitted.
     - medium
     - Masked strips are left out of the mean and forced to zero after the subtraction.
     - ``+test=common_mode`` (masked strip beside a large common mode)
   * - R6
     - ``presetn`` falls between the core's two synchronizer edges, and the core writes a reset address and
       data.
     - high
     - Address and write data in ``pclk`` registers without reset, held until the acknowledge is seen low.
     - ``+test=apb_reset`` (pulse at each phase of a write)
   * - R7
     - ``core_rst_n`` pulses during an APB access: a read ends OKAY with cleared data, or a write is done
       twice.
     - high
     - Core-ready flag on the APB side, PSLVERR while not ready, read data held without reset, and the core
       takes a request only after seeing it low once.
     - ``+test=core_reset`` (pulse at each phase of a read and a write, access right after release)
   * - R8
     - Scan capture pulses both clocks, and a ``pclk`` request races into the first ``clk_core``
       synchronizer stage.
     - medium
     - Each capture pulses one clock only.
     - Scan shift simulation of the stitched netlist, which pulses one clock per capture
   * - R9
     - Pedestal table, bank and template on one edge need 1,798 um plus gaps and halos, more than the core
       width.
     - high
     - The pedestal table stands alone in the west half. The floorplan script checks each row's width.
     - Floorplan script row check, first placement run record
   * - R10
     - A 220 um channel between two template macros cannot hold two lanes (about 88,000 um2 of cells).
     - medium
     - Lane regions about 300 um high between the pin edges, reaching west as far as their area needs.
     - First placement run record (lane density and congestion)
   * - R11
     - The cell estimate was 17% below the planned 32,000 cells, so the core was drawn too small.
     - medium
     - The outline is planned from 32,000 cells and fixed from the real count at RTL freeze.
     - First synthesis record with cells per unit (29,345 cells at four lanes)
   * - R12
     - One clock gate level costs up to 0.65 ns, so two levels take 1.3 ns of the 2.7 ns insertion budget.
     - medium
     - Gates drive small loads, coarse gates only where the power targets need them, insertion measured by a
       script.
     - Insertion-delay script on every routed layout (1.61 ns largest, run4)
   * - S1
     - The core-ready flag is cleared asynchronously to ``pclk`` but steers the APB state machine, whose flops
       can capture it differently, so the master hangs or sees PREADY without PSLVERR. Simulation cannot show
       it.
     - high
     - The flag passes through a ``shr_sync`` on ``pclk`` before the state machine uses it.
     - Structure of ``shr_apb`` and sign-off's crossing check, which found the request leaving through a gate
       and passed once it left a register
   * - S2
     - One noisy sample over threshold in each of groups 0 to 6 sets every group's map bit, so a band of hits
       at strips 240 to 383 costs about 136 idle lane cycles per event.
     - high
     - One map bit per six-strip column, set only when the column is a candidate in three consecutive
       samples.
     - ``+test=workload`` (noisy single samples outside the band): 2,304 cycles per event
   * - S3
     - The output is blocked for 500 cycles while hits are fitted. Clustering cannot take results, and
       nothing stops the lanes, so results are overwritten and the event's trailer never leaves.
     - high
     - A hit is popped only when the result buffer has a place for it, counting the hits in the lanes. The
       lanes never stall after a pop.
     - ``+test=backpressure``, with the output held low for 500 and 5,000 cycles
   * - S4
     - The zero-suppression threshold is lowered between the filling and the reading of a bank. The map
       built with the old threshold skips a column that now holds a hit, and the result matches neither
       threshold.
     - high
     - Settings, like tables, can be written only while the block is stopped and idle. Other writes end
       with PSLVERR.
     - ``+test=registers`` (refused writes while running)
   * - S5
     - A core reset shorter than two ``pclk`` cycles ends before the APB side's ready flag has fallen. A
       request started in that window reaches a core that is already running, the write is done, and the
       access still ends with PSLVERR.
     - high
     - A second flag, set at once by the core reset, clears the request register that the core samples until
       the access has been refused. Found by the testbench's core reset sweep, not by a review, and not yet
       reviewed by anyone outside its design.
     - ``+test=core_reset`` (core reset at each phase of a read and a write)
