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

Re-laid with spare cells (release 1.2)
--------------------------------------

Release 1.2 lays the derivative out again with spare cells, so that the
second chip can take a late fix by metal alone, and with the flow reading
timing as sign-off does (design review, findings 27 to 30). Outline, pins,
pin order, grid and feed points are release 1.1's: the event pin table and
the feed-point file are unchanged, and their checks pass against them.
This layout replaces release 1.1's; release 1.1 stays buildable at its
commit.

Spare clusters
~~~~~~~~~~~~~~

A cluster holds what a flag, a small count or compare, a decode or a mux
fix needs: 2 NAND2, 2 NOR2, 2 inverters, an AOI21, an OAI21, an XOR2, a
MUX2, an 8x buffer for a millimetre of wire, 2 delay cells for hold, 2 scan
flops with reset and 2 antenna diodes (17 cells). Its 26 tied-low inputs
and 2 tied-high resets take 4 tie-low and 1 tie-high cells at up to 8 loads
a tie, so a cluster is 22 cells in three rows at most 36 um wide.

The grid spans the band between the bank rows' halos (y 402.71 to
1,097.95 um) in four rows at 1/8, 3/8, 5/8 and 7/8 of its height, 173.8 um
apart, and the core's width in 12 columns 240 um apart. No point of the
band is then more than sqrt(120^2 + 86.9^2) = 148.2 um from a grid point.
The four points on the two coordinate tables are dropped, leaving 44; the
first and last rows of the two western columns fall in the strips below
table B and above table A. The channel between the tables, the
derivative's routing hot spot, gets none; a cluster stands at each of its ends instead (west of the
tables and at the channel's east mouth), so every cell in it is within
245 um of one. One more cluster stands beside each bank's cells, the
register file, the ingest and the readout, at their mean place after global
placement (11). That is 57 clusters of 22 cells, 1,254 cells.

Spares are placed at the start of the stitch stage (``flow/spares.tcl``),
after global and detailed placement and before the chains are cut, on free
rows nearest each point, and fixed there; the legalizer then moves the
logic around them (23.5 um at most). Spare gates, ties and tie nets are
dont_touch, flops only fixed. The flops take ``clk_core`` ungated and the
nearest flop's scan enable, so the stitcher puts them on the chains like
any other. The stage writes the insertion lists ``spares.tsv`` and
``spare_clusters.tsv``, against which ``make check-spares-compact`` holds
the routed database (cell, place, orientation, status, ties, dont_touch).
``make check-spare-reach-compact`` holds every logic cell within 160 um of
a cluster's centre (the grid's 150 um with 10 um for the clusters' legal
places) and within 245 um in the channel.

Trial runs
~~~~~~~~~~

Each trial ran the whole flow at 8 threads from the same synthesis of the
patched sources into a build folder of its own; the first was also signed
off.

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - result
   * - 1 (flow of 9e5712d)
     - spares; the flow's repair and reports on sign-off's Liberty and
       capacitance scaling; setup repaired to 0.1 ns at global route
     - incremental route after hold repair: no overflow, no extra
       iteration (rerouting 237 nets); routed with 0 violations. Sign-off
       failed slack only: setup -0.150 ns from ``apb_enable`` to
       ``u_apb.apb_slverr_reg`` (twelve delay cells from hold repair at the
       tree), and hold +0.049 ns at fast on a scan path, under the
       specification's 0.05 ns; DRC, LVS, equivalence and the rest passed
   * - 2
     - as 1, hold buffers leave 0.5 ns of setup slack
     - stopped at the route stage: the tree stage's hold repair put the
       same twelve cells on the path, whose estimate there (+0.54 ns) was
       above the margin
   * - 3
     - hold buffers leave 1.0 ns of setup slack
     - stopped after the tree stage, unjudged, for trial 4
   * - 4 (373e590)
     - as 3, hold repaired to 0.15 ns
     - flow's final reading -0.629 ns on ``apb_sel`` to
       ``u_apb.apb_slverr_reg``, with twelve delay cells and 2.5 ns of hold
       slack left on that path at fast
   * - 5 (9df3a7b)
     - hold repaired to 0.15 ns, pclk hold uncertainty at the
       specification's 1.0 ns
     - incremental route after hold repair: no overflow, no extra
       iteration (rerouting 686 nets after 2,244 hold buffers at the tree
       stage and 2 at the route stage); the APB paths kept 2.09 ns of
       setup at global route. Flow and sign-off both read setup +0.180 ns and hold
       +0.081 ns (``signoff run --only timing``); this is the layout of
       the whole run

