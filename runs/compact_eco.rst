Metal-only ECO on the compact derivative
=======================================

The revision ``lmh-compact-eco`` adds the sticky ``STATUS[4]``
(``saturated``) to the compact derivative by a change of metal and vias
alone. ``make compact-eco`` runs ``flow/compact_eco.tcl`` on
``build/lmh-compact/8_final.odb`` and writes ``build/lmh-compact-eco/``;
its sign-off configuration is ``signoff/lmh-compact-eco.toml``, with a
``[frozen]`` table that starts from the derivative's final database and
keeps its base layers, ports, pins, pin order, outline and clock tree, and
no exception. The function, its cycle and its tests are in the
specification (Saturated flag). The figures below are from the eighth
whole run (commit 8fe6507).

How the change was made
-----------------------

No cell is added, removed, moved or resized. The stage takes spares off
their tie nets and wires them in, lifting their dont_touch; every other
spare keeps it. It finds the nets it taps by structure and stops when one
is not as expected:

* Each bank's clamp reaches result bits 0 to 30 through one select, low
  for a positive clamp, from a NAND4 and its buffer tree. The stage takes
  the root of the input that most of the 31 result gates share (all 31 in
  every bank) and checks that a NAND4 drives it.
* The floor flag's AOI has the clear (``rst``, ``readout_done`` or
  ``clear_done``) on B1, from a NAND of NOR(``clear_done``,
  ``readout_done``) and the inverted reset; the stage checks both names.
* ``floored`` reaches ``STATUS[3]`` through an AOI whose partner input is
  the STATUS select. Bit 4 of the register file's read data is the net
  ``register_rdata[4]``, which has one load.

A base net that already drives 8 loads is tapped behind one of its buffers,
which carries the same value: bank 7's select, ``_004166_``, was tapped at
``net10476``.

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - cluster
     - why there
   * - bank term, one a bank
     - inverter of ``add_valid``, 8x buffer on the clamp select, NOR2, scan
       flop
     - the bank's own cluster (``bank0`` to ``bank7``)
     - registered beside the bank; the buffer takes the select off the
       one-cycle loop with one pin's load
   * - pairs of banks, four
     - NOR2 and the cluster's 8x buffer
     - the nearest cluster with both free to the two term flops
     - the buffer drives the pair's long wire
   * - halves, two
     - NAND2 and the cluster's 8x buffer
     - the nearest cluster with both free to the two pairs
     - as above
   * - sticky flag
     - NOR2 of the halves, inverter of the flag, AOI21 with the clear, scan
       flop
     - ``regs``, beside the register file
     - D = (north or south or flag) and not clear
   * - read bit
     - NAND2(flag, select), inverter of bit 4, NAND2 of the two into bit
       4's load
     - the nearest cluster with both NAND2s and an inverter free to that
       load
     - an OR into the old bit
   * - antenna diodes
     - 31 diodes
     - the nearest free to each spare gate of a touched net over 150 um
     - no diode can be inserted later

The spares taken, from ``build/lmh-compact-eco/spares_used.tsv``, 82 of
1,254 (51 gates and flops, 31 diodes):

.. list-table::
   :header-rows: 1

   * - function
     - spares
   * - bank terms
     - ``spare_bankN_inv_0``, ``_buf_0``, ``_nor2_0``, ``_flop_0`` for N = 0
       to 7 (32)
   * - pairs 0-1, 2-3, 4-5, 6-7
     - NOR2 and buffer of clusters ``g053``, ``g093``, ``g030``, ``g090``
   * - north and south halves
     - NAND2 and buffer of ``g073`` and ``g060``
   * - sticky flag
     - ``spare_regs_nor2_0``, ``_inv_0``, ``_aoi21_0``, ``_flop_0``
   * - read bit
     - ``spare_g052_nand2_0``, ``_nand2_1``, ``_inv_0``
   * - antenna diodes
     - 30 before routing, 1 more after it

The six tree clusters lie in the grid's top row (``g053``, ``g073``,
``g093``) above the north banks' clusters and its bottom row (``g030``,
``g060``, ``g090``) below the south banks', so the terms run along the band
and only the halves cross it to the register file.

The flag's flops were spare flops on the chains, so the chains keep their
lengths and order: ``make scan-shift-compact-eco`` traces both netlists and
requires the metal-only revision's flop list, chain by chain, to equal the
derivative's.

Routing
-------

Wires of every net whose pins changed are taken off and the touched nets
routed again incrementally: 119 nets by the stage's count, 70 of them
with a spare on them, 12,144 um of routed wire in all on those 70.
Sign-off counts 139 nets rerouted, since the router also moved
neighbouring wires.

The longest touched nets, routed (``report_wire_length`` on the final
database):

