Whole sign-off runs
===================

Each run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh
clone of the named commit with an empty build folder and an empty HOME: the
flow from synthesis to GDS, ``signoff run signoff/lmh.toml`` (every check,
both modes, three corners) and the project's own scripts.

First whole run (commit ab767c8)
--------------------------------

The first run with the frozen 53% outline, the clock nets split to 8 loads
after the tree, the repair margins for slew and capacitance at global
route, and the flow's extra 0.1 ns of pclk hold margin. It took 6,155 s
(flow about 40 minutes, sign-off 88 minutes, of which DRC 58).

Verdict: ``SIGNOFF FAIL``, 26 checks passed; failed: slack (only because
the pending row for the old hold miss had nothing left to cover); open:
rtl, electrical.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, slow, func
     - +0.878 ns (``ev_data[27]`` into ``u_ingest.event_data[27]_reg``)
   * - hold, fast, func and shift
     - +0.010 ns (bank 1, ``add_value[29]_reg`` to the scan input of
       ``forward_one[30]_reg``)
   * - clocks
     - pass: skew 0.565 ns, port skew 0.314 ns, clock slew 132 ps (typ)
   * - electrical
     - 2 SRAM read-data outputs over 64 fF at the slow corner: bank 4
       ``A_DOUT[6]`` 68.43 fF, table B ``A_DOUT[7]`` 66.77 fF; no output
       over 300 fF, no fanout over 8
   * - rtl
     - 62 of 5532 registers differ, all CORDIC angle registers, 9 RTL
       registers unpaired (registers with a constant input folded by
       synthesis, ``synthesis.rst``)
   * - power
     - 158.6 mW on the workload (81.3 mW in the SRAMs, 24.4 mW clock)
   * - IR drop
     - 0.089% (VSS), fed over every TopMetal1 strap
   * - DRC, LVS, antennas, routing
     - pass: 0 deck markers (862 rules), LVS 268,463 instances and 62,380
       nets compared, 0 router markers
   * - area
     - die 3021.60 x 2014.40 um, cell area 907,376 um2
   * - own scripts
     - four-state, scan shift (8 chains, 5,495 flops), clock lead (0.757
       to 0.937 ns at slow), layout and bank loop: pass

Fixes taken into the next run: every SRAM output drives a buffer at the
macro edge (the two read-data wires were 250 to 260 um long to a buffer
near their load); synthesis keeps registers whose input is constant; the
pending list is empty.

The ECO stage (``flow/eco_fix.tcl``), now one session, was tried on a copy
of this run's database: its edits took 111 new or resized cells and 109
nets, but the detailed router again assigned tracks for all 412,199 guides
and reached 469,907 violations in its first iteration (Metal2 minimum area
and spacing), so it was stopped. The router treats the loaded wiring as
not its own; the cause is still open.

Second whole run (commit 3f9b146)
---------------------------------

SRAM outputs buffered at the macro edge, synthesis keeping registers with a
constant input, feed points for the static drop. DRC took 52 minutes of
the sign-off run.

Verdict: ``SIGNOFF FAIL``, 27 checks passed; failed: clocks and
electrical, one pin each.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, slow, func
     - +0.823 ns (``u_lookup.word_b[2]_reg`` into the transform products)
   * - hold, all corners and modes
     - +0.042 ns
   * - clocks
     - fail: clock slew 154.4 ps at ``u_ingest.event_data[2]_reg/CLK``
       (limit 150 ps, typical corner), the only pin over; skew 0.594 ns,
       port skew 0.316 ns. Its leaf net spanned 810 um: the register sits
       602 um west of its leaf buffer.
   * - electrical
     - fail: table A ``A_DIN[17]`` slew 0.659 ns against 0.595 ns (slow);
       the SRAM outputs all within 64 fF
   * - rtl
     - pass: every register paired and proved or run
   * - power
     - 159.5 mW (81.1 mW in the SRAMs, 24.2 mW clock)
   * - IR drop
     - 0.063% at the chip's feed points (768 VSS, 784 VDD)
   * - DRC, LVS, antennas, routing
     - pass
   * - cells
     - 56,363 synthesized; cell area 918,800 um2

