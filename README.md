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
94,000 standard cells (111,000 with taps, buffers and the clock trees).

![Placed layout](runs/bgc_place.png)

The picture is the placed design of run h in R06, which run j kept
(tile-cache banks east in blue, window and block-queue macros north-west in orange and yellow, NoC
crossing register files south in green). The routed design of R07 run j is drawn in
`runs/bgc_routed.png` (M3 to M7 in colour, from `make routed-picture`) and in
`runs/bgc_layout.png` (the final stage's view of the GDS).

## Status

The design is **not signed off**. It has been taken to GDS three times. The
reference for the figures below is run j of R07: the clock tree, both ECO
rounds and the final stage of the flow at commit 88f29eb, restarted from the
scan-stitched database of run h (the netlist, floorplan and placement of the
frozen RTL), followed by `make signoff` (the full `signoff run` and the
project's own checks) in this checkout. Run j ended SIGNOFF OPEN: 26 checks passed, and rtl, ir and clocks
(the core port skew) are open, each under a pending row.

Run i of R07 is `make signoff` from an empty build folder at commit 93d13bc
(the flow of R06). It rebuilt the design from synthesis to GDS, and its
sign-off run ended SIGNOFF OPEN with every miss on the pending list; its
recorded figures equal those of run h2 within 2%. A build from an empty
folder at the present commit has not been made: its synthesis and placement
are those of run i, and run j made everything after them.

The RTL is frozen at its state of commit 52d11ab, and the core outline with it
(313.6 x 207.4 um, R06).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Bench, all 12 runs on the RTL | pass | pass | full sign-off, R07 run j |
| Pixel rate of the workload run | >= 450 px / 1,000 cycles | 469 | full sign-off, R07 run j |
| Latency, unstalled | <= 18 core cycles | 15 | full sign-off, R07 run j |
| Coverage, lines and branches | >= 90% | 99.1% / 98.0% | full sign-off, R07 run j |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 18 | full sign-off, R07 run j |
| Gate-level bench, synthesized and final netlists | pass | pass, 24 of 24 runs | full sign-off, R07 run j |
| Equivalence, final to synthesized netlist | proved | proved | full sign-off, R07 run j |
| Equivalence, final netlist to RTL | proved | 36 of 16,822 next states differ (cause found, R07) | full sign-off, R07 run j |
| Setup and hold, every mode and corner | >= 0 | met (setup +5.8 ps at SS, hold +1.4 ps at FF) | full sign-off, R07 run j |
| Slew, capacitance, fanout | <= 0.32 ns slew | met, worst 0.301 ns | full sign-off, R07 run j |
| Static IR drop per rail | <= 2.5% | 9.9% VDD / 18.5% VSS | full sign-off, R07 run j |
| DRC, LVS, placement, routing | pass | pass | full sign-off, R07 run j |
| Power, workload at TT | (no limit) | 185.9 mW | full sign-off, R07 run j |
| Port-register clock skew, core / NoC, SS | <= 45.5 / 62.5 ps | 64.3 / 20.2 ps | full sign-off, R07 run j |
| Placed timing, SS with OCV, core / NoC | WNS >= -45 ps | -47.9 / +26.8 ps | R06 run h (same placement in run j) |
| Router violations | 0 | 0 | R07 run j, route and both ECO rounds |
| Clock skew, clk_core / clk_noc, SS | <= 45 / 62 ps (plan) | 257.3 / 94.1 ps | check_clocks on R07 run j |
| Clock insertion delay, SS | <= 350 ps (plan) | 465.0 / under 350 ps | check_clocks on R07 run j |
| M6 / M7 grid track share | <= 15% / 25% | pass (11.1% / 16.4% in R07 run j; the reworked grid takes 14.8% / 24.5% on the placed design, R08) | check_grid on R07 run j |
| SLVT share of cells | <= 28% | 16.0% routed | check_slvt on R07 run j |
| M8, M9 and their vias | empty | empty | check_census on R07 run j |

Open items, beyond what the table shows:

- Static IR drop is far over 2.5% on both rails in the last routed run (R07
  run j), worst at the NoC crossing register files in the south-west corner.
  The grid and the bump map have since been reworked (R08): on run j's placed
  design, with sign-off's powers and feed points, the flow's own analysis
  reads 13.4 mV (1.9%) on VDD and 12.3 mV (1.8%) on VSS. No routed run has
  been made with them yet.
- The RTL comparison proves all but 36 register next states, the variance
  fields of the update lane's sorted state word. Synthesis merges two equal
  flip-flops of `s4_variance_op` (bit 1 of operations 0 and 1, both loaded
  from `s3_new`), and the flat comparison does not pair them; a scratch build
  in which no two of those bits are equal proved every register (R07). The
  fix (an encoding change in the RTL, or a synthesis setting that keeps equal
  flip-flops apart) needs a full run and is not made.
- Two of the 156 core port registers (`u_tile_cache.read_select[3]`,
  `u_matcher.block_row[58]`) are clocked up to 64 ps after the mean, against
  45.5 ps. The NoC port skew, 92 ps in run h, is 20 ps in run j since its
  macro clock pins got a branch of their own (R07).
- The clock trees miss the plan's skew and insertion targets (check_clocks).
  The worst clk_core pair is the fitter's store clock gate against its enable
  register; the tree builds no balanced gated branches.
- Hold at FF is met by 1.4 ps only, on `m_axi_rdata[11]` into its capture
  register, where the ECO's own timing had read at least 15 ps.
- `make signoff` ends with an error while check_clocks fails, although the
  miss is listed.
- Three mutants survive (R03); each is shown to be indistinguishable under
  the stimulus that the specification allows, with property checks that are
  not part of the repository. The update lane's admission has no spare room,
  and an RTL comment there misstates the count of pixels in flight.
- The locked planned size of 100,000 cells is twice the specification's
  estimate of about 50,000; the design has 94,433 cells after synthesis.
- The DRC check runs the kit's deck on a sample of the die's windows (141 of
  704), as its note says.
- CI takes about 35 minutes (flow through placement about 25, RTL checks
  about 10), over the 20-minute aim.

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
