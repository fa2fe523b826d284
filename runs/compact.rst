Compact derivative
==================

The compact derivative (``signoff/lmh-compact.toml``, name
``lmh-compact``) is the ECO revision's function (floor at zero,
``STATUS[3]``) laid out by the whole flow from the patched sources in the
second chip's slot of at most 2,900 x 1,500 um. Its settings are
``flow/layout_compact.tcl``, which reads the base's layout settings and sets
what the slot changes; its build folder is ``build/lmh-compact/``; its
feed points (``signoff/lmh-compact.feed.toml``), event pin table
(``doc/event_pins_compact.rst``) and picture (``runs/layout_compact.png``)
are its own. No setting that the base or the ECO revision reads changed.

Outline
-------

The slot takes the base's margins and bank rows as they stand:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bank row: 4 x 685.49 um, two 10 um gaps, the 60 um corridor
     - 2,821.96 um
   * - core: 5,999 sites of 0.48 um, 391 rows of 3.78 um
     - 2,879.52 x 1,477.98 um (4,255,873 um2)
   * - die: 10.08 um margins west and east, 11.34 um south, 10.68 um north
     - 2,899.68 x 1,500.00 um (4,349,520 um2, 28.5% less than 6,086,711 um2)
   * - row ends west and east
     - 28.32 and 29.24 um
   * - band between the bank rows
     - 707.24 um tall (1,220 um in the base)
   * - macros over the core
     - 2,272,778 um2, 53.4% of the core before any cell

A core of 6,000 sites would give a die 2,900.16 um wide, over the slot, so
5,999 is the widest. The die height is the slot's: 391 rows and the
margins fill 1,500.00 um. The floorplan stage prints the estimate from
synthesis beside it (718,016 um2 of cells, 2,272,778 um2 of macros).

Floorplan
---------

Edges as the base: the event port west, between the two coordinate tables'
outer edges; the readout east; APB, scan, resets and clocks north in the
corridor. The bank rows keep their orientation (pins facing the band), the
tables stay at the west end of the band, one above the other with their
pins facing each other, and 60 um from the west core edge.

The plan's figure of 50 um between the tables leaves 137.3 um above table A
and below table B, 131.3 um after the halos. The fallback, named before the
first run, was a wider channel between the tables. Three layouts were run,
each at 8 threads from the same synthesis of the patched sources (commit
8933078 with the derivative's files, before the route stage's incremental
global route reported its iterations):

