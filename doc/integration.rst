Integration notes
=================

The histogrammer is delivered as one hard block, ``lmh_top``, with its GDS,
an abstract LEF, Liberty timing views at the three corners, the netlist, the
parasitics and the constraints of both modes. These notes give what the
chip top needs to place, clock, power and test it. The ports and registers
are in the interface description and the function in the specification.

Outline and pins
----------------

The die is a 3:2 rectangle. Its size follows the routed cell area and is
fixed at RTL freeze; the trial outline is 3037.92 x 2025.28 um with the core
10.08 um inside the die edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west
     - ``ev_valid``, ``ev_data[47:0]``, ``ev_ready``, in bit order facing
       the coordinate SRAMs
     - Metal3
   * - east
     - ``ro_valid``, ``ro_data[31:0]``, ``ro_last``, ``ro_ready``
     - Metal3
   * - north, in the 60 um corridor between banks 1 and 2
     - ``clk_core``, ``pclk``, ``core_rst_n``, ``presetn``, every ``apb_``
       and ``scan_`` port
     - Metal2 and Metal4

The ten SRAMs block Metal1 to Metal4 over their area, and the block uses
Metal1 to Metal5 for signals. TopMetal2 is left to the chip.

Clocks and timing budgets
-------------------------

``clk_core`` (100 MHz) and ``pclk`` (40 MHz) are asynchronous. The block's
port budgets count from the mean clock arrival at its registers, so the
chip's clock must reach the ``clk_core`` port with the latency that the
block's timing view states. The event port needs 6.5 ns of input delay and
6.5 ns of output delay on ``ev_ready`` from the coincidence sorter, whose
timing is unchanged from the previous part. The readout port has 4.5 ns on
both sides, APB 12.5 ns. Every register on a port path is clocked within
0.5 ns of the mean arrival, so the chip balances the sorter's registers,
the DMA's and the APB master's with the block's insertion delay at each
corner, as for any sink of its own tree.

In scan shift both clocks run at 25 MHz, ``scan_en`` and ``scan_mode`` are
1, and the eight chains are ``scan_in[i]`` to ``scan_out[i]``: chains 0 to
6 on ``clk_core``, chain 7 on ``pclk``. A scan test overwrites the
coordinate tables and the bins, so software loads the tables and clears the
bins after test.

Resets
------

Both resets may be asserted at any time. ``core_rst_n`` must stay low for
16 ``clk_core`` cycles and at least 4 ``pclk`` cycles, ``presetn`` for 4
``pclk`` cycles. The block synchronizes both.

Power
-----

The block's supply pins are TopMetal1 straps, 4 um wide at a 75.6 um
pitch, running north to south over the whole die. The chip's TopMetal2
straps cross them and feed the block at each crossing. The chip's
TopMetal2 straps run east to west, one VDD and one VSS strap in every
100.8 um, the first VDD strap 50.4 um and the first VSS strap 100.8 um above
the block's south edge. The block's static drop is judged with a feed point
at each crossing of a strap of the same net (``signoff/lmh.feed.toml``,
written by ``make feed-points``). The drop limit of 3% per rail applies to
the block alone; the chip's own grid drop comes on top.

Hand-off views
--------------

``make views``, after ``make signoff``, writes the block's views into
``build/lmh/views/``: a Liberty timing model for each corner
(``lmh_top_slow_1p08V_125C.lib``, ``lmh_top_typ_1p20V_25C.lib``,
``lmh_top_fast_1p32V_m40C.lib``), each written in a session with only that
corner loaded and with sign-off's extraction for it; the abstract LEF
``lmh_top.lef``; the netlist ``lmh_top.v``; the functional constraints
``lmh_top.sdc``; and the GDS ``lmh_top.gds``. The timing models are written
from the functional constraints without the ports' driving cells, so that
no arc counts an assumed driver; the chip's own drivers and loads apply at
its level.
