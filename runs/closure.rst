Closure at the frozen outline
=============================

These runs answer the review of the landed base (design review, second
table) and prepare the netlist and layout freeze that the floor-at-zero ECO
starts from. All of them are at 8 threads or fewer on this machine, from
the commits named.

Far clock sinks
---------------

The tree stage added about 60 twin leaf buffers for registers up to 600 um
from their leaf buffer. We read the leaf nets right after
``clock_tree_synthesis`` on the placement of the third whole run: 1,044
register leaf nets, 38 with a sink over 250 um from its driver, worst 697
um (a ``u_lookup.address_clk`` leaf spanning 893 um with 4 sinks). The
log gives the cause. Sinks are clustered next to leaf buffers only on a
net with more than 200 sinks::

   [INFO CTS-0098] Clock net "u_lookup.address_clk"
   [INFO CTS-0099]  Sinks 36
   [INFO CTS-0100]  Leaf buffers 0
   [INFO CTS-0101]  Average sink wire length 467.94 um

Every gated net below that threshold is built as an H-tree whose leaves
each take up to 8 sinks of the whole region, wherever they lie. Of the
clock nets, only ``clk_core_regs`` (1,379 sinks), the two product nets
(266 and 270) and ``clk_core`` got leaf buffers. ``clock_tree_synthesis``
has no option for the threshold. With ``-clustering_unbalance_ratio`` 0.8
and 1.0 the same 38 far sinks came out, identical to the default. The twins
therefore stay, and the two procedures that made them are now one
(``twin_clock_sinks`` in ``flow/cts.tcl``).

At the tree stage, against the third run's tree stage (placement
estimates, typical corner for power, with no activity file):

.. list-table::
   :header-rows: 1

   * - figure
     - third run
     - one procedure
   * - register skew, slow, clk_core
     - 0.577 ns
     - 0.566 ns
   * - worst clock pin slew
     - 138.6 ps
     - 131.3 ps
   * - clock network power
     - 11.0 mW
     - 12.3 mW
   * - clock buffers
     - 1,554
     - 1,621
   * - twins for far sinks
     - 59
     - 57, one group kept (input net full)

The new tree was built on a new placement, since the RTL had changed (the
SRAM enables held in scan shift), so the figures compare trees, not the
procedure alone. The merge itself changes no decision of the two
procedures. We keep it.

Hold margin
-----------

Sign-off read hold +0.039 ns at the fast corner after a repair to 0.05 ns
in the tree and route stages; three endpoints were under 0.05 ns
(``apb_wdata[18]``, a bank's written address into the scan input of its
written valid, and a table B address pin). The ECO's reroute moves wires
next to them, so the base needs at least 0.05 ns everywhere.

