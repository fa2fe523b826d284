List-mode histogrammer interface
================================

The block has an event port on ``clk_core`` (west edge), a readout stream
on ``clk_core`` (east edge), an APB slave on ``pclk`` and the scan port
(north edge). The function behind them is in the specification
(*List-mode histogrammer specification*).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 100 MHz
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 40 MHz, asynchronous to ``clk_core``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``ev_valid``
     - in
     - 1
     - clk_core
     - west
     - an event is offered
   * - ``ev_data``
     - in
     - 48
     - clk_core
     - west
     - event word
   * - ``ev_ready``
     - out
     - 1
     - clk_core
     - west
     - the block takes the event; driven by a register
   * - ``ro_valid``
     - out
     - 1
     - clk_core
     - east
     - a bin word is offered
   * - ``ro_data``
     - out
     - 32
     - clk_core
     - east
     - bin value, signed, 16 fraction bits
   * - ``ro_last``
     - out
     - 1
     - clk_core
     - east
     - marks bin 8191
   * - ``ro_ready``
     - in
     - 1
     - clk_core
     - east
     - the DMA takes the word
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - north
     - APB control
   * - ``apb_addr``
     - in
     - 13
     - pclk
     - north
     - byte address; bits [1:0] are ignored
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - north
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - north
     - read data
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - north
     - transfer ends (one cycle)
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - north
     - transfer ended with an error and had no effect
   * - ``scan_en``
     - in
     - 1
     - 
     - north
     - scan shift enable; 0 in function
   * - ``scan_mode``
     - in
     - 1
     -
     - north
     - test mode; 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - north
     - scan chains 0 to 6 on ``clk_core``, 7 on ``pclk``

The event and readout ports follow valid/ready: a word moves at a
``clk_core`` edge at which valid and ready are both high. ``ev_data[47:34]``
(time of flight) is not read.

Registers
---------

All registers are 32 bits wide and reset by ``core_rst_n``. Bits not
listed read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4D4801
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ingest`` (RW); [1] ``readout``, [2] ``clear``, [3]
       ``swap_arm`` (write 1 to act, read 0)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x2
     - [0] ``busy``; [1] ``drained``; [2] ``armed``; [3] ``floored`` in
       the ECO revision, 0 in the base revision; [4] ``saturated`` in the
       metal-only ECO revision, 0 in the earlier revisions
   * - 0x010 to 0x030
     - ``R00`` to ``R22``
     - RW
     - 0x400 on the diagonal, else 0
     - [11:0] shadow rotation coefficient, in the order R00, R01, R02,
       R10, R11, R12, R20, R21, R22
   * - 0x034 to 0x03C
     - ``TX``, ``TY``, ``TZ``
     - RW
     - 0
     - [11:0] shadow translation
   * - 0x040
     - ``RADIAL_SCALE``
     - RW
     - 0
     - [15:0]
   * - 0x044
     - ``AXIAL_SCALE``
     - RW
     - 0
     - [15:0]
   * - 0x048
     - ``AXIAL_OFFSET``
     - RW
     - 0
     - [15:0]
   * - 0x04C
     - ``RING_PITCH``
     - RW
     - 0
     - [7:0]
   * - 0x050
     - ``RING_OFFSET``
     - RW
     - 0
     - [11:0]
   * - 0x060
     - ``CNT_ACCEPTED``
     - RO, write clears
     - 0
     - events accepted
   * - 0x064
     - ``CNT_DELAYED``
     - RO, write clears
     - 0
     - delayed events accepted
   * - 0x068
     - ``CNT_DROPPED``
     - RO, write clears
     - 0
     - events with all eight corners dropped
   * - 0x06C
     - ``CNT_MARKER``
     - RO, write clears
     - 0
     - markers accepted
   * - 0x0800 to 0x0FFC
     - table A
     - RW
     - kept
     - coordinate of crystal ``addr[10:2]`` on side A: [11:0] x,
       [27:16] y, other bits stored
   * - 0x1000 to 0x17FC
     - table B
     - RW
     - kept
     - the same for side B
   * - 0x1800 to 0x1FFC
     - both tables
     - RW
     - kept
     - a write goes to both tables, a read returns table A

Counters wrap at 2\ :sup:`32`. A write of any value to a counter clears it
at the action edge; an increment at the same edge is lost. The active
coefficient set is not visible; it resets to the same values as the shadow
set. Registers reset to their values at ``core_rst_n``; the coordinate
tables and the bins keep their contents through either reset.

