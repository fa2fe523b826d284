ECO on the frozen base
======================

The floor-at-zero revision is built by ``make eco`` on the final database
of the base, and ``make signoff`` builds and signs off both revisions. The
figures below are from the sixth whole run (commit 77b5782), which is the
netlist and layout freeze. Earlier, the same stage ran at commit 06c191c on
the fifth run's base (end of this page).

How the change was made
-----------------------

No tool computes the patch. The patched RTL is synthesized as the base is
(``build/lmh-eco/1_synth.v``, the revision's ``files.synth``), and
``flow/eco.tcl`` brings the change into the base database in three parts:

* Each bank's clamp drives result bits 0 to 30 and the matching SRAM write
  data through one shared net from a NAND3 (the select). The stage finds it
  in every bank as the one net that feeds all 31 result gates through their
  own input gate, and gates it with the floor (the add stage's delayed flag
  and the old sign). Bit 31 of the result and of the write data is gated
  with the delayed flag, and a fifth gate makes the bank's flag term with
  the add stage's valid. That is 5 cells a bank. Importing the banks'
  cones instead would have brought in every 32-bit adder, far over the
  300-cell limit.
* The flag register's input cone and the STATUS read bit's cone are taken
  from the patched netlist (``scripts/eco_cones.py``), cut at every net
  that the base has by the same name and whose function did not change.
  133 cells come in; the old read cone's 27 cells, left without loads, are
  removed.
* One scan flop, ``u_control.floored_reg``, at the banks' centroid, on an
  ungated ``clk_core`` leaf and in the nearest ``clk_core`` chain.

Base nets are held from the resizer, which may size and buffer only the new
cells. Base nets that the imported cone took past a fanout of 8 get a
buffer for the new loads (and for their nearest base loads where the base
loads alone fill the net): four nets. Only new cells are legalized, with
every other cell locked, and the global and detailed routers work
incrementally; the wires of the 124 nets whose pins changed are taken off,
and the clock leaf's wire is kept.

Figures
-------

From the sixth whole run's ECO stage reports (``build/lmh-eco/reports``)
and sign-off run.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells
     - 199 added, 0 resized, 0 moved, 27 removed (goal: added and moved at
       most 300; sign-off ``eco_cells`` 199)
   * - flag budget before the edit
     - sign arrival at the slow corner 8.54 to 9.37 ns in the eight banks,
       773 to 1,389 um from the site (1691.0, 1017.8 um)
   * - flag path
     - +1.162 ns at the slow corner in the stage's own final timing, with
       the input gates beside the register and the terms buffered every
       400 um
   * - clock leaf
     - ``clknet_6_37_0_clk_core_regs``, 71.8 um from the site, the nearest
       of six with 20 ps of slew headroom: 30.8 ps left at the worst corner
       with the register on it; arrival at its registers moved by 2.0 ps at
       the slow corner (placement estimates)
   * - scan
     - between ``u_cordic.gen_stage[8].u_stage.out_zm[5]_reg`` and
       ``u_weights.axis_valid_reg``; the chain is one flop longer
   * - fanout
     - four base nets at 9 loads after the import, each given a buffer for
       the new loads
   * - routing
     - 0 router violations, 0 antenna nets

Sign-off and own scripts
------------------------

::

   SIGNOFF PASS lmh-eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - frozen
     - clock tree, ports, pins, pin order and outline: 0 changes; the
       except entry (the flag register) matched its change
   * - goal
     - ``eco_cells`` (cells added and moved) 199, at most 300
   * - equiv, rtl
     - pass against the patched netlist and the patched RTL
   * - setup, slow
     - +0.640 ns func, +1.833 ns shift
   * - hold
     - +0.086 ns fast, +0.180 ns typ, +0.313 ns slow
   * - clocks
     - skew 0.764 ns, port skew 0.173 ns, clock slew 74 ps (at the flag
       register's clock pin)
   * - power
     - 160.4 mW (80.9 mW in the SRAMs, 25.2 mW clock)
   * - IR drop
     - 0.061%
   * - DRC, LVS
     - 0 markers of 862 rules; 269,934 instances, 65,230 nets and 191 ports
       compared

The own scripts on the ECO database passed: four-state on the patched RTL,
scan shift through every chain with the SRAM check, clock lead (0.774 to
0.976 ns at slow), layout, bank loop, feed points and pin order.

Earlier run on the fifth run's base
-----------------------------------

At commit 06c191c, ``make eco`` ran on the final database of the fifth
whole run (commit 593a478) in a fresh clone, with the same cell counts and
leaf. The flag path read +1.084 ns in the stage's timing. Its own scripts
passed except the clock lead, which failed as the base's did (banks 2 and
3, 1.003 and 1.019 ns at slow).

The first sign-off run of this database was killed by the machine's memory
limit (``Out of memory: Killed process ... (python3)``) while three sign-off
runs shared the machine. By then 26 checks had passed: lock, design, size,
bench, structure, placement, crossings, antenna, grid, parasitics,
electrical, slack, equiv, corners, coverage, macros, mutants, constrained,
clocks, exceptions, sdc, gatesim, frozen, power, routing and rtl. IR drop,
DRC, LVS, goals and the record were not reached. A second run, alone on
the machine, gave::

   SIGNOFF PASS lmh-eco: 30 passed; not applicable: rebuilt, levels, faults, record

with these figures:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - frozen
     - clock tree, ports, pins, pin order and outline: 0 changes; the
       except entry (the flag register) matched its change
   * - goal
     - ``eco_cells`` (cells added and moved) 199, at most 300
   * - equiv, rtl
     - pass against the patched netlist and the patched RTL
   * - setup, slow
     - +0.770 ns func, +1.948 ns shift
   * - hold, fast
     - +0.044 ns (``scan_in[3]``, as in the base)
   * - clocks
     - skew 0.769 ns, port skew 0.183 ns, clock slew 76 ps
   * - electrical
     - pass
   * - power
     - 160.3 mW (80.9 mW in the SRAMs, 25.2 mW clock)
   * - IR drop
     - 0.066%
   * - DRC, LVS
     - 0 markers of 862 rules; 269,952 instances, 65,097 nets and 191 ports
       compared
