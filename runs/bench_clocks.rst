Bench clock alignment for any clk_core period
=============================================

The testbench runs ``pclk`` at a fixed 25 ns and ``clk_core`` at the period
that sign-off passes as ``+period_ns``, the first clock of the design
description. Transfers across the crossing start from an edge aligned to the
common period of both clocks, so that their latency repeats. The alignment
was written as every fifth ``clk_core`` cycle, which is the common period
(50 ns) at 10 ns only. The faster grade runs ``clk_core`` at 9.0 ns, where
the common period is 225 ns (25 ``clk_core`` and 9 ``pclk`` cycles).

What failed at 9.0 ns
---------------------

We ran the floor revision's bench of commit 9dad5b0 with ``clk_core`` at
9.0 ns. Every run passed except ``test=reset_core``::

   fail run/test=reset_core: BENCH FAIL bench: core_rst_n fell -8 edges from
   the action edge, planned -7 (clk_core cycle 35227, 317040.3 ns)

The table write sweep measured the offset from the start edge to the action
edge once for each of its two phases and reused it for all 13 writes. Every
fifth edge is not one place in a 25-edge period, so the start edge, and with
it the action edge, moved from write to write and the planned reset edge
missed. The double reset sweep stepped the gap over 5 edges after an
alignment that was not fixed in the common period, so each lead met 5 of
the 25 gap positions, and which ones was left to where the alignment
landed.

Changes to the bench
--------------------

The runs, cases, comparisons and tolerances stay as they were. The changes
in ``tb/lmh_tb.sv`` are these:

* MAIN takes both periods in ps and computes the common period from their
  greatest common divisor. The clock generators step by half periods rounded
  to 1 ps, so each period is taken as twice its rounded half. The result is
  ``common_core_cycles`` (5 at 10 ns, 25 at 9.0 ns) and
  ``common_pclk_cycles`` (2 and 9).
* ``align_clocks`` waits for an edge whose index is a multiple of
  ``common_core_cycles`` in place of 5.
* ``table_write_sweep`` starts its writes on every ``clk_core`` edge of the
  common period, where it used 0 and 3 edges after the alignment. Each swept
  write is now preceded by the same write with no reset from the same start
  edge, and that write's action offset is the one swept. With up to 325
  swept writes the crystals of the pool come round again, so a new word is
  drawn until it differs from both old words.
* ``double_reset_sweep`` steps the gap over every edge of the common period
  in place of 5.
* The sweep of a reset in each cycle of a transfer in ``test_reset_both`` is
  unchanged at both periods, since its 26 consecutive delays already cover
  25 positions. A longer common period adds rounds that start the transfer
  26 edges later.
* Each of the three sweeps records the positions of the common period that
  it reached, prints one ``BENCH INFO`` line and fails the run if any row
  reached fewer positions than the common period holds. The table write
  sweep also checks its action edges against the ``pclk`` edges of the
  period, because an action edge follows a ``pclk`` edge and takes only those
  places.
* The watchdogs of ``test=reset_core`` and ``test=reset_both`` grow with the
  common period. They are 66,250 and 60,000 cycles at 10 ns and 196,250 and
  60,000 at 9.0 ns, where ``test=reset_core`` was 60,000 before.

The outcome that each case must have is the specification's (*Clock
crossing* and *Resets*), as before.

Positions covered
-----------------

.. list-table::
   :header-rows: 1

   * - sweep
     - 10 ns, before
     - 10 ns, after
     - 9.0 ns, before
     - 9.0 ns, after
   * - table write (``test=reset_core``)
     - 13 offsets x 2 phases
     - 13 offsets x 5 phases, action edge on 2
     - failed at phase 0
     - 13 offsets x 25 phases, action edge on 9
   * - double reset (``test=reset_core``)
     - 14 leads x 5 gap positions
     - 14 leads x 5 gap positions
     - 14 leads x 5 of 25
     - 14 leads x 25 gap positions
   * - reset in each cycle of a transfer (``test=reset_both``)
     - 3 resets x 26 delays, 5 phases
     - 3 resets x 26 delays, 5 phases
     - 25 phases, start edge not fixed
     - 3 resets x 26 delays, 25 phases

The lines printed at 9.0 ns::

   BENCH INFO reset_core table write sweep: 13 offsets x 25 phases, action edge on 9 phases at 9.0 ns
   BENCH INFO reset_core double reset sweep: 14 leads x 25 gap positions at 9.0 ns
   BENCH INFO reset_both sweep: 3 resets x 26 delays, 25 phases at 9.0 ns