Floor flag (ECO revision)
~~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO revision a delayed update that would take a bin below zero
writes zero, and sets ``STATUS.floored``. The flag stays set until the edge
that ends a readout or a clear. With ``CTRL.ingest`` set, the next frame
starts at that edge, so a read after the readout returns 0 or the next
frame's floor, and a read before the readout command can miss updates
still in the pipeline. Software reads the flag of a frame after the
readout command, from a ``STATUS`` read with ``busy`` and ``drained`` both
1, taken before the last readout word (``ro_last``) is taken. At that
point every update of the frame has been written and the flag has not yet
been cleared.

Saturated flag (metal-only ECO revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the metal-only ECO revision of the compact derivative an update that the
clamp holds at 0x7FFFFFFF sets ``STATUS.saturated``. The flag sets one edge
later than ``floored`` would for the same update, stays set until the edge
that ends a readout or a clear, and is read at the same point as
``floored``, from a ``STATUS`` read with ``busy`` and ``drained`` both 1
taken before the last readout word.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table access while ``CTRL.ingest`` is 1 or an accepted event waits
       for its lookup
     - ``apb_slverr``, no effect
   * - table access during a readout or clear
     - served (the coordinate tables are not used by readout)
   * - shadow coefficient write while armed
     - ``apb_slverr``, no effect
   * - ``swap_arm`` while armed
     - no change, no error
   * - readout or clear command while busy, or both bits in one write
     - ``apb_slverr``, no effect on any bit of the write
   * - ``CTRL.ingest`` written 1 while busy
     - taken; ``ev_ready`` rises when the block is idle again
   * - marker with the swap armed
     - the marker event and all later ones use the new set, arm cleared
   * - marker with nothing armed
     - counted, no other effect
   * - two markers in consecutive cycles with the swap armed
     - the first swaps and clears the arm, the second changes nothing
   * - marker reaching E4 at the action edge of ``swap_arm``
     - the marker sees the arm as it was before that edge, so it does not
       swap, and the arm is set
   * - ``RING_PITCH``, ``RING_OFFSET``, ``RADIAL_SCALE``, ``AXIAL_SCALE``
       or ``AXIAL_OFFSET`` written while events are in flight
     - an event uses the value that the register holds before its edge E2
       (ring pitch), E3 (ring offset), E(8+N) (both scales) or E(9+N)
       (axial offset) of the specification's *Pipeline*, so an event whose
       edge is the action edge uses the old value
   * - counter write at the edge of an increment
     - the counter reads 0 afterwards
   * - any APB transfer while the core is in reset
     - ``apb_slverr``, no effect
   * - APB transfer in the first ``pclk`` cycle after ``presetn`` rises
     - waits (``apb_ready`` low), then served
   * - ``presetn`` during a transfer
     - the transfer is lost; the core completes a pending access, and the
       slave waits for the acknowledge to fall before it takes the next
   * - ``core_rst_n`` during an APB transfer
     - the transfer is answered or ends with ``apb_slverr``; a table write
       that ended with ``apb_slverr`` may still have taken effect
   * - ``core_rst_n`` during a readout or clear
     - it ends; ``ro_valid`` low; bins not yet cleared keep their values
   * - ``core_rst_n`` with a bin write in flight
     - the write either completes or does not start; no other bin changes

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - drops every event in flight, ends a readout or clear, clears the
       readout FIFO, resets the registers and counters; ``ev_ready`` and
       ``ro_valid`` low from the third ``clk_core`` edge after it falls,
       the rest reset at the fourth;
       APB transfers end with ``apb_slverr`` while it lasts; tables and
       bins kept
   * - ``presetn`` alone
     - resets the APB slave only; ``apb_ready`` low; events, readout and
       registers carry on
   * - both
     - as both of the above

Minimum lengths: ``presetn`` 4 ``pclk`` cycles; ``core_rst_n`` 16
``clk_core`` cycles and at least 4 ``pclk`` cycles. After ``core_rst_n``
rises, ``CTRL.ingest`` is 0, so ``ev_ready`` stays low until software sets
it. An APB access in the first ``pclk`` cycle after ``core_rst_n`` rises
ends with ``apb_slverr`` until the APB side sees the core out of reset
(up to 3 ``pclk`` cycles plus 2 ``clk_core`` cycles), and is served after.
