Faster grade trial at 9.0 ns
============================

The faster grade ``lmh-fast`` runs ``clk_core`` at 9.0 ns (111 MHz) in the
base's outline, pins, pin order, grid and feed points, with the floor
revision's function. This trial takes it through the clock tree stage with
the grade's own constraints, to see what misses at 9.0 ns and why. No RTL
was changed, so the netlist is the floor revision's. Nothing here is signed
off.

``make fast-trial THREADS=8`` ran on a fresh clone of commit b1c4cbb with an
empty build folder and an empty HOME. It builds ``build/lmh-fast/`` through
the tree stage (``make fast-cts``) and writes the reports below into
``build/lmh-fast/trial/`` (11.6 minutes). The figures are from that run.
The same stages had run in the working tree before the commit, and their
stitched and tree-stage DEF files are byte for byte the clean run's.

What was built
--------------

* Synthesis at the grade's period gave 56,728 cells (Yosys's count after
  flattening). The netlist is byte for byte the derivative's at 10 ns
  (eighth whole run), because the synthesis script maps without a delay
  target (below, Synthesis).
* Floorplan, power grid and pins are the base's. ``make
  check-floorplan-fast``, ``check-feed-points-fast`` (the grid's feed points
  against ``signoff/lmh.feed.toml``) and ``check-pin-order-fast`` (the
  placed database's event pins against ``doc/event_pins.rst``) passed.
* 98 spare clusters of 22 cells (2,156 cells): 83 on a 240 um grid of seven
  rows over the band between the bank rows, two at the ends of the table
  channel, one beside each of the register file, ingest and readout, and
  one beside each bank's loop, at the mean place of its ``forward_one`` and
  ``u_sram.write_data`` registers.
* The tree stage built the tree, tuned the SRAM lead (0.780 to 0.848 ns at
  slow) and repaired at the derivative's margins (setup 0.1 ns, hold
  0.15 ns). It added 196 buffers for slew and capacitance, 4 for setup and
  1,888 hold cells, and ended at 54% utilization.
* ``signoff run signoff/lmh-fast.toml --early`` on ``5_place.odb``::

     PASS  lock         3 of 3 items passed, 0 s
     N/A   placement    an early run judges only taps, and this kit needs none
     PASS  constrained  19 of 19 items passed, 29 s
     PASS  sdc          23 of 23 items passed, 30 s
     PASS  exceptions   3 of 3 items passed, 30 s
     figures: timed_endpoints=11940 exceptions=15 excepted_endpoints=2468 max_delays_ns=9

The first tree stage stopped in the twin step (``clock net
clknet_4_15__leaf_u_lor.gated_clk: the input net clknet_0_u_lor.gated_clk
of its driver has no room for 0 twins``). The tree builder had left the
root of the ``u_lor`` gate's tree at more than 8 loads, and a leaf below it
that needed no twin was reached first. The check now applies only when a
net gets twins; the root net is split when its own turn comes, and no clock
net of the tree stage's database drives more than 8 loads.

The selector and the released revisions
---------------------------------------

``LMH_GRADE`` picks the SDC pair for synthesis, the flow, the views and the
checks; the default is the 10 ns pair. At commit 9b2988d, which brought the
selector, the shared corner and spare settings of the derivative and the
loop-register clusters, the base's and the derivative's stages were run
again in build folders of their own (``make place`` and ``make
compact-stitch``, 8 threads) and compared with the eighth whole run
(commit 8fe6507). DEF files were written from both databases by the same
OpenROAD.

.. list-table::
   :header-rows: 1

   * - file
     - against the eighth whole run
     - SHA-256 (first 16)
   * - base, ``1_synth.v``
     - equal
     - ``dd50fe116b85994c``
   * - base, DEF of ``5_place.odb``
     - equal
     - ``727b68e19b1b7be1``
   * - derivative, ``1_synth.v``
     - equal
     - ``fa0469a5b5e5cfc2``
   * - derivative, DEF of ``5_place.odb``
     - equal
     - ``3d6fae5f9569feb6``
   * - derivative, DEF of ``5_1_stitch.odb``, and ``spares.tsv``
     - equal
     - ``fda11391f3ce7af7``

