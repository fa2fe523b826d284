Faster grade at 9.0 ns: restructuring, layout and sign-off
===========================================================

The faster grade ``lmh-fast`` runs ``clk_core`` at 9.0 ns in the base's
outline, pins, grid and feed points, with the floor revision's function.
The trial (runs, Faster grade trial) took the floor revision's netlist
through the tree stage and read -0.840 ns at global route. This record
covers the grade's own RTL patch, its proofs, the flow's changes, the first
routed layouts and their sign-off. The first figures are from the working
tree at commit 256d3b6: ``build/lmh-fast/`` built with ``make fast
THREADS=8`` (the route stage took 37 minutes and the closure stage 6), and
``signoff run signoff/lmh-fast.toml --record`` on it. The layout with the
base's pins follows, and the released layout is the tenth whole run's
(commit 10f518d, section Tenth whole run).

What changed
------------

**RTL of the grade** (``eco/fast/rtl.patch``, applied on top of the floor
patch to the grade's copy in ``build/lmh-fast/src``):

* Each bank keeps one copy of ``forward_one_hit`` and of
  ``forward_two_hit`` for each byte of the operand select. A copy is a
  one-bit register module ``lmh_hit_flop`` with ``keep_hierarchy``, so that
  synthesis's ``opt_merge`` cannot fold the copies into one flop (design
  review, finding 35). ``make check-hit-copies-fast`` reads the netlist and
  fails unless every bank holds all 64 copies, each driving its own net;
  ``check-hit-copies-fast-case`` synthesizes the grade without the
  attribute and the check then names 48 missing copies.
* The floor flag is one sticky register a bank in the control unit
  (``floored_bank[7:0]``), each set by its own bank's term and all cleared
  on the edge that ends a readout or a clear; ``floored`` is their OR.
* The clamp keeps its four results (finding 38). The add is not rewritten
  (finding 34).

