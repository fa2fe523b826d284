# lmh: list-mode sinogram histogrammer

The list-mode histogrammer of a PET acquisition processor, in IHP SG13G2 at
100 MHz. It takes one 48-bit coincidence event every `clk_core` cycle,
looks up both crystals' coordinates in two 512x32 SRAMs, applies a rigid
motion transform, finds the line's angle and radial offset by CORDIC, and
adds eight trilinear weights into a 32 x 32 x 8 preview sinogram held in
eight 1024x32 two-port SRAM banks. Delayed events subtract. A readout over
a 32-bit stream clears each bin as it is read. Registers are reached over
APB on `pclk`.

![routed layout](runs/layout.png)

The picture is the cell density of the base's routed database from the
seventh whole run (commit 1b9a615; the same layout as the sixth run's),
written by `make layout-png` (`scripts/layout_png.py`);
`runs/layout_eco.png` is the ECO revision's, and `runs/layout_compact.png`
the compact derivative's from the same run.

The block comes in three revisions. The base keeps signed bins that
saturate both ways. The ECO revision, made as an ECO on the base's final
database, holds at zero any bin that a delayed event would take below zero
and sets the sticky `STATUS[3]` (`floored`). The compact derivative carries
the ECO revision's function, laid out anew by the whole flow in a second
chip's slot of at most 2,900 x 1,500 um (`runs/compact.rst`).

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the chip-level notes in `doc/integration.rst`, and the
design review is in `doc/design_review.rst`.

## Status

All three revisions are signed off. The seventh whole run (`make signoff
THREADS=8 SIGNOFF_FLAGS=--record` on a fresh clone of commit 1b9a615, empty
build folder and HOME, 8,475 s, exit 0) gave

    SIGNOFF PASS lmh-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lmh-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lmh-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with DRC and LVS in each, and every own script passed on all three
(`runs/whole_runs.rst`). The base's and the ECO revision's final DEF files
are byte for byte the sixth whole run's, so release 1.0's layout stands
unchanged. The figures below are from the seventh run and are the ones in
`runs/signoff.csv`. There is one level, so flat timing is the level's own
timing.

| target | specification | base (1b9a615) | ECO revision (1b9a615) | compact derivative (1b9a615) |
|---|---|---|---|---|
| throughput | one event a cycle | 100 accepted events per 100 cycles | same | same |
| bench, coverage, mutants | pass, 90% lines and branches | pass; 100%; 29 of 30 and 20 of 20 mutants | pass (with `test=floor`); 100%; 29 of 30 and 20 of 20 | as the ECO revision |
| gate-level bench | pass | pass | pass | pass |
| cells | about 32,000 (estimate) | 56,669 synthesized (53,005 without buffers and ties), 64,529 placed | 199 added, 27 removed, none moved or resized (limit 300) | 56,718 synthesized (53,038), 64,742 placed |
| clk_core setup, slow, OCV | met at 10 ns | +0.639 ns func, +1.899 ns shift | +0.640 ns func, +1.833 ns shift | +0.057 ns func, +1.086 ns shift |
| hold, every corner and mode | met; at least 0.05 ns | +0.086 ns (fast), +0.174 ns (typ), +0.309 ns (slow) | +0.086, +0.180, +0.313 ns | +0.075, +0.142, +0.245 ns |
| bank loop | one cycle, no exception | met, +2.327 ns on the loop at slow, +1.356 ns on every path the check reads (`make check-loop`) | met, +1.840 ns and +1.006 ns (`make check-loop-eco`) | met, +1.900 ns on the loop at slow, +1.304 ns on every path the check reads (`make check-loop-compact`) |
| clocks | skew, slew, port registers | pass: skew 0.761 ns, port skew 0.173 ns, clock slew 74 ps | pass: skew 0.764 ns, port skew 0.173 ns, clock slew 74 ps; tree unchanged ([frozen]) | pass: skew 0.667 ns, port skew 0.226 ns, clock slew 115 ps |
| SRAM clock lead | 0.8 +- 0.2 ns | 0.773 to 0.976 ns at slow (`make check-clock-lead`) | 0.774 to 0.976 ns | 0.659 to 0.827 ns |
| outline | base: 3:2 at 53%, die 3021.60 x 2014.40 um; compact: die within 2,900 x 1,500 um | met, 53.74% | met, 53.76%; ports, pins and pin order unchanged | met: die 2899.68 x 1500.00 um (4,349,520 um2), 75.61% |
| static IR drop | 3% per rail | 0.061% at the chip's feed points | 0.061% | 0.119% (VSS), 0.064% (VDD) at its own feed points |
| power | | 161.5 mW on the workload (81.1 mW SRAMs, 25.2 mW clock) | 160.4 mW (80.9 mW SRAMs, 25.2 mW clock) | 161.1 mW (80.9 mW SRAMs, 25.7 mW clock) |
| DRC, LVS, antennas, routing | clean | clean (0 markers of 862 rules; LVS 269,804 instances) | clean (0 markers; LVS 269,934 instances) | clean (0 markers of 862 rules; LVS 155,467 instances) |
| electrical | slew, capacitance, fanout | pass | pass | pass |
| equivalence, rtl check | netlist equals RTL | pass | pass against the patched RTL | pass against the patched RTL |

**Freeze.** The netlist and layout freeze of release 1.0 is the sixth
whole run at commit 77b5782. The ECO revision starts from that run's final
base database, which `make` rebuilds from the frozen RTL and scripts; the
seventh run rebuilt both to the same DEF files. A later change to the base
needs a reason from a report, a review or a failing test, written in
`runs/`. The compact derivative's layout is the seventh run's.

**Release 1.0** is commit 76f809e (no tag has landed): at that commit
`signoff run --release` passed for both configurations (`SIGNOFF PASS
lmh-base: 30 passed`, `SIGNOFF PASS lmh-eco: 31 passed`, the record check
within 2% of `runs/signoff.csv`), and `make views` wrote both revisions'
views. Its locked files and their hashes are in `RELEASE.md`, since the
lock now also holds the derivative's limits.

**Release 1.1** is commit 438ccd8 (no tag has landed), which records the
seventh whole run: at that commit, in the whole run's build folder,
`signoff run --release` passed for all three configurations (`SIGNOFF PASS
lmh-base: 30 passed`, `SIGNOFF PASS lmh-eco: 31 passed`, `SIGNOFF PASS lmh-compact: 30 passed`,
the record check within 2% of `runs/signoff.csv`), and `make views` wrote
all three revisions' views. The release note is `RELEASE.md`.

Closed: the specification, interface, integration notes and review table;
the reference model, the RTL and the bench with mutants and coverage in CI
for both functions; the Murphi models; the constraints of both modes; the
flow from synthesis to GDS at the frozen outline with scan stitching, clock
nets held to 8 loads, the SRAM clock lead, buffers at every SRAM signal pin
and antenna repair; the SRAM enables held in scan shift; hold of at least
0.05 ns at every corner; the ECO revision's patches, synthesis, layout
stage and sign-off configuration; the compact derivative's configuration,
floorplan, feed points, event pin table, own checks and views; `make
signoff` for all three revisions from a clean checkout; the hand-off views
(`make views`) and the event-pin tables.

Open: nothing of the specification's targets. No item is pending, and
there is no `signoff/pending`.

Known weaknesses:

* One mutant survives. `u_core_cdc.request_seen_low` stuck at 1 shows only
  with a core reset shorter than its specified minimum (the handshake model
  passes without the flag at legal lengths).
* The rtl check proves all but 594 compare points (bin map and transform
  products) and runs those over 20,000 random cycles. A probe with the
  CORDIC angle registers listed as retimed showed that those random cycles
  never move the CORDIC registers, since the pipeline needs APB set-up
  first, so the points that rest on them are weakly exercised there; the
  gate-level bench on the final netlist runs the full datapath.
* The bench does not compare `scan_out`, which the RTL ties low and the
  netlist drives from the chains; the scan shift run checks the chains.
* At 10 CORDIC iterations no event can sit exactly at an angular bin
  centre, so the single weight of 1.0 is tested at the radial and axial
  centre with an angular fraction of 1/256.
* The concurrent assertions in `rtl/lmh_bank.sv` fire in the first cycles
  of a start from random state before reset has acted.
* Every register reset is synchronous, so the first clock edge after
  `scan_en` falls acts as a capture even with both resets held, and the
  SRAMs then see the enables that the last shifted load left. The scan
  shift run avoids it by shifting the captured state back in; a scan test
  that does not can write a table word or a bin, so software reloads the
  tables and clears the bins after test.
* The channel between the coordinate tables (50 um in the base, 100 um in
  the compact derivative) is the routing hot spot; the global router needs
  low layer adjustments (Metal3 0.3) and extra iterations to clear it (4 in
  the base, 6 in the derivative at the first global route, none at the
  incremental route after hold repair).
* The compact derivative meets setup by only +0.057 ns at slow: the lookup
  word register `u_lookup.word_a[4]_reg` (`sg13g2_sdfrbpq_1`) drives
  192.5 fF with a 1.21 ns slew into transform A's first partial products.
  The flow's own final report read +0.368 ns on the same path group, so its
  repair stopped with that margin; sign-off's extraction is the figure that
  counts. Nothing was changed after the run to widen it.
* The route stage's hold repair puts a delay cell on some input port paths:
  the worst setup path is now `ev_data[32]`, +0.639 ns at slow, with a
  1.270 ns hold cell ahead of its input buffer.
* The flow's own final timing report, with all three corners loaded and the
  nominal extraction, reads hold a little worse than sign-off (for example
  -0.023 ns against +0.010 ns on the first whole run); sign-off's figure,
  one corner at a time, is the one that counts.
* The ECO stage puts the flag register on the nearest ungated leaf with
  at least 20 ps of slew headroom at every corner (30.8 ps left), not on
  the leaf with the most headroom (94.3 ps, 16 um further).
* `make signoff` runs two sign-off runs side by side, which takes most of
  the machine's 47 GB; with a third sign-off run on the machine, one was
  killed by the memory limit. The compact derivative's sign-off therefore
  waits for the pair, which lengthens the whole run.
* `tests/scan/sram_macros.sv` repeats its port logic for the two SRAM
  models.
* Sign-off's DRC notes that density was not checked. The block has filler
  cells and no metal or active fill; density fill is left to the chip's
  assembly, and nothing here has checked it.
* The static drop is far below its limit (0.12% at most) because the block's
  TopMetal1 straps are fed every 100.8 um; the chip's own drop adds to it.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it signs the design off. It also needs Yosys
(with `read_slang`), OpenROAD, Verilator, KLayout and the IHP SG13G2 kit
in `$PDK_ROOT`. `make model` needs the Debian package `rumur`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
function checks of `signoff` (lock, design, bench, coverage, mutants) on
the base, the ECO revision and the metal-only revision, with the metal-only
revision's planted faults of its new logic, the check that a patch that
does not apply stops the ECO sources, the four-state run and its failing
case, the flow through placement with the floorplan check and its failing
case, and `signoff run --early` on the placed database.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `stitch`, `cts`, `route`, `final` | one flow stage each, with a checkpoint in `build/lmh/` |
| `make check-clock-lead`, `check-layout`, `check-loop`, `four-state`, `scan-shift`, `check-feed-points`, `check-pin-order` (each with a `-case` target that must fail; `scan-shift-sram-case` too) | the own scripts on the base |
| `make eco-checks` | the own scripts on the ECO revision (`four-state-eco`, `scan-shift-eco`, `check-clock-lead-eco`, `check-layout-eco`, `check-loop-eco`, `check-feed-points-eco`, `check-pin-order-eco`) |
| `make feed-points`, `pin-order` | write `signoff/lmh.feed.toml` (the chip's feed points on the block's straps) and `doc/event_pins.rst` (the event pins) from the base database |
| `make eco-source`, `eco-synth`, `eco` | the ECO revision: the patched sources in `build/lmh-eco/src/`, their synthesis, and the layout stage on the base's final database (`build/lmh-eco/9_eco.odb` with its DEF, netlist, SPEF and GDS) |
| `make compact`, `compact-STAGE` (STAGE one of the flow stages) | the compact derivative: the whole flow on the ECO revision's patched sources with `flow/layout_compact.tcl`, checkpoints in `build/lmh-compact/` |
| `make compact-checks` | the own scripts on the compact derivative (`four-state-compact`, `scan-shift-compact`, `check-clock-lead-compact`, `check-layout-compact`, `check-loop-compact`, `check-feed-points-compact`, `check-pin-order-compact`, `check-floorplan-compact`, `check-spares-compact`, `check-spare-reach-compact`); `make compact-cases` runs its floorplan and layout checks on a die over the slot, the spare check on a resized and a moved spare and the reach check without one cluster, all of which must fail |
| `make compact-eco-source`, `compact-eco-synth`, `compact-eco` | the metal-only revision: the saturated flag's patched sources in `build/lmh-compact-eco/src/` (on top of the ECO revision's), their synthesis (the equivalence reference), and the metal-only stage on the derivative's final database (`build/lmh-compact-eco/9_eco.odb` with its DEF, netlist, SPEF, GDS and the list of spares used) |
| `make compact-eco-checks` | the own scripts on the metal-only revision (`four-state-compact-eco`, `scan-shift-compact-eco` with its chains compared flop for flop with the derivative's, `check-clock-lead-compact-eco`, `check-layout-compact-eco`, `check-loop-compact-eco`, `check-feed-points-compact-eco`, `check-pin-order-compact-eco`, `check-spares-compact-eco`, `check-spare-reach-compact-eco`) |
| `make compact-feed-points`, `compact-pin-order`, `compact-layout-png` | write the derivative's own `signoff/lmh-compact.feed.toml`, `doc/event_pins_compact.rst` and `runs/layout_compact.png` |
| `make views` | after `make signoff`: for each revision (base, ECO, compact, compact-eco), GDS, abstract LEF, a Liberty model and a SPEF for each corner, the netlist and an SDC for each mode, in `build/views/` |
| `make check-function`, `check-function-eco`, `check-function-compact-eco` | the function checks of `signoff` on each function (the last with the faults check) |
| `make ci` | the CI checks |
| `make model` | the Murphi models of the bank pipeline and the APB handshake |
| `make signoff` | every stage to GDS for the base, the ECO revision, the compact derivative and its metal-only revision (the derivative's flow and metal-only stage beside the other two), the whole sign-off run on each, two at a time (the base and the ECO revision, then the derivative and the metal-only revision), and the own scripts on each; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

A stage reruns when the content of its inputs changes. `THREADS` (default
8) pins the thread count of every tool run.
