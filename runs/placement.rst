First placements
================

Runs: ``make place`` at 8 threads, slow corner, ideal clocks, scan flops and
clock gates in, 5% derate and the specification's uncertainty. The flow's
own report (``5_place_timing.txt``) and a separate read of the functional
constraints on the saved database.

Event counters
--------------

The first placement (commit 31ab148) missed the placed target by far::

    max_delay/setup group inputs
    u_regs.cnt_marker[30]_reg/D (sg13g2_sdfrbpq_1)    9.325   11.811   -2.486 (VIOLATED)

The event port's 6.5 ns input delay left 3.2 ns for the accept strobe, and
synthesis folded the strobe into the 32-bit incrementer's carry chain. A
first fix made the strobes enables only (commit 2ad1420), but Yosys
merged them into the chain again (-1.41 ns). The counters now count one
edge later, from the ingest register (E1 in the specification's edge
table), which removes the path altogether.

Reset bypass
------------

The second placement (commit 85a69b0's RTL) reported -1.43 ns and a TNS of
-414 ns, all of it from ``scan_mode`` through the reset bypass of
``lmh_reset_sync`` into the valid registers::

    Startpoint: scan_mode (input port clocked by pclk)
    Endpoint: gen_bank[3].u_bank.access_valid_reg
        6.250    6.250 ^ input external delay
        1.338    8.381 ^ _076788_/Y (sg13g2_nor2_1)
       11.042   data arrival time
       -1.428   slack (VIOLATED)

The flow had lifted the case analysis on ``scan_mode`` as well as on
``scan_en``, so that a static test-mode pin was timed as a 10 ns crossing.
``scan_mode`` is static in every mode, so the flow now keeps it held and
leaves only ``scan_en`` free (for buffering and shift-path hold repair).
With the functional constraints as sign-off reads them, the same database
gives:

.. list-table::
   :header-rows: 1

   * - group
     - worst setup slack (ns)
   * - clk_core, register to register
     - +0.596 (transform product)
   * - SRAM read (bank read register)
     - +1.007
   * - SRAM write (B_DIN, the bank loop)
     - +1.944
   * - outputs (ev_ready)
     - +1.277
   * - crossing bounds
     - +3.119
   * - pclk
     - +6.978

WNS 0.000, TNS 0.000 (func, slow). Hold is -0.787 ns before the clock tree,
as expected with ideal clocks and the 1 ns pclk hold uncertainty. Cell
area 872,133 um2 with 2,272,778 um2 of macros in a core of 3044.64 x
2018.52 um: 51.2% utilization as the specification defines it. Global
placement ended at an overflow of 0.099.

Coefficient select
------------------

Booth recoding (commit 6f92961) shrank the products but lengthened them,
and the placed slack of the transform fell to +0.162 ns. The path began at
the lookup's valid register: the swap select (valid, marker, armed)
fanned out through four buffer levels to 144 mux bits ahead of the
multipliers, 3.4 ns before the first partial product::

    u_lookup.lookup_valid_reg/Q (sg13g2_sdfrbpq_1)     0.612
    _70418_/Y (sg13g2_o21ai_1)                         2.510
    _70419_/Y (sg13g2_inv_1)                           3.053
    ...
    u_transform_a.product[0][213]_reg/D                9.161
    slack (MET)                                        0.162

Commit 98b16a4 chooses the set one edge earlier, from the next values of
the arm, shadow and active registers, and holds it in a register that the
products read directly. The bench's cycle-by-cycle comparison with the
model is unchanged. The same flow then gives +0.705 ns at the slow corner
(func, ideal clocks); the worst paths are now the weight products
(+0.705 ns) and the bank read registers (+0.987 ns).

Not checked at this stage: shift-mode timing, routability beyond a trial
global route, IR drop.
