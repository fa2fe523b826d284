First synthesis and the CORDIC depth
====================================

Run: ``make synth`` at commit 31ab148, with the flow's delay-mapping ABC
script and ideal clocks at 10 ns, slow corner. Counts are Yosys's, with
each top-level unit kept as its own module until the count is written.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (31ab148)
     - cells with Booth recoding
   * - transform, two lanes
     - 22,340
     - 18,488
   * - weights
     - 7,456
     - 7,922
   * - CORDIC, 10 iterations
     - 6,107
     - 6,107
   * - crossbar
     - 5,992
     - 5,992
   * - eight banks
     - 6,376
     - 6,376
   * - bin map
     - 4,292
     - 3,578
   * - registers and counters
     - 2,696
     - 2,674
   * - readout
     - 1,341
     - 1,341
   * - lookup, LOR, ingest, crossing, control, resets
     - 2,356
     - 2,393
   * - total
     - 58,956
     - 54,871

The design is far above the planned 32,000 cells. The kit has no full-adder
cell, so the 18 signed 12x12 products of the transform cost about 1,160
cells each with the default multiplier and about 950 with Booth recoding.
The crossbar, an 8:1 select of 43 bits for every bank, is also three times
the plan's figure.

One CORDIC iteration costs about 610 cells, and every added iteration moves
the count further from 32,000, so ``CORDIC_ITERATIONS`` is set to 10, the
low end of the allowed range. The design is neither padded nor cut. The
planned size in the specification is corrected to these figures. The
locked cell limit (64,000, with the check's factor of 1.5) still holds.

Booth recoding (``synth -booth``) was then taken into the flow: it removes
4,085 cells and 41,000 um2 of cell area (5.5% of the logic). The weights
grow by 466 cells, the transform and bin map shrink.

At 10 iterations the reachable angles are all even and none is a multiple
of 512, so an event can never sit exactly at an angular bin centre. The
single weight of 1.0 therefore occurs only at the radial and axial centre
with an angular fraction of 1/256 or more; the bench uses the nearest case
(weights 0xFF00 and 0x100).

Registers with a constant input
-------------------------------

On the first whole sign-off run (commit ab767c8) the rtl check found 62
CORDIC angle registers differing from the RTL, and 9 RTL registers with no
partner. Every CORDIC stage adds a constant step to the angle, so some low
angle bits have a constant input. They have no reset, so synthesis's fine
step folded them into constants (``Setting constant ... on $dff`` in the
synthesis log). From a random start state the folded register and the
RTL's differ until their first clock, and the stages after them differ
with them. The fine step is now written out with ``-keepdc`` on every
``opt`` (commit 3f9b146): the 34 registers stay, and the count goes from
55,621 to 56,373 cells (``make synth``, same commit).