Fixes taken into the next run: every SRAM signal input is driven by its own
buffer at the macro edge, and register sinks over 250 um from their leaf
buffer get a twin leaf buffer on the same input net (60 twins on this
run's stitched database).

Third whole run (commit cd00f85)
--------------------------------

Every SRAM signal pin buffered at the macro edge (320 outputs, 536
inputs), twin leaf buffers for register sinks over 250 um from their leaf.
An earlier start of this run (commit 3f2b79b) stopped in placement: the
buffer names took the whole count table, and the flow's check for
constraints that match nothing stopped it, as it should. The run took
6,015 s (DRC 45 minutes).

Verdict: ``SIGNOFF PASS lmh-base: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``; own scripts all pass; ``make signoff``
exit 0.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, slow
     - +0.932 ns func (``u_lookup.word_b[7]_reg`` into the transform
       products), +2.633 ns shift
   * - hold, fast
     - +0.039 ns func and shift (``apb_wdata[18]`` into
       ``u_apb.wdata[18]_reg``)
   * - clocks
     - skew 0.638 ns, port skew 0.231 ns, clock slew 71 ps (typ)
   * - SRAM clock lead (own script)
     - 0.652 to 0.938 ns at slow; register skew 0.320 ns from the mean
   * - bank loop (own script)
     - +2.18 ns register to register, +1.84 ns to B_DIN, slow
   * - electrical
     - pass, no pin over its limit
   * - rtl
     - pass: 4,939 of 5,533 registers proved, the rest with no difference
       in 64 random runs of 20,000 cycles
   * - power
     - 160.3 mW (81.1 mW in the SRAMs, 24.8 mW clock, 0.018 mW leakage)
   * - IR drop
     - 0.063% (0.757 mV) at the chip's feed points
   * - DRC, LVS
     - 0 markers of 862 rules; 270,135 instances, 63,926 nets and 191
       ports compared
   * - area
     - die 3021.60 x 2014.40 um, 63,365 placed cells, 926,280 um2 of
       cells, 53.50% utilization
   * - cells
     - 56,363 synthesized, 52,722 without buffers and ties, 5,556
       registers

``make views`` then wrote the hand-off views from this run's database and
sign-off extraction (three timing models, abstract LEF, netlist,
constraints and GDS), exit 0.

The ECO stage was tried again on a copy of this run's database. Without
edits, a detailed route of the loaded database ends its first iteration
with 0 violations, with and without an incremental global route. With the
stage's edits (48 new or resized cells, 46 nets unrouted), the router stops
on diagonal stored wires (DRT-1010) of untouched nets at SRAM and port
pins, and with every extended-end wire taken off (1,329 nets) it reached
495,583 violations in its first iteration and was stopped.

The cause was then found: the stage extracted parasitics in its own session
before routing, and extraction drops the router's patches from the stored
wires. Reading the final stage's extraction instead, the stage's edits on a
copy of this run's database (48 new or resized cells, 46 nets) routed to 0
violations in four iterations (257, 55, 50, 0) and one antenna round, with
0 antenna nets; the flow's own timing after it read +0.950 ns setup and
+0.050 ns hold.
``signoff run --only slack,electrical,clocks,routing,antenna,equiv,placement,parasitics``
on the repaired database passed all eight (setup +0.932 ns, hold
+0.068 ns, 0 router markers); the other checks were not run on it.

Fourth whole run (commit c2adeff)
---------------------------------

The first run with both revisions: the SRAM enables held in scan shift,
the tree stage's hold margin of 0.1 ns, the coordinate tables 50 um apart
and the ECO stage. The base flow reached GDS in 28 minutes. The ECO stage
then stopped, so neither sign-off run started::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'place12950/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_bank1_select_net

The resizer may change only the ECO's cells. The new gate on bank 1's
select net drives only base cells, which are held, and a wire-length repair
on that net has nowhere to put a buffer. Such nets are now held too, and a
repair that stops on one net no longer ends the stage. On this run's base
database (rebuilt outside the run with the same commit),
``signoff run --only slack`` read hold +0.047 ns at the fast corner, at
``apb_wdata[17]`` into ``u_apb.wdata[17]_reg``; every ``clk_core`` path held
0.068 ns or more. The flow's extra pclk hold uncertainty went from 0.1 to
0.15 ns for the next run.

Fifth whole run (commit 593a478)
--------------------------------

The fourth run's commit with the ECO stage's resizer guard and the flow's
pclk hold uncertainty at 0.15 ns. The base reached GDS in 25 minutes, the
ECO stage in 20 more, and the two sign-off runs took about an hour each,
side by side, most of it DRC (56 minutes); ``make signoff`` ended after
6,385 s with exit 2.

Verdicts::

   SIGNOFF PASS lmh-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL lmh-eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The own scripts passed on both revisions except the clock lead, which
failed on both at the slow corner for banks 2 and 3 (the north-east SRAM
group)::

   INFO lead func slow: SRAM clock pins lead the registers by 0.777 to 1.019 ns, wanted 0.8 +- 0.2 ns
   FAIL lead: func slow: gen_bank[2].u_bank.u_sram.u_macro/A_CLK leads by 1.019 ns
   FAIL lead: func slow: gen_bank[3].u_bank.u_sram.u_macro/A_CLK leads by 1.003 ns

The flow tunes each group's lead on global-route estimates (0.806 to 0.867
ns in its log); the routed and extracted branch of the north-east group
came out 0.15 ns longer. Sign-off's timing passes with it, at every corner.
The ECO revision failed electrical on three nets at fanout 9, where the
imported STATUS read cone added loads to base nets. The fix (a buffer for
the new loads) is in commit 06c191c, and the ECO was run again with it on
this run's base database (ECO on the frozen base, below).

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, slow
     - +0.790 ns func (``u_lookup.word_b[3]_reg`` into
       ``u_transform_b.product[6][16]_reg``), +1.871 ns shift
   * - hold, fast
     - +0.045 ns func and shift (``scan_in[3]`` into
       ``gen_bank[1].u_bank.forward_two[30]_reg``); +0.049 ns on the
       worst register path
   * - clocks
     - skew 0.769 ns, port skew 0.181 ns, clock slew 74 ps (typ)
   * - SRAM clock lead (own script)
     - 0.777 to 1.019 ns at slow: FAIL for banks 2 and 3 (limit 1.0 ns)
   * - bank loop, four-state, scan shift, layout, feed points, pin order
       (own scripts)
     - pass; the scan shift saw no SRAM enable in 3,256 shift cycles and
       kept the four table words
   * - electrical
     - pass, no pin over its limit
   * - rtl
     - pass: 4,939 of 5,533 registers proved, the rest with no difference
       in 64 random runs of 20,000 cycles
   * - mutants
     - 29 of 30 and 20 of 20 caught (``cnt_marker[17]`` now caught)
   * - power
     - 161.4 mW (81.1 mW in the SRAMs, 25.2 mW clock, 0.018 mW leakage)
   * - IR drop
     - 0.066% (0.797 mV) at the chip's feed points
   * - DRC, LVS
     - 0 markers of 862 rules; 269,809 instances, 64,925 nets and 191
       ports compared
   * - area
     - 64,384 placed cells, 937,925 um2 of cells, 53.70% utilization
   * - cells
     - 56,669 synthesized, 53,005 without buffers and ties, 5,556
       registers

