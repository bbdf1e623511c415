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

The picture is the placed design of run h in R06 (tile-cache banks east in
blue, window and block-queue macros north-west in orange and yellow, NoC
crossing register files south in green). The routed design is drawn in
`runs/bgc_routed.png` (M3 to M7 in colour, from `make routed-picture`) and in
`runs/bgc_layout.png` (the final stage's view of the GDS).

## Status

The design is **not signed off**. It has been taken to GDS twice, and the
full sign-off run on the second GDS (run h2 of R06) is the reference for the
figures below. That run failed on hold (one endpoint, -2.3 ps) and on the
port-register clock skew, which were then added to the pending list, and its
other misses were already listed there with their figures. Its main figures
are in `runs/signoff.csv`, written by `signoff run --record`. The RTL is frozen
at its state of commit 52d11ab, and the core outline with it (313.6 x
207.4 um, R06). The figures come from the design built from the flow, RTL and
bench of the commit that adds R06.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Bench, all 12 runs on the RTL | pass | pass | full sign-off, R06 run h2 |
| Pixel rate of the workload run | >= 450 px / 1,000 cycles | 469 | full sign-off, R06 run h2 |
| Latency, unstalled | <= 18 core cycles | 15 | full sign-off, R06 run h2 |
| Coverage, lines and branches | >= 90% | 99.1% / 98.0% | full sign-off, R06 run h2 |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 18 | full sign-off, R06 run h2 |
| Gate-level bench, synthesized and final netlists | pass | pass, 24 of 24 runs | full sign-off, R06 run h2 |
| Equivalence, final to synthesized netlist | proved | proved | full sign-off, R06 run h2 |
| Equivalence, final netlist to RTL | proved | 36 of 16,822 next states differ | full sign-off, R06 run h2 |
| Setup and hold, every mode and corner | >= 0 | setup met; hold -2.3 ps on 1 endpoint at FF | full sign-off, R06 run h2 |
| Slew | <= 0.32 ns | 0.444 ns, 88 pins over | full sign-off, R06 run h2 |
| Static IR drop per rail | <= 2.5% | 9.9% VDD / 18.5% VSS | full sign-off, R06 run h2 |
| DRC, LVS, placement, routing | pass | pass | full sign-off, R06 run h2 |
| Power, workload at TT | (no limit) | 185.9 mW | full sign-off, R06 run h2 |
| Port-register clock skew, core / NoC, SS | <= 45.5 / 62.5 ps | 62.2 / 92.0 ps | full sign-off, R06 run h2 |
| Placed timing, SS with OCV, core / NoC | WNS >= -45 ps | -47.9 / +26.8 ps | R06 run h |
| Router violations | 0 | 0 | R06 run h |
| Clock skew, clk_core / clk_noc, SS | <= 45 / 62 ps (plan) | 255.6 / 188.3 ps | check_clocks on R06 run h |
| Clock insertion delay, SS | <= 350 ps (plan) | 462.3 / 360.0 ps | check_clocks on R06 run h |
| M6 / M7 grid track share | <= 15% / 25% | 11.1% / 16.4% routed | check_grid on R06 run h |
| SLVT share of cells | <= 28% | 15.7% routed | check_slvt on R06 run h |
| M8, M9 and their vias | empty | empty | check_census on R06 run h |

Open items, beyond what the table shows:

- Hold at FF misses by 2.3 ps on one endpoint in both modes (`scan_in[4]`
  through its new port buffer to the first flip-flop of chain 4). The ECO's
  own timing on OpenROAD's extraction read +4.8 ps there.
- 88 pins exceed the 0.32 ns slew limit at SS (worst 0.444 ns), on long wires
  from the tile-cache read multiplexers. The ECO does not yet run
  `repair_design` on the routed database.
- Static IR drop is 9.9% on VDD and 18.5% on VSS against 2.5%, worst at the
  NoC crossing register files in the south-west corner, where the nearest VSS
  feed of the bump lattice is about 60 um away. This is the first IR figure;
  the grid and the bump plan have not yet been reworked for it.
- The RTL comparison proves all but 36 register next states, the three
  variance fields of the update lane's sorted state word. The lane alone
  passes the same comparison, and the gate-level bench passes on both
  netlists from four power-up states. Why the flat comparison differs is not
  known yet.
- The clock trees miss the plan's skew and insertion targets (check_clocks:
  clk_core skew 255.6 ps and insertion 462.3 ps at SS, clk_noc skew 188.3 ps
  and insertion 360.0 ps). The worst clk_core pair is the fitter's store clock
  gate against its enable register, and the NoC macro clock pins arrive up to
  145 ps after the earliest NoC flip-flops. Global routing needed 2,053 hold
  buffers; the worst miss was on the NoC read-data registers.
- The clock arrivals at the port registers spread beyond 5% of the period
  about their mean (NoC 92.0 ps against 62.5 ps on the `m_axi_rdata` capture
  registers, core 62.2 ps against 45.5 ps). The tree gives port registers no
  branch of their own.
- Three mutants survive (R03); each is shown to be indistinguishable under
  the stimulus that the specification allows, with property checks that are
  not part of the repository. The update lane's admission has no spare room,
  and an RTL comment there misstates the count of pixels in flight.
- The locked planned size of 100,000 cells is twice the specification's
  estimate of about 50,000; the design has 94,433 cells after synthesis.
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
