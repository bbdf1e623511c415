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
80,000 standard cells after synthesis with clock gating (R09).

![Placed layout](runs/bgc_place.png)

The picture is the placed design of run m in R09 (tile-cache banks east,
window and block-queue macros north-west, NoC crossing register files south,
15 um from the west edge). The routed design of R07 run j is drawn in
`runs/bgc_routed.png` and `runs/bgc_layout.png`.

## Status

The design is **not signed off**.

This revision adds clock gating to every unit (88.4% of the flip-flops behind
137 gates), fixes three RTL faults that the bench found (configuration reset
values, the ready after an aborted frame, R10) and the update-lane encoding
that kept the RTL comparison from proving every register, reworks the power
grid and the bump map (R08), rebuilds the clock trees with the gates as
leaves (R09), keeps the outline frozen at RTL freeze, and moves the NoC
crossing's register files out of the core's south-west corner.

The figures below come from run m of R09: `make final` and `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder at commit 3d56f44 (with the
pending rows of a079ecf). Its sign-off ended SIGNOFF FAIL: 23 checks passed,
rtl and crossings failed, and clocks, electrical and rebuilt were open under
their pending rows. The crossings miss was a register that synthesis merged
with the Gray code's equal top bit; the configuration now lists it, and
`signoff run --only crossings` on run m's build then passed. Three fixes made
after run m have not been through a complete run: the clock-tree stage
repairs the gate copies' scan-enable nets (the slew miss), the ECO frees every
pin without access at once, and check_scan models every clock gate size.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Bench, all 12 runs on the RTL | pass | pass, 16 of 16 items | run m sign-off |
| Pixel rate of the workload run | >= 450 px / 1,000 cycles | 469 | run m sign-off |
| Latency, unstalled | <= 18 core cycles | 15 | run m sign-off |
| Coverage, lines and branches | >= 90% | 99.0% / 97.8% | `--only coverage,mutants` at 3d56f44; run m sign-off passed |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 / 18 (survivors 1, 22, 94, 106) | same |
| Gate-level bench, synthesized and final netlists | pass | pass, 24 of 24 runs | run m sign-off |
| Equivalence, final to synthesized netlist | proved | proved | run m sign-off |
| Equivalence, final netlist to RTL | proved | **fails**: 501 of 16,699 next states, 98 RTL registers unpaired, cause not found | run m sign-off |
| Setup and hold, every mode and corner | >= 0 | met, setup +1.6 ps at SS, hold +5.0 ps | run m sign-off |
| Slew | <= 0.32 ns | **1,193 pins over**, all SE pins of gate copies (fixed in the flow since) | run m sign-off |
| Static IR drop per rail | <= 2.5% | 13.9 mV (1.99%) VDD / 13.8 mV (1.97%) VSS, estimate | run m sign-off |
| M6 / M7 grid track share | <= 15% / 25% | 14.8% / 24.5% | check_grid, run m |
| DRC, LVS, placement, routing, macros, grid | pass | pass (DRC on 141 of 704 windows) | run m sign-off |
| Power, workload at TT | (no limit) | 170.6 mW (185.9 before gating, run j), estimate | run m sign-off |
| Port-register clock skew, core / NoC, SS | <= 45.5 / 62.5 ps | **60.9** / within | run m sign-off |
| Clock skew, clk_core / clk_noc, SS | <= 45 / 62 ps (plan) | **93.7** / 52.5 ps | check_clocks, run m |
| Clock insertion delay, SS | <= 350 ps (plan) | 348.1 ps | check_clocks, run m |
| Outline | <= 67,310 um2, 1.49 to 1.51 | 67,304 um2, 1.502 | run m sign-off |
| SLVT share of cells | <= 28% | 16.2% | check_slvt, run m |
| M8, M9 and their vias | empty | empty | check_census, run m |
| Scan shift through every chain | pass | pass, 16 chains, 16,618 flip-flops (with the fixed script) | check_scan on run m's netlist |

Open items, beyond the table:

- The clock trees miss the plan's skew target and the core port skew. With
  the gates as leaves, the latest sinks are gated registers of the matcher's
  row stages; three approaches were judged and none met 45 ps (R09).
- The comparison of run m's final netlist with the RTL fails, although the
  final netlist equals the synthesized one and the RTL equalled the
  synthesized netlist of the same RTL in R10; its cause is not found.
- Four mutants survive (1, 22, 94, 106). Only No. 94 has a proof in the
  repository, and one of its three proofs (`stream_busy_in_reset`) is
  undecided after 600 s, so `make mutant-proofs` fails (R08 mutants).
- The committed views were renewed from run m; the flow has changed since.
- The write-back padding (R10) writes a zero state word with all strobes set
  for each pad beat; the interface specification was changed to say so, and
  the change had no design review.
- The DRC check runs the kit's deck on a sample of the die's windows, as its
  note says.
- CI now runs the RTL checks and the flow through placement side by side; its
  time at this commit has not been measured (it was 34 minutes before).

## Use

The test command (what CI runs) is:

    make ci

It runs the model's own tests, `signoff run signoff/bgc.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its
constraint, macro and supply checks, the floorplan check on the placed
database, and `signoff run --early` on it.

Other targets: `make cases` (regenerates the bench cases from the reference
model), `make place` (the flow to a timing-repaired placement), `make signoff`
(the whole flow to GDS and the full sign-off run, which takes hours), `make
views` (the hand-off views in `build/views/`, listed in the integration notes)
and `make update-views` (copies the LEF abstract and the Liberty models to
`views/`).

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
| `doc/` | Interface specification, design plan, design-review table, integration notes |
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
| `views/` | LEF abstract and Liberty models for integration, written by `make views` |
