# lmh: list-mode sinogram histogrammer

The list-mode histogrammer of a PET acquisition processor, in IHP SG13G2 at
100 MHz. It takes one 48-bit coincidence event every `clk_core` cycle,
looks up both crystals' coordinates in two 512x32 SRAMs, applies a rigid
motion transform, finds the line's angle and radial offset by CORDIC, and
adds eight trilinear weights into a 32 x 32 x 8 preview sinogram held in
eight 1024x32 two-port SRAM banks. Delayed events subtract. A readout over
a 32-bit stream clears each bin as it is read. Registers are reached over
APB on `pclk`.

![placed layout](runs/layout.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the design review is in `doc/design_review.rst`.

## Status

FIGURES_PLACEHOLDER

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
