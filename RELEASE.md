# lmh releases

## Release 1.3

Release commit: **c7f517c**. No tag has landed; the release is named by
its commit.

Release 1.3 holds five configurations. Release 1.2's four stand unchanged:
their final DEF files and synthesized netlists are byte for byte release
1.2's, and the base's and the ECO revision's are release 1.0's. It adds:

* **faster grade** (`signoff/lmh-fast.toml`, name `lmh-fast`): `clk_core`
  at 9.0 ns (111.1 MHz) in the base's outline, pins, pin order, power grid
  and feed points, with the ECO revision's function (floor at zero,
  `STATUS[3]`) cycle for cycle at every port. Its own RTL patch on top of
  the floor patch copies each bank's forward hit registers a byte and
  splits the floor flag into a register a bank, both proved
  cycle-identical to the ECO revision's units. Its abstract has the
  base's size, pins and obstruction layers, so it takes the base's place.

How it was signed off:

* The tenth whole run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on
  a fresh clone of commit 10f518d with an empty build folder and an empty
  HOME, built all five revisions from RTL to GDS and gave

      SIGNOFF PASS lmh-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      SIGNOFF PASS lmh-eco: 30 passed; not applicable: rebuilt, levels, faults, record
      SIGNOFF PASS lmh-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      SIGNOFF PASS lmh-compact-eco: 31 passed; not applicable: rebuilt, levels, record
      SIGNOFF PASS lmh-fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  with every own script passing on all five (11,764 s, exit 0), never
  more than two sign-off runs at once. Release 1.2's four final DEF files
  and synthesized netlists are byte for byte the same. Its figures are in
  `runs/signoff.csv`; the release commit adds only that file to 10f518d,
  renewing the grade's rows, and the commits after it hold documents and
  run records.

* At the release commit, in the same build folder, `signoff run CONFIG
  --release --out build/signoff-release/NAME` gave, two at a time (the
  grade and the ECO revision, then the derivative and the metal-only
  revision, then the base),

      SIGNOFF PASS lmh-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS lmh-eco: 31 passed; not applicable: rebuilt, levels, faults
      SIGNOFF PASS lmh-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS lmh-compact-eco: 32 passed; not applicable: rebuilt, levels
      SIGNOFF PASS lmh-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

  in 849, 910, 745, 882 and 803 s, with the record check comparing 19, 20,
  19, 19 and 19 figures
  with `runs/signoff.csv`, all within 2%. In a release of over 10,000 cells
  the command leaves the kit's extra DRC rules out (its note says so): the
  release runs' deck ran 590 rules, the whole run's 862. Each run notes that
  density was not checked; the block has filler cells and no metal or
  active fill (README, Known weaknesses).
* `make views` in that build folder wrote all five revisions' hand-off
  views (exit 0, 727 s at 4 threads, beside the release runs): for each,
  three Liberty models (one session a corner), three SPEF files from its
  sign-off extraction, two SDC files, the abstract LEF, the netlist and the
  GDS, in `build/views/{base,eco,compact,compact-eco,fast}/`. It then
  compared the grade's abstract with the base's (`make check-lef-fast`):

      PASS size: CLASS BLOCK, FOREIGN lmh_top 0 0, SIZE 3021.6 BY 2014.4
      PASS pins: 191 pins with the same direction and use
      PASS shapes: 430 port shapes of 191 pins
      PASS obstruction layers: Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
      PASS build/views/fast/lmh_top.lef matches build/views/base/lmh_top.lef

  and the same check failed on a copy with one moved pin, as it must.

