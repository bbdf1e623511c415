# Halloysite-BGC

Halloysite-BGC (`bgc`) is the moving-camera background compensator of a PTZ
surveillance camera SoC. It keeps a three-mode mixture model of every pixel in
external memory, registers that model to the scene while the camera pans,
tilts, zooms and rolls, and marks each incoming luma pixel as background or
foreground at one pixel a core cycle. The camera motion is a similarity
transform fitted by random-sample consensus to block motion vectors of the
previous frame pair.

The block is one flat level on ASAP7 with a seven-metal stack (M1 to M7),
with a 1.1 GHz core clock, an 800 MHz NoC clock, 22 SRAM macros and about
90,000 standard cells.

![Placed layout](runs/bgc_place.png)

The picture is the placed design of run R04 (tile-cache banks east in blue,
window and block-queue macros north-west in orange and yellow, NoC crossing
register files south in green).

## Status

The design is **not signed off**. See the targets table and the open items
below; every miss is listed in `signoff/pending` with its figure.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Bench, all 12 runs on the RTL | pass | pass | `signoff --only design,bench`, see below |
| Pixel rate of the workload run | >= 450 px / 1,000 cycles | 475 | R02 |
| Latency, unstalled | <= 18 core cycles | 15 | bench `test=latency` |
| Coverage, lines and branches | >= 90% | pass | R03 |
| Mutants, all / control | >= 85% / 70% | pass | R03 |
| Core clock, placed, SS with OCV | 0.909 ns, WNS >= -45 ps | -581 ps | R04 |
| NoC clock, placed | 1.25 ns | -98 ps | R04 |
| SLVT share of cells | <= 28% | 17.5% at synthesis | R01 |
| Static IR drop per rail | <= 2.5% | not measured | |
| M6 / M7 grid track share | <= 15% / 25% | see R04 | R04 |
| M8, M9 and their vias | empty | not measured | |

## Use

The test command (what CI runs) is:

    make ci

It runs the model's own tests, `signoff run signoff/bgc.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its
constraint, macro and supply checks, the floorplan check on the placed
database, and `signoff run --early` on it.

Other targets: `make cases` (regenerates the bench cases from the reference
model), `make place` (the flow to a timing-repaired placement), `make signoff`
(the whole flow to GDS and the full sign-off run, which takes hours).

## Tools

The project needs the tools below, all present on the `chip` machine image;
`.ci/run` installs the Python packages.

| Tool | Use |
|---|---|
| `signoff` (installed sign-off command) | The project's sign-off: bench, coverage, mutants, equivalence, timing, layout, DRC, LVS |
| Yosys with `read_slang` | Synthesis |
| OpenROAD | Floorplan, placement, clock tree, routing |
| Verilator, Icarus Verilog | Simulation |
| KLayout (Python module) | GDS stream, layer census, pictures |
| Python 3 with numpy and pytest | Reference model, case generator, checks |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Interface specification, design plan, design-review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Behavioural models of the kit macros and the clock gate |
| `tb/` | Top-level self-checking testbench |
| `model/` | Bit-exact Python reference model and case generator |
| `tests/` | Generated bench cases, unit benches, bad inputs for the checks |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | Stack script and the project's own checks |
| `signoff/` | Sign-off configuration, locked limits, pending list |
| `runs/` | Run records and the layout picture |