The twelve delay cells sat on the APB input paths, where hold repair
shares them between every endpoint of a port. The base's flow holds
``pclk`` to 0.15 ns more hold uncertainty than the specification because
its reading was kinder than sign-off's; with the derivative's flow reading
as sign-off does, that extra demand, and the larger hold margin, bought
delay cells that one endpoint needed and another paid for in setup (each
weak delay cell's wire also extracts heavier than its global-route
estimate: +0.51 ns there on trial 2, -0.15 ns at sign-off on trial 1).

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

Release 1.1's derivative read +0.368 ns in the flow's final report and
+0.057 ns at sign-off on its worst path. Timing the same routed database
with each side's inputs in turn showed two causes, in opposite directions:

* Extraction. Both extract with the kit's nominal rules, but sign-off
  scales capacitance by 1.12 at slow and 0.88 at fast (its corners note:
  "max and min RC are its capacitance times 1.12 and 0.88"), where the
  flow read the nominal file at every corner. With sign-off's scaled file
  and the flow's Liberty the path read -0.226 ns.
* Liberty. The flow reads the kit's cell Liberty (revision 0.1.4), sign-off
  the flow platform's copy (revision 0.1.3). They differ in pin
  capacitances, which the kit's copy gives as wider ranges, and in part of
  the timing tables (1,820 table rows of the slow corner's file). With
  sign-off's Liberty and scaled extraction the path read +0.0567 ns,
  sign-off's figure to the picosecond.

The derivative's stages now read the platform's Liberty and scale
capacitance alone by corner in their wire model (``flow/layout_compact.tcl``,
CORNERS), and every final report reads a copy of the extraction a corner
with sign-off's scale (``8_final_slow.spef`` and the others; the nominal
file stays for the checks and the ECO stages). The base and the ECO
revision keep their repair settings, so release 1.0's layout is unchanged.

The ten worst setup endpoints of sign-off at slow in functional mode,
beside the flow's final reading (``scripts/compare_slack.py``, which fails
beyond 50 ps or on an endpoint missing from the flow's 100 worst of a
group; it fails on release 1.1's reports, where the worst endpoint differs
by +0.311 ns and the flow listed one endpoint a group), from the eighth
whole run (commit 8fe6507), ``build/lmh-compact/reports/8_final_worst.txt``
against sign-off's ``timing/func/slow_1p08V_125C/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - endpoint
     - startpoint
     - sign-off (ns)
     - flow (ns)
   * - ``u_transform_b.product[3][22]_reg/D``
     - ``u_lookup.word_b[1]_reg/Q``
     - 0.180
     - 0.180
   * - ``u_transform_b.product[3][19]_reg/D``
     - ``u_lookup.word_b[1]_reg/Q``
     - 0.313
     - 0.313
   * - ``u_transform_a.product[3][21]_reg/D``
     - ``u_lookup.word_a[3]_reg/Q``
     - 0.450
     - 0.450
   * - ``u_transform_b.product[3][23]_reg/D``
     - ``u_lookup.word_b[1]_reg/Q``
     - 0.490
     - 0.490
   * - ``u_transform_b.product[0][22]_reg/D``
     - ``u_lookup.word_b[1]_reg/Q``
     - 0.519
     - 0.519
   * - ``u_transform_a.product[3][23]_reg/D``
     - ``u_lookup.word_a[3]_reg/Q``
     - 0.522
     - 0.522
   * - ``u_transform_a.product[6][20]_reg/D``
     - ``u_lookup.word_a[3]_reg/Q``
     - 0.549
     - 0.549
   * - ``u_transform_b.product[3][21]_reg/D``
     - ``u_lookup.word_b[1]_reg/Q``
     - 0.559
     - 0.559
   * - ``u_transform_b.product[3][20]_reg/D``
     - ``u_lookup.word_b[1]_reg/Q``
     - 0.563
     - 0.563
   * - ``u_transform_b.product[3][18]_reg/D``
     - ``u_lookup.word_b[1]_reg/Q``
     - 0.573
     - 0.573