| item | faster grade |
|---|---|
| clock | `clk_core` 9.0 ns, `pclk` 25 ns, scan shift 40 ns |
| setup, slow | +0.092 ns func (`ev_data[32]`), +0.676 ns shift |
| hold, fast, typ, slow | +0.110, +0.190, +0.323 ns |
| bank loop at 9.0 ns, slow | +1.927 ns on the loop, +0.525 ns on every path the check reads |
| clock skew, port skew, clock slew | 0.761 ns, 0.188 ns, 65 ps |
| SRAM clock lead, slow | 0.688 to 0.851 ns (0.8 ns stated for the grade) |
| power on the workload at 111 MHz | 181.1 mW (89.5 mW SRAMs, 30.1 mW clock) |
| static IR drop at the base's feed points | 0.072% (VSS), 0.089% (VDD) |
| DRC, LVS | 0 markers of 862 rules, clean (270,033 instances) |
| die, utilization | 3021.60 x 2014.40 um (the base's), 54.58% |
| cells | 56,973 synthesized (ceiling 64,000), 67,736 placed, 2,244 of them spares in 102 clusters |

The grade's views go together, with none of the base's; its feed points
and event pin table are the base's (`signoff/lmh.feed.toml`,
`doc/event_pins.rst`), and the integration notes' section Faster grade
says how it takes the base's place. Known weaknesses are in the README;
the grade's own are the hold cells on 34 of its 49 event inputs and its
setup margin of +0.092 ns on the event input.

### Locked files of release 1.3

Release 1.3 was judged against this locked set (SHA-256 at commit
c7f517c; `git show c7f517c:FILE | sha256sum` gives each hash):

| file | SHA-256 |
|---|---|
| `signoff/lmh.limits.toml` | `b09147d10aed4732ac565b4ca1fc8c67e3cd684a3758902c179712563a1a0410` |
| `signoff/lmh-compact.limits.toml` | `39f717dc9583b80a6f01446e91ff2e0f70c87bfdaf34ce35333c3305efbf6ebe` |
| `signoff/lmh-fast.limits.toml` | `c330f551088b64fe5d59e947fd41145be38ae16e7fd4e73c7aada92c95b678c1` |
| `tb/lmh_tb.sv` | `dd5f97328a2afcd2592019f220485b3758e8c0175d11b4b49fd8a7bd31285da0` |
| `model/lmh_model.sv` | `787686a7705a1afab15eb7c9c3e306d02befb9e19fe9af54ce6d3f390cd297d7` |
| `eco/tb.patch` | `6e7c6eaf1519d585941826a997d299c445482a7cb87b4689c0fa8579b584977e` |
| `eco/model.patch` | `f0b95ca00c552e0a1dae3451a9b0b23168a6e4c9fcd183df9881a86c207001ba` |
| `eco/tests.txt` | `c74a4ce9532c5ed01642194dd7c70dcb51fd3952d50f8f0ac2437c57edd3cc5e` |
| `eco/saturated/tb.patch` | `06db1332685dad1a7cf7b2fff0bdde10e84e8e7252b537e01d51e34800d0aa59` |
| `eco/saturated/model.patch` | `def8929e0edd64840db42ac8cdc7e59238b79b4ff40397d26d1d22e6861626a6` |
| `eco/saturated/tests.txt` | `d0f8d69470766bc93e0561b145992ca5949b322ab67aa8b4567b7e9771cc1c6b` |

## Release 1.2

Release commit: **43baca3**. No tag has landed; the release is named by
its commit.

