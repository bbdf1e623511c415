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

The picture is the routed design of run v in R17 (signal wiring on M2 to M7;
tile-cache banks east, window and block-queue macros north-west, NoC
crossing register files south, 15 um from the west edge). The placed design
of run o is drawn in `runs/bgc_place.png`, and the full layout of run p with the power grid in
`runs/bgc_layout.png`.

## Status

The full sign-off of run v ends **SIGNOFF PASS** at level `bgc`. The
project's own clock check still misses the plan's clock-tree skew target,
so the block is not closed against every project check (below).

The figures below come from run v of R17, the design of R15 (mended RTL:
MEM_BASE restart, GRID_SIZE field rules, memory-error flag after an aborted
frame, and the raw NoC reset kept off the crossing's counts) with the
timing ECO's second round mending every endpoint below its 5 ps margins
(commit b20147b). Run v is `make final views` at commit b20147b, eight
threads, in a new checkout on a copy of run u's build folder. The stages
are redone when their inputs' content changes, so the stages up to routing
are run u's (built from an empty folder in R15, with the same stage inputs)
and the ECO and everything after it ran again. The Liberty models were then
committed (8fdae75), and `make signoff SIGNOFF_FLAGS=--record` (5,713 s at
15 jobs, with the project's own checks) ran on the same build folder at that
commit. No stage input changed between that commit and the commit of this
README. The sign-off ended:

    SIGNOFF PASS bgc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check (`signoff run --only lock`) passes at the commit of this
README.

Open:

- The project's own `make check-clocks` fails on the plan's 45 ps tree skew
  (69.4 ps at SS in mode `func`, 49.9 ps at FF, 47.8 ps at SS in mode
  `shift`); insertion delay (316.9 ps) and the NoC tree (52.6 ps) pass.
  Every other own check (`make checks`, their bad-input self-tests and
  `make check-power-sources`) passed on run v, and `make signoff` exited
  non-zero because of `check_clocks`. This target stays in
  `signoff/pending` with its best figure and cause after four approaches
  (R09, R11, R12, and the leaf balance of R13 that runs t, u and v keep).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Bench, 19 cases in 12 runs on the RTL | pass | pass, 16 of 16 items | run v sign-off |
| Pixel rate of the workload run | >= 450 px / 1,000 cycles | 469 | run v sign-off |
| Latency, with `s_axis_tready` high | <= 18 core cycles | 15 | run v sign-off |
| Coverage, lines and branches | >= 90% | 99.0% / 97.8% | run v sign-off |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 / 18 (survivors 1, 22, 94, 106) | run v sign-off |
| Gate-level bench, synthesized and final netlists | pass | pass, 24 of 24 runs | run v sign-off |
| Equivalence, final to synthesized netlist | proved | proved | run v sign-off |
| Equivalence, final netlist to RTL | proved | pass, 7 of 7 items, with 66 of 54,069 points resting on random cycles as its note says | run v sign-off |
| Setup and hold, every mode and corner | >= 0 | met, setup +6.0 ps at SS, hold +2.9 ps at FF | run v sign-off |
| Slew, capacitance | <= 0.32 ns, Liberty | met, 0 pins over (worst slew 0.283 ns at SS) | run v sign-off |
| Static IR drop per rail | <= 2.5% | 14.1 mV (2.02%) VDD / 13.8 mV (1.97%) VSS, estimate | run v sign-off |
| M6 / M7 grid track share | <= 15% / 25% | 14.8% / 24.5% (grid of run p, unchanged) | check_grid, run v |
| DRC, LVS, placement, routing, macros, grid | pass | pass (DRC on 141 of 704 windows) | run v sign-off |
| Power, workload at TT | (no limit) | 171.3 mW (185.9 before gating, run j), estimate | run v sign-off |
| Port-register clock skew, core / NoC, SS | <= 45.5 / 62.5 ps | 34.0 / 24.4 ps | run v sign-off |
| Clock skew, clk_core / clk_noc, SS | <= 45 / 62 ps (plan) | **69.4** / 52.6 ps | check_clocks, run v |
| Clock insertion delay, SS | <= 350 ps (plan) | 316.9 ps | check_clocks, run v |
| Outline | <= 67,310 um2, 1.49 to 1.51 | 67,304 um2, 1.502 | run v sign-off |
| SLVT share of cells | <= 28% | 17.3% | check_slvt, run v |
| M8, M9 and their vias | empty | empty | check_census, run v |
| Scan shift through every chain | pass | pass, 16 chains, 16,612 flip-flops | check_scan, run v |

Other open items and known weaknesses:

- Hold at FF is met by 2.9 ps, at one scan input, and setup at SS by
  6.0 ps. The second ECO round now mends endpoints below 5 ps, but its new
  wires are estimated until the final extraction, and that scan input came
  out under the margin (R17). The worst hold from an input port is 6.5 ps
  at FF. The top's flat timing may read hold inside the block a few ps
  worse than the block alone.
- The `rtl` check passed within the full sign-off at 15 jobs (runs t, u
  and v), where at eight and at four jobs (R11 to R13) it turned to an
  optimised second reading about 50 minutes in and failed. Why the job
  count decides it is not known; `make signoff` runs at 15 jobs
  (`SIGNOFF_JOBS`).
- Run v is not a build from an empty folder: its stages up to routing are
  run u's, reused by content. Run u itself was not one uninterrupted
  `make`: its ECO stage stopped once on a guard of the flow and went on
  after a fix (R15).
- The recovery bound after `rst_noc_n` alone (Interface Specification 7.3)
  rests on its derivation. A directed simulation outside the bench, with a
  start-of-frame beat held across the reset, read 15 core cycles against
  the derived 18, and synchronizer slip was not simulated (R15).
- `make reset-cone` checks only `rst_noc_n`, on the RTL, and counts every
  output bit of an arithmetic cell as reached.
- The timing ECO splits only untimed nets (the scan-enable nets); every timed
  slew miss rests on `repair_design`, which plans on placement estimates.
  Splits of timed nets cost setup (run r) or slew (run s) after routing.
- The clock-tree stage estimates wires from placement. On run p the routed
  arrivals over the matcher came out up to 35 ps later than that estimate,
  mostly through long branches on shared nets of the tree (R13), and the
  skew target rests on that estimate.
- Mutant No. 106 is caught by the unit bench `make unit-admission`, which
  the sign-off's mutant check does not run, so sign-off still lists it.
  Nos. 1, 22 and 94 are proved equivalent by `make mutant-proofs` (seven
  SymbiYosys proofs, all passing on the RTL of 25865d1 in about 7 minutes;
  R11 mutants). The proofs start from zeros and two steps rest on reading
  the RTL, as the record says.
- The write-back padding (R10) writes a zero state word with all strobes set
  for each pad beat; the interface specification was changed to say so, and
  the change had no design review.
- The DRC check runs the kit's deck on a sample of the die's windows, as its
  note says.
- The bench runs take 55 to 61 s together, over the sign-off's 40 s
  guideline, so the gate-level and mutant checks are slower.
- Power, IR drop and the paths through the fakeram macros rest on
  typical-only macro models and are estimates.
- CI (`.ci/run`, which calls `make ci`) passed in 2,147 s at cdb86a8, run
  with an empty HOME in a new checkout on this machine, over the 20 minutes
  that CI aims at. The commit of this README differs from cdb86a8 only in
  this README.

## Release 1.4

Release 1.4 is the design at the commit of this README, with the figures of
run v. It delivers the RTL, the constraints of the `func` and `shift` modes,
the flow that rebuilds every result from the committed files, and the
hand-off views (integration notes, section 2):

- committed: the LEF abstract `views/bgc.lef` and the Liberty models
  `views/bgc_ss.lib`, `bgc_tt.lib` and `bgc_ff.lib` of run v, which
  sign-off's `rebuilt` compares with those that `make views` builds;
- built by `make views` into `build/views/`: the GDS on the seven-metal
  stack, the final netlist with and without supply pins, SPEF at SS, TT and
  FF, the integration constraints of each mode, and the technology LEF and
  layer map of the stack script.

Known limits of the release: the skew target of the clock plan, the
typical-only macro models, and the capture mode (`test_mode` 1, `scan_en`
0), which has no constraints and is not timed. The integration notes
(`doc/integration.rst`) give the pin map, clocks and resets, port budgets,
power feed and scan protocol, with the figures of run v. Release 1.3 was
made from run u of R15, release 1.2 from run t of R14, release 1.1 from run p of R12, with `rtl` open as a
fault of the tool, and release 1.0 from run o of R11.

## Use

The test command (what CI runs) is:

    make ci

It runs the model's own tests, the check of the cases against the model, the
reset-cone check of `rst_noc_n`, `signoff run signoff/bgc.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its
constraint, macro and supply checks, the floorplan check on the placed
database, and `signoff run --early` on it.

Other targets: `make cases` (regenerates the bench cases from the reference
model), `make reset-cone` (the registers and clock-gate enables that the raw
`rst_noc_n` reaches within a cycle), `make unit-lane` and `make
unit-admission` (unit benches of the update lane), `make grid-reset`,
`make gate-diff` and `make read-rate` (long bench runs outside CI; the last
gives the input rates of Design Plan 7.2, R16), `make mutant-proofs` (the SymbiYosys proofs of the mutant survivors,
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
