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

The picture is the cell density of the routed database of the third whole
run (commit cd00f85), written by `make layout-png` (`scripts/layout_png.py`).

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the chip-level notes in `doc/integration.rst`, and the
design review is in `doc/design_review.rst`.

## Status

The base revision was **signed off** at commit cd00f85: `signoff run
signoff/lmh.toml` gave `SIGNOFF PASS lmh-base: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`, with every check of both modes at
all three corners, DRC and LVS included, and the project's own scripts all
passed in the same `make signoff` (exit 0, 6,015 s). The figures below are
from that run.

Later commits change the base: the SRAM wrappers hold every enable low in
scan shift, and the far-sink twins of the clock tree are one procedure. They also add the ECO
revision (floor at zero) and make `make signoff` build and sign off both
revisions. No whole run has been made on them yet, so the base is not
signed off at the current commit and the ECO revision is not signed off.

The figures come from `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a
fresh clone of commit cd00f85 with an empty build folder and an empty HOME
(the third whole run in `runs/whole_runs.rst`; its figures are in
`runs/signoff.csv`). There is one level, so flat timing is the level's own
timing.

| target | specification | measured | run |
|---|---|---|---|
| throughput | one event a cycle | 100 accepted events per 100 cycles | bench `test=workload` |
| bench, coverage, mutants | pass, 90% lines and branches | pass; 100% lines and branches; 28 of 30 and 20 of 20 mutants caught | third whole run |
| gate-level bench | pass | pass on the synthesized and final netlists, 3 random starts and all ones | third whole run |
| cells | about 32,000 (estimate) | 56,363 synthesized (Booth recoding, 10 CORDIC iterations; 52,722 without buffers and ties), 63,365 placed | third whole run, `runs/synthesis.rst` |
| clk_core setup, slow corner, OCV | met at 10 ns | +0.932 ns func (shift +2.633 ns) | third whole run |
| hold, every corner and mode | met | +0.039 ns (fast, `apb_wdata[18]` into `u_apb.wdata[18]_reg`) | third whole run |
| bank loop | one cycle, no exception | one cycle: +2.18 ns register to register, +1.84 ns to B_DIN (slow) | `make check-loop`, third whole run |
| pclk | 25 ns, 1 ns uncertainty | met | third whole run |
| clocks | skew, slew, port registers | pass: skew 0.638 ns, port skew 0.231 ns (limit 0.5), clock slew 71 ps (typ, limit 150) | third whole run |
| SRAM clock lead | about 0.8 ns | 0.652 to 0.938 ns (slow) | `make check-clock-lead`, third whole run |
| outline | 3:2 at 53% | die 3021.60 x 2014.40 um (1.5000), core 3001.44 x 1992.06 um, 53.50% | `make check-layout`, third whole run |
| static IR drop | 3% per rail | 0.063% (0.757 mV) at the chip's feed points (`doc/integration.rst`, Power) | third whole run |
| power | | 160.3 mW on the workload (81.1 mW in the SRAMs, 24.8 mW clock) | third whole run |
| DRC, LVS, antennas, routing | clean | clean: 0 markers of 862 DRC rules, LVS 270,135 instances and 63,926 nets, 0 router markers, 0 antenna violations | third whole run |
| electrical | slew, capacitance, fanout | pass: no pin over its limit | third whole run |
| rtl check | final netlist equals RTL | pass: every register paired; 594 of 19,504 compare points rest on random cycles | third whole run |

Closed: the specification, interface, integration notes and review table;
the reference model, the RTL and the bench with mutants and coverage in CI;
the Murphi models; the constraints of both modes; the flow from synthesis to
GDS at the frozen outline (die 3021.60 x 2014.40 um) with scan stitching,
clock nets held to 8 loads, the SRAM clock lead, buffers at every SRAM
signal pin and antenna repair; the static drop at the chip's feed points;
`make signoff` from a clean checkout with `runs/signoff.csv`; the own
scripts for the four-state run, the scan shift through every chain, the
clock lead and skew, the layout targets, the bank loop and the feed points;
the hand-off views (`make views`).

Open:

* A whole run (`make signoff` from a fresh clone) of the current commit,
  for both revisions.
* The ECO revision: its RTL, model and bench patches (`eco/`), the patched
  synthesis, the layout stage (`make eco`, `flow/eco.tcl`) and its sign-off
  configuration (`signoff/lmh-eco.toml`) are in place; the bench, coverage
  and mutants pass on the patched RTL (`make check-function-eco`). The layout
  stage has run only on a copy of the earlier signed-off database.
* Release 1.0.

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
* The coordinate tables' 40 um channel is the routing hot spot; the global
  router needed low layer adjustments (Metal3 0.3) to clear it.
* The flow's own final timing report, with all three corners loaded and the
  nominal extraction, reads hold a little worse than sign-off (for example
  -0.023 ns against +0.010 ns on the first whole run); sign-off's figure,
  one corner at a time, is the one that counts.
* The static drop is far below its limit (under 0.1%) because the block's
  TopMetal1 straps are fed every 100.8 um; the chip's own drop adds to it.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it signs the design off. It also needs Yosys
(with `read_slang`), OpenROAD, Verilator, KLayout and the IHP SG13G2 kit
in `$PDK_ROOT`. `make model` needs the Debian package `rumur`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
function checks of `signoff` (lock, design, bench, coverage, mutants) on
both revisions, the check that a patch that does not apply stops the ECO
sources, the
four-state run and its failing case, the flow through placement with the
floorplan check and its failing case, and `signoff run --early` on the
placed database.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `stitch`, `cts`, `route`, `final` | one flow stage each, with a checkpoint in `build/lmh/` |
| `make check-clock-lead`, `check-layout`, `check-loop`, `four-state`, `scan-shift`, `check-feed-points`, `check-pin-order` (each with a `-case` target that must fail; `scan-shift-sram-case` too) | the own scripts on the base |
| `make eco-checks` | the own scripts on the ECO revision (`four-state-eco`, `scan-shift-eco`, `check-clock-lead-eco`, `check-layout-eco`, `check-loop-eco`, `check-feed-points-eco`, `check-pin-order-eco`) |
| `make feed-points`, `pin-order` | write `signoff/lmh.feed.toml` (the chip's feed points on the block's straps) and `doc/event_pins.rst` (the event pins) from the base database |
| `make eco-source`, `eco-synth`, `eco` | the ECO revision: the patched sources in `build/lmh-eco/src/`, their synthesis, and the layout stage on the base's final database (`build/lmh-eco/9_eco.odb` with its DEF, netlist, SPEF and GDS) |
| `make views` | after `make signoff`: for each revision, GDS, abstract LEF, a Liberty model and a SPEF for each corner, the netlist and an SDC for each mode, in `build/views/` |
| `make check-function`, `check-function-eco` | the function checks of `signoff` on each revision |
| `make ci` | the CI checks |
| `make model` | the Murphi models of the bank pipeline and the APB handshake |
| `make signoff` | every stage to GDS for both revisions, the whole sign-off run on each and the own scripts on each; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

A stage reruns when the content of its inputs changes. `THREADS` (default
8) pins the thread count of every tool run.