Release 1.2 holds four configurations. Release 1.0's two stand unchanged
(the base's and the ECO revision's final DEF files are byte for byte
release 1.0's). The compact derivative is laid out anew and replaces
release 1.1's layout; release 1.1 stays buildable at its commit.

* **compact derivative** (`signoff/lmh-compact.toml`, name `lmh-compact`):
  release 1.1's outline, pins, pin order, grid and feed points, now with
  1,254 spare cells in 57 clusters, and laid out by a flow that reads
  timing as sign-off does.
* **metal-only revision** (`signoff/lmh-compact-eco.toml`, name
  `lmh-compact-eco`): the sticky `STATUS[4]` (`saturated`) wired from 84
  of the derivative's spares by metal and vias alone; no cell added,
  removed, moved or resized.

How it was signed off:

* The eighth whole run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
  on a fresh clone of commit 8fe6507 with an empty build folder and an
  empty HOME, built all four revisions from RTL to GDS and gave

      SIGNOFF PASS lmh-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      SIGNOFF PASS lmh-eco: 30 passed; not applicable: rebuilt, levels, faults, record
      SIGNOFF PASS lmh-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      SIGNOFF PASS lmh-compact-eco: 31 passed; not applicable: rebuilt, levels, record

  with every own script passing on all four (8,844 s, exit 0), never
  more than two sign-off runs at once. The base's and the ECO revision's
  final DEF files are byte for byte release 1.0's. Its figures are in
  `runs/signoff.csv`. The release commit adds only that file to 8fe6507;
  the commits after it hold documents and run records.

* At the release commit, in the same build folder, `signoff run CONFIG
  --release --out build/signoff-release/NAME` gave, two at a time (the base
  and the ECO revision, then the derivative and the metal-only revision),

      SIGNOFF PASS lmh-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS lmh-eco: 31 passed; not applicable: rebuilt, levels, faults
      SIGNOFF PASS lmh-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS lmh-compact-eco: 32 passed; not applicable: rebuilt, levels

  in 897, 931, 810 and 930 s, with the record check comparing 19, 20, 19
  and 19 figures with `runs/signoff.csv`, all within 2%. In a release of
  over 10,000 cells the command leaves the kit's extra DRC rules out (its
  note says so): the release runs' deck ran 590 rules, the whole run's 862.
  Each run notes that density was not checked; the block has filler cells
  and no metal or active fill (README, Known weaknesses).
* `make views` in that build folder wrote all four revisions' hand-off
  views (exit 0, 738 s at 4 threads, beside the release runs): for each,
  three Liberty models (one session a corner), three SPEF files from its
  sign-off extraction, two SDC files, the abstract LEF, the netlist and the
  GDS, in `build/views/{base,eco,compact,compact-eco}/`. The metal-only
  revision's LEF and SDC files are byte for byte the derivative's.

| item | compact derivative | metal-only revision |
|---|---|---|
| setup, slow | +0.180 ns func, +1.705 ns shift | +0.180 ns func, +1.675 ns shift |
| hold, fast, typ, slow | +0.081, +0.184, +0.277 ns | +0.083, +0.184, +0.278 ns |
| clock skew, port skew, clock slew | 0.559 ns, 0.332 ns, 92 ps | 0.563 ns, 0.332 ns, 92 ps |
| SRAM clock lead, slow | 0.665 to 0.788 ns | 0.666 to 0.788 ns |
| power on the workload | 163.5 mW | 163.5 mW |
| static IR drop | 0.140% | 0.140% |
| DRC, LVS | 0 markers of 862 rules, clean | 0 markers of 862 rules, clean |
| die, utilization | 2899.68 x 1500.00 um, 76.26% | the derivative's |
| cells | 66,457 placed, 1,254 of them spares | no cell added, removed, moved or resized; 82 spares used |

The derivative's feed points (`signoff/lmh-compact.feed.toml`) and event
pin table (`doc/event_pins_compact.rst`) are release 1.1's and go with both
revisions' views, with the integration notes' sections Compact derivative
and Metal-only revision. Known weaknesses are in the README.

### Locked files of release 1.2

Release 1.2 was judged against this locked set (SHA-256 at commit 43baca3).
The lock has since gained the faster grade's limits
(`signoff/lmh-fast.limits.toml`) and no longer holds the bench and the
floor revision's bench patch, which changed after the release for the
grade's clock alignment. A rerun of release 1.2 at its commit is judged
against these files and hashes, not against the present lock:

| file | SHA-256 |
|---|---|
| `signoff/lmh.limits.toml` | `b09147d10aed4732ac565b4ca1fc8c67e3cd684a3758902c179712563a1a0410` |
| `signoff/lmh-compact.limits.toml` | `39f717dc9583b80a6f01446e91ff2e0f70c87bfdaf34ce35333c3305efbf6ebe` |
| `tb/lmh_tb.sv` | `c29d8431a832b5e49ce4d928018c352b1e38027634e4ea42897092aa73259e72` |
| `eco/tb.patch` | `47affd6087942e601807d730d6077beda8daab3f6cff6101c88322e48995b5b4` |
| `eco/tests.txt` | `c74a4ce9532c5ed01642194dd7c70dcb51fd3952d50f8f0ac2437c57edd3cc5e` |