Synthesis gives 56,983 cells (Yosys's count after flattening), 255 more
than the trial's netlist. On the synthesized netlist with no wires and
ideal clocks (``make report-loop-fast``), every bank's loop is 41 cells at
+4.119 ns; the derivative's netlist reads 42 cells at +4.077 ns. The add
itself was therefore never the problem that the trial's paths suggested.

**Proofs** (``make check-proofs-fast``, ``proofs/``, 4 s). Each changed
unit is put in a miter with the floor revision's unit, every output
compared in every step, and ``abc pdr`` (with ``aigsmt z3``) proves the
miter for all steps::

   PROOF lmh_bank: PASS, unbounded proof by abc pdr (2 s)
   PROOF lmh_control: PASS, unbounded proof by abc pdr (1 s)
   PROOF case hit_stuck: PASS, lmh_bank fails with a counterexample (u_sram.write_data at step 1, floor_update at step 1)
   PROOF case flag_late: PASS, lmh_control fails with a counterexample (floored at step 2)

The bank's SRAM and clock gates are cut out, so the SRAM read data and the
gates' outputs are inputs shared by both sides, and the SRAM and gate pins
are compared. Both banks start from one arbitrary state with every register
pair equal (each copy equal to the floor revision's hit register) and reset
free; the control units start from their own arbitrary states with reset
held for the first step. The planted cases tie one copy of a hit register
low and set the flags one edge late. k-induction with smtbmc and z3 did
not close on either unit (induction starts from unequal states that reset
never reaches), and a bounded run of the bank reached only 6 steps in 4
minutes, so the proof is pdr's.

**Bench.** The mutants check drew one mutant in the grade's new operand
select that the locked bench did not kill: ``gen_bank[7].u_bank``, operand
bit 20 stuck at 0 when forward register 1 is selected. No locked run
forwards a bin with bits that high. ``eco/fast/tb.patch`` (131 added lines,
none removed) adds a forwarded-bytes test at the end of ``+test=floor``,
since sign-off takes twelve bench runs at most and the floor revision's list
holds twelve. One bin of a line whose eight weights are odd steps through
every bit from 0 to 30 in every bank, in blocks of A, A, A, B that forward
through both registers, and the readout is compared with the model as in
every run. The floor run grew from 31,562 to 238,337 cycles (2.6 s more).
The mutant is now caught; a planted fault on bank 5's byte 3 through forward
register 2 fails too. The one survivor left, ``u_core_cdc.request_seen_low``
stuck at 1, is in logic that every released revision shares.

**Layout.** The grade's layout settings (``flow/layout_fast.tcl``) name
``u_control.clear_chosen_reg`` as the spare flops' clock reference, since
the single floor register is gone (finding 37). The tree and route stages
run steps of the grade's own (``flow/fast_steps.tcl``, named by
``LMH_LAYOUT_STEPS``; other revisions have none):

* Event input leaves. Registers on an event input path whose input hold
  misses the repair margin before any repair are moved, a group of at most
  seven, onto leaf buffers of their own, driven from higher in their own
  clock gate's tree until hold clears the margin or the top of the tree is
  reached.

* Closure. A last stage (``flow/fast_closure.tcl``, ``9_closure``) reads
  the final database with its extraction, sets each SRAM group's clock lead
  (below) and routes the touched nets again. The sign-off configuration and
  the own checks read its database.

The SRAM clock lead stays 0.8 ns (finding 36). The read path that it feeds
is the grade's tightest group at sign-off, and the write pins keep more
than 0.9 ns, so a shorter lead would move slack the wrong way. No hold cell
lands on a write data pin (61 hold cells on SRAM pins after the tree, all
on address and table data pins).

Before and after by path group
------------------------------

Worst setup slack at the slow corner, functional mode, in ns. The trial's
column is the floor revision's netlist at global route before the route
stage's repair (runs, Faster grade trial). The next column is the grade's
netlist at the same point, before the event leaves. The last two are the
grade's database with its extraction, read by the flow
(``scripts/report_groups.tcl`` with ``REPORT_SPEF_PREFIX``), before and
after the closure stage.

.. list-table::
   :header-rows: 1

   * - group
     - trial, global route
     - grade, global route
     - grade, final stage
     - grade, closure stage
   * - bank loop to SRAM write pins
     - -0.840
     - -0.822
     - +0.929
     - +0.828
   * - floor flag
     - -0.565
     - +0.427
     - +1.356
     - +1.356
   * - weights
     - -0.531
     - -0.704
     - +0.491
     - +0.491
   * - bank loop
     - -0.360
     - -0.022
     - +0.875
     - +0.875
   * - transform products
     - -0.256
     - -0.672
     - +0.613
     - +0.613
   * - event input
     - -0.173
     - +0.242
     - +0.286
     - +0.286
   * - bin map
     - -0.110
     - +0.128
     - +0.972
     - +0.972
   * - bank SRAM read
     - +0.567
     - +0.732
     - +0.325
     - +0.437
   * - table SRAM read
     - +1.921
     - +1.969
     - +1.546
     - +1.743

The weights, the transform products and the bin map were left to the
flow's sizing and buffering with sign-off's figures, as planned, and need
no restructuring: the carry-save products were not built.

Sign-off's worst ten setup endpoints at slow against the flow's final
reading of the same endpoints (``scripts/compare_slack.py``): the SRAM
read endpoints agree to the picosecond and the event inputs read 41 ps
harsher in the flow, so none differs by more than 50 ps. Hold at the fast
corner reads +0.064 ns in the flow (``apb_wdata[25]``).

The placement estimate and the global route
-------------------------------------------

The trial found the tree stage's placement estimate 0.9 ns kinder than the
global route. On the 930 worst global-route paths of the grade's tree
stage (``scripts/compare_estimates.tcl``), the data path takes 0.920 ns
more at global route on the worst 20. Wire delay is 0.008 ns of it; the
rest is cell delay from more load on every net (2.333 pF of wire against
3.037 pF on those paths' 280 nets). Split by cause:

.. list-table::
   :header-rows: 1

   * - cause
     - wire capacitance
     - delay, a path of the worst 20
   * - wire RC a micron on the router's layers
     - +0.025 pF
     - 0.065 ns
   * - route longer than the Steiner tree (beyond the next row)
     - +0.166 pF
     - 0.173 ns
   * - wire from each pin to its gcell's centre (7.2 um gcells)
     - +0.514 pF
     - 0.664 ns

Route length fits 1.014 times the Steiner length plus 3.54 um a pin. The
tight groups are cones of short nets with 2 to 7 pins, so they pay that on
every stage. The macro rows are not the cause (nets over an SRAM route at
1.06 times their Steiner length), and the router's layer mix averages 1%
above the flow's signal wire values. On the base's released database,
extraction agrees with the placement estimate within 2% on nets under
17 fF and adds no wire a pin, so the global route's estimate is the harsh
one on short nets (and reads long nets 1.26 times kinder than extraction).
A wire model scaled to match the global route (capacitance 1.268 and
resistance 1.231 times) brought the tight groups within 0.04 to 0.26 ns of
it, but read readout and the crossings 0.75 to 1.3 ns harsher than the
global route, so it was not taken. The flow keeps its wire model, and the
grade's layouts confirm it: the final database reads the same groups 0.8 to
1.8 ns better than the global route did, and the flow's final figures agree
with sign-off's.

What this means for the flow: the route stage's repair at global route
works against about 0.6 ns of load on short-net cones that the routed
wires do not have. On the grade it resized 61 cells and added 57 buffers,
taking -0.827 ns to a met reading with the 0.1 ns margin, which left the
final database 0.29 ns clear. The -0.25 ns floor before detailed routing
therefore stays as a safe gate.

Failed attempts
---------------

* Moving the ingest clock gate up the tree with the event leaves (a
  trial of the tree stage only): input hold without cells was +0.22 ns or
  more, but the event registers were then clocked 0.66 ns before the mean at
  the slow corner (0.14 ns at the fast corner), beyond the 0.5 ns that port
  registers may stray, and input setup fell to +0.098 ns after placement.
  Dropped.
* The first routed layout moved ``u_ingest.event_valid_reg``, which is on
  the ungated ``clk_core``, onto a leaf of the ingest clock gate, because
  the event leaves grouped registers by place alone. Sign-off caught it
  three ways::

     FAIL  gatesim      14 of 24 items passed
             fail final/test=workload: ... BENCH FAIL port ro_valid: dut 0, model 1 (clk_core cycle 14206, 127858.1 ns)
     FAIL  equiv        5 of 6 items passed
             fail registers: 1 of 5612 registers' next states differ from the synthesised netlist: u_ingest.event_valid_reg
     FAIL  rtl          5 of 6 items passed

  The step now groups registers by their own clock gate (or the clock port)
  and moves a register only inside that gate's tree. The second layout
  passed all three.

SRAM clock lead
---------------

The route stage tunes the lead at global route, as for every revision. On
the grade's first routed layout the lead check failed on the coordinate
SRAMs::

   INFO lead func slow: SRAM clock pins lead the registers by 0.564 to 0.830 ns, wanted 0.8 +- 0.2 ns
   FAIL lead: func slow: u_lookup.u_table_a.u_macro/A_CLK leads by 0.565 ns

Each group's lead moved by a different amount from the global route to the
extraction (with sign-off's capacitance scaling): north-west 0.781 to
0.622 ns, north-east 0.777 to 0.843, south-west 0.782 to 0.651, south-east
0.792 to 0.804 and the tables 0.834 to 0.583. The register mean fell by
0.19 ns, since the global route reads the tree's many short leaf nets with
its pin stubs (above), and the long branch wires moved by -0.18 to +0.14 ns
a group. No one target at global route would have put all five groups in
the window, so the lead is now set on the extracted database. The closure
stage reads each group's lead there and removes a delay cell of the
group's branch (or adds one) until the group lies within 0.8 +- 0.1 ns::

   CLOSURE lead north_west   loses clk_core_sram_north_west_delay18616 (sg13g2_buf_2, 0.099 ns)
   CLOSURE lead south_west   loses clk_core_sram_south_west_delay18618 (sg13g2_buf_2, 0.106 ns)
   CLOSURE lead tables       loses clk_core_sram_tables_delay20804 (sg13g2_buf_2, 0.106 ns)
   CLOSURE lead tables       loses clk_core_sram_tables_delay20808 (sg13g2_buf_2, 0.110 ns)
   CLOSURE routing: 3 nets routed again
   ROUTE 9_closure: 0 nets over the antenna ratio, 0 router violations

The leads are then 0.718 to 0.843 ns, and ``make check-clock-lead-fast``
reads 0.702 to 0.830 ns at slow (it reads the nominal extraction). The
stage took 6 minutes.

Event input hold
----------------

Before the event leaves, input hold at the fast corner read -0.090 ns
before any repair, and the trial's repair put two delay cells on 26 bits.
With the leaves, 33 of the 35 registers moved (32 below the ingest gate,
``event_valid`` on the ungated tree), and input hold before repair reads
+0.036 to +0.099 ns below the gate. The leaves reach the top of the gate's
tree there (one buffer below the gate), so they cannot go earlier, and the
repair still puts one delay cell on each of the 32 bits to reach its
0.15 ns margin: 32 hold cells on the event inputs, against 58 in the trial.
The event input group has +0.327 ns at sign-off. After the tree stage the
grade carries 1,985 hold cells; by the register pin, SRAM pin or port each
feeds, 1,295 are on scan inputs, 239 on APB registers, 136 in the banks,
112 in the CORDIC, 61 on SRAM pins (none on a write data pin), 32 on the
event inputs and 110 in other units. Input hold with no cell at
all is not met; it would need the event registers on a clock gate of their
own beside the event pins, ahead of the gate's tree.

With the base's pin places (below) the tree builder gave the ingest gate a
tree whose every level already drives eight loads, so the leaves had no
net to hang from. The first such run left five event leaves without a
driver, so 34 registers were unclocked; reading the leaves' drivers in the
tree stage's database showed it, and the run was stopped. A trunk buffer of its own on the gate's output, at the registers'
centre, made input hold worse (-0.155 ns against -0.067 ns), since the gate
then drives 400 um of wire. The step now tries the registers' own leaf
level and the levels above it, keeps a group on its own leaves when no
place clears more hold, and stops the stage if a leaf would stay without a
driver. With the base's pins all five groups of the ingest gate stay, so
the event inputs carry their hold cells as in the trial.

Sign-off
--------

``signoff run signoff/lmh-fast.toml --record --out build/signoff-fast-try4``
on the closure database (46 minutes; DRC ended at 2,756 s)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  placement    3 of 3 items passed, 44 s
   PASS  crossings    8 of 8 items passed, 57 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 106 s
   PASS  electrical   19 of 19 items passed, 106 s
   PASS  slack        36 of 36 items passed, 108 s
   PASS  corners      12 of 12 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  macros       11 of 11 items passed, 120 s
   PASS  mutants      2 of 2 items passed, 144 s
   PASS  constrained  19 of 19 items passed, 176 s
   PASS  clocks       16 of 16 items passed, 176 s
   PASS  exceptions   3 of 3 items passed, 177 s
   PASS  sdc          23 of 23 items passed, 177 s
   PASS  gatesim      24 of 24 items passed, 241 s
   PASS  power        4 of 4 items passed, 320 s
   PASS  routing      6 of 6 items passed, 462 s
   PASS  rtl          7 of 7 items passed, 487 s
   PASS  ir           2 of 2 items passed, 567 s
   PASS  lvs          11 of 11 items passed, 708 s
   PASS  drc          3 of 3 items passed, 2756 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lmh-fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote the grade's 17 figures to ``runs/signoff.csv``
(setup +0.327 ns at slow on ``ev_data[3]``, hold +0.057 ns at fast on
``apb_wdata[25]``, 181.1 mW on the workload at 111 MHz, of which 89.5 mW
in the SRAMs). The mutants check caught 29 of 30 and 20 of 20 with the
grade's bench patch. Port skew is 0.328 ns at slow (``ev_ready``), clock
slew 65 ps, static drop 0.084% (VSS) and 0.073% (VDD) at the base's feed
points. Every own script of the grade passed on the same database (``make
fast-checks``): the four-state run, scan shift through every chain, the
lead (0.702 to 0.830 ns), the layout, the loop at 9.0 ns (+2.056 ns on the
loop, +0.460 ns on every path it reads), the feed points, pin order and
floorplan against the base's files, the spares and their reach, the hit
copies and the proofs, and the lead check's case.

A fresh clone of commit 256d3b6 with an empty build folder and HOME (``make
fast THREADS=8``, 50 minutes) rebuilt the synthesized netlist and the
closure stage's DEF file byte for byte (SHA-256 ``9643589216c9dc42``). The
layout picture is ``runs/layout_fast.png``.

Pins
----

The grade's views were written once from the signed-off database, into a
scratch folder (``make views-fast LMH_VIEWS=build/views-try
LMH_VIEWS_FAST_PARASITICS=build/signoff-fast-try4/parasitics``, 2 minutes),
and its abstract was compared with release 1.2's base abstract (``make
check-lef-fast``). Size, pin names, directions and uses, and obstruction
layers matched, but 88 pins did not::

   PASS size: CLASS BLOCK, FOREIGN lmh_top 0 0, SIZE 3021.6 BY 2014.4
   PASS pins: 191 pins with the same direction and use
   FAIL shapes: 88 differences, apb_addr[11] Metal2: 1 missing (RECT 1533.02 2013.68 1533.22 2014.4), 1 extra (RECT 1528.22 2013.68 1528.42 2014.4); ...
   PASS obstruction layers: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

The event pins keep their order and places (``make check-pin-order-fast``
passed), but the pins on the north edge and the readout pins on the east
edge are placed by the pin placer within their edge ranges, from the
grade's own placement, so 53 APB pins and 35 readout pins moved. That
layout does not drop into the base's place, so the grade
signed off above is not the one to hand off.

The grade now places every signal pin exactly where release 1.0's routed
database has it. ``flow/lmh_pin_places.tsv`` holds the 189 signal pins'
layers and boxes, written by ``scripts/pin_places.tcl`` (``make
pin-places``) from the ninth whole run's base database, whose DEF file is
release 1.0's. The grade's layout settings name it, and the floorplan and
placement stages place the pins from it in place of the pin placer. ``make
check-pin-places`` writes the file again from the base's database and fails
when the two differ (one of the base's own scripts; a copy with one moved
pin fails the comparison). The grade's placed database, rebuilt with the
file (``make fast-place``), has all 189 pins on the file's places, and the
base's floorplan stage rerun with the change wrote the ninth run's DEF file
byte for byte (SHA-256 ``b7bae129b06a83f3``). With the APB pins where the
base has them, the placed grade reads -0.431 ns on a crossing path
(``u_regs.coeff[11]``, 9.0 ns bound) and -0.216 ns on the weights with
ideal clocks, where the earlier placement read no miss; the tree and route
stages repaired misses of twice that before. The grade laid out with the
base's pins follows (Layout with the base's pins).

Layout with the base's pins
---------------------------

The grade was then laid out again from commit 3a3dc45 in the working build
(``make fast THREADS=8``, 26 minutes from the floorplan to the closure
stage). The tree stage's repair left one hold miss of -0.765 ns at fast on
a ``pclk`` scan path (``u_apb.wdata[2]`` to ``u_apb.wdata[12]``, under the
1.0 ns hold uncertainty, RSZ-0064), which the route stage's repair mended
(+0.150 ns after it). Global route showed no overflow. The closure stage
found every lead within 0.8 +- 0.1 ns (0.728 to 0.880 ns) and changed
nothing. The flow's reading of the closure database, in ns at slow:

.. list-table::
   :header-rows: 1

   * - group
     - pins off the base's (256d3b6)
     - the base's pins (3a3dc45)
   * - event input
     - +0.286
     - +0.281
   * - transform products
     - +0.613
     - +0.449
   * - bank SRAM read
     - +0.437
     - +0.489
   * - weights
     - +0.491
     - +0.712
   * - crossings (9.0 ns bound)
     - +0.870
     - +0.809
   * - readout ports
     - +0.631
     - +0.928
   * - bank loop to SRAM write pins
     - +0.828
     - +1.069
   * - bank loop
     - +0.875
     - +1.215
   * - floor flag
     - +1.356
     - +1.496

Hold reads +0.101 ns at fast in the flow.

``signoff run signoff/lmh-fast.toml --record --out build/signoff-fast-try5`` on
the closure database::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        16 of 16 items passed, 25 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  crossings    8 of 8 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  parasitics   3 of 3 items passed, 106 s
   PASS  electrical   19 of 19 items passed, 108 s
   PASS  slack        36 of 36 items passed, 110 s
   PASS  corners      12 of 12 items passed, 114 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  macros       11 of 11 items passed, 136 s
   PASS  mutants      2 of 2 items passed, 154 s
   PASS  clocks       16 of 16 items passed, 179 s
   PASS  constrained  19 of 19 items passed, 179 s
   PASS  exceptions   3 of 3 items passed, 180 s
   PASS  sdc          23 of 23 items passed, 180 s
   PASS  gatesim      24 of 24 items passed, 243 s
   PASS  power        4 of 4 items passed, 342 s
   PASS  routing      6 of 6 items passed, 465 s
   PASS  rtl          7 of 7 items passed, 491 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  lvs          11 of 11 items passed, 711 s
   PASS  drc          3 of 3 items passed, 2799 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lmh-fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The grade's own scripts on this database (``make fast-checks``) all passed
but the spare reach::

   FAIL reach: clkbuf_3_2__f_u_lookup.u_write_data_gate.gated_clk at (259.44, 1234.17) um is 164.60 um from cluster g015, over 160.0 um
   FAIL reach: clkbuf_2_1_0_u_lookup.u_write_data_gate.gated_clk at (256.08, 1237.95) um is 164.37 um from cluster g015, over 160.0 um
   CHECK SPARE REACH FAIL (2)

Two clock buffers of the lookup's table write data gate lie just outside
the reach of the spare grid at the west end of the band, where the
placement with the base's pins put them. The limit stays 160 um; the fix
is a cluster there, which needs the stitch stage and everything after it
again, and it was made at the tables' edges (Spare reach). The lead reads
0.707 to 0.853 ns, the loop +2.118 ns on the loop and +0.506 ns on every
path the check reads at slow.

Spare reach
-----------

The spare grid's points that fall on the two coordinate tables were
dropped, which left the band just above table a and just below table b, in
the two west columns, as the farthest places from any cluster: about
170 um at the tables' edges midway between the columns, by the nominal
points. The two clock buffers above were placed there. The grade's
settings now set ``spare_table_edge``: a grid point on a table moves to the
table's nearer top or bottom edge, outside its halo, and a point that would
land in the channel is still dropped. That adds four clusters (``g002``,
``g004``, ``g012``, ``g014``) at 784.9 um and 1229.7 um, 102 in all. By
the nominal points, every placeable point of the band is then within
147.9 um of a cluster, the grid's own figure. The base's and the
derivative's settings do not set it, and their spare insertion and layouts
are unchanged (below). The stitch stage and all after it rerun.

Tenth whole run
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 10f518d with an empty build folder and an empty HOME built all five
revisions and ended after 11,764 s with exit 0 (``runs/whole_runs.rst``).
The grade's flow ran beside the base's and the derivative's and reached
its closure database 55 minutes in; its sign-off ran after the derivative
pair's. The closure stage read the leads at 0.704 to 0.878 ns and changed
nothing. The flow's reading of the closure database (``make``'s own
report, ``scripts/report_groups.tcl`` with the stage's extraction), in ns
at slow:

.. list-table::
   :header-rows: 1

   * - group
     - tenth whole run (10f518d)
   * - event input
     - +0.163
   * - transform products
     - +0.447
   * - bank SRAM read
     - +0.510
   * - crossings (9.0 ns bound)
     - +0.676
   * - readout ports
     - +0.792
   * - weights
     - +0.819
   * - bin map
     - +0.866
   * - bank loop to SRAM write pins
     - +1.135
   * - bank loop
     - +1.135
   * - floor flag
     - +1.607

Hold reads +0.110 ns at fast in the flow. Sign-off::

   SIGNOFF PASS lmh-fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.092 ns at slow on ``ev_data[32]`` (the flow reads +0.163 ns
on the same path; the crossing path ``u_apb.address[2]`` to
``u_regs.coeff[11]`` reads +0.676 ns in both), +0.676 ns in shift mode,
hold +0.110 ns at fast, +0.190 ns at typ and +0.323 ns at slow, clock skew
0.761 ns, port skew 0.188 ns, clock slew 65 ps, static drop 0.072% (VSS)
and 0.089% (VDD), 181.1 mW on the workload at 111 MHz (89.5 mW SRAMs,
30.1 mW clock), DRC with 0 markers of 862 rules and LVS on 270,033
instances. The mutants check caught 29 of 30 and 20 of 20. The record
check wrote the grade's 17 figures to ``runs/signoff.csv``.

Every own script of the grade passed in the same run: the four-state run,
scan shift through every chain (3,404 cycles of 40 ns), the lead (0.688 to
0.851 ns at slow, the specification's 0.8 ns for the grade), the layout
(54.58%), the loop at 9.0 ns (+1.927 ns on the loop, +0.525 ns on every
path it reads at slow), the feed points, pin order and floorplan against
the base's files, the spares, their reach::

   INFO outside the channel: 64950 cells, limit 160.0 um, worst 147.49 um (_067558_ to g073), 0 over
   INFO in the channel: 542 cells, limit 245.0 um, worst 239.64 um (u_lookup.sram_address_a\[8\]_reg to channel_east), 0 over
   CHECK SPARE REACH PASS

the 64 hit copies, the proofs with their planted differences, and the lead
check's case.

The grade's event inputs: 34 of the 49 event input ports (``ev_valid``
and ``ev_data``) reach their register through one hold cell each (counted
on the closure database by following each port's net to its register), as
in the layout from 3a3dc45.

Release 1.2's four final DEF files and synthesized netlists came out byte
for byte in the same run. The layout picture ``runs/layout_fast.png`` is
this run's closure database (``make fast-layout-png``).

Port paths in the flow
----------------------

Traced on the eleventh whole run's build (commit 240dfd7, the same layout;
scratch sessions, not committed). The grade's constraints give each port
delay ``at_mean_arrival``: the clock pin of the register whose arrival is
nearest the mean, chosen from the delays loaded when the SDC is read. The
closure stage, like every stage of the flow, reads the SDC before any
parasitics, so it picks a register on delays without wires; sign-off
reads its extraction first. The event input on the grade's closure
database, at slow:

.. list-table::
   :header-rows: 1

   * - session
     - reference register (late arrival at slow)
     - ``ev_data[32]``
   * - SDC, then the extraction, three corners (the closure stage)
     - ``gen_bank[4].u_bank.written_address[0]_reg`` (2.823 ns)
     - +0.163 ns
   * - the extraction, then the SDC, three corners
     - another register at the mean
     - +0.092 ns
   * - the extraction, then the SDC, slow alone
     - ``u_transform_b.product_translation[1][5]_reg`` (2.894 ns)
     - +0.092 ns

The mean is 2.756 ns midway between early and late at slow (2.894 ns late
with the 5% derate), so the closure stage's register clocks 71 ps early,
and every ``clk_core`` port path reads 71 ps off sign-off's: inputs kinder
(``ev_data[32]`` +0.163 against +0.092 ns), outputs harsher (``ev_ready``
+1.105 against +1.176 ns). On ``pclk`` the offset is 130 ps (``apb_rdata``
from the APB inputs +3.056 against +3.186 ns). Three corners loaded in
place of one move the reference by less than 2 ps on the derivative
(+0.665 against +0.667 ns on its event input), against 76 ps for the
order there (+0.741 ns with the SDC first).

Sign-off's own slow session replayed (its Liberty, database and
extraction, ``flow/lmh_fast_func.sdc`` read after the extraction) reads
``ev_data[32]`` at +0.092 ns, sign-off's figure, and the ten worst paths
from register to register of each group (recovery, crossings, ``clk_core``
and ``pclk``) read to the picosecond as the closure stage reads them: the
flow's extraction, scaled a corner, is sign-off's.

``scripts/report_groups.tcl`` now reads the SDC after the parasitics, so
its port groups read as sign-off's; on the same database it gives the event
input +0.092 ns, readout ports +0.721 ns and ``ev_ready`` +1.175 ns, and
every other group as before. The flow's stages still read the SDC first:
the route stage's repair works on port paths against a register chosen
without wires. Changing that changes every revision's layout, so it stays
open (README, Known weaknesses).

What was not checked
--------------------

* Before the tenth whole run the grade's views were written twice to
  scratch folders from the sign-off runs' extractions, and the abstract
  check (``make check-lef-fast``) compared each with release 1.2's base
  abstract: the first layout failed on 88 pins (above), and the layout with
  the base's pins passed::

     PASS size: CLASS BLOCK, FOREIGN lmh_top 0 0, SIZE 3021.6 BY 2014.4
     PASS pins: 191 pins with the same direction and use
     PASS shapes: 430 port shapes of 191 pins
     PASS obstruction layers: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

  The base's and the ECO revision's abstracts also pass against the base's,
  the derivative's fails on its size and 191 shapes, and a copy with one
  moved pin fails on that pin.