The tree stage's change (the twin check, above) touches only a case that
stopped the stage before. The ninth whole run (commit 1ca5a2f) rebuilt
release 1.2's four final DEF files byte for byte (runs, Whole runs). That
they do so beside the grade is the test of the whole run that builds it.

How the paths were read
-----------------------

``scripts/report_groups.tcl`` times one mode of a database with the grade's
SDC as sign-off reads it (OCV derates, uncertainty, scan flops and clock
gates in place) and placement parasitics: setup at the slow corner, hold at
the fast corner, one path an endpoint. ``scripts/path_groups.py`` puts each
path in a group by its start and end. After placement the clocks are ideal.
After the tree they are propagated. The global route
(``scripts/trial_global_route.tcl``) uses the route stage's layers and
adjustments on the tree stage's database, before any repair of the route
stage, and reads the flow's constraints, which leave ``scan_en`` free.

Congestion at global route
--------------------------

No overflow in the 50 congestion iterations allowed::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          318551         96217           30.20%             0 /  0 /  0
   Metal3          808576        220935           27.32%             0 /  0 /  0
   Metal4          838602         98384           11.73%             0 /  0 /  0
   Metal5         1129124         58049            5.14%             0 /  0 /  0
   Total          3094853        473585           15.30%             0 /  0 /  0

The placement picture is ``runs/layout_fast_place.png``. The logic sits in
the west and middle of the band, as in the base, and the spare grid stands
in the empty east of it.

Setup by group, functional mode
-------------------------------

Worst slack at the slow corner in ns, with the endpoints that fail and those
within 0.45 ns (5% of the period) in brackets. The table SRAM read, CORDIC
and the crossbar to the banks are far from the limit but listed; other
groups with more than 1.5 ns at every stage are left out.

.. list-table::
   :header-rows: 1

   * - group
     - after placement
     - after the tree
     - at global route
   * - bank loop to the SRAM write pins
     - +1.198
     - +0.316 (0, 29)
     - -0.840 (135, 81)
   * - floor flag (``u_control.floored_reg``)
     - -0.390 (1, 0)
     - +0.095 (0, 1)
     - -0.565 (1, 0)
   * - weights
     - +0.447 (0, 1)
     - +0.326 (0, 3)
     - -0.531 (19, 43)
   * - bank loop to its registers
     - +0.840
     - +0.712
     - -0.360 (21, 92)
   * - transform products
     - +0.343 (0, 1)
     - +0.262 (0, 3)
     - -0.256 (11, 62)
   * - event input
     - +0.518
     - +0.083 (0, 28)
     - -0.173 (11, 16)
   * - bin map
     - +0.922
     - +0.640
     - -0.110 (2, 8)
   * - crossings (9.0 ns bound)
     - +1.727
     - +0.490
     - +0.240 (0, 28)
   * - readout ports
     - +0.920
     - +0.728
     - +0.493
   * - bank SRAM read
     - -0.110 (7, 249)
     - +0.342 (0, 5)
     - +0.567
   * - table SRAM read
     - +1.203
     - +1.752
     - +1.921
   * - readout
     - +1.382
     - +1.308
     - +0.898
   * - ``ev_ready`` output
     - +0.854
     - +0.728
     - +1.121
   * - CORDIC
     - +3.025
     - +2.772
     - +2.100
   * - crossbar to banks
     - +6.165
     - +5.614
     - +5.693

At global route the worst slack is -0.840 ns and the total -64.7 ns. The
derivative at 10 ns read -0.258 ns and -2.2 ns at the same point of its
flow (eighth whole run, ``7_global_route_timing.txt``), which the route
stage's repair took to +0.180 ns at sign-off. The grade's misses are far
beyond what that repair took, so they need the fixes below. In
shift mode the only group within 2 ns (5% of the 40 ns shift period) is the
crossings, at +0.490 ns after the tree, since their 9.0 ns bound applies in
both modes. Hold after the tree is +0.150 ns at the fast corner in both
modes; at global route it is +0.005 ns, on an APB input.