Sixth whole run (commit 77b5782)
--------------------------------

The fifth run's commit with the ECO stage's fanout buffers (06c191c), the
route stage's hold margin at 0.1 ns and the SRAM lead tuned to a tolerance
of 0.05 ns. The base reached GDS in 26 minutes with 1,644 hold buffers at
the tree stage and 158 at the route stage, and global route cleared its
overflow in extra iterations; the ECO stage took 14 minutes. The two
sign-off runs ran side by side (about 60 minutes each, most of it DRC),
then the own scripts on both revisions. ``make signoff`` ended after
5,614 s with exit 0.

Verdicts::

   SIGNOFF PASS lmh-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lmh-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every own script passed on both revisions: four-state, scan shift (eight
chains, no SRAM enable active in 3,256 shift edges, the four table words
kept), clock lead, layout, bank loop, feed points and pin order. The clock
lead::

   INFO lead func slow: SRAM clock pins lead the registers by 0.773 to 0.976 ns, wanted 0.8 +- 0.2 ns
   CHECK CLOCK LEAD PASS

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ECO revision
   * - setup, slow
     - +0.639 ns func (``ev_data[32]`` into
       ``u_ingest.event_data[32]_reg``), +1.899 ns shift
     - +0.640 ns func (same path), +1.833 ns shift
   * - hold, every mode
     - +0.086 ns fast, +0.174 ns typ, +0.309 ns slow (a bank's access
       value into the crossbar register)
     - +0.086 ns fast, +0.180 ns typ, +0.313 ns slow (same path)
   * - clocks
     - skew 0.761 ns, port skew 0.173 ns, clock slew 74 ps (typ)
     - skew 0.764 ns, port skew 0.173 ns, clock slew 74 ps; tree unchanged
       ([frozen])
   * - SRAM clock lead (own script)
     - 0.773 to 0.976 ns at slow
     - 0.774 to 0.976 ns at slow
   * - bank loop (own script)
     - one cycle, +2.327 ns at slow on the loop (this row read +1.840 ns,
       which is the ECO revision's figure, until the seventh run's record)
     - one cycle, +1.840 ns at slow on the loop
   * - electrical
     - pass, no pin over its limit
     - pass
   * - rtl
     - pass: 4,939 of 5,533 registers proved, the rest run
     - pass: 4,965 of 5,559 proved, the rest run
   * - mutants
     - 29 of 30 and 20 of 20 caught
     - 29 of 30 and 20 of 20 caught
   * - power
     - 161.5 mW (81.1 mW in the SRAMs, 25.2 mW clock, 0.019 mW leakage)
     - 160.4 mW (80.9 mW in the SRAMs, 25.2 mW clock)
   * - IR drop
     - 0.061% (0.73 mV) at the chip's feed points
     - 0.061%
   * - DRC, LVS
     - 0 markers of 862 rules; 269,804 instances, 65,058 nets and 191
       ports compared
     - 0 markers; 269,934 instances, 65,230 nets and 191 ports compared
   * - ECO
     -
     - 199 cells added, 0 moved, 0 resized, 27 removed (goal at most 300);
       frozen clock tree, ports, pins, pin order and outline: 0 changes
   * - area
     - 64,529 placed cells, 940,122 um2 of cells, 53.74% utilization
     - 64,710 placed cells, 941,772 um2, 53.76%
   * - cells
     - 56,669 synthesized, 53,005 without buffers and ties, 5,556
       registers
     - 56,718 synthesized (the patched RTL), 5,557 registers