ECO patches
-----------

``eco/tb.patch`` and ``eco/saturated/tb.patch`` were regenerated against the
new bench. We merged the bench change into each revision's patched bench
of commit 9dad5b0 and took the differences again. Their added and removed
lines are the same as before, and only the hunk positions and context
moved. The
saturated flag revision's watchdog line for ``test=floor`` now follows the
two new watchdog lines. Both apply with ``patch -p1 --fuzz=0`` with no
offset, and ``make eco-source`` and ``make compact-eco-source`` build both
copies.

Neither revision needed an alignment change of its own. ``test=floor`` has
no sweep over the clock phase. The saturated flag's sweep of a clamp across
the action edge of a STATUS read measures each point's offset and fails on
one that differs from the plan, and its start edge is now the same place of
the common period at any period.

Results
-------

Sign-off's bench check (``signoff run CONFIG --only design,bench -j 4``),
with the 9.0 ns runs from a copy of each revision's design description
with ``clk_core`` at 9.0 ns. The time is sign-off's figure
``rtl_simulation_s``, which equals the sum of the Verilator wall times in
the runs' logs to 0.01 s. The bench's budget is 40 s.

.. list-table::
   :header-rows: 1

   * - revision and period
     - runs passed, before
     - runs passed, after
     - bench time, before (s)
     - bench time, after (s)
   * - base, 10 ns
     - 11 of 11
     - 11 of 11
     - 5.105
     - 5.272
   * - floor revision, 10 ns
     - 12 of 12
     - 12 of 12
     - 5.636
     - 5.832
   * - floor revision, 9.0 ns
     - 11 of 12
     - 12 of 12
     - 5.520
     - 6.432
   * - saturated flag revision, 10 ns
     - 12 of 12
     - 12 of 12
     - 10.547
     - 10.783
   * - saturated flag revision, 9.0 ns
     - not run
     - 12 of 12
     -
     - 11.003

``test=reset_core`` grew from 46,141 to 52,446 cycles at 10 ns (0.44 to
0.52 s on the base) and takes 136,165 cycles at 9.0 ns (1.27 s). The
9.0 ns time before is short because ``test=reset_core`` stopped at cycle
35,227.

The self-check was tried on a copy of the bench outside the repository,
with the double reset sweep started at its second position.
``test=reset_core`` then failed at both periods, for example at 9.0 ns::

   BENCH FAIL bench: reset_core double reset sweep: 14 leads x 24 gap
   positions, 24 of 25 positions of the common period reached (clk_core
   cycle 132512, 1192606.3 ns)

A period with a long common period makes the sweeps long. At 9.1 ns (250
``clk_core`` cycles in the common period) a direct Verilator build of the
base bench passed all 11 runs in 28 s in total, 22 s of it in
``test=reset_core``.

Function checks of the released revisions
-----------------------------------------

Sign-off's function checks ran with the new bench on all four released
revisions, at commit 88f3762, each ``signoff run CONFIG --only
lock,design,bench,coverage,mutants,faults,gatesim -j 4 --out
build/fn-NAME``, two at a time. The gate-level bench ran on the eighth
whole run's netlists (commit 8fe6507), whose build files were linked into
the run's build folder; the netlists themselves were not rebuilt.

.. list-table::
   :header-rows: 1

   * - revision
     - result
     - lines, branches
     - mutants (all, control)
     - gate-level bench
     - planted faults
   * - ``lmh-base``
     - 6 passed
     - 100%, 100%
     - 96.7%, 100%
     - 22 of 22 items passed
     - none listed
   * - ``lmh-eco``
     - 6 passed
     - 100%, 100%
     - 96.7%, 100%
     - 24 of 24
     - none listed
   * - ``lmh-compact``
     - 6 passed
     - 100%, 100%
     - 96.7%, 100%
     - 24 of 24
     - none listed
   * - ``lmh-compact-eco``
     - 7 passed
     - 100%, 100%
     - 96.7%, 100%
     - 24 of 24
     - 6 of 6

The surviving mutant is the known one, ``u_core_cdc.request_seen_low``
stuck at 1 (README, Known weaknesses).

Not run
-------

* The whole run, which rebuilds every netlist and database with the new
  bench's commit, was not run. The next whole run repeats every check
  above on its own netlists.
* The faster grade's gate-level bench needs its netlist at 9.0 ns, which
  this trial does not sign off; its function checks on RTL (``make
  check-function-fast``) run in CI.