The loop check (``scripts/check_loop.tcl``) at 9.0 ns on the tree stage's
database passed: every hop is one cycle, the loop +1.701 ns and the write
to the B pins +1.281 ns at slow, the update's read +0.342 ns. It reads the
hops from the named registers, so the path that starts at
``forward_two_hit_reg`` (below) is not among them.

Causes and plans
----------------

**Bank loop, its write pins and the floor flag.** All three start at
``forward_two_hit_reg``, whose select reaches 32 operand muxes through a
chain of four ``buf_1`` cells, each driving 7 or 8 loads and the next
buffer (1.3 ns at global route; 1.8 ns and eight buffers in bank 3 after
the tree). The placement stage's fanout repair built the chain. The add
that follows came out of synthesis as a ripple of about 20 NAND stages
(4.6 ns), and the clamp select reaches the result bits through another
chain of three ``buf_1`` (1.2 ns). The write pins also lose the SRAM lead,
since ``B_CLK`` arrives 1.2 ns before the registers that launch the data.
The floor flag's term leaves the same chain and crosses the die to one
flop (1.0 ns in a ``nor2_1`` driving 81 fF). Plan: a parallel-prefix add in the
grade's own patch, kept as such through synthesis, since mapping the whole
design to a delay target left it a ripple (below, Synthesis); the hit and
clamp selects as buffer trees, by a duplicate hit register a byte in the
grade's own patch if the flow's repair cannot build a tree; each bank's
floor term registered beside the bank, as the saturated flag's is
(finding 26), if the read point of ``STATUS[3]`` allows the extra edge,
else a stronger driver on the term; and the lead set anew, since each
0.1 ns taken from it moves 0.1 ns from the read path (+0.567 ns) to the
write pins.

**Transform products.** The table word register is the smallest scan flop
and drives 115 fF at 0.73 ns slew, then a ``buf_1`` fans out to eight Booth
recoders at 0.84 ns slew, and the recoder's XOR drives six partial
products: 2.6 ns before the product tree starts, then 5.3 ns of array and
final add. Plan: carry-save products, with the
carry-propagate add moved into the sum stage (three additions of slack),
in the grade's own patch; the word registers and recoders sized and
buffered by the flow against sign-off's figures.

**Weights.** ``axis_plane_fraction`` drives an ``o21ai_1`` at 0.97 ns slew
and an ``a21oi_1`` at 0.83 ns, ahead of the multiplier's XNOR chain. Plan:
the fraction registers and the first gates sized and buffered by the
flow's repair against sign-off's figures at the placement stage, and the
product restructured as the transform's if that leaves it short.

