First routed database and trial sign-off
========================================

Run: ``make final`` (8 threads) from commit 98b16a4's RTL, then
``signoff run`` on a copy of the routed database of 08:35 with every group
(the decks' result is in the table of runs when it is known). The scan
chains were stitched, the tree built with the SRAM clock pins on a leading
branch, and the design routed on Metal1 to Metal5.

Global routing ended with no overflow at 14% usage (Metal2 28.7%, Metal3
25.3%, Metal4 10.8%, Metal5 4.5%) and 4.33 m of wire. Detailed routing
converged to 0 violations, and the final check found no antenna violation.

What passed: lock, design, bench, coverage, mutants, size, structure,
crossings, equiv (final against synthesized netlist), placement, macros,
grid, routing, antenna, parasitics, corners, constrained, sdc, exceptions,
and setup at every corner in the functional mode, with gate-level
simulation of the synthesized netlist from three random starts and all
ones.

What failed, and why:

* ``gatesim`` on the final netlist and therefore ``power`` and ``ir``: the
  bench compared ``scan_out`` with 0. In the netlist each ``scan_out`` is
  the last flop of a stitched chain::

      BENCH FAIL port scan_out: dut 50, model 0 (clk_core cycle 3, 34.5 ns)

  The bench no longer compares that port (commit after 98b16a4).
* ``clocks``: the ``ev_ready`` register was on an early branch::

      port_skew/func/slow_1p08V_125C/clk_core: 1.56 ns (at most 0.5),
      u_ingest.ev_ready_reg/CLK at 0.9943, mean 2.554

  Port budgets count from the mean register arrival, so the specification
  now keeps ``ev_ready`` on the balanced tree. Two clock pins also showed
  158 ps of slew at the typical corner (bar 150 ps).
* ``slack``: in shift mode ``core_rst_n`` reached the APB side's reset-state
  synchronizer through the reset bypass (-5.7 ns against the crossing
  bound) and ``presetn`` missed removal. Both resets are now held inactive
  in the shift constraints. In function, three input-port endpoints miss
  hold at the fast corner by up to 0.036 ns.
* ``electrical``: twelve outputs over 300 fF, two gated-clock root buffers
  with 16 loads (limit 8), and two SRAM pins marginally over their slew or
  load limit.
* ``rtl``: 747 of 4,895 registers reported as differing or without a
  partner, in the transform, weights and crossbar. ``equiv`` and the
  gate-level bench pass on the same netlists; the cause is under
  diagnosis.

The first trial, on the database of 07:54, had also failed to read the
netlist because a clock buffer and a net shared the name
``clk_core_ready``; the tree script now names its nets apart.

Second route (09:51)
--------------------

The flow then kept ``ev_ready`` on the balanced tree, named the SRAM branch
nets apart from their buffers (the SPEF had left them unannotated), and
repaired antennas after detailed routing (one round). ``signoff run`` with
every group but the decks on that database:

.. list-table::
   :header-rows: 1

   * - check
     - 08:35
     - 09:51
   * - setup, slow, func
     - +0.663 ns
     - +0.454 ns
   * - hold, fast
     - -0.036 ns (3 endpoints)
     - -0.013 ns (1 endpoint)
   * - clocks
     - fail (port skew 1.56 ns)
     - pass (port skew 0.30 ns, slew 148 ps)
   * - gatesim, power, ir
     - fail (scan_out)
     - pass (157.7 mW, 0.064% drop)
   * - electrical
     - 14 items fail
     - 14 items fail (15 outputs over 300 fF, clock-gate roots with 16 loads)
   * - rtl
     - fail (pairing)
     - fail (pairing, fixed in synthesis after this run)

The repair of the electrical misses on the routed database is drafted as
an ECO stage (``flow/eco_fix.tcl``). On a copy of the 08:35 database its
edits took effect (fanout 16 to 8 + 8, hold +0.05 ns before routing), but
the detailed route of the edited database grew to 464,379 violations
against 357 for the unedited one, and was stopped. The cause is open.