Setup fell from +0.790 to +0.639 ns: the worst path is now an event port
input, ``ev_data[32]``, which after its 6.5 ns of input delay passes a hold
delay cell (``sg13g2_dlygate4sd3_1``, 1.270 ns at slow) ahead of its input
buffer.
Hold rose from +0.045 to +0.086 ns at the fast corner; ``scan_in[3]`` is no
longer among the worst.

This run's base is the netlist and layout freeze (README, Freeze).

In the same build folder, at commit 76f809e (this run's records, no change
to RTL, constraints, flow or scripts), ``make views`` wrote both
revisions' views (exit 0, 255 s), and ``signoff run CONFIG --release
--out build/signoff-release/NAME`` for each configuration, side by side,
gave::

   SIGNOFF PASS lmh-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lmh-eco: 31 passed; not applicable: rebuilt, levels, faults

in 844 and 885 s. The record check compared 19 and 20 figures with
``runs/signoff.csv``, all within 2%. In a release of over 10,000 cells the
command leaves the kit's extra DRC rules out (its note says so): the
release runs' deck ran 590 rules, the whole run's 862 with the extra ones.
Both notes say that density was not checked; the block has filler cells
and no metal or active fill (Known weaknesses in the README).

Seventh whole run (commit 1b9a615)
----------------------------------