**Event input.** Of the 35 event input registers, 26 have two hold cells
on their port path, one on each side of the port buffer, 6 have one, and 3
none. On the worst path the two take 1.42 ns of the 2.2 ns budget at slow
(0.63 and 0.79 ns). The ingest registers are clocked late: their mean
arrival is 0.094 ns after the clock's mean at slow and 0.119 ns after it at
fast (capture 1.444 ns against the port's reference at 1.191 ns), and hold
is repaired to 0.15 ns against a zero input delay. Without the hold cells
the path has 0.22 ns of logic. Plan: the ingest registers on leaves of
their own, balanced to the port's reference at the fast corner, so that
input hold needs no cell beyond its margin. The ``ev_ready`` output has no
hold cell, and its register is clocked at the mean (+0.000 ns at slow,
+0.010 ns at fast); it has +0.728 ns after the tree and +1.121 ns at
global route.

**Bin map.** ``radial_scale`` to ``radial_product``, a 16-bit product.
Plan: as for the weights.

**Crossings.** ``u_apb.wdata`` to ``u_regs.coeff`` against the 9.0 ns
bound, +0.240 ns at global route. Plan: none needed at this stage; it is
watched at the route stage, and the APB register file can be placed nearer
the coefficient registers if it closes in.

**SRAM read.** +0.567 ns at global route, with the 0.8 ns lead. It is the
path that pays for any cut in the lead.

Hold cells of the tree stage
----------------------------

By the nearest register pin, SRAM pin or port that each cell feeds
(``scripts/path_groups.py --hold-cells``), with the derivative's tree stage
of the eighth whole run at 10 ns for comparison:

.. list-table::
   :header-rows: 1

   * - cause
     - grade, 9.0 ns
     - derivative, 10 ns
   * - scan inputs of flops (shift paths)
     - 1,203
     - 1,477
   * - APB registers, from the APB input ports
     - 241
     - 234
   * - bank registers
     - 99
     - 181
   * - weights
     - 88
     - 41
   * - event input registers
     - 58
     - 31
   * - CORDIC
     - 54
     - 86
   * - SRAM pins
     - 46
     - 47
   * - transform lanes
     - 51
     - 92
   * - other
     - 48
     - 55
   * - total
     - 1,888
     - 2,244

Synthesis
---------

``flow/abc.script`` maps with ``map -B 0.9`` and no delay target, so
synthesis's period (``abc -D``) changes nothing: at 9.0 ns the netlist is
byte for byte the 10 ns one. A copy of the script with the target (``map
{D}``, ``upsize {D}`` and ``dnsize {D}``) and the period set to 7.0 ns, to
leave room for the clock, setup and wires, was tried with the flow of
commit b1c4cbb in a build folder of its own (``build/lmh-fast-x1``; the
copy of the script is not committed):

.. list-table::
   :header-rows: 1

   * - item
     - grade as run
     - script with the delay target
   * - cells after synthesis
     - 56,728
     - 64,134
   * - logic area after synthesis
     - 765,673 um2
     - 808,055 um2
   * - worst setup after the tree, before its repair
     - -0.351 ns
     - -0.900 ns
   * - hold cells of the tree stage
     - 1,888
     - 130
   * - worst setup at global route
     - -0.840 ns
     - -2.067 ns
   * - total negative slack at global route
     - -64.7 ns
     - -229.5 ns
   * - bank loop to the write pins, at global route
     - -0.840 ns
     - -2.067 ns
   * - transform products, at global route
     - -0.256 ns
     - -0.700 ns

With the target, ABC sized and buffered for its own wire-free model, the
design grew by 13% in cells, and every group but the event input and the
SRAM read came out worse at global route. The bank's add stayed a ripple, now of AOI and OAI
stages (4.5 ns). Why the tree stage then needed far fewer hold cells was
not looked into. A delay target for the whole design is therefore not the
fix. The add needs its structure fixed ahead of ABC, and the rest of the
repair is left to the flow, which reads wires.

Buffering before placement
--------------------------

The chains on the hit and clamp selects come from the placement stage's
fanout repair. A second copy of the flow, with gain-based buffering of
every high-fanout net ahead of global placement (``repair_design
-pre_placement -buffer_gain 4.0``, which the tool reports as deprecated),
was run from the grade's power grid stage through the tree stage and a
global route (``build/lmh-fast-x2``, 4 threads, not committed). It
inserted 4,459 buffers on 4,496 nets. Read on the tree stage's database
with placement parasitics every group passed (worst +0.060 ns, the bank's
write pins), but at global route the worst slack was -1.370 ns and the
total -236.8 ns (bank write pins -1.370, bin map -0.800, weights -0.783,
bank loop -0.716, floor flag -0.705, transform products -0.643 ns). Buffering
every net this way is not the fix either. The selects need trees on those
nets alone. It also shows that the placement estimate of the tree stage
is kinder than the global route's by up to 1.4 ns on this floorplan, so
ideas are judged at global route.

Not run
-------

* No detailed route, extraction or sign-off of the grade. The figures above
  rest on placement and global-route estimates. The derivative's worst
  transform product read +0.527 ns at its tree stage with these scripts
  and +0.180 ns at sign-off (eighth whole run, 10 ns).
* The loop and lead checks ran on the tree stage's database with placement
  parasitics, not on a routed one.
* No restructuring was made; the plans above are for the next step.