`git show 43baca3:FILE | sha256sum` gives each hash. The two limits files
and the run list are unchanged at later commits.

## Release 1.1

Release commit: **438ccd8**. No tag has landed; the release is named by
its commit.

Release 1.1 adds a third configuration to release 1.0's two, which stand
unchanged:

* **compact derivative** (`signoff/lmh-compact.toml`, name
  `lmh-compact`): the ECO revision's function (floor at zero, `STATUS[3]`),
  laid out anew by the whole flow in a second chip's slot of at most
  2,900 x 1,500 um. Die 2899.68 x 1500.00 um, 28.5% less area than release
  1.0's.

How it was signed off:

* The seventh whole run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
  on a fresh clone of commit 1b9a615 with an empty build folder and an
  empty HOME, built all three revisions from RTL to GDS and gave

      SIGNOFF PASS lmh-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      SIGNOFF PASS lmh-eco: 30 passed; not applicable: rebuilt, levels, faults, record
      SIGNOFF PASS lmh-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  with every own script passing on all three (8,475 s, exit 0). The
  base's and the ECO revision's final DEF files are byte for byte the
  sixth whole run's (release 1.0). Its figures are in `runs/signoff.csv`.
* At the release commit, in the same build folder, `signoff run CONFIG
  --release --out build/signoff-release/NAME` gave, the base and the ECO
  revision side by side and the derivative after them,

      SIGNOFF PASS lmh-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS lmh-eco: 31 passed; not applicable: rebuilt, levels, faults
      SIGNOFF PASS lmh-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

  in 892, 983 and 689 s, with the record check comparing 19, 20 and 17
  figures with `runs/signoff.csv`, all within 2%. In a release of over
  10,000 cells the command leaves the kit's extra DRC rules out (its note
  says so): the release runs' deck ran 590 rules, the whole run's 862.
  Each run notes that density was not checked; the block has filler cells
  and no metal or active fill (README, Known weaknesses).
* The release commit differs from 1b9a615 only in run records and
  documents; no RTL, constraint, flow or script changed. The commit after
  it records the release runs and views.
* `make views` in that build folder wrote all three revisions' hand-off
  views (exit 0, 570 s at 4 threads): for each, three Liberty models (one
  session a corner), three SPEF files from its sign-off extraction, two SDC
  files, the abstract LEF, the netlist and the GDS, in
  `build/views/{base,eco,compact}/`.

| item | compact derivative |
|---|---|
| setup, slow | +0.057 ns func, +1.086 ns shift |
| hold, fast, typ, slow | +0.075, +0.142, +0.245 ns |
| clock skew, port skew, clock slew | 0.667 ns, 0.226 ns, 115 ps |
| SRAM clock lead, slow | 0.659 to 0.827 ns |
| power on the workload | 161.1 mW |
| static IR drop | 0.119% |
| DRC, LVS | 0 markers of 862 rules, clean |
| die, utilization | 2899.68 x 1500.00 um, 75.61% |

The derivative's own feed points (`signoff/lmh-compact.feed.toml`), event
pin table (`doc/event_pins_compact.rst`) and the integration notes'
section Compact derivative go with its views. Known weaknesses are in the
README; the derivative's own is its setup margin of +0.057 ns.

### Locked files of release 1.1

Release 1.1 was judged against the same five files as release 1.2, with
the same hashes at commit 438ccd8 (`git show 438ccd8:FILE | sha256sum`):
`signoff/lmh.limits.toml`, `signoff/lmh-compact.limits.toml`,
`tb/lmh_tb.sv`, `eco/tb.patch` and `eco/tests.txt`, as listed under
release 1.2.

## Release 1.0

Release commit: **76f809e**. No tag has landed; the release is named by its commit.

Release 1.0 of the list-mode sinogram histogrammer holds two revisions of
the block, both signed off with the installed `signoff` command:

* **base** (`signoff/lmh.toml`, name `lmh-base`): signed bins that
  saturate both ways.
* **ECO revision** (`signoff/lmh-eco.toml`, name `lmh-eco`): the
  floor-at-zero change, made as an ECO on the base's final database. Any
  bin that a delayed update would take below zero is held at zero, and the
  sticky `STATUS[3]` (`floored`) is set.

