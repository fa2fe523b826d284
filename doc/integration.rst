Integration notes
=================

The histogrammer is delivered as one hard block, ``lmh_top``, in two
revisions: the base, and the ECO revision, which holds bins at zero
(specification, Floor at zero). Both have the same outline and the same
pins, and each comes with its GDS, an abstract LEF, Liberty timing models at
the three corners, the netlist, the parasitics and the constraints of both
modes. These notes give what the chip top needs to place, clock, power and
test the block. The ports and registers are in the interface description
and the function in the specification.

Outline and pins
----------------

The die is 3021.60 x 2014.40 um, a 3:2 rectangle fixed at RTL freeze. The
core is 3001.44 x 1992.06 um (527 rows of 6253 sites). It lies 10.08 um
inside the west and east die edges, 11.34 um above the south edge and
11.00 um below the north edge, because rows start on a multiple of their
3.78 um height.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west, facing the coordinate SRAMs
     - ``ev_ready``, ``ev_valid``, ``ev_data[0]`` to ``ev_data[47]``, south
       to north (Event pin order, below)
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
6 on ``clk_core``, chain 7 on ``pclk``, and ``core_rst_n`` and ``presetn``
are held high for the whole shift. The SRAMs are neither read nor
written while ``scan_en`` is high, but a capture cycle can write a word, so
software loads the tables and clears the bins after a test with capture
cycles.

Resets
------

Both resets may be asserted at any time in functional mode.
``core_rst_n`` must stay low for 16 ``clk_core`` cycles and at least 4
``pclk`` cycles, ``presetn`` for 4 ``pclk`` cycles. The block synchronizes
both.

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

Fill
----

The block's rows hold filler cells only; its GDS has no metal or active
density fill, and the block's DRC did not check density. The chip adds
density fill over the block as over the rest of the die and checks it at
assembly.

Hand-off views
--------------

Every revision is handed off as the same set of files. ``make views``
writes them after each revision's sign-off run, into
``build/views/base/``, ``eco/``, ``compact/``, ``compact-eco/`` and
``fast/`` (``make views-base`` and the like write one of them). Every view
comes from the revision's signed-off database with its netlist and GDS, and
from the extraction of its sign-off run. Nothing is rebuilt, and the run
stops before it writes anything when an input of any revision is
missing.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - used for
   * - ``lmh_top_slow_1p08V_125C.lib``, ``lmh_top_typ_1p20V_25C.lib``,
       ``lmh_top_fast_1p32V_m40C.lib``
     - Liberty timing model, one for each corner
     - timing of the top with the block as one cell
   * - ``lmh_top.lef``
     - abstract LEF
     - floorplan, placement and routing of the top
   * - ``lmh_top.gds``
     - layout
     - chip assembly, DRC and LVS
   * - ``lmh_top.v``
     - netlist without fill cells
     - LVS, gate-level simulation and flat timing
   * - ``lmh_top_slow_1p08V_125C.spef``, ``lmh_top_typ_1p20V_25C.spef``,
       ``lmh_top_fast_1p32V_m40C.spef``
     - parasitics, one file for each corner, from sign-off's extraction
     - flat timing with the netlist
   * - ``lmh_top_func.sdc``, ``lmh_top_shift.sdc``
     - constraints, one file for each mode
     - timing the block with its netlist and parasitics, at the block's own
       port budgets

Each timing model is written in a session that loads only its own corner,
because with several corners loaded the fast model's arcs would take the
slow corner's clock path and hide hold misses at the chip. The models are
written from the functional constraints without the ports' driving cells,
so that no arc counts an assumed driver, and the chip's own drivers and
loads apply at its level. They cover functional mode only, so the chip
times scan shift through the block flat, with the netlist, the parasitics
and ``lmh_top_shift.sdc``.

The constraint files are the block's own constraints of each mode, written
out after they were read with the extraction of all three corners. Every
port delay then refers to the clock pin of the register nearest the mean
clock arrival at all three corners, so the files read without the helper
procedures that the block's own constraints call. They keep the drivers and
loads that the port budgets assume.

The abstract LEF blocks Metal1 to TopMetal1 over the whole die and gives
the supply pins as the TopMetal1 straps (Power, above), so the chip routes
over the block on TopMetal2 only.

Event pin order
~~~~~~~~~~~~~~~

The 50 event pins are 0.72 x 0.20 um Metal3 rectangles on the west die
edge, 0.84 um apart. The table gives each pin's centre from the die's
lower-left corner, south to north. It is written from the routed database
by ``make pin-order``, and ``make check-pin-order`` fails when a database's
event pins differ from it. The ECO keeps every pin where it is, and
``make views`` checks each revision's event pins against this table before
it writes that revision's views.

.. include:: event_pins.rst

Revision differences
~~~~~~~~~~~~~~~~~~~~

The two revisions have the same ports, pins and pin order, outline, power
grid and clock tree, and the same constraints. Inside, the ECO revision
differs in three ways:

* Each bank writes zero where a delayed update would take a bin below
  zero, where the base saturates at 0x80000000. No bin of the ECO revision
  is ever negative.
* ``STATUS[3]`` is the sticky ``floored`` flag, which reads 0 in the base.
  Software reads it as the interface description states (Floor flag).
* One more scan flop, ``u_control.floored_reg``, stands in one ``clk_core``
  chain, which is one flop longer. The test program's chain lengths come
  from the revision's netlist.

