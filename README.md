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

![Routed layout](runs/bgc_routed.png)

The picture is the routed design of run p in R12 (signal wiring on M2 to M7;
tile-cache banks east, window and block-queue macros north-west, NoC
crossing register files south, 15 um from the west edge). The placed design
of run o, whose placement run p repeats byte for byte, is drawn in
`runs/bgc_place.png`, and the full layout of run p with the power grid in
`runs/bgc_layout.png`.

## Status

The design is **not signed off**. Release 1.1 is made from run p with one
sign-off item open, a fault of the sign-off tool, and the plan's clock-tree
skew target missed.

The figures below come from run p of R12: `make final` (1 h 55 min at eight
threads) and `make views` in a new checkout with an empty build folder at
commit ba7a44f, then `make signoff SIGNOFF_FLAGS=--record` (1 h 9 min) on the
same build folder at commit 9f2fa05, which adds only the Liberty models that
`make views` wrote and the pending list (no stage input changed). Its
sign-off ended SIGNOFF OPEN: 27 checks passed, and only `rtl` is open under
its pending row. Every stage input at the commit of this README equals
that of 9f2fa05: the clock-tree change of run q (R13) was reverted. Open:

- `rtl`: a `tool:` row. Within the full sign-off run the check reads the RTL
  a second, optimised time and reports 101 registers without a partner. Run
  alone on the same final database (`signoff run signoff/bgc.toml --only
  rtl`) it passes, 7 of 7 items, with 66 of 54,084 points resting on random
  cycles as its note says (R12). That run stands in for the check. Fewer
  jobs in the full run (four in place of eight) did not change it, and the
  check passed when run with only the bench and equivalence checks, with
  only `gatesim`, with only `mutants`, or alone beside a flow run (R13).
- The project's own `make check-clocks` fails on the plan's 45 ps tree skew
  (88.1 ps at SS in both modes, 86.7 ps in run o); insertion delay and the
  NoC tree pass. Every other own check (`make checks`, their bad-input
  self-tests and `make check-power-sources`) passed on run p. A fourth
  approach, a balance of every leaf cell in the clock-tree stage, was built
  from an empty build folder as run q of R13: it took the skew to 82.4 ps at
  SS, but its sign-off found 36 pins of the scan-enable tree over the slew
  limit, which run p meets, so the flow went back to run p's clock-tree
  stage.

The port-register skew and the slew of the clock-gate copies' test pins,
open in run o, pass in run p after the clock-tree stage fed the late port
leaves from higher in the tree and rebuilt the test-enable trees (R12). The
port-register skew passes with 0.56 ps to spare, and setup at SS with
0.149 ps.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Bench, all 12 runs on the RTL | pass | pass, 16 of 16 items | run p sign-off |
| Pixel rate of the workload run | >= 450 px / 1,000 cycles | 469 | run p sign-off |
| Latency, unstalled | <= 18 core cycles | 15 | run p sign-off |
| Coverage, lines and branches | >= 90% | 99.0% / 97.8% | run p sign-off |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 / 18 (survivors 1, 22, 94, 106) | run p sign-off |
| Gate-level bench, synthesized and final netlists | pass | pass, 24 of 24 runs | run p sign-off |
| Equivalence, final to synthesized netlist | proved | proved | run p sign-off |
| Equivalence, final netlist to RTL | proved | **open** in the full run (tool row); passes alone on the same database, with 66 of 54,084 points resting on random cycles as its note says | run p sign-off; `--only rtl` on run p |
| Setup and hold, every mode and corner | >= 0 | met, setup +0.149 ps at SS, hold +4.6 ps at FF | run p sign-off |
| Slew, capacitance | <= 0.32 ns, Liberty | met, 0 pins over | run p sign-off |
| Static IR drop per rail | <= 2.5% | 13.9 mV (1.99%) VDD / 13.8 mV (1.98%) VSS, estimate | run p sign-off |
| M6 / M7 grid track share | <= 15% / 25% | 14.8% / 24.5% | check_grid, run p |
| DRC, LVS, placement, routing, macros, grid | pass | pass (DRC on 141 of 704 windows) | run p sign-off |
| Power, workload at TT | (no limit) | 171.2 mW (185.9 before gating, run j), estimate | run p sign-off |
| Port-register clock skew, core / NoC, SS | <= 45.5 / 62.5 ps | 44.9 / 33.7 ps | run p sign-off |
| Clock skew, clk_core / clk_noc, SS | <= 45 / 62 ps (plan) | **88.1** / 53.0 ps | check_clocks, run p |
| Clock insertion delay, SS | <= 350 ps (plan) | 332.3 ps | check_clocks, run p |
| Outline | <= 67,310 um2, 1.49 to 1.51 | 67,304 um2, 1.502 | run p sign-off |
| SLVT share of cells | <= 28% | 16.4% | check_slvt, run p |
| M8, M9 and their vias | empty | empty | check_census, run p |
| Scan shift through every chain | pass | pass, 16 chains, 16,618 flip-flops | check_scan, run p |