The script's verdict: ``COMPARE PASS: 0 of 10 endpoints differ by more than
0.050 ns or are missing``.

Register paths agree to the picosecond. Paths from input ports read about
0.11 ns harsher in the flow, since the port delays refer to the register
nearest the mean clock arrival, which the flow picks with all three corners
loaded and sign-off with one; none is among the ten worst.

The launch of release 1.1's worst path, ``u_lookup.word_a[4]_reg``, now
drives a buffer and four gates, and its worst path reads +0.850 ns. The
worst path is transform B's partial product from ``u_lookup.word_b[1]_reg``
(20.6 fF on two loads), +0.180 ns, read alike by the flow and sign-off.

Judged point and figures
~~~~~~~~~~~~~~~~~~~~~~~~

The route stage's incremental global route after setup and hold repair in
the eighth whole run (2,244 hold buffers at the tree, 2 at the route stage;
6 extra iterations at the first global route and none after this one)::

   [INFO GRT-0009] rerouting 686 nets.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          172138         85543           49.69%             0 /  0 /  0
   Metal3          438274        217035           49.52%             0 /  0 /  0
   Metal4          454423         71422           15.72%             0 /  0 /  0
   Metal5          632021        102224           16.17%             0 /  0 /  0
   Total          1696856        476224           28.07%             0 /  0 /  0

Sign-off figures of release 1.1's derivative (seventh whole run) and of
this one (eighth whole run):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - placed cells, cell area
     - 64,742, 944,956 um2
     - 66,457 (1,254 spares, 1.9%), 972,734 um2
   * - utilization (cells and macros over the core)
     - 75.61%
     - 76.26%
   * - wire length, vias
     - 3,479,351 um, 447,441
     - 3,497,109 um, 455,005
   * - setup, slow, func and shift
     - +0.057 ns, +1.086 ns
     - +0.180 ns, +1.705 ns
   * - hold, fast, typ, slow
     - +0.075, +0.142, +0.245 ns
     - +0.081, +0.184, +0.277 ns
   * - flow's final reading of setup and hold
     - +0.368 ns, +0.053 ns
     - +0.180 ns, +0.081 ns
   * - clock skew, port skew, clock slew
     - 0.667 ns, 0.226 ns, 115 ps
     - 0.559 ns, 0.332 ns, 92 ps
   * - SRAM clock lead, slow
     - 0.659 to 0.827 ns
     - 0.665 to 0.788 ns
   * - power on the workload (typ)
     - 161.1 mW (80.9 SRAMs, 25.7 clock)
     - 163.5 mW (80.9 SRAMs, 27.3 clock)
   * - static IR drop, VSS and VDD
     - 0.119%, 0.064%
     - 0.140%, 0.064%
   * - DRC, LVS
     - 0 markers of 862 rules, 155,467 instances
     - 0 markers of 862 rules, 154,731 instances

The 2,246 hold buffers (release 1.1: 1,927) come from the larger hold
margin and from reading hold with sign-off's Liberty; the derivative's
own floorplan and layout checks still judge utilization against release
1.1's first figures (73.6% placed, 75.61% routed), within 2 points.
