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

The picture is the cell density of the routed database of 09:51 (the
routed figures below), written by `make layout-png`
(`scripts/layout_png.py`).

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the design review is in `doc/design_review.rst`.

## Status

Figures come from commit 85a69b0 unless a row says otherwise; the runs are
recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| throughput | one event a cycle | 100 accepted events per 100 cycles | bench `test=workload` |
| bench, coverage, mutants | pass | pass: 28 of 30 and 20 of 20 mutants caught | `signoff --only lock,design,bench,coverage,mutants` |
| cells | about 32,000 (estimate) | 58,956 synthesized at 10 CORDIC iterations; 54,871 with Booth recoding | `runs/synthesis.rst` |
| clk_core setup, slow corner | 10 ns with OCV | +0.596 ns after placement, ideal clocks | `runs/placement.rst` |
| hold, fast corner | met | not yet: no clock tree (-0.79 ns placed, ideal clocks) | |
| pclk | 25 ns | +6.98 ns after placement | `runs/placement.rst` |
| outline | 3:2 at 53% | 3:2 die, 51.2% placed (trial outline, fixed at RTL freeze) | `runs/placement.rst` |
| static IR drop | 3% per rail | not yet analysed | |
| DRC, LVS, antennas | clean | not yet run: the design is not routed | |

The design is **not signed off**: no clock tree, routing, GDS or full
`signoff run` exists yet.

Open:

* clock tree with the SRAM clock lead, routing, GDS and the first full
  sign-off run in both modes
* the final outline from routed figures
* the own scripts for scan shift through every chain, the four-state run,
  the SRAM clock lead and skew, layout targets and the bank loop
* the functional ECO (floor at zero)

Known weaknesses:

* Two mutants survive. `u_core_cdc.request_seen_low` stuck at 1 shows only
  with a core reset shorter than its specified minimum (the handshake model
  passes without the flag at legal lengths), and `cnt_marker[17]` stuck at
  0 needs over 131,072 markers.
* At 10 CORDIC iterations no event can sit exactly at an angular bin
  centre, so the single weight of 1.0 is tested at the radial and axial
  centre with an angular fraction of 1/256.
* The concurrent assertions in `rtl/lmh_bank.sv` fire in the first cycles
  of a start from random state before reset has acted.
* In scan shift the SRAM enables take shift data, so a scan test can
  overwrite the coordinate tables and bins; software reloads them after
  test.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it signs the design off. It also needs Yosys
(with `read_slang`), OpenROAD, Verilator, KLayout and the IHP SG13G2 kit
in `$PDK_ROOT`. `make model` needs the Debian package `rumur`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
function checks of `signoff` (lock, design, bench, mutants), the flow
through global placement, `signoff run --early` on the placed database and
the floorplan check.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | one flow stage each, with a checkpoint in `build/lmh/` |
| `make ci` | the CI checks |
| `make model` | the Murphi models of the bank pipeline and the APB handshake |
| `make signoff` | the whole sign-off run |

A stage reruns when the content of its inputs changes. `THREADS` (default
8) pins the thread count of every tool run.