.. list-table::
   :header-rows: 1

   * - net
     - length (um)
     - pins
   * - ``saturate_north`` (north half to the register file)
     - 1,070
     - 3
   * - ``saturate_south``
     - 852
     - 3
   * - ``saturate_pair_67``, ``_45``, ``_23``, ``_01``
     - 763, 725, 519, 493
     - 3 each
   * - ``spare_bank5_flop_0_scan`` (bank 5's term and its chain link)
     - 683
     - 5
   * - ``gen_bank[0].u_bank.add_valid`` (bank 0's valid to its cluster)
     - 628
     - 6
   * - ``_008021_`` (the clear)
     - 312
     - 4
   * - clamp selects of banks 6, 2, 4, 1 (``_003625_``, ``_001461_``,
       ``_002543_``, ``_000920_``)
     - 290, 272, 244, 233
     - 10 each
   * - ``_022484_`` (the STATUS select)
     - 287
     - 7
   * - ``register_rdata[4]``
     - 271
     - 3

Every net over 150 um had a diode at each spare gate before routing. After
the first detailed route one net was still over the antenna ratio; it took
the next free diode and was routed again. The stage ended with 0 router
violations and 0 nets over the ratio, and sign-off's antenna check passed
with no cell added.

The clamp selects of banks 1, 2, 4 and 6 are 230 to 290 um long with their
taps, since the bank clusters stand at the mean place of each bank's cells
rather than at the loop. The loop check reads +2.140 ns on the
loops at slow, against the derivative's +2.152 ns.

Timing
------

No repair was needed: every flag endpoint meets setup and hold with room
to spare, so no spare buffer or delay cell went to timing. Sign-off's
worst path to each new endpoint (functional mode, setup at slow, hold at
fast):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup, slow (ns)
     - hold, fast (ns)
   * - bank terms (``spare_bankN_flop_0/D``, N = 0 to 7)
     - +1.990 to +2.735, from the bank's forward hit registers through the
       clamp
     - +0.193 to +0.400, from ``add_valid``
   * - sticky flag (``spare_regs_flop_0/D``)
     - +4.411, from the core reset through the clear
     - +0.322, from ``readout_done``
   * - STATUS read register (``u_core_cdc.rdata[4]_reg/D``)
     - +3.413, from the APB address through the select
     - +0.320, its own hold loop

The revision's worst paths are the derivative's: setup +0.180 ns at slow
(the same path, 0.1 ps apart) and hold +0.083 ns at fast.

Before and after
----------------

Sign-off figures of the eighth whole run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``lmh-compact``
     - ``lmh-compact-eco``
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (``[frozen]``, base layers)
   * - nets rerouted (sign-off's count)
     -
     - 139
   * - setup, slow, func and shift
     - +0.180 ns, +1.705 ns
     - +0.180 ns, +1.675 ns
   * - hold, fast, typ, slow
     - +0.081, +0.184, +0.277 ns
     - +0.083, +0.184, +0.278 ns
   * - clock skew, port skew, clock slew
     - 0.559 ns, 0.332 ns, 92 ps
     - 0.563 ns, 0.332 ns, 92 ps
   * - clock latency (clk_core, slow)
     - 2.677 ns
     - 2.678 ns
   * - SRAM clock lead, slow
     - 0.665 to 0.788 ns
     - 0.666 to 0.788 ns
   * - power on the workload (typ)
     - 163.52 mW (27.27 clock)
     - 163.54 mW (27.27 clock)
   * - static IR drop, VSS and VDD
     - 0.140%, 0.064%
     - 0.140%, 0.064%
   * - wire length, vias
     - 3,497,109 um, 455,005
     - 3,507,056 um (+9,946), 455,407 (+402)
   * - wire capacitance, slow
     - 670.6 pF
     - 672.8 pF
   * - LVS
     - 154,731 instances, 67,038 nets
     - 154,731 instances, 67,007 nets

The clock tree's cells and sinks are unchanged (``[frozen]`` clock_tree);
the skew and latency move by a few picoseconds, and the shift mode's worst
setup path (``u_apb.write_reg`` to ``u_regs.coeff[39]_reg``, no cell of
which changed) by 0.03 ns, as the router moved neighbouring wires. The LVS net count falls by 31: each diode's pin was a net
of its own while unconnected, and the 31 diodes now sit on logic nets.

Checks
------

Sign-off (eighth whole run)::

   SIGNOFF PASS lmh-compact-eco: 31 passed; not applicable: rebuilt, levels, record

with equivalence against the resynthesised patched RTL, ``[frozen]``
(base layers, ports, pins, pin order, outline and clock tree: no change),
antennas, DRC (0 markers of 862 rules) and LVS, the gate-level bench with
the flag's tests, and the faults check: each of the six planted faults of
the flag (the term without ``add_valid``, the term taken from a result at
the limit, the flag kept by a readout, by a clear and by reset, bank 3's
term left out) failed the bench.

Every own script passed on it: four-state on the patched sources, scan
shift through all eight chains with the chains equal to the derivative's
flop for flop, clock lead (0.666 to 0.788 ns), layout (76.26%), the bank
loop, the derivative's feed points and event pin table, the spare check
(1,254 spares, 82 used, each connected as the used list says, the rest
unchanged) and the reach check.