The first run with all three revisions: the base, the ECO revision on the
base's final database, and the compact derivative from the patched sources
in its own build folder. The shared scripts changed only where a derivative
names its own settings, feed-point file, pin table and check figures, and
the route stage's incremental global route now reports its iterations. The
base's and the ECO revision's final DEF files (``8_final.def``,
``9_eco.def``) are byte for byte the sixth run's, and so are the base's
``7_route`` database (a rerun of the route stage from the sixth run's tree
database) and its ``4_pdn`` database, so release 1.0's layout is unchanged.
The derivative's DEF is byte for byte that of its first routed layout at
100 um between the tables (runs, Compact derivative).

The derivative's flow ran beside the base's flow and the ECO stage
(33 minutes to GDS, against 32 for the base; the ECO stage ended 46 minutes in, the pair of sign-off runs took 47 minutes and the derivative's alone 36, and the own scripts on all three 13), the two sign-off runs of the base and the ECO revision
side by side, then the derivative's alone, then the own scripts on all
three. ``make signoff`` ended after 8,475 s with exit 0.

Verdicts::

   SIGNOFF PASS lmh-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lmh-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lmh-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own script passed on all three revisions: four-state, scan shift
(eight chains, no SRAM enable in shift, the four table words kept), clock
lead, layout, bank loop, feed points and pin order, and on the derivative
its floorplan check too. The base's feed-point and pin-order checks passed
against release 1.0's files in the same run. The clock lead::

   INFO lead func slow: SRAM clock pins lead the registers by 0.773 to 0.976 ns, wanted 0.8 +- 0.2 ns   (base)
   INFO lead func slow: SRAM clock pins lead the registers by 0.774 to 0.976 ns, wanted 0.8 +- 0.2 ns   (ECO)
   INFO lead func slow: SRAM clock pins lead the registers by 0.659 to 0.827 ns, wanted 0.8 +- 0.2 ns   (compact)

The figures of the base and the ECO revision are the sixth run's; the
derivative's are in runs, Compact derivative, Against release 1.0.

In the same build folder, ``make compact-cases`` made a copy of the
derivative's placed and routed databases with the die 10.08 um taller than
the slot, and both checks failed on it as they must (``FAIL slot: die
2899.68 x 1510.08 um, slot 2900.00 x 1500.00 um``). The base's cases of the
changed scripts failed as they must too: ``check-layout-case`` (a TopMetal2
strap), ``check-pin-order-case`` (a moved event pin) and
``check-feed-points-case`` (a moved feed point). ``make ci`` passed on a
clean clone of this commit with an empty HOME (698 s, beside this run).

At commit 438ccd8 (this run's records, no change to RTL, constraints, flow
or scripts), in the same build folder, ``make views`` wrote all three
revisions' views (exit 0, 570 s at 4 threads), and ``signoff run CONFIG
--release --out build/signoff-release/NAME`` gave, the base and the ECO
revision side by side and the derivative after them::

   SIGNOFF PASS lmh-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lmh-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lmh-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 892, 983 and 689 s. The record check compared 19, 20 and 17 figures with
``runs/signoff.csv``, all within 2%. The release runs' DRC deck ran 590
rules (the kit's extra rules are left out over 10,000 cells), and each run
notes that density was not checked.

Eighth whole run (commit 8fe6507)
---------------------------------

The first run with all four revisions: the base, the ECO revision on the
base's final database, the compact derivative re-laid with spare cells and
with the flow reading timing as sign-off does, and the metal-only revision
on the derivative's final database. The shared scripts changed where the
derivative names its own repair settings (Liberty, capacitance scaling,
margins, pclk hold uncertainty), where the stitch stage inserts spares if
the settings ask for them, and in the final report, which now reads the
extraction scaled a corner. The base's and the ECO revision's final DEF
files are byte for byte the seventh run's and the sixth's (release 1.0).
The derivative's DEF is byte for byte that of trial 5 (runs, Compact
derivative).

The derivative's flow and its metal-only stage ran beside the base's flow
and the ECO stage: the base reached GDS 31.5 minutes in, the derivative
33 minutes, the metal-only stage (after the reference synthesis of the
saturated sources) ended 46 minutes in and the ECO stage 46 minutes in. The
base and the ECO revision were then signed off side by side (49 minutes),
then the derivative and the metal-only revision (40.5 minutes) while the
own scripts ran on the first pair, then the own scripts on the second pair
(11 minutes). ``make signoff`` ended after 8,844 s with exit 0.

Verdicts::

   SIGNOFF PASS lmh-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lmh-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lmh-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lmh-compact-eco: 31 passed; not applicable: rebuilt, levels, record

Every own script passed on all four revisions: four-state, scan shift,
clock lead, layout, bank loop, feed points and pin order; on the derivative
its floorplan check and the spare and reach checks; on the metal-only
revision the spare check with its list of used spares, the reach check and
the chain comparison with the derivative's netlist. The base's figures and
the ECO revision's equal the seventh run's. The clock lead::

   INFO lead func slow: SRAM clock pins lead the registers by 0.665 to 0.788 ns, wanted 0.8 +- 0.2 ns   (compact)
   INFO lead func slow: SRAM clock pins lead the registers by 0.666 to 0.788 ns, wanted 0.8 +- 0.2 ns   (metal-only)

The metal-only revision's faults check planted six faults of the saturated
flag, and each failed the bench; its ``[frozen]`` check found no change of
base layers, ports, pins, pin order, outline or clock tree.

In the same build folder, ``make compact-cases`` failed every check on its
bad input as it must: the floorplan and layout checks on a die 10.08 um over
the slot, the spare check on a resized and a moved spare (``FAIL master:
spare_g000_inv_0``, ``FAIL place: spare_g000_buf_0``), and the reach check
without cluster ``g031`` (369 cells over reach). ``make ci`` passed on a
clean clone of this commit with an empty HOME (612 s).

At commit 43baca3 (this run's ``runs/signoff.csv``, no other change), in
the same build folder, ``signoff run CONFIG --release --out
build/signoff-release/NAME`` gave, two at a time::

   SIGNOFF PASS lmh-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lmh-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lmh-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lmh-compact-eco: 32 passed; not applicable: rebuilt, levels

in 897, 931, 810 and 930 s. The record check compared 19, 20, 19 and 19
figures with ``runs/signoff.csv``, all within 2%. The release runs' DRC
deck ran 590 rules, and each run notes that density was not checked.
``make views`` wrote all four revisions' views beside them (exit 0, 738 s
at 4 threads).

Ninth whole run (commit 1ca5a2f)
--------------------------------

The first run after the clock grade selector, the derivative's settings
shared through ``flow/layout_shared.tcl``, the tree stage's twin check and
the bench's clock alignment. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ran on a fresh clone with an empty build folder
and an empty HOME, and builds the four released revisions only; the faster
grade is not in it.

The base reached GDS 30 minutes in, the derivative 32 minutes, the ECO
stage 45 and the metal-only stage 46. The base and the ECO revision were
signed off side by side (ended 94 minutes in), then the derivative and the
metal-only revision (ended 135 minutes in) while the own scripts ran on the
first pair, then the own scripts on the second pair. ``make signoff`` ended
after 8,651 s with exit 0.

Verdicts::

   SIGNOFF PASS lmh-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lmh-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lmh-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lmh-compact-eco: 31 passed; not applicable: rebuilt, levels, record

The four final DEF files (``build/lmh/8_final.def``,
``build/lmh-eco/9_eco.def``, ``build/lmh-compact/8_final.def`` and
``build/lmh-compact-eco/9_eco.def``) and the four synthesized netlists are
byte for byte the eighth run's, which are release 1.2's. The bench of this
run is the new one, so sign-off's bench, coverage, mutants, gate-level
bench and the metal-only revision's planted faults passed with it on
netlists rebuilt from this commit. Every own script passed on all four
revisions, as in the eighth run, and ``--record`` left
``runs/signoff.csv`` unchanged.

Tenth whole run (commit 10f518d)
--------------------------------

The first run with all five revisions: the four of release 1.2 and the
faster grade, whose flow (the grade's patched sources, its SDC pair, layout
settings, tree and route steps and closure stage) runs beside the base's
and the derivative's, and whose sign-off follows the derivative pair's.
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone with
an empty build folder and an empty HOME.

The base reached GDS 40 minutes in, the derivative 42 minutes, the grade's
closure stage 51 minutes, and the ECO and metal-only stages 56 minutes. The
base and the ECO revision were signed off side by side (ended 105 minutes
in), then the derivative and the metal-only revision (ended 144 minutes in)
while the own scripts ran on the first pair, then the grade (ended 191
minutes in) while the own scripts ran on the second pair, then the grade's
own scripts. ``make signoff`` ended after 11,764 s with exit 0.

Verdicts::

   SIGNOFF PASS lmh-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lmh-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lmh-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lmh-compact-eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS lmh-fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The four final DEF files (``build/lmh/8_final.def``,
``build/lmh-eco/9_eco.def``, ``build/lmh-compact/8_final.def`` and
``build/lmh-compact-eco/9_eco.def``) and the four synthesized netlists are
byte for byte release 1.2's (the eighth run's build, compared by SHA-256).
Every own script passed on all five revisions; on the grade these are the
four-state run, scan shift, the lead against the specification's figure
for the grade, layout, loop at 9.0 ns, feed points, pin order, floorplan,
spares and their reach, the hit copies, the cycle-identity proofs with
their planted differences, and the lead check's case. ``--record`` left
the four released revisions' rows of ``runs/signoff.csv`` unchanged and
renewed the grade's (setup +0.092 ns at 9.0 ns, hold +0.110 ns, 181.1 mW);
the grade's figures are in ``fast.rst`` (Tenth whole run).

