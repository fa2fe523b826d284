Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - synthesis
     - 31ab148
     - synthesis
     -
     -
     -
     -
     -
     - 58,956 cells, 3.050 mm2 with macros
   * - first placement
     - 31ab148
     - placement
     - -2.486
     - -94.6
     -
     - 0.099 (placer)
     -
     - core 3044.64 x 2018.52 um
   * - second placement
     - 2ad1420
     - placement
     - -1.406
     - -55.1
     - -0.79
     - 0.099 (placer)
     -
     - 63,163 cells, 872,133 um2 + macros, 51.2%
   * - third placement
     - 85a69b0
     - placement
     - +0.596 (0.000 reported)
     - 0.000
     - -0.787
     - 0.099 (placer)
     -
     - 51.2%
   * - Booth synthesis and placement
     - 6f92961
     - placement
     - +0.162
     - 0.000
     - -0.79
     - 0.099 (placer)
     -
     - 54,871 cells synthesized, 51.3%
   * - registered coefficient set
     - 98b16a4
     - placement
     - +0.705
     - 0.000
     -
     -
     -
     - 51%

   * - first route
     - 98b16a4 RTL
     - GDS, trial sign-off
     - +0.663 (sign-off, slow)
     - 0.000
     - -0.036 (fast, input port)
     - 0
     - 0 (DRC and LVS pass)
     - 61,448 cells, 52.26%
   * - second route
     - c556f78 flow
     - GDS, trial sign-off without decks
     - +0.454 (sign-off, slow)
     - 0.000
     - -0.013 (fast, input port)
     - 0
     - not run
     - 61,422 cells, 899,491 um2, 52.26%
   * - first whole run
     - ab767c8
     - GDS, whole sign-off from a clean clone
     - +0.878 (sign-off, slow)
     - 0.000
     - +0.010 (fast)
     - 0
     - 0 (DRC and LVS pass)
     - 907,376 um2, die 3021.60 x 2014.40 um
   * - second whole run
     - 3f9b146
     - GDS, whole sign-off from a clean clone
     - +0.823 (sign-off, slow)
     - 0.000
     - +0.042
     - 0
     - 0 (DRC and LVS pass)
     - 56,363 cells synthesized, 918,800 um2
   * - third whole run
     - cd00f85
     - GDS, whole sign-off from a clean clone
     - +0.932 (sign-off, slow)
     - 0.000
     - +0.039 (fast)
     - 0
     - 0 (DRC and LVS pass)
     - 926,280 um2, 53.50%
   * - fourth whole run
     - c2adeff
     - base GDS; stopped at the ECO stage (RSZ-3006)
     - +0.695 (sign-off slack only, base rebuilt)
     - 0.000
     - +0.047 (fast)
     - 0
     -
     - tables 50 um apart
   * - fifth whole run
     - 593a478
     - GDS and whole sign-off of both revisions from a clean clone
     - +0.790 (sign-off, slow)
     - 0.000
     - +0.045 (fast)
     - 0
     - 0 (DRC and LVS pass)
     - 937,925 um2, 53.70%
   * - ECO on the fifth run's base
     - 06c191c
     - ECO GDS and its sign-off (SIGNOFF PASS lmh-eco)
     - +0.770 (sign-off, slow)
     - 0.000
     - +0.044 (fast)
     - 0
     - 0 (DRC and LVS pass)
     - 199 cells added, 27 removed
   * - sixth whole run
     - 77b5782
     - GDS and whole sign-off of both revisions from a clean clone; the
       freeze
     - +0.639 (sign-off, slow; ECO +0.640)
     - 0.000
     - +0.086 (fast, both revisions)
     - 0
     - 0 (DRC and LVS pass, both revisions)
     - 940,122 um2, 53.74%; ECO 199 cells added
   * - compact derivative, tables 50 um apart
     - 8933078 with the derivative's files
     - first global route of the route stage
     - not timed (the route stage stopped)
     -
     -
     - 2,015 after 50 extra iterations (``GRT-0116``)
     -
     - 73.5% placed
   * - compact derivative, tables 100 um apart
     - 8933078 with the derivative's files
     - GDS; dev sign-off all passed but the record check (no row yet)
     - +0.057 (sign-off, slow)
     - 0.000
     - +0.075 (fast)
     - 0 (6 extra iterations; none at the incremental route)
     - 0 (DRC and LVS pass)
     - 944,956 um2, 75.61%
   * - compact derivative, tables 150 um apart
     - 8933078 with the derivative's files
     - GDS (flow only)
     - +0.700 (flow, final)
     - 0.000
     - +0.038 (flow, final)
     - 0 (4 extra iterations; none at the incremental route)
     - 0 (router)
     -
   * - seventh whole run
     - 1b9a615
     - GDS and whole sign-off of all three revisions from a clean clone
     - +0.639 base, +0.640 ECO, +0.057 compact (sign-off, slow)
     - 0.000
     - +0.086 base and ECO, +0.075 compact (fast)
     - 0
     - 0 (DRC and LVS pass, all three)
     - base and ECO as the sixth run; compact 75.61%
   * - compact derivative with spares, trial 1
     - 9e5712d
     - GDS; trial sign-off failed slack only
     - -0.150 (sign-off, slow; ``apb_enable`` to ``apb_slverr``)
     - -0.150
     - +0.049 (fast, under 0.05)
     - 0 (6 extra iterations; none at the incremental route)
     - 0 (DRC and LVS pass)
     - 962,278 um2, 76.01%
   * - metal-only ECO on trial 1
     - 86360ac
     - GDS; trial sign-off failed slack (trial 1's) and fanout
     - -0.150 (sign-off, slow)
     - -0.150
     - +0.049 (fast)
     - 0
     - 0 (DRC and LVS pass; 0 cells changed)
     - 84 spares used, 131 nets rerouted
   * - compact derivative with spares, trial 4
     - 373e590
     - GDS (flow only)
     - -0.629 (flow, final; ``apb_sel`` to ``apb_slverr``)
     - -0.629
     - +0.073 (flow, final)
     - 0
     - 0 (router)
     -
   * - compact derivative with spares, trial 5
     - 9df3a7b
     - GDS; trial sign-off of timing
     - +0.180 (sign-off and flow, slow)
     - 0.000
     - +0.081 (sign-off and flow, fast)
     - 0 (6 extra iterations; none at the incremental route)
     - 0 (router)
     -
   * - eighth whole run
     - 8fe6507
     - GDS and whole sign-off of all four revisions from a clean clone
     - +0.639 base, +0.640 ECO, +0.180 compact and metal-only (sign-off,
       slow)
     - 0.000
     - +0.086 base and ECO, +0.081 compact, +0.083 metal-only (fast)
     - 0
     - 0 (DRC and LVS pass, all four)
     - base and ECO as release 1.0; compact 76.26% with 1,254 spares;
       metal-only 0 cells changed, 82 spares used
   * - ninth whole run
     - 1ca5a2f
     - GDS and whole sign-off of all four released revisions from a clean
       clone
     - as the eighth run (final DEF files equal)
     - 0.000
     - as the eighth run
     - 0
     - 0 (DRC and LVS pass, all four)
     - as the eighth run
   * - faster grade trial, 9.0 ns
     - b1c4cbb
     - tree stage and a global route, from a clean clone
     - -0.840 at global route (slow, bank write pins); +0.083 after the
       tree
     - -64.7 at global route
     - +0.150 after the tree, +0.005 at global route (fast)
     - 0
     -
     - 54% after the tree, 2,156 spares
   * - faster grade, synthesis to a 7.0 ns target (not committed)
     - b1c4cbb
     - tree stage and a global route
     - -2.067 at global route
     - -229.5 at global route
     -
     - 0
     -
     - 64,134 cells synthesized, 55% after the tree
   * - faster grade, buffering before placement (not committed)
     - b1c4cbb
     - tree stage and a global route
     - -1.370 at global route; +0.060 after the tree
     - -236.8 at global route
     -
     - 0
     -
     - 4,459 buffers added ahead of placement, 54% after the tree
   * - faster grade, first routed layout (grade's RTL patch)
     - 9bb340c, working tree
     - GDS and whole sign-off
     - +0.325 (slow, SRAM read)
     - 0.000
     - +0.057 (fast, ``apb_wdata[25]``)
     - 0
     - 0 (DRC and LVS pass); gatesim, equivalence and rtl fail
       (``event_valid`` moved onto a gated leaf)
     - 54.51%, 2,156 spares
   * - faster grade, second routed layout
     - 256d3b6, working tree
     - GDS and whole sign-off of ``8_final``
     - +0.325 (slow, SRAM read)
     - 0.000
     - +0.057 (fast)
     - 0
     - 0 (DRC and LVS pass); every check passed but the record, which
       had no row yet; the lead check failed on the tables (0.564 ns)
     - 54.51%
   * - faster grade with the closure stage
     - 256d3b6, working tree
     - GDS and whole sign-off of ``9_closure``
     - +0.327 (slow, ``ev_data[3]``)
     - 0.000
     - +0.057 (fast)
     - 0
     - 0 (DRC and LVS pass); SIGNOFF PASS lmh-fast, 29 passed;
       leads 0.702 to 0.830 ns
     - 54.51%, 67,381 cells with 2,156 spares
   * - faster grade, pins on the base's places
     - working tree after a2f16cf
     - placement
     - -0.431 (ideal clocks)
     - -3.4
     -
     -
     -
     - 52%; all 189 signal pins on release 1.0's places
   * - faster grade with the base's pins
     - 3a3dc45, working tree
     - GDS and whole sign-off of ``9_closure``
     - +0.203 (slow)
     - 0.000
     - +0.101 (fast)
     - 0
     - 0 (DRC and LVS pass); SIGNOFF PASS lmh-fast; spare reach fails by 4.6 um
     - 54.54%, every signal pin on the base's place
   * - faster grade, tenth whole run (release 1.3)
     - 10f518d, fresh clone
     - GDS and whole sign-off of ``9_closure``
     - +0.092 (slow, ``ev_data[32]``)
     - 0.000
     - +0.110 (fast)
     - 0
     - 0 (DRC and LVS pass); SIGNOFF PASS lmh-fast, 29 passed; every own
       script passed (spare reach 147.5 um at worst)
     - 54.58%, 67,736 cells with 2,244 spares in 102 clusters

Records: ``synthesis.rst`` (cell count and CORDIC depth),
``placement.rst`` (the placed timing misses and their fixes),
``first_route.rst`` (routing and the trial sign-off runs),
``whole_runs.rst`` (the whole sign-off runs from clean clones),
``closure.rst`` (the review of the landed base: clock tree, hold margin
and the ECO trial), ``eco.rst`` (the ECO revision on the frozen base),
``paths.rst`` (the worst paths of each mode), ``compact.rst`` (the
compact derivative's outline, floorplan attempts, spare cells, trial runs
and figures), ``compact_eco.rst`` (the metal-only ECO), ``bench_clocks.rst`` (the
bench's clock alignment at any period), ``fast_trial.rst`` (the faster
grade's trial at 9.0 ns), ``fast.rst`` (the faster grade's restructuring,
layout and sign-off), and
``signoff.csv`` (the figures that the sign-off command's record check
compares with; written by ``make signoff SIGNOFF_FLAGS=--record``, not by
hand).