The ECO revision's views are used with its GDS, and the base's with the
base's. The port timing of the two revisions is the same to within the
figures in the README.

Compact derivative
------------------

The compact derivative (``lmh-compact``) is a third revision of the block
for the second chip's slot of at most 2,900 x 1,500 um. Its function is
the ECO revision's (floor at zero, ``STATUS[3]``), and its ports, modes,
budgets, scan chains, clocks and constraints are the same. It is laid out
anew by the whole flow, so its placement, clock tree, scan order and
routing are its own; only the pin edges and the grid's rule are shared with
release 1.0.

.. list-table::
   :header-rows: 1

   * - item
     - compact derivative
   * - die
     - 2,899.68 x 1,500.00 um
   * - core
     - 2,879.52 x 1,477.98 um (391 rows of 5,999 sites), 10.08 um inside
       the west and east die edges, 11.34 um above the south edge and
       10.68 um below the north edge
   * - pins
     - the edges, layers and order of Outline and pins (above): events
       west, readout east, the rest north in the 60 um corridor between banks
       1 and 2; the event pins' own table is below
   * - supply
     - TopMetal1 straps north to south, 4 um wide at a 75.6 um pitch, as in
       release 1.0
   * - chip grid
     - the first chip's rule: TopMetal2 straps east to west, one VDD and one
       VSS strap in every 100.8 um, the first VDD strap 50.4 um and the first
       VSS strap 100.8 um above the block's south edge
   * - feed points
     - ``signoff/lmh-compact.feed.toml`` (``make compact-feed-points``),
       590 VDD and 540 VSS crossings; the base's file is not used
   * - views
     - ``build/views/compact/`` (``make views-compact``), the same set of
       files as Hand-off views (above)

Use the derivative's views with its own GDS, and none of release 1.0's
with it: its Liberty models, SPEF, LEF and netlist differ. The test
program's chain lengths come from the derivative's netlist, since its scan
order follows its own placement.

The event pins are on the west die edge between the coordinate tables, at
other heights than release 1.0's. ``make compact-pin-order`` writes the
table from the derivative's routed database, and ``make
check-pin-order-compact`` fails when the database differs from it.

.. include:: event_pins_compact.rst

Metal-only revision
-------------------

The compact derivative of release 1.2 carries spare cells: 57 clusters of
22 cells (two-input NAND and NOR, inverters, AOI21, OAI21, XOR2, MUX2, an
8x buffer, two delay cells, two scan flops and two antenna diodes, with
their ties) on a grid over the band and beside each bank, the register
file, the ingest and the readout. Their places and ties are listed in the
derivative's build folder (``spares.tsv``, ``spare_clusters.tsv``). Once
the second chip's base layers are made, a late fix can rewire them with
metal and vias alone.

The metal-only revision (``lmh-compact-eco``) is the first such fix: it
adds the sticky ``STATUS[4]`` (``saturated``, the interface description's
Saturated flag) to the derivative. Its cells, their places, the pins, the
outline, the grid, the feed points and the clock tree are the
derivative's; only wires and vias on Metal1 to Metal5 differ. Its spare
flops were already on the chains, so the chains keep their lengths and
order; the test program's patterns still come from the revision's own
netlist, since the flag's logic now feeds those flops.

``make views`` writes the metal-only revision's views into
``build/views/compact-eco/`` (``make views-compact-eco``), from its own
database, netlist, GDS and sign-off extraction, the same set of files as
Hand-off views (above). The chip takes the metal-only revision's GDS,
netlist, SPEF files and Liberty models together; its abstract LEF and its
two SDC files are byte for byte the derivative's (eighth whole run), so the
top's floorplan, routing and constraints stay as they are. Like the
derivative's, its timing models are written with the derivative's corners:
the flow platform's cell Liberty, which sign-off reads.

Faster grade
------------

The faster grade (``lmh-fast``) runs ``clk_core`` at 9.0 ns (111.1 MHz)
and drops into the base's place on a chip whose coincidence sorter delivers
111 M events/s. Its outline, pins, pin layers and shapes, pin order, power
straps, feed points and obstruction layers are the base's, so the chip's
floorplan, power grid and routing stay as they are when its abstract
replaces the base's. ``make views`` writes its views into
``build/views/fast/`` (``make views-fast``) and then compares its abstract
LEF with the base's: size, every pin's name, direction, use, layers and
shapes, and the obstruction layers (``make check-lef-fast``; a copy with
one moved pin fails, ``make check-lef-fast-case``).

Use the grade's Liberty models, netlist, SPEF files, SDC files and GDS
together, and none of the base's with them. Its port budgets are the
base's in ns (6.5 ns on the event port, 4.5 ns on the readout port, 12.5 ns
on APB), and ``clk_core`` reaches it at 9.0 ns, so the chip's constraints
change only in the clock's period. On the sign-off workload at 111 MHz
it draws 181.1 mW at the typical corner (89.5 mW in the SRAMs), against
160.4 mW for the ECO revision at 100 MHz, so the chip's supply budget for
the block grows by about an eighth; the static drop at the base's feed
points is 0.072% (VSS) and 0.089% (VDD) (tenth whole run, release 1.3). Its function is the ECO revision's
(floor at zero, ``STATUS[3]``), cycle for cycle at every port. The test
program's chain lengths come from the grade's netlist, since its scan order
follows its own placement.