### How it was signed off

* The sixth whole run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on
  a fresh clone of commit 77b5782 with an empty build folder and an empty
  HOME, built both revisions from RTL to GDS and gave `SIGNOFF PASS
  lmh-base: 29 passed` and `SIGNOFF PASS lmh-eco: 30 passed`, DRC and LVS
  included, with every own script passing on both (5,614 s, exit 0). Its
  figures are in `runs/signoff.csv`.
* At the release commit, in the same build folder, `signoff run
  signoff/lmh.toml --release` and `signoff run signoff/lmh-eco.toml
  --release` gave

      SIGNOFF PASS lmh-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS lmh-eco: 31 passed; not applicable: rebuilt, levels, faults

  with the record check comparing the
  run's figures with `runs/signoff.csv` (within 2%).
* The release commit differs from 77b5782 only in the run records, the
  README, the design review table and the removal of the empty pending
  list; no RTL, constraint, flow or script changed.
* `make views` in that build folder wrote both revisions' hand-off views
  (exit 0; three Liberty models, three SPEF files, two SDC files, LEF, netlist and GDS for each).

### Locked files of release 1.0

Release 1.0 was judged against this locked set. The lock has since gained
the compact derivative's limits (`signoff/lmh-compact.limits.toml`), so a
rerun of release 1.0 is judged against these files and hashes (SHA-256 at
commit 76f809e), not against the present lock:

| file | SHA-256 |
|---|---|
| `signoff/lmh.limits.toml` | `b09147d10aed4732ac565b4ca1fc8c67e3cd684a3758902c179712563a1a0410` |
| `tb/lmh_tb.sv` | `c29d8431a832b5e49ce4d928018c352b1e38027634e4ea42897092aa73259e72` |
| `eco/tb.patch` | `47affd6087942e601807d730d6077beda8daab3f6cff6101c88322e48995b5b4` |
| `eco/tests.txt` | `c74a4ce9532c5ed01642194dd7c70dcb51fd3952d50f8f0ac2437c57edd3cc5e` |

`git show 76f809e:FILE | sha256sum` gives each hash. They are unchanged up
to release 1.2. After it, the bench and the floor revision's bench patch
changed for the faster grade's clock alignment, and the lock no longer
holds them.

### Figures (sixth whole run)

| item | base | ECO revision |
|---|---|---|
| setup, slow | +0.639 ns func, +1.899 ns shift | +0.640 ns func, +1.833 ns shift |
| hold, fast | +0.086 ns | +0.086 ns |
| clock skew, port skew, clock slew | 0.761 ns, 0.173 ns, 74 ps | 0.764 ns, 0.173 ns, 74 ps |
| SRAM clock lead, slow | 0.773 to 0.976 ns | 0.774 to 0.976 ns |
| power on the workload | 161.5 mW | 160.4 mW |
| static IR drop | 0.061% | 0.061% |
| DRC, LVS | 0 markers, clean | 0 markers, clean |
| cells | 56,669 synthesized, 64,529 placed | 199 added, 27 removed, 0 moved |
| die | 3021.60 x 2014.40 um, 53.74% | same outline, 53.76% |

### What the release holds

* RTL (`rtl/`), the ECO patches (`eco/`), the reference model and bench,
  the Murphi models, the constraints of both modes, the flow and the
  own scripts; `make signoff` rebuilds and signs off both revisions.
* The hand-off views are build results, not committed: `make views` after
  `make signoff` writes, for each revision, GDS, abstract LEF, a Liberty
  model for each corner, a SPEF for each corner, the netlist and an SDC for
  each mode (integration notes, Hand-off views).
* The event-pin table for the chip top (`doc/event_pins.rst`, integration
  notes).

### Known weaknesses

The README lists them: one mutant survivor that needs a reset shorter than
the specified minimum, the rtl check's random part, the first capture edge
after scan shift, the routing hot spot between the coordinate tables, a
hold delay cell on the worst setup path (`ev_data[32]`), and the memory
that two side-by-side sign-off runs take.
