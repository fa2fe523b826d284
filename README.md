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
eighth whole run (commit 8fe6507; the same layout as release 1.0's),
written by `make layout-png` (`scripts/layout_png.py`);
`runs/layout_eco.png` is the ECO revision's and `runs/layout_compact.png`
the compact derivative's from the same run. The metal-only revision has the
derivative's cells and places, so its picture is the derivative's.
`runs/layout_fast.png` is the faster grade's closure database from the
tenth whole run (commit 10f518d), written by `make fast-layout-png`.

The block comes in five released revisions. The base keeps signed bins that saturate both ways. The ECO revision, made as an ECO on the base's final
database, holds at zero any bin that a delayed event would take below zero
and sets the sticky `STATUS[3]` (`floored`). The compact derivative carries
the ECO revision's function, laid out anew by the whole flow in a second
chip's slot of at most 2,900 x 1,500 um, with 1,254 spare cells in 57
clusters (`runs/compact.rst`). The metal-only revision adds the sticky
`STATUS[4]` (`saturated`) to the derivative from 82 of those spares by
metal and vias alone (`runs/compact_eco.rst`). The faster grade
(`lmh-fast`) runs `clk_core` at 9.0 ns (111 MHz) in the base's outline,
pins and grid with the ECO revision's function, cycle for cycle at every
port (`runs/fast.rst`).

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the chip-level notes in `doc/integration.rst`, and the
design review is in `doc/design_review.rst`.

## Status

All five revisions are signed off. The eleventh whole run (`make signoff
THREADS=8 SIGNOFF_FLAGS=--record` on a fresh clone of commit 240dfd7,
which differs from release 1.3 in documents only, empty build folder and
HOME, 13,959 s, exit 0) gave

    SIGNOFF PASS lmh-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lmh-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lmh-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lmh-compact-eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS lmh-fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with DRC and LVS in each, and every own script passed on all five
(`runs/whole_runs.rst`). Its `--record` left `runs/signoff.csv` unchanged:
every figure of the five rows is the tenth run's. In the tenth run the
four final DEF files and synthesized netlists of release 1.2 were rebuilt
byte for byte, and the base's and the ECO revision's are release 1.0's;
the eleventh run's hashes are recorded for the next comparison. The first
four columns below are the eighth run's figures, which the ninth to
eleventh runs left unchanged in `runs/signoff.csv`; the faster grade's
column is the tenth run's, which the eleventh left unchanged. There is one
level, so flat timing is the level's own timing.

| target | specification | base | ECO revision | compact derivative | metal-only revision | faster grade |
|---|---|---|---|---|---|---|
| throughput | one event a cycle | 100 accepted events per 100 cycles | same | same | same | 100 accepted events per 100 cycles at 9.0 ns |
| bench, coverage, mutants | pass, 90% lines and branches | pass; 100%; 29 of 30 and 20 of 20 mutants | pass (with `test=floor`); 100%; 29 of 30 and 20 of 20 | as the ECO revision | pass (the flag's tests in `test=floor`); 100%; 29 of 30 and 20 of 20; 6 of 6 planted faults of the flag fail the bench | pass (with `test=floor` and its forwarded-bytes test); 100%; 29 of 30 and 20 of 20 |
| gate-level bench | pass | pass | pass | pass | pass | pass |
| cells | about 32,000 (estimate) | 56,669 synthesized (53,005 without buffers and ties), 64,529 placed | 199 added, 27 removed, none moved or resized (limit 300) | 56,718 synthesized (53,038), 66,457 placed with 1,254 spares | none added, removed, moved or resized; 82 spares used; 57,399 synthesized in the reference | 56,973 synthesized (53,254 without buffers and ties; ceiling 64,000), 67,736 placed with 2,244 spares in 102 clusters |
| clk_core setup, slow, OCV | met at 10 ns | +0.639 ns func, +1.899 ns shift | +0.640 ns func, +1.833 ns shift | +0.180 ns func, +1.705 ns shift | +0.180 ns func, +1.675 ns shift | +0.092 ns func at 9.0 ns (`ev_data[32]`), +0.676 ns shift |
| hold, every corner and mode | met; at least 0.05 ns | +0.086 ns (fast), +0.174 ns (typ), +0.309 ns (slow) | +0.086, +0.180, +0.313 ns | +0.081, +0.184, +0.277 ns | +0.083, +0.184, +0.278 ns | +0.110 ns (fast), +0.190 ns (typ), +0.323 ns (slow) |
| bank loop | one cycle, no exception | met, +2.327 ns on the loop at slow, +1.356 ns on every path the check reads (`make check-loop`) | met, +1.840 ns and +1.006 ns (`make check-loop-eco`) | met, +2.152 ns and +1.493 ns (`make check-loop-compact`) | met, +2.140 ns and +1.493 ns (`make check-loop-compact-eco`) | met at 9.0 ns, +1.927 ns on the loop at slow, +0.525 ns on every path the check reads (`make check-loop-fast`) |
| clocks | skew, slew, port registers | pass: skew 0.761 ns, port skew 0.173 ns, clock slew 74 ps | pass: skew 0.764 ns, port skew 0.173 ns, clock slew 74 ps; tree unchanged ([frozen]) | pass: skew 0.559 ns, port skew 0.332 ns, clock slew 92 ps | pass: skew 0.563 ns, port skew 0.332 ns, clock slew 92 ps; tree unchanged ([frozen]) | pass: skew 0.761 ns, port skew 0.188 ns, clock slew 65 ps |
| SRAM clock lead | 0.8 +- 0.2 ns | 0.773 to 0.976 ns at slow (`make check-clock-lead`) | 0.774 to 0.976 ns | 0.665 to 0.788 ns | 0.666 to 0.788 ns | 0.688 to 0.851 ns at slow (`make check-clock-lead-fast`, the lead that the specification states for the grade) |
| outline | base: 3:2 at 53%, die 3021.60 x 2014.40 um; compact: die within 2,900 x 1,500 um | met, 53.74% | met, 53.76%; ports, pins and pin order unchanged | met: die 2899.68 x 1500.00 um, 76.26%; release 1.1's pins, pin order and feed points | met; base layers, ports, pins, pin order and outline unchanged ([frozen]) | met, 54.58%; the base's die, every signal pin on the base's place, the base's feed points |
| static IR drop | 3% per rail | 0.061% at the chip's feed points | 0.061% | 0.140% (VSS), 0.064% (VDD) at its own feed points | 0.140%, 0.064% | 0.072% (VSS), 0.089% (VDD) at the chip's feed points |
| power | | 161.5 mW on the workload (81.1 mW SRAMs, 25.2 mW clock) | 160.4 mW (80.9 mW SRAMs, 25.2 mW clock) | 163.5 mW (80.9 mW SRAMs, 27.3 mW clock) | 163.5 mW (80.9 mW SRAMs, 27.3 mW clock) | 181.1 mW on the workload at 111 MHz (89.5 mW SRAMs, 30.1 mW clock) |
| DRC, LVS, antennas, routing | clean | clean (0 markers of 862 rules; LVS 269,804 instances) | clean (0 markers; LVS 269,934 instances) | clean (0 markers of 862 rules; LVS 154,731 instances) | clean (0 markers of 862 rules; LVS 154,731 instances; no cell added for antennas) | clean (0 markers of 862 rules; LVS 270,033 instances) |
| electrical | slew, capacitance, fanout | pass | pass | pass | pass | pass |
| equivalence, rtl check | netlist equals RTL | pass | pass against the patched RTL | pass against the patched RTL | pass against the resynthesised patched RTL | pass against the grade's patched RTL |

**Freeze.** The netlist and layout freeze of release 1.0 is the sixth
whole run at commit 77b5782. The ECO revision starts from that run's final
base database, which `make` rebuilds from the frozen RTL and scripts; the
seventh to tenth runs rebuilt both to the same DEF files. A later change
to the base needs a reason from a report, a review or a failing test,
written in `runs/`. The compact derivative's layout is the eighth run's,
and replaces release 1.1's; the metal-only revision starts from it, and the
ninth and tenth runs rebuilt both. The faster grade's layout is the tenth
run's.

**Release 1.0** is commit 76f809e (no tag has landed): at that commit
`signoff run --release` passed for both configurations (`SIGNOFF PASS
lmh-base: 30 passed`, `SIGNOFF PASS lmh-eco: 31 passed`, the record check
within 2% of `runs/signoff.csv`), and `make views` wrote both revisions'
views. Its locked files and their hashes are in `RELEASE.md`, since the
lock now also holds the derivative's limits.

**Release 1.1** is commit 438ccd8 (no tag has landed), which records the
seventh whole run; it stays buildable at that commit, and its derivative's
layout is replaced by release 1.2's. The release note is `RELEASE.md`.

**Release 1.2** is commit 43baca3 (no tag has landed), which records the
eighth whole run: at that commit, in the whole run's build folder,
`signoff run --release` passed for all four configurations (`SIGNOFF PASS
lmh-base: 30 passed`, `lmh-eco: 31 passed`, `lmh-compact: 30 passed`,
`lmh-compact-eco: 32 passed`, the record check within 2% of
`runs/signoff.csv`), and `make views` wrote all four revisions' views. The
release note is `RELEASE.md`.

**Release 1.3** is commit c7f517c (no tag has landed), which records the
tenth whole run and adds the faster grade to release 1.2's four
revisions, which stand unchanged: at that commit, in the whole run's build
folder, `signoff run --release` passed for all five configurations
(`SIGNOFF PASS lmh-base: 30 passed`, `lmh-eco: 31 passed`,
`lmh-compact: 30 passed`, `lmh-compact-eco: 32 passed`, `lmh-fast: 30
passed`, the record check within 2% of
`runs/signoff.csv`), and `make views` wrote all five revisions' views, with
the grade's abstract matching the base's (`make check-lef-fast`). The
release note is `RELEASE.md`.

**Faster grade.** The grade `lmh-fast` (`signoff/lmh-fast.toml`) runs
`clk_core` at 9.0 ns in the base's outline, pins and grid, with the floor
revision's function. It has its own SDC pair and common sign-off
configuration, selected by `LMH_GRADE=fast`, and its own RTL patch on top
of the floor patch (`eco/fast/`): each bank's forward hit registers copied
a byte, and the floor flag a register a bank, both proved cycle-identical
to the floor revision's units (`make check-proofs-fast`). Its layout places
every signal pin on the base's place (`flow/lmh_pin_places.tsv`, `make
pin-places`), sets its spare clusters on the base's grid with four more at
the coordinate tables' edges, and ends in a closure stage that sets the
SRAM clock lead on the extracted database (`9_closure`). The table's last
column is the tenth whole run's (`runs/fast.rst`, Tenth whole run).

Closed: the specification, interface, integration notes and review table;
the reference model, the RTL and the bench with mutants and coverage in CI
for all three functions, with planted faults of the saturated flag; the
Murphi models; the constraints of both modes; the flow from synthesis to GDS
at the frozen outline with scan stitching, clock nets held to 8 loads, the
SRAM clock lead, buffers at every SRAM signal pin and antenna repair; the
SRAM enables held in scan shift; hold of at least 0.05 ns at every corner;
the ECO revision's patches, synthesis, layout stage and sign-off
configuration; the compact derivative's configuration, floorplan, feed
points, event pin table, spare cells, own checks and views; the flow's
register paths read as sign-off reads them on the derivative and the
grade; the metal-only
revision's patches, stage, configuration, own checks and views; the faster
grade's RTL patch, cycle-identity proofs, bench patch, flow with its pin
places and closure stage, sign-off configuration, own checks, views and
abstract check; `make signoff` for all five revisions from a clean
checkout; the hand-off views (`make views`) and the event-pin tables;
releases 1.0 to 1.3.

Open: nothing of the specification's targets. No item is pending, and
there is no `signoff/pending`. The faster grade's event input registers
still carry hold cells (34 of its 49 event inputs through one hold cell
each in the tenth whole run), one gate of the grade is at 200.4 against
200 in the stricter antenna probe, and the flow's stages read port paths
off sign-off's; all three are below, and the grade signs off with them.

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
* The derivative's flow reads register paths as sign-off does, to the
  picosecond on the ten worst, but port paths off sign-off's, since its
  stages read the constraints before the parasitics (below): on the
  eleventh run's final database its event input reads +0.741 ns in the
  flow's order and +0.665 ns with the extraction read first (+0.667 ns
  with the slow corner alone). The base and the ECO revision keep release
  1.0's flow settings, so their final report, with the kit's Liberty and
  now the scaled extraction, reads setup up to 0.32 ns harsher than
  sign-off (+0.507 against +0.639 ns in the eighth whole run).
* The derivative meets setup by +0.180 ns at slow (transform B's partial
  products from the lookup's word register), less than release 1.0's
  +0.639 ns, and its spare reach is stated as 160 um: the grid gives
  148 um, and the worst cell is 150 um from its cluster's legal centre.
  Cells in the channel between the tables, which has no cluster, are up to
  245 um from one.
* Sign-off's drawn mutants seldom fall in the saturated flag's few lines
  (none of 50, nor of three more draws), so its logic is held by six
  planted faults instead (`tests/cases/saturated_fault.sh`, the faults
  check), each of which fails the bench. The bench allows 12 runs and the
  ECO revision already has 12, so the flag's tests run inside `test=floor`.
* The metal-only revision's clamp taps put one buffer pin on each bank's
  one-cycle loop, and its clamp selects are 80 to 290 um long with them,
  since the bank clusters stand at the mean place of each bank's cells; the loop check reads +2.140 ns on
  the loop at slow against the derivative's +2.152 ns.
* The route stage's hold repair puts a delay cell on some input port paths:
  the worst setup path is now `ev_data[32]`, +0.639 ns at slow, with a
  1.270 ns hold cell ahead of its input buffer.
* The base's flow report, with all three corners loaded, reads hold a
  little worse than sign-off (+0.063 against +0.086 ns at fast in the
  eighth whole run); sign-off's figure, one corner at a time, is the one
  that counts.
* The ECO stage puts the flag register on the nearest ungated leaf with
  at least 20 ps of slew headroom at every corner (30.8 ps left), not on
  the leaf with the most headroom (94.3 ps, 16 um further).
* `make signoff` runs two sign-off runs side by side, which takes most of
  the machine's 47 GB; with a third sign-off run on the machine, one was
  killed by the memory limit. The derivative and the metal-only revision
  are therefore signed off after the base and the ECO revision, which
  lengthens the whole run.
* Synthesis maps without a delay target: `flow/abc.script` uses `map -B
  0.9` with no `{D}`, so the period given to synthesis changes nothing. The
  grade meets 9.0 ns with it through its own RTL patch and the flow's
  repair; its add is about 20 stages of small NAND cells, and every bank's
  loop is 41 cells at +4.119 ns on the netlist with no wires. The released
  revisions keep the script, since changing it would change their netlists.
* The grade's event input registers carry hold cells. In the layout of
  256d3b6, with pins off the base's places, they were on leaves of their
  own at the top of the ingest clock gate's tree, which brought input hold
  before repair from -0.090 ns to +0.036 ns or more at fast, and the repair
  still put one delay cell on each of 32 of them (58 in the trial). With
  the base's pin places every level of the gate's tree is full, so the
  registers stay on their own leaves: in the released layout (tenth whole
  run) 34 of the 49 event inputs reach their register through one hold
  cell, and the event input is the grade's worst setup path (+0.092 ns at
  slow). Input hold with no cell would need the event registers on a clock
  gate of their own beside the event pins.
* The flow's stages read the constraints before any parasitics, so each
  port delay refers to a register chosen on delays without wires (the
  SDC's `at_mean_arrival`), and port paths read off sign-off's. On the
  grade's closure database `clk_core` ports read 71 ps off (`ev_data[32]`
  +0.163 against +0.092 ns, `ev_ready` +1.105 against +1.176 ns) and
  `pclk` ports 130 ps, while the ten worst register paths of each group
  read as sign-off's to the picosecond (`runs/fast.rst`, Port paths in the
  flow). The route stage's repair works against that reference. Reading
  the SDC after the parasitics in each stage would change every revision's
  layout and is not done; `scripts/report_groups.tcl`, which measures the
  grade's budget table, reads it after them.
* The global route reads each short net with a stub from every pin to its
  gcell's centre (about 3.5 um a pin), so the route stage's repair works
  against about 0.6 ns a path of load on cones of short nets that the
  routed wires do not have (`runs/fast.rst`). On the grade it resized 61
  cells and added 57 buffers that the extraction would not have asked for.
* A stricter antenna probe (`make antenna-probe`,
  `scripts/antenna_strict.py`: the kit's antenna deck with the changes
  that the sign-off command's notes give for this kit, not part of `make
  signoff`) marks nothing on the base, the ECO revision, the derivative and
  the metal-only revision, and fails on the grade: input A of `_064720_`
  (`sg13g2_nor2_1`, net `lookup_a_x[4]`) at a cumulative ratio of 200.4
  to Metal4 against 200, with no diode (`runs/whole_runs.rst`, eleventh
  run). Sign-off's antenna and DRC checks pass it, and the notes allow a
  ratio up to 220; a diode on that net would need a new layout of the
  grade.
* The route stage tunes the SRAM clock lead at global route, where the
  groups read 0.07 ns higher to 0.25 ns lower than after routing. The
  grade's closure stage sets the lead on the extraction; the released
  revisions keep the global-route tuning, whose leads are in the table.
* The cycle-identity proofs compare the grade's two changed units with the
  floor revision's; the rest of the grade's RTL is the floor revision's
  patched copy, and sign-off's rtl check compares the grade's netlist with
  its own patched RTL.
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
the base, the ECO revision, the metal-only revision and the faster grade
(at 9.0 ns), with the metal-only revision's planted faults of its new
logic, the check that a patch that does not apply stops the ECO sources,
the four-state run and its failing case, the flow through placement with
the floorplan check and its failing case, `signoff run --early` on the
placed database, the faster grade's flow through placement with its
floorplan check and `signoff run --early`, the grade's hit copy check with
its failing case, and the grade's cycle-identity proofs with their planted
differences.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `stitch`, `cts`, `route`, `final` | one flow stage each, with a checkpoint in `build/lmh/` |
| `make check-clock-lead`, `check-layout`, `check-loop`, `four-state`, `scan-shift`, `check-feed-points`, `check-pin-order` (each with a `-case` target that must fail; `scan-shift-sram-case` too) | the own scripts on the base |
| `make eco-checks` | the own scripts on the ECO revision (`four-state-eco`, `scan-shift-eco`, `check-clock-lead-eco`, `check-layout-eco`, `check-loop-eco`, `check-feed-points-eco`, `check-pin-order-eco`) |
| `make feed-points`, `pin-order`, `pin-places` | write `signoff/lmh.feed.toml` (the chip's feed points on the block's straps), `doc/event_pins.rst` (the event pins) and `flow/lmh_pin_places.tsv` (every signal pin's layer and box, which the faster grade keeps) from the base database; `make check-pin-places` fails when the base's pins differ from the file |
| `make eco-source`, `eco-synth`, `eco` | the ECO revision: the patched sources in `build/lmh-eco/src/`, their synthesis, and the layout stage on the base's final database (`build/lmh-eco/9_eco.odb` with its DEF, netlist, SPEF and GDS) |
| `make compact`, `compact-STAGE` (STAGE one of the flow stages) | the compact derivative: the whole flow on the ECO revision's patched sources with `flow/layout_compact.tcl`, checkpoints in `build/lmh-compact/` |
| `make compact-checks` | the own scripts on the compact derivative (`four-state-compact`, `scan-shift-compact`, `check-clock-lead-compact`, `check-layout-compact`, `check-loop-compact`, `check-feed-points-compact`, `check-pin-order-compact`, `check-floorplan-compact`, `check-spares-compact`, `check-spare-reach-compact`); `make compact-cases` runs its floorplan and layout checks on a die over the slot, the spare check on a resized and a moved spare and the reach check without one cluster, all of which must fail |
| `make compact-eco-source`, `compact-eco-synth`, `compact-eco` | the metal-only revision: the saturated flag's patched sources in `build/lmh-compact-eco/src/` (on top of the ECO revision's), their synthesis (the equivalence reference), and the metal-only stage on the derivative's final database (`build/lmh-compact-eco/9_eco.odb` with its DEF, netlist, SPEF, GDS and the list of spares used) |
| `make compact-eco-checks` | the own scripts on the metal-only revision (`four-state-compact-eco`, `scan-shift-compact-eco` with its chains compared flop for flop with the derivative's, `check-clock-lead-compact-eco`, `check-layout-compact-eco`, `check-loop-compact-eco`, `check-feed-points-compact-eco`, `check-pin-order-compact-eco`, `check-spares-compact-eco`, `check-spare-reach-compact-eco`) |
| `make compact-feed-points`, `compact-pin-order`, `compact-layout-png` | write the derivative's own `signoff/lmh-compact.feed.toml`, `doc/event_pins_compact.rst` and `runs/layout_compact.png` |
| `make views` | after `make signoff`: for each revision (base, ECO, compact, compact-eco, fast), GDS, abstract LEF, a Liberty model and a SPEF for each corner, the netlist and an SDC for each mode, in `build/views/`; then `check-lef-fast` (the grade's abstract against the base's: size, pins, their layers and shapes, obstruction layers) and its case with a moved pin, which must fail |
| `make fast`, `fast-STAGE` (STAGE one of the flow stages), `fast-closure`, `fast-trial`, `fast-layout-png` | the faster grade: its patched sources in `build/lmh-fast/src/` (the floor patch, then `eco/fast/`), the whole flow with `LMH_GRADE=fast`, `flow/layout_fast.tcl` and the grade's own tree and route steps (`flow/fast_steps.tcl`), then the closure stage on the extracted database (`9_closure`, with its DEF, netlist, SPEF and GDS), checkpoints in `build/lmh-fast/`; `fast-trial` runs it through the tree stage and writes the trial's reports by path group in `build/lmh-fast/trial/`; `fast-layout-png` writes `runs/layout_fast.png` from the closure database |
| `make fast-checks` | the own scripts on the grade's closure database (`four-state-fast`, `scan-shift-fast`, `check-clock-lead-fast` with the lead that the specification states, `check-layout-fast`, `check-loop-fast` at 9.0 ns, `check-feed-points-fast`, `check-pin-order-fast`, `check-floorplan-fast`, `check-spares-fast`, `check-spare-reach-fast`, `check-hit-copies-fast`, `check-proofs-fast`, and `check-clock-lead-fast-case`, whose changed lead must fail) |
| `make check-proofs-fast` | the cycle-identity proofs of the grade's bank and control unit against the floor revision's (`abc pdr`), and two planted differences that must fail with a counterexample |
| `make check-hit-copies-fast`, `check-hit-copies-fast-case`, `report-loop-fast` | the hit register copies in every bank of the grade's netlist, the same check on a synthesis without the keep (must fail), and the loop's depth and timing on the netlist with no wires |
| `make check-floorplan-fast`, `check-feed-points-fast`, `check-pin-order-fast`, `check-early-fast` | the grade's floorplan, feed points and event pins against the base's files, and `signoff run --early` on its placed database |
| `make check-function`, `check-function-eco`, `check-function-compact-eco`, `check-function-fast` | the function checks of `signoff` on each function (the metal-only revision's with the faults check; the grade's at 9.0 ns) |
| `make antenna-probe`, `antenna-probe-REVISION` (base, eco, compact, compact-eco, fast) | after `make signoff`: the stricter antenna probe on each revision's GDS (`scripts/antenna_strict.py`, about 20 minutes each at two threads; not part of `make signoff`; use `make -k` to run past the grade, which fails it), reports in `build/antenna/` |
| `make ci` | the CI checks |
| `make model` | the Murphi models of the bank pipeline and the APB handshake |
| `make signoff` | every stage to GDS for the base, the ECO revision, the compact derivative and its metal-only revision, and the faster grade (the derivative's and the grade's flows beside the other two), the whole sign-off run on each, at most two at a time (the base and the ECO revision, then the derivative and the metal-only revision, then the grade), and the own scripts on each; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

A stage reruns when the content of its inputs changes. `THREADS` (default
8) pins the thread count of every tool run. `LMH_GRADE` (default `base`,
the 10 ns grade) selects the SDC pair, `flow/lmh_func.sdc` and
`flow/lmh_shift.sdc` or `flow/lmh_GRADE_func.sdc` and
`flow/lmh_GRADE_shift.sdc`, whose functional file gives the `clk_core`
period.