At commit c7f517c (this run's ``runs/signoff.csv``, no other change), in
the same build folder, ``signoff run CONFIG --release --out
build/signoff-release/NAME`` gave, two at a time::

   SIGNOFF PASS lmh-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lmh-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lmh-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lmh-compact-eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS lmh-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 849, 910, 745, 882 and 803 s (a first call for the base named
``signoff/lmh-base.toml``, which does not exist, and stopped with SIGNOFF
ERROR; the base's configuration is ``signoff/lmh.toml``, run after the
derivative). The record check compared 19, 20, 19, 19
and 19 figures with ``runs/signoff.csv``, all within 2%. The release runs'
DRC deck ran 590 rules, and each run notes that density was not checked.
``make views`` wrote all five revisions' views beside them (exit 0, 727 s
at 4 threads) and ended with the grade's abstract check, which passed
(size, 191 pins with 430 shapes, obstruction layers against the base's
abstract) and failed on its moved-pin case, as it must.

Eleventh whole run (commit 240dfd7)
-----------------------------------

Commit 240dfd7 differs from release 1.3 in documents only. ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone with an empty build
folder and an empty HOME, with scratch timing sessions and the stricter
antenna probe (below) on the machine beside it, which made it slower than
the tenth: the base reached GDS 47 minutes in, the grade's closure stage
62 minutes, the ECO and metal-only stages 69; the first sign-off pair ended
134 minutes in, the second 179, the grade 226. ``make signoff`` ended after
13,959 s with exit 0.

