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
93,000 standard cells.

![Placed layout](runs/bgc_place.png)

The picture is the placed design of run g in R04 (tile-cache banks east in
blue, window and block-queue macros north-west in orange and yellow, NoC
crossing register files south in green). The routed design is in
`runs/bgc_layout.png`.

## Status

The design is **not signed off**. It has been taken to GDS once, and the full
sign-off run on that GDS is the first with every check. Every miss is listed
in `signoff/pending` with its figure. The figures below come from the design
built at commit 06d9918 (RTL and flow); later commits change documents,
records and the sign-off configuration only.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Bench, all 12 runs on the RTL | pass | pass | bench run of commit b916653 |
| Pixel rate of the workload run | >= 450 px / 1,000 cycles | 469 | bench run of commit b916653 |
| Latency, unstalled | <= 18 core cycles | 15 | bench run of commit b916653 |
| Coverage, lines and branches | >= 90% | 99.1% / 98.0% | bench run of commit b916653 |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 / 18 | bench run of commit b916653 |
| Core clock, placed, SS with OCV | 0.909 ns, WNS >= -45 ps | +2.0 ps | R04 run g |
| NoC clock, placed | 1.25 ns | +60 ps | R04 run g |
| Setup and hold, sign-off timing, every mode and corner | >= 0 | pass | full sign-off run |
| Setup, routed, OpenROAD extraction, SS | >= 0 | +11.0 ps | R05 run g |
| Hold, routed, OpenROAD extraction, SS and FF | >= 0 | +2.0 ps | R05 run g |
| Router violations | 0 | 0 | R05 run g |
| Clock insertion delay at SS | <= 350 ps (plan) | 476 ps | check_clocks on R05 run g |
| M6 / M7 grid track share | <= 15% / 25% | 11.1% / 16.4% routed | check_grid on R05 run g |
| SLVT share of cells | <= 28% | 15.1% routed | check_slvt on R05 run g |
| Static IR drop per rail | <= 2.5% | not measured (netlist ports) | full sign-off run |
| M8, M9 and their vias | empty | empty | check_census on the GDS of R05 run g |
| DRC, LVS, placement, equivalence to synthesis | pass | pass | full sign-off run |

Open items, beyond the rows of `signoff/pending`:

- The synthesized and final netlists carry bit-blasted ports (`splitnets
  -ports` in synthesis), so sign-off's gate-level simulation, power and IR
  drop cannot bind them to the bench, and there is no power or IR figure yet.
  The next synthesis must keep the buses whole.
- Sign-off's electrical check finds up to 247 pins over the slew limit, all
  on tie nets that one tie cell drives across the die, and `scan_in[15]`
  without a port buffer.
- Sign-off's RTL-to-netlist comparison does not prove the final netlist equal
  to the RTL (3 outputs, 1,482 register next states and 132 macro inputs
  differ, with 1,861 RTL registers left without a partner). The netlist is
  proved equal to the synthesized one. Which differences are real is not yet
  known.
- Constant outputs (AXI address bits 4:0 and upper length bits) and the unused
  `s_axis_tlast` are not yet listed with their reasons in the sign-off
  configuration.
- The project's own checks on the routed design pass (scan shift through all
  16 chains, four-state reset simulation, SLVT 15.1%, M6 11.1% and M7 16.4% of
  tracks, empty M8, M9, V7, V8, V9 and Pad, utilization 55.5%) except the
  clock check: clk_core skew 282.6 ps at SS against 45 ps and insertion delay
  476.2 ps against 350 ps, clk_noc skew 112.3 ps against 62 ps.
- The clock trees miss the plan's insertion and skew targets (R05), because
  the fitter's gated branches are balanced only coarsely.
- CI takes about 35 minutes (flow through placement about 25, RTL checks about
  10), over the 20-minute aim.
- RTL freeze is not declared yet; the outline is still derived at each
  floorplan from the synthesized area.
- Three mutants of the last draw survive (R03).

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