.. list-table::
   :header-rows: 1

   * - tree / route margin
     - table gap
     - hold buffers (tree, route)
     - result
   * - 0.05 / 0.05 (third run)
     - 40 um
     - 1,064, 1
     - routed; sign-off hold +0.039 ns
   * - 0.1 / 0.1
     - 40 um
     - 1,435, 161
     - ``GRT-0232`` at the incremental global route after the route-stage
       repair; a full global route from that database gave ``GRT-0116``
       after 50 iterations
   * - 0.1 / 0.05
     - 40 um
     - 1,435, not kept
     - ``GRT-0232`` again
   * - 0.05 / 0.05
     - 40 um
     - 1,009, 83
     - global route passed; stopped in detailed route once the next row was
       chosen
   * - 0.1 / 0.05
     - 50 um
     - 1,617, 39
     - global route passed (5 extra iterations); sign-off hold +0.047 ns
       (``apb_wdata[17]``), every ``clk_core`` path 0.068 ns or more
   * - 0.1 / 0.05, pclk 0.15 ns more
     - 50 um
     - see the fifth whole run
     - sign-off hold +0.045 ns (``scan_in[3]`` into a bank's scan input)
       and +0.049 ns (a CORDIC valid register's scan input), every other
       endpoint 0.062 ns or more
   * - 0.1 / 0.1, pclk 0.15 ns more (sixth whole run)
     - 50 um
     - 1,644, 158
     - global route passed (extra iterations); sign-off hold +0.086 ns at
       the fast corner, +0.174 ns typ, +0.309 ns slow, in both modes and
       both revisions; setup +0.639 ns

Two attempts moved the worst hold from +0.039 to +0.047 and +0.045 ns.
Both misses ended at a scan input. One started at a port, whose budget the
flow reads from the mean arrival over all three corners. The other was a
register path; the route stage repaired hold to 0.05 ns only, and
sign-off's extraction read it at +0.049 ns. The third attempt, the route
stage's margin at 0.1 ns with the wider channel, met the target: +0.086 ns
at the worst endpoint (a bank's access value into the crossbar register).
The extra flow-only uncertainty on the ``clk_core`` input ports was not
needed and was not added. The cost is on setup: a hold delay cell now sits
on the ``ev_data[32]`` input path, which is the worst setup path at
+0.639 ns (was +0.790 ns on a transform path).

The overflow lay in the channel between the coordinate tables (about x 115
to 180 um, y 986 to 1,022 um), 1 to 2 tracks over capacity in a few
gcells, among the tables' pin buffers, their ties and the new hold cells
on their pins. The margin stays at 0.1 ns in the tree stage, and the tables
stand 50 um apart instead of 40. The route stage keeps 0.05 ns, since its
own repair added the cells that the incremental route could not place.

ECO trial on the third run's database
-------------------------------------

Before the base was frozen, ``flow/eco.tcl`` ran on a copy of the third
whole run's final database with the patched netlist of the current RTL.
It found the shared select net in all eight banks, imported 133 cells (127
of them the STATUS read bit's cone, which replaced 28 old cells), put the
flag register on ``clknet_leaf_146_clk_core_regs`` (86.4 ps of slew
headroom at every corner with the register on it, arrival at the leaf's
registers moved by 10.6 ps on placement estimates) and into the chain
between two CORDIC valid registers, and routed to 0 violations and 0
antenna nets. 196 cells were added and none was resized or moved.

The first placement put the flag register's input gates at the mean of
their pins, halfway to the banks. The flag path then read +0.332 ns, with
an unbuffered 0.105 pF term wire and an OR4 driving 0.079 pF. With the
input gates beside the register and the terms buffered every 400 um, it
read +1.544 ns. Before the edit, the slow-corner arrival at each bank's
sign was 8.27 to 8.57 ns, 772 to 1,392 um from the site.

SRAM clock lead
---------------

The fifth whole run's own clock-lead script failed for the north-east
group (banks 2 and 3) at the slow corner. The flow had left that group
alone at global route, since its lead lay within the tuning's tolerance of
0.1 ns over the 0.8 ns target::

   LEAD round 3 north_east   registers 2.644 ns, SRAM pins 1.780 to 1.794 ns, lead 0.857 ns

After detailed routing and extraction the same pins led by 1.003 and 1.019
ns, 0.15 ns more, where the bound is 1.0 ns. The other groups moved by
similar amounts and stayed inside it (0.777 ns at the least). A flow run
of commit 4d0b1c7 with the tolerance at 0.05 ns slowed the north-east group
at global route (lead 0.769 ns there) and passed the script on the final
stage's extraction::

   INFO lead func slow: SRAM clock pins lead the registers by 0.769 to 0.979 ns, wanted 0.8 +- 0.2 ns
   CHECK CLOCK LEAD PASS

That run had no sign-off. The sixth whole run took the 0.05 ns tolerance,
and its own script passed on both revisions at 0.773 to 0.976 ns (slow),
0.490 to 0.629 ns (typ) and 0.329 to 0.434 ns (fast).