Verdicts::

   SIGNOFF PASS lmh-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lmh-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS lmh-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lmh-compact-eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS lmh-fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own script passed on all five revisions, and ``--record`` left
``runs/signoff.csv`` unchanged: every figure of all five rows equals the
tenth run's. The earlier builds were no longer on the machine, so the
layouts were not compared byte for byte with the tenth run's; this run's
SHA-256, for the next comparison:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/lmh/8_final.def``
     - ``6422e304b09a5ce26da29b13be6586234426cefeedc8f2969dab711101cc36e1``
   * - ``build/lmh-eco/9_eco.def``
     - ``f716cbdc643f7e4bb9ceb7e4ad454f81568763428abd42ef7e405e1fba716ae5``
   * - ``build/lmh-compact/8_final.def``
     - ``e74feef1cbfc5b86f670bf3a3d31138f5833bb1ce25202bc53ecd044056fe2f1``
   * - ``build/lmh-compact-eco/9_eco.def``
     - ``d8e846cefb6b25a8bb47e2de1d1574f46de4a49afc085a0cee2ee618b0febbc0``
   * - ``build/lmh-fast/9_closure.def``
     - ``3e215d1e6df34ddd1bef59d73b3fecaf0ab096336ca38cd0535f575f8d549e18``
   * - ``build/lmh/1_synth.v``
     - ``dd50fe116b85994ce14b3c1ad049deba20c79765581fd176411720435e248661``
   * - ``build/lmh-eco/1_synth.v`` and ``build/lmh-compact/1_synth.v``
     - ``fa0469a5b5e5cfc29890aaf7bbcb7d4811a07cba646aed1f24e8ee11e3753a6d``
   * - ``build/lmh-compact-eco/1_synth.v``
     - ``30c2adec6feb9aa691061ed50c25ab8961740be9c79392f03ed6badb1dbf281d``
   * - ``build/lmh-fast/1_synth.v``
     - ``a3e37cb494ff5c77448266dc359c3aa765ed775fb1a9a3d338f7d728fc5b7ee5``