.. list-table::
   :header-rows: 1

   * - tables apart
     - strips above and below
     - first global route
     - route stage, after hold repair
     - end
   * - 50 um (plan)
     - 131.3 um
     - ``GRT-0116``: overflow 2,015 after 50 extra iterations (Metal2 733,
       Metal3 676, Metal4 512, Metal5 94)
     - not reached
     - stopped; ``runs/compact_channel50.png``
   * - 100 um
     - 106.3 um
     - no overflow after 6 extra iterations; usage Metal2 48.9%, Metal3
       49.5%, Metal4 15.8%, Metal5 15.9%; 4,602,744 um of wire
     - 109 hold buffers; incremental route without overflow or extra
       iteration
     - routed, 0 violations, 0 antenna nets; flow setup +0.368 ns, hold
       +0.053 ns; ``runs/layout_compact.png`` (the seventh whole run's
       derivative, whose DEF is this run's)
   * - 150 um
     - 81.3 um
     - no overflow after 4 extra iterations; usage Metal2 49.1%, Metal3
       49.0%, Metal4 15.2%, Metal5 16.0%; 4,571,791 um of wire
     - 173 hold buffers; incremental route without overflow or extra
       iteration
     - routed, 0 violations, 0 antenna nets; flow setup +0.700 ns, hold
       +0.038 ns; ``runs/compact_channel150.png``

Release 1.0's route stage, rerun from its own clock-tree database with the
incremental route reporting, needed 4 extra iterations at the first global
route and none at the incremental route after its 158 hold buffers ("rerouting
461 nets", then the congestion report with no overflow on any layer). Its
routed database came out identical to the sixth whole run's (the same DEF),
so the report changes nothing else.

The judged point in the seventh whole run, the route stage's incremental
global route after setup and hold repair (the route stage's log, with the
incremental route reporting; no ``GRT-0101`` or extra iteration follows
either reroute)::

   compact derivative, tables 100 um apart: 109 hold buffers
   [INFO GRT-0009] rerouting 318 nets.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          172138         84216           48.92%             0 /  0 /  0
   Metal3          438274        216979           49.51%             0 /  0 /  0
   Metal4          454423         71671           15.77%             0 /  0 /  0
   Metal5          632021        100727           15.94%             0 /  0 /  0
   Total          1696856        473593           27.91%             0 /  0 /  0

   base (release 1.0's layout, the same DEF as the sixth whole run): 158 hold buffers
   [INFO GRT-0009] rerouting 461 nets.
   Metal2          318551         96771           30.38%             0 /  0 /  0
   Metal3          808576        211701           26.18%             0 /  0 /  0
   Metal4          838602         93126           11.10%             0 /  0 /  0
   Metal5         1129124         61069            5.41%             0 /  0 /  0
   Total          3094853        462667           14.95%             0 /  0 /  0

The derivative's Metal2 and Metal3 carry about the same demand as the base's
on 54% of the resources, so their usage is near half; Metal4 and Metal5
stay low, since the banks and tables leave Metal5 as the only layer over 53%
of the core.

Why 50 um failed. Of the 1,777 congested cells of the report, 1,660 lie
over the two tables, with a capacity of 0 on the layer of the overflow, and
1,199 of the 2,015 overflow over them is vertical. The tables block Metal1
to Metal4 and Metal5 runs east to west, so nothing crosses a table north to
south. The placement put lookup and ingest logic, ties and clock buffers in
the strips above and below the tables (577 nets ran through congested
cells over the tables, among them
``lookup_a_x[8]``, ``u_lookup.address_clk`` leaves and tie nets), and their
only legal way to the channel led round the tables' east ends, where the
channel's own nets already filled the tracks. In the base the same strips
are 394 um tall (388 um after the halos) and hold that logic without a
crossing.

Why 100 um. The channel between the tables, 88 um after the halos, takes
the lookup logic and the tables' pin buffers (placement picture), the strips
keep banks 0 and 4's pin buffers and loop logic, and nothing crosses a
table. It meets the bar at the judged point (no overflow, no more
congestion iterations than release 1.0 at the incremental route) with more
hold margin than 150 um, and moves the plan least. 150 um also met the bar,
with 2 fewer extra iterations at the first route and 0.33 ns more setup
slack, but 0.015 ns less hold slack in the flow's reading, and it narrows
the strips along banks 0 and 4 to 81 um.

The utilization of the first routed layout (100 um) is the figure that the
derivative's own floorplan and layout checks judge against, within 2
points (``scripts/check_compact.tcl``): 73.6% placed ((857,562 + 2,272,778)
/ 4,255,873 um2) and 75.61% routed ((944,956 + 2,272,778) / 4,255,873 um2),
cells without fill, decap and taps, macros included.

Against release 1.0
-------------------

Sign-off figures of the seventh whole run (commit 1b9a615), whose base and
ECO revision have the sixth run's DEF files, so the ECO column is release
1.0's:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO revision (release 1.0)
     - compact derivative
   * - die
     - 3021.60 x 2014.40 um, 6,086,711 um2
     - 2899.68 x 1500.00 um, 4,349,520 um2 (-28.5%)
   * - utilization (cells and macros over the core)
     - 53.76%
     - 75.61%
   * - cell area, placed cells
     - 941,772 um2, 64,710
     - 944,956 um2, 64,742
   * - wire length, vias
     - 3,423,508 um, 437,588
     - 3,479,351 um (+1.6%), 447,441
   * - wire capacitance, slow
     - 623.4 pF
     - 665.9 pF
   * - power on the workload (typ)
     - 160.4 mW (80.9 SRAMs, 25.2 clock)
     - 161.1 mW (80.9 SRAMs, 25.7 clock)
   * - setup, slow, func and shift
     - +0.640 ns, +1.833 ns
     - +0.057 ns, +1.086 ns
   * - hold, fast, typ, slow
     - +0.086, +0.180, +0.313 ns
     - +0.075, +0.142, +0.245 ns
   * - clock skew, port skew, clock slew
     - 0.764 ns, 0.173 ns, 74 ps
     - 0.667 ns, 0.226 ns, 115 ps
   * - clock latency (clk_core, slow)
     - 2.594 ns
     - 2.418 ns
   * - SRAM clock lead, slow
     - 0.774 to 0.976 ns
     - 0.659 to 0.827 ns
   * - static IR drop
     - 0.061%
     - 0.119% (VSS), 0.064% (VDD); 590 and 540 feed points
   * - DRC, LVS
     - 0 markers, 269,934 instances
     - 0 markers of 862 rules, 155,467 instances (fewer fillers)

Setup is the figure that moved. The worst path runs from the lookup's word
register of table A (``u_lookup.word_a[4]_reg``, ``sg13g2_sdfrbpq_1``) into
transform A's partial products: the register drives 192.5 fF at a 1.21 ns
slew (1.17 ns of delay) and the next NAND2 another 0.97 ns, so two weak
cells on long wires from the table end of the band take 2.1 ns. The flow's
final report, with all three corners and its own extraction, read +0.368 ns
on the layout; sign-off read +0.057 ns. The target is met, with little
margin, and the README lists it.
