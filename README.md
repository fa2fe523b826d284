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

The design is **not signed off**. The routed figures come from the
database that `make final` built at 09:51 from commit c556f78's flow (RTL
of commit 98b16a4), judged by `signoff run` with every group but the decks
(`runs/first_route.rst`). DRC and LVS passed with no marker on the routed
database of 08:35, made by the same RTL and an earlier clock tree. Synthesis
changed after that run (commit da404c7, register names only), and the design
has not been routed again since. There is one level, so flat timing is the
level's own timing.

| target | specification | measured | run |
|---|---|---|---|
| throughput | one event a cycle | 100 accepted events per 100 cycles | bench `test=workload` |
| bench, coverage, mutants | pass, 90% lines and branches | pass; 100% lines and branches; 28 of 30 and 20 of 20 mutants caught | `signoff` function group |
| gate-level bench | pass | pass on the synthesized and final netlists, 3 random starts and all ones | 09:51 database |
| cells | about 32,000 (estimate) | 55,610 synthesized (Booth recoding, 10 CORDIC iterations), 61,422 placed | `runs/synthesis.rst` |
| clk_core setup, slow corner, OCV | met at 10 ns | +0.454 ns func and shift | 09:51 database |
| hold, fast corner | met | -0.013 ns at one input port (`apb_wdata[24]`), open | 09:51 database |
| bank loop | one cycle, no exception | one cycle: +2.28 ns register to register, +1.79 ns to B_DIN (slow) | `make check-loop` |
| pclk | 25 ns, 1 ns uncertainty | met | 09:51 database |
| clocks | skew, slew, port registers | pass: skew 0.53 ns, port skew 0.30 ns, clock slew 148 ps (typ) | 09:51 database |
| SRAM clock lead | about 0.8 ns | 0.77 to 0.94 ns (slow) | `make check-clock-lead` |
| outline | 3:2 at 53% | 3:2 die 3044.64 x 2029.76 um, 52.26%; the frozen outline for 53% is 3021.60 x 2014.40 um (specification, Floorplan) and is not applied yet | 09:51 database |
| static IR drop | 3% per rail | 0.064%, fed over every TopMetal1 strap (no chip feed points given yet) | 09:51 database |
| power | | 157.7 mW on the workload (81.3 mW in the SRAMs) | 09:51 database |
| DRC, LVS, antennas | clean | clean, 0 router violations | 08:35 database (antennas: 09:51) |
| electrical | slew, capacitance, fanout | open: 15 outputs over 300 fF, two clock gates' root buffers with 16 loads | 09:51 database |
| rtl check | final netlist equals RTL | open: wrong register pairing, fixed in synthesis, not re-routed | `signoff/pending` |

Closed: the specification, interface and review table; the reference model,
the RTL and the bench with mutants and coverage in CI; the Murphi models;
the constraints of both modes; the flow from synthesis to GDS with scan
stitching, the SRAM clock lead and antenna repair; the own scripts for the
four-state run, the scan shift through every chain, the clock lead and
skew, the layout targets and the bank loop.

Open (each in `signoff/pending` with its figure where the sign-off command
judges it):

* post-route electrical repair and one input-port hold endpoint; the ECO
  stage drafted in `flow/eco_fix.tcl` does not route to convergence yet
* the rtl check after the synthesis naming fix, which needs a new route
* the frozen outline (53%) applied to the floorplan, then a whole
  `make signoff` from a clean checkout and `runs/signoff.csv`
* IR drop with the chip's real feed points
* the functional ECO (floor at zero)

Known weaknesses:

* Two mutants survive. `u_core_cdc.request_seen_low` stuck at 1 shows only
  with a core reset shorter than its specified minimum (the handshake model
  passes without the flag at legal lengths), and `cnt_marker[17]` stuck at
  0 needs over 131,072 markers.
* The bench does not compare `scan_out`, which the RTL ties low and the
  netlist drives from the chains; the scan shift run checks the chains.
* At 10 CORDIC iterations no event can sit exactly at an angular bin
  centre, so the single weight of 1.0 is tested at the radial and axial
  centre with an angular fraction of 1/256.
* The concurrent assertions in `rtl/lmh_bank.sv` fire in the first cycles
  of a start from random state before reset has acted.
* In scan shift the SRAM enables take shift data, so a scan test can
  overwrite the coordinate tables and bins; software reloads them after
  test.
* The coordinate tables' 40 um channel is the routing hot spot; the global
  router needed low layer adjustments (Metal3 0.3) to clear it.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it signs the design off. It also needs Yosys
(with `read_slang`), OpenROAD, Verilator, KLayout and the IHP SG13G2 kit
in `$PDK_ROOT`. `make model` needs the Debian package `rumur`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
function checks of `signoff` (lock, design, bench, coverage, mutants), the
four-state run and its failing case, the flow through placement with the
floorplan check and its failing case, and `signoff run --early` on the
placed database.

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `stitch`, `cts`, `route`, `final` | one flow stage each, with a checkpoint in `build/lmh/` |
| `make check-clock-lead`, `check-layout`, `check-loop`, `four-state`, `scan-shift` (each with a `-case` target that must fail) | the own scripts |
| `make eco` | the draft repair stage on the routed database |
| `make ci` | the CI checks |
| `make model` | the Murphi models of the bank pipeline and the APB handshake |
| `make signoff` | every stage to GDS, the whole sign-off run and the own scripts |

A stage reruns when the content of its inputs changes. `THREADS` (default
8) pins the thread count of every tool run.