Stricter antenna probe. ``scripts/antenna_strict.py`` (``make
antenna-probe``, not part of ``make signoff``) ran the kit's antenna deck
with the changes that the sign-off command's notes give for this kit on
each GDS of this run, at two threads, 19 to 20 minutes each::

   base (8_final.gds)             0 gates marked   ANTENNA PROBE PASS
   ECO revision (9_eco.gds)       0 gates marked   ANTENNA PROBE PASS
   compact derivative             0 gates marked   ANTENNA PROBE PASS
   metal-only revision            0 gates marked   ANTENNA PROBE PASS
   faster grade (9_closure.gds)   2 gate shapes    ANTENNA PROBE FAIL

The grade's two marked shapes are the two gate fingers of input A of
``_064720_`` (``sg13g2_nor2_1``, at 811, 1272 um) on net
``lookup_a_x[4]``, at a cumulative ratio of 200.4 to Metal4 against the
rule's 200, with no diode on the net (Metal4 alone gives 197.9). The
sign-off command's antenna and DRC checks pass it, as does the flow's
antenna check; the notes say a ratio up to 220 may stand. The grade is
the probe's failing case. The base, the derivative and the grade ran
through the script; the ECO and metal-only revisions and a first run of
the grade ran by hand on the same deck, which the script writes byte for
byte (compared), and the grade's two runs agree. A missing GDS ends the
script with error 2.