Other open items and known weaknesses:

- The clock-tree stage feeds late port registers that it finds by tracing
  the stream and memory ports, and leaves out the scan ports. The sign-off
  also counts the scan chains' first and last flip-flops, and its worst port
  register is one of them (`u_fitter.store[80][0]`, the end of chain 5),
  0.56 ps inside the limit. The leaf balance of run q (R13, not adopted)
  covers them.
- The clock-tree stage estimates wires from placement. On run p the routed
  arrivals over the matcher came out up to 35 ps later than that estimate,
  mostly through long branches on shared nets of the tree (R13), and the
  skew target rests on that estimate.
- Setup at SS is met by 0.149 ps and hold at FF by 4.6 ps in the sign-off.
- Mutant No. 106 is caught by the unit bench `make unit-admission`, which
  the sign-off's mutant check does not run, so sign-off still lists it.
  Nos. 1, 22 and 94 are proved equivalent by `make mutant-proofs` (seven
  SymbiYosys proofs, all passing in 6 min 17 s at commit 020b99c; R11
  mutants). The proofs start from zeros and two steps rest on reading the
  RTL, as the record says.
- The write-back padding (R10) writes a zero state word with all strobes set
  for each pad beat; the interface specification was changed to say so, and
  the change had no design review.
- The DRC check runs the kit's deck on a sample of the die's windows, as its
  note says.
- The bench runs take 43 s together, over the sign-off's 40 s guideline.
- Power, IR drop and the paths through the fakeram macros rest on
  typical-only macro models and are estimates.
- CI (`.ci/run`, which calls `make ci`) passed in 1,136 s at commit 9f2fa05
  and in 1,094 s at 4e44d9e (whose CI inputs equal those of this README's
  commit), run with an empty HOME in a new checkout on this machine (1,253 s
  at e2017a1), against 34 minutes before the RTL checks and the flow through
  placement ran side by side and a 20-minute aim.

## Release 1.1

Release 1.1 is the design at the commit of this README, with the figures of
run p. It delivers the RTL, the constraints of the `func` and `shift` modes,
the flow that rebuilds every result from the committed files, and the
hand-off views (integration notes, section 2):

- committed: the LEF abstract `views/bgc.lef` and the Liberty models
  `views/bgc_ss.lib`, `bgc_tt.lib` and `bgc_ff.lib` of run p, which
  sign-off's `rebuilt` compares with those that `make views` builds;
- built by `make views` into `build/views/`: the GDS on the seven-metal
  stack, the final netlist with and without supply pins, SPEF at SS, TT and
  FF, the integration constraints of each mode, and the technology LEF and
  layer map of the stack script.

Known limits of the release: the open sign-off item above, the skew target
of the clock plan, the typical-only macro models, and the capture mode
(`test_mode` 1, `scan_en` 0), which has no constraints and is not timed. The
integration notes (`doc/integration.rst`) give the pin map, clocks and
resets, port budgets, power feed and scan protocol. Release 1.0 was made
from run o of R11, with the port-register skew and the test pins' slew also
open.

## Use

The test command (what CI runs) is:

    make ci

It runs the model's own tests, `signoff run signoff/bgc.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its
constraint, macro and supply checks, the floorplan check on the placed
database, and `signoff run --early` on it.

Other targets: `make cases` (regenerates the bench cases from the reference
model), `make unit-lane` and `make unit-admission` (unit benches of the update
lane), `make mutant-proofs` (the SymbiYosys proofs of the mutant survivors,
outside CI), `make place` (the flow to a timing-repaired placement), `make
signoff` (the whole flow to GDS and the full sign-off run, which takes hours),
`make views` (the hand-off views in `build/views/`, listed in the integration
notes) and `make update-views` (copies the LEF abstract and the Liberty models
to `views/`).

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
