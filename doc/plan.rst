.. ----------------------------------------------------------------------------
.. plan.rst  Design plan with floorplan and clocking
.. ----------------------------------------------------------------------------

==========================
Halloysite-BGC Design Plan
==========================

1. Design
=========

Halloysite-BGC (top module ``bgc``) keeps a three-mode background model of each
pixel for the PTZ camera of a surveillance SoC, held in external memory at 16
bytes a pixel, and marks each luma pixel as background or foreground while the
camera moves. Each frame is registered to the model by a similarity transform
fitted from block motion vectors of the previous frame pair. The port behaviour
is defined in the Halloysite-BGC Interface Specification. The block is one flat
level on ASAP7 with seven metals, two asynchronous clocks and two modes, about
50,000 cells and 22 macros.

Frame n passes through the block as follows:

1. The input stream is unpacked to one pixel a cycle, and the luma is packed
   into 256-bit words and written to the luma buffer of frame n.
2. The warp maps each pixel to its nearest source position in frame n-1 with
   the model fitted during frame n-1.
3. The state of the source pixel is read from the tile cache, which a
   prefetcher fills ahead of the lane in 16-pixel row segments.
4. The update lane runs the match test, learning, mode ordering and the
   foreground decision, sends the code to the output stream, and writes the
   new state to the state buffer of frame n.
5. In parallel the block matcher searches each grid block of frame n in
   frame n-1, and the motion fitter fits the next model from the vectors
   during vertical blanking.

2. Units and size
=================

Each unit is one module with its leaf modules in separate files. The table
below gives the plan's estimate and the count of the synthesized netlist at
``SAD_COLUMNS`` = 8 (Yosys at the SS corner, before scan swap, run b of R04,
counted by unit in R01).

=====================  ================================  ==============================================  ========  ===========
Unit                   Module                            Function                                        Estimate  Synthesized
=====================  ================================  ==============================================  ========  ===========
Stream input           ``bgc_stream_in``                 Input buffer, packet decode, unpack, luma         2,000       3,324
Configuration          ``bgc_config``                    Registers and frame control                       1,500       2,401
Block matcher          ``bgc_matcher``                   Fetch, queue, windows, SAD columns, minimum      22,000      24,223
Motion fitter          ``bgc_fitter``                    Vector store, LFSR, hypotheses, refit             8,000      18,776
Warp and tile cache    ``bgc_warp``, ``bgc_tile_cache``  DDA, prefetcher, segment ring, bank select        6,000       9,316
Update lane            ``bgc_update_lane``               Match test, learning, ordering, write-back        5,000      20,382
Stream output          ``bgc_stream_out``                Pack and output register                            500          91
Memory port            ``bgc_mem_port``                  AXI4 master, arbitration, NoC crossing            5,000      11,343
Total                                                                                                     50,000      89,874
=====================  ================================  ==============================================  ========  ===========

The size is set by ``SAD_COLUMNS`` in ``bgc_matcher`` (8 to 24 accepted).
Each column costs about 1,830 cells and the rest of the block about 75,000,
so no value in the range reaches the estimate of 50,000. The parameter is
therefore 8, the value nearest to it, and the planned size is corrected to
about 90,000 cells. No logic was added or removed to reach a size.

3. Memories
===========

All 22 memories are ASAP7 fakeram macros behind project wrappers, as listed
below. Pins are on the left edge on M4, and obstructions cover M1 to M4.

================  =====  ============  =====================  ============  ========================  ==================================================
Use               Count  Words x bits  Master                 Size (um)     Wrapper                   Macro instances
================  =====  ============  =====================  ============  ========================  ==================================================
Tile-cache banks  8      256 x 128     ``fakeram_256x128``    16.72 x 84.0  ``bgc_sram_256x128``      ``u_tile_cache.g_bank[0..7].u_bank.u_macro``
Match windows     4      64 x 256      ``fakeram7_64x256``    33.25 x 46.8  ``bgc_sram_64x256``       ``u_matcher.g_window[0..1].g_half[0..1].u_ram.u_macro``
Block queue       2      128 x 64      ``fakeram7_128x64``    16.72 x 21.6  ``bgc_sram_128x64``       ``u_matcher.g_queue[0..1].u_ram.u_macro``
Read crossing     4      64 x 64       ``fakeregfile_64x64``  8.36 x 28.0   ``bgc_fifo_ram_64x64``    ``u_mem_port.g_rd_ram[0..3].u_ram.u_macro``
Write crossing    4      64 x 64       ``fakeregfile_64x64``  8.36 x 28.0   ``bgc_fifo_ram_64x64``    ``u_mem_port.g_wr_ram[0..3].u_ram.u_macro``
================  =====  ============  =====================  ============  ========================  ==================================================

The macro area is 11,235.8 um2 for the banks, 6,224.4 um2 for the windows,
722.3 um2 for the block queue and 1,872.6 um2 for the crossing, 20,055 um2 in
all.

The tile cache holds 2,048 pixels of state as a ring of 128 segment slots of 16
pixels. A state word is one 128-bit bank word with three modes of 40 bits
(16-bit weight, 12-bit mean, 12-bit variance) and 8 spare bits. Pixel k of the
segment in slot s is held in bank k mod 8 at word 2s + (k div 8). The
prefetcher runs the warp's DDA up to 128 segments ahead of the lane and fills
slots in the order the lane will use them, so along an output row the lane only
advances through the ring. A slot is refilled only after the lane has passed
it, and source rows that a zoom revisits are fetched again.

A fill beat of 256 bits carries two adjacent pixels, which lie in two different
banks, and writes both in one cycle. A lane read uses one bank and has priority
over the fill. Where the fill needs the bank that the lane reads, the fill
holds its beat for a cycle and the lane goes on. The bank read and the bank
select complete in one cycle.

A window row is 64 pixels (512 bits) across a pair of 64x256 macros, of which
48 pixels are searched. The two pairs form a double buffer, so one window is
fetched while the other is searched. The block queue holds 8 current blocks of
16 x 16 pixels, each 128-bit block row split over the two 128x64 macros. Each
direction of the NoC crossing is a 64-entry FIFO of 256 bits in four two-clock
macros. Reads are issued only against reserved space in the read-data FIFO, so
``m_axi_rready`` is high whenever the NoC domain is out of reset.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

``clk_core`` (1.1 GHz) clocks every unit but the NoC side of the memory port,
which runs on ``clk_noc`` (800 MHz). The two clocks are asynchronous and meet
only in ``bgc_mem_port``. Both carry the 100 MHz tester clock in scan shift.
Their periods and uncertainties are given with the constraints in section 8.

4.2 Resets
----------

``rst_core_n`` and ``rst_noc_n`` are active low and asynchronous at the pin.
Each is synchronized into its own domain through three flip-flops
(``bgc_reset_sync``) on assertion and on release, and the synchronized reset
drives the flip-flops of the domain synchronously. The ASAP7 scan flip-flop has
no asynchronous reset. Synchronizing the assertion as well keeps a reset that
falls between clock edges from reaching the synchronous reset inputs untimed,
and the reset nets are timed as ordinary paths.

The raw pin gates the domain's handshake outputs: ``s_axis_tready`` and
``m_axis_tvalid`` by ``rst_core_n``, and ``awvalid``, ``wvalid``, ``arvalid``,
``bready`` and ``rready`` by ``rst_noc_n``. Each gate sits next to its output
pin, so that the raw reset net, and not the gated signal, crosses the die.
Through those handshakes ``rst_noc_n`` also reaches four single-bit
flip-flops, ``ar_valid``, ``aw_valid``, ``r_valid`` and ``b_valid``, which
record whether a handshake completed. Every count, pointer, FIFO and
clock-gate enable of the NoC half advances from them and never from the pin,
so a fall between clock edges can drop a beat but cannot tear a count. Each
reset is held low for at least 32 cycles of each clock (40 ns with the
functional clocks), which covers the synchronizer and the pixel pipeline. Where
the crossing needs longer, its handshake holds it in reset after the pin is
released.

4.3 Memory crossing
-------------------

The signals that cross between the clocks are listed below with their schemes.
The pointers and counts are Gray-coded on a two-stage ``bgc_sync``.

=======================  ===========  ===========================================
Signal                   Direction    Scheme
=======================  ===========  ===========================================
Write data               core to NoC  Four two-clock macros, Gray pointers
Read data                NoC to core  Four two-clock macros, Gray pointers
Read and write commands  core to NoC  Flip-flop FIFOs of 8 entries, Gray pointers
Write responses          NoC to core  Gray-coded count
Error responses          NoC to core  Sticky flags
Reset state              both ways    Request and acknowledge
=======================  ===========  ===========================================

Each domain's reset state is synchronized into the other. The crossing (both
halves of each FIFO, the read credits and the response counts) is cleared only
while both sides hold it in reset, and neither side leaves that state until the
other acknowledges. After a core reset alone the NoC side first completes each
AXI transaction already issued, sending the remaining write beats with
``wstrb`` zero and draining read data, and then joins the handshake. A NoC
reset alone discards outstanding transactions at both ends and aborts the
current frame. ``s_axis_tready`` stays low until both halves have left reset.
Pixel beats are then discarded up to the next start of frame, where the model
restarts.

4.4 Modes, scan and clock gating
--------------------------------

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode both
are 1 and the reset synchronizers are bypassed. Every flip-flop is replaced by
its scan twin after the floorplan and stitched by location into 16 chains, 14
on ``clk_core`` and 2 on ``clk_noc``, and no chain mixes clocks. Clock gates
are instantiated in the RTL through ``bgc_clock_gate`` (``ICGx1_ASAP7_75t_R``)
with the test-enable pin on ``scan_en``, so each gate is open in shift.
Synthesis inserts no further clock gates.

Every register group of eight or more flip-flops that holds its value while
its unit idles is clocked through a gate of its own, whose enable is the
group's load condition. Where the group has a reset value the domain's
synchronous reset is part of the enable, because the flip-flops reset through
their D inputs and a closed gate would keep them from resetting. Pipeline data
registers load only with their stage's valid bit, and buffer entries only on
their push, so the data of an empty stage or entry is never read. Free-running
counters, state machines that change most cycles, synchronizers and the local
copies of settings run on the ungated clock. The table below gives the share
of flip-flops behind a gate in the synthesized netlist of run m of R09, by
unit, as synthesis reports it in ``build/flow/reports/synth_gating.txt``.

===================  ==========  ======  ======  =====
Unit                 Flip-flops   Gated   Share  Gates
===================  ==========  ======  ======  =====
``u_config``                514     504   98.1%     12
``u_stream_in``             724     629   86.9%     12
``u_warp``                  221     219   99.1%      3
``u_tile_cache``          1,301   1,213   93.2%     25
``u_update_lane``         3,599   3,443   95.7%     18
``u_stream_out``             20      12   60.0%      1
``u_matcher``             2,049   1,922   93.8%     24
``u_fitter``              5,470   4,610   84.3%     15
``u_mem_port``            2,714   2,134   78.6%     27
Reset synchronizers           6       0    0.0%      0
Total                    16,618  14,686   88.4%    137
===================  ==========  ======  ======  =====

4.5 Clock trees
---------------

Both trees are built after the scan chains are stitched, from the plan in the
table below. The flip-flop counts are those of the stitched design of run o
of R11, and the two trees hold its 137 clock gates.

=========  ==========  ===================================  =====================
Clock      Flip-flops  Macro clock pins                     Gated branches
=========  ==========  ===================================  =====================
clk_core   15,772      ``clk`` of the 8 banks, 4 window     Each gate copied into
                       and 2 queue macros, ``wclk`` of the  every leaf cluster of
                       write-data and ``rclk`` of the       its registers
                       read-data macros
clk_noc    846         ``wclk`` of the read-data and        Each gate copied into
                       ``rclk`` of the write-data macros    every leaf cluster of
                                                            its registers
=========  ==========  ===================================  =====================

The trees use SLVT buffers from BUFx4 to BUFx16f with a BUFx16f root, leaf
clusters of at most 16 sinks within 30 um, and a BUFx24 beside each clock pin.
Clock wires are estimated on M5 (19 ohm/um) and routed on M4 to M7. A clock
gate takes the place of a leaf buffer. Before the tree is built, the registers
of each gate are moved onto the gate's input net, so that the tree builder
clusters gated and free registers by place alone. In each leaf cluster, the
registers of one gate are then moved behind a copy of that gate, fed from the
net that feeds the leaf buffer and placed at the registers' centre. A group of
fewer than four registers joins the nearest group of the same gate whose centre
lies within 30 um. A feed net that the copies leave with more than 16 loads, or
spread over more than 35 um, is split between copies of its driver, each at the
centre of its half but no farther than 30 um from the driver of the net above,
so that no stage is added and the net above gains no long branch. In run p of
R12 two such branches of 64 and 128 um, on nets that also fed the rest of their
subtrees, routed 17 to 25 ps slower than estimated and made those subtrees the
latest of the tree.

The tree builder puts macro clock pins on a tree of their own, which clocks
them well ahead of their flip-flops and costs hold buffers on every macro
input. The macro pins are therefore cut off before the tree is built, and each
is then driven by a short chain of buffers, the last beside the pin, from the
net of the tree, up to five levels above the leaf buffers' feed nets, whose
estimated arrival at the pin is nearest the leaf buffers' median arrival.

Registers on port paths must arrive within 5% of the period of their clock's
mean arrival, and every pair of sinks within 5% of the period of each other.
After the macro chains, each leaf buffer or gate copy is judged by the mean
estimated arrival of its registers against the mean of all registers of its
clock. One that arrives more than 2% of the period late is fed by a chain of
buffers from a net up to six levels higher in the tree, chosen as for the macro
pins so that its registers arrive at the mean; the chain's first buffer stands
beside the feed net's driver. One that arrives more than 2% early gets a chain
of BUFx4 cells at its input, one for each 15 ps, while its latest register
stays within 2% after the mean. This replaces the trace of R12, which fed only
the leaves of registers on signal-port paths beyond 3%, and left out the scan
chains' first and last flip-flops that sign-off counts among the port
registers.

The gate copies' test-enable pins join their gate's scan-enable net. These
nets are buffered in the clock-tree stage with the test inputs released from
case analysis, and the result is split between copies of each driver to at
most 24 loads within 40 um. The test-enable trees are then repaired again to
at most 24 loads a net with half of the 320 ps slew limit as margin, while
every other net is held. In run o, nets of over 60 loads routed up to 2.3 times
the slew estimated at this stage, and nets of up to 25 loads at most 1.0 times.

The insertion delay is held to 350 ps at SS. The 5% derates act on the part of
the launch and capture paths that the tree does not share, so at 350 ps they
cost at most about 35 ps, 4% of the core period. The skew between the sinks of
one clock is held to 5% of its period (45 ps on clk_core, 62 ps on clk_noc).
The port budgets are given against each clock's mean arrival, so insertion
delay itself costs nothing at the ports. Both figures are measured on the
routed design at each corner by the project's clock check. In run p of R12
the insertion delay met its target (332.3 ps) and the ``clk_core`` skew did
not (88.1 ps at SS), while the port registers of both clocks stood within
their 5% (44.9 ps on ``clk_core`` and 33.7 ps on ``clk_noc`` at SS).
Run q of R13 added a balance of every leaf cell and kept split copies within
30 um of the driver above. It reached 82.4 ps of ``clk_core`` skew and 34.1
ps of port-register skew, but its sign-off found 36 pins of one scan-enable
net over the slew limit. That miss came from the timing ECO, not from the
tree: round 1 had driven the 37 pins from one end through 5.2 kohm of routed
wire, and round 2's ``repair_design``, which buffers by placement estimates,
left the net as it was. The ECO now splits every untimed net (a constant
net such as scan enable) that has a load within 15% of the slew limit on the
extracted wires into groups of at most 12 pins within 12 um, each driven by a
buffer at its centre, before ``repair_design`` runs. Timed nets stay with
``repair_design``: splits on them cost 37.7 ps of setup in run r of R14, and
with a bound of 50 ps of driver slack they still left 9 pins over the slew
limit in run s. The flow takes run q's tree again. The clock-tree stage's placement
estimate missed the routed arrivals over the matcher by up to 35 ps in run p,
which bounds what a balance on that estimate can reach.

5. Floorplan
============

5.1 Regions
-----------

The core is a rectangle of 1.5:1 with the long side west to east, at a starting
utilization of 52% (synthesized cells with scan flip-flops, plus macros, over
the core area), with the size derived in section 7.4. The outline is fixed at
RTL freeze from the measured area. The regions follow the pixel path from west
to east and the memory traffic from the south, as listed below.

=============  =======================================================  ============================================
Region         Contents                                                 Reason
=============  =======================================================  ============================================
West edge      ``bgc_stream_in``, ``bgc_config``                        Next to the input pins
North-west     Matcher, window macros in two columns of two with pins   512-bit window rows reach the SAD columns
               facing the SAD array between them, block queue beside    without crossing the die
Centre         Warp, prefetcher, fitter                                 Between input, cache and memory port
South centre   Memory port, the eight two-clock macros in facing pairs  256-bit paths stay short on both clocks
East           Tile cache, two rows of four banks in facing pairs,      One-cycle bank read and select, short path
               with bank select and lane in the channels and gap        to the output pins
East edge      ``bgc_stream_out``                                       Next to the output pins
=============  =======================================================  ============================================

Macros are placed by a script that finds them by master and hierarchical name.
They sit on the placement grid in R0 or MY only. In each facing pair the west
macro is MY, so both sets of pins face the channel between them. Rows shorter
than 14 um beside a macro get no tap cells, so macros either abut or leave at
least 14 um clear.

Pins are placed by script from the port names, on M4 on the west and east edges
and on M5 on the north and south edges. The south edge carries the 656 pins of
``m_axi_*``, which take 63 um of its 276.8 um at two tracks (0.096 um) a pin,
centred on the memory port. The west and east edges carry 37 pins each and the
north edge 38. ``rst_core_n`` sits at the centre of the north edge, and
``s_axis_tready`` and ``m_axis_tvalid`` at the north ends of their edges, to
shorten the reset gating path of section 8.

5.2 Tile-cache height
---------------------

The two bank rows take 2 x 84 = 168 um of the core height. The rows either abut
or stand at least 14 um apart, and a strip of rows beside them must be at least
14 um tall to get taps. The core must therefore be at least 168 + 14 = 182 um
tall. The estimated core is 184.5 um tall, a margin of 2.5 um that is lost if
the cells come out 11% under the estimate (section 7.4). The floorplan check
script holds the outline fixed at RTL freeze to 182 um.

If the core is shorter, the banks go in one row of four facing pairs along the
north-east edge, about 4 x (2 x 16.72 + 14) = 190 um wide and 84 um tall, with
the lane under its centre. That row leaves about 85 um of the north edge, too
little for the matcher (two window columns of 66.5 um in all, the SAD array and
the block queue, about 130 um), which then moves to the south-west beside the
memory port.

6. Power grid and stack
=======================

6.1 Stack
---------

The SoC drops M8 and M9. The stack script derives the technology LEF from the
installed kit at build time by removing M8, M9, V7, V8, V9 and Pad, with every
via and via rule that names them, and writes the result under ``build/``. It
only removes layers, so the kit's DRC and LVS decks apply unchanged. Signals
and clocks route on M1 to M7, and a layer census of the final GDS shows the six
removed layers empty (run m of R09).

6.2 Grid
--------

The grid uses the layers below. M6 and M7 straps take the widest width in the
kit's width table (0.544 um). With the 0.072 um spacing of a wide wire, a strap
centred on a track covers 11 tracks, so a pair takes 22 of the 150 M6 tracks
in 9.6 um and 22 of the 90 M7 tracks in 5.76 um. The shares are those that the
grid script and the routed design's grid check measure over the whole core
(run m of R09).

=====  ==========  ================================  ==========  ==============================  =====  =====
Layer  Direction   Use                               Width (um)  Pair pitch (um)                 Share  Limit
=====  ==========  ================================  ==========  ==============================  =====  =====
M1     horizontal  Rails on the cell rows            0.018       0.54
M2     horizontal  Rails on the cell rows            0.018       0.54
M5     vertical    Straps, macro M4 pins             0.12        5.4, 2.16 over SRAMs,
                                                                 1.08 over register files
M6     horizontal  Straps                            0.544       9.6                             14.8%  15%
M7     vertical    Straps, bump landing, block pins  0.544       5.76                            24.5%  25%
=====  ==========  ================================  ==========  ==============================  =====  =====

Every crossing of two straps of one net carries a via array: V2 to V4 stacks
from M5 to the M2 rails, 2 x 8 V5 cuts between M5 and M6, and 7 x 7 V6 cuts at
an 80 nm pitch between M6 and M7, since the DRC deck wants 45 nm between V6
cuts where the technology LEF allows 34 nm. Each macro's M4 supply bars are
tied by V4 to every M5 strap that crosses them, and every M5 strap over a
macro to every M6 strap that crosses it. Each register file (8.36 um wide) has
seven or eight M5 straps of each net across it.

M4 carries no straps. M4 straps at a density that leaves the cell pins their
access (0.12 um every 10.8 um) would add 44 ohm/sq in the direction in which
M6 gives 6.7 ohm/sq, less than 0.2 mV.

6.3 Supply feed
---------------

Power enters from the SoC bumps, 26 for each net, one per 2,500 um2 of the
65,034 um2 core. No two bumps stand closer than 25 um, and every point of the
core, corners and edges included, lies within 45 um of a bump of each net.
Each bump's 15 um pad is centred on an M7 strap of its net and covers exactly
three straps of that net (at -5.76, 0 and +5.76 um), and each of these is fed
every 1 um along the pad's 15 um. These feed points are the sources of the IR
analysis. The bumps stand in the rows below, nets alternating along each row
and from row to row. The block draws no pad shape and nothing above M7.

==================  ==============================================  =======  =======
Row (y over core)   Columns                                         VDD      VSS
==================  ==============================================  =======  =======
18.5 um             each register file or abutting pair, then       6        5
                    the evenly spread columns east of them
44.0 um             each register file or abutting pair             2        3
82, 132 and 185 um  12 columns evenly spread, 8 um from the edges   18       18
==================  ==============================================  =======  =======

The two rows over the NoC crossing put a bump of each net within about 13 um
of every register file, because these files draw an estimated 29% of the
supply current in 6% of the core (run j of R07, section 6.4). The bump map of
the block, generated from the routed grid's M7 straps, is given in the bgc
Supply Bump Map. The farthest core point is 41.2 um from a VDD bump and
42.2 um from a VSS bump, and the closest two bumps stand 25.66 um apart.

6.4 IR drop budget
------------------

Static drop is at most 2.5% on each rail, 17.5 mV at the 0.7 V of the typical
corner at which the sign-off analysis runs. This is the block's share, and the
drop in the SoC grid up to the bumps is budgeted at the top level. The
analysis uses the workload's power at TT from the sign-off of run j of R07
(185.9 mW), in which each macro carries its Liberty power plus the fixed
figure of section 3 (4 mW per 256x128, 3 mW per 64x256, 1.5 mW per other
macro). A register file then draws 6.75 mW over 234 um2 (28.8 W/mm2), ten
times the core average of 2.86 W/mm2, and the cells between the macros about
0.92 W/mm2, as R08 reads them from that run's instance powers. At 0.7 V each
net carries 265.6 mA, 10.2 mA a bump. The power rests on the typical-only
macro models, so it and every drop in this section are estimates.

The budget is derived from the kit's resistances as the sign-off analysis
takes them (M1 1.268, M2 0.832, M4 0.487, M5 0.463, M6 0.380 and M7
0.401 ohm/sq; 17.2 ohm a V1 to V3 cut, 11.8 ohm a V4 or V5 cut, 8.2 ohm a V6
cut). The M7 and M6 mesh with M5 and the rails acts as a sheet of about
4 ohm/sq (4.25 ohm/sq in y on M7, 6.7 ohm/sq in x on M6). Around each bump it
is taken as a disc of the area that the bump serves, fed over a radius of
about 6 um by the three straps under the pad. M5 straps carry current between
M6 crossings 9.6 um apart, and the rails between stacks 5.4 um apart. The
sign-off attaches a macro's current at the middle of each M4 supply bar, so a
register file's 18 bars (8.17 um, 5.07 ohm/um) each drop r I L / 8. The
table gives the share of each part on one rail, derived and as the flow's own
analysis measured it on the placed design with the final grid and bumps
(design B4 of R08, on the placed database of run j of R07).

=============================  ================  ================  ================  ================
Part of the drop (mV)          Core average      Cells between     Core corner       Register file
                               (2.86 W/mm2)      bumps (0.92)      (0.92, 42 um)     (28.8 W/mm2)
=============================  ================  ================  ================  ================
Bump feed, M7 and M6 mesh      6.8               2.2               6.7               10.0 (budget)
V6 and V5 arrays               0.2               0.1               0.1               0.7
M5 straps                      1.0               0.3               0.3               2.1
Stacks, rails or macro pins    0.8               0.3               0.3               3.2
Total, derived                 8.8               2.9               7.4               16.0
Measured, VDD / VSS            3.3 / 3.0 (mean)  3.0 / 1.3         4.2 / 5.5         11.5 / 9.8
=============================  ================  ================  ================  ================

The register files leave the least margin: their own connection (V5, M5, V4
and the M4 bars) takes about 6 mV at any grid, so the mesh above them must
stay under about 10 mV, which the two bump rows over the NoC crossing
provide. The block queue macros (4.6 mW over 361 um2) are the worst point of
the placed design, at 13.4 mV on VDD and 12.3 mV on VSS (design B4 of R08).

7. Derived sizes and margins
============================

7.1 Latency
-----------

A pixel's code must leave at most 18 core cycles after its beat is accepted,
without stalls. The planned stages are listed below.

===================================================  ======
Stage                                                Cycles
===================================================  ======
Input register                                            1
Unpack and pack wait (pixel k waits k, then 3 - k)        3
Warp DDA, rounding and bounds                             2
Segment ring lookup                                       1
Transport to the tile-cache cluster                       1
Bank read and bank select                                 1
Update lane                                               5
Output register                                           1
Total                                                    15
===================================================  ======

Pixel beats arrive at least four cycles apart and the unpacker takes four
cycles a beat, so no beat waits behind another. The 3 cycles up to 18 are
margin for stages added at timing closure.

7.2 Throughput and bandwidth
----------------------------

A 4K60 stream carries 3840 x 2160 x 60 = 497.7 Mpixel/s, or 497.7e6 / 1.1e9 =
0.45 pixel a core cycle. The lane and the input take one pixel a cycle, a
margin of 2.2. Refetching during a zoom of 1.2 raises the state demand to about
0.54 pixel a cycle.

Each pixel reads and writes 16 bytes of state. At 4K60 this is 497.7e6 x 16 =
7.96 GB/s each way, and at one pixel a cycle 1.1e9 x 16 = 17.6 GB/s. With 1
byte of luma a pixel, the peak write rate is 1.1e9 x 17 = 18.7 GB/s, 73% of the
32 B x 800 MHz = 25.6 GB/s of the AXI write channel. The matcher's 112 beats a
block (48 window rows of two beats, 16 block rows of one) come to 55 MB/s for a
full grid at 60 frames a second, under 1% of the state.

Reads are bounded by the read-data FIFO, because a read is issued only against
reserved space, 64 beats of 32 bytes or 2,048 bytes in flight. With the 128
NoC-cycle read latency alone, a beat's space is held for 128 x 1.25 = 160 ns,
which gives 2,048 / 160 ns = 12.8 GB/s. The command and data crossings and the
spread of beats within a burst hold it longer. The rates below were measured
at the ports at 1.1 GHz and 800 MHz by ``make read-rate`` (R16), with the
identity warp, a memory that returns the first beat 128 NoC cycles after the
AR handshake (or the latency given) and then a beat a cycle, and writes
accepted at once. The matcher's block reads share the read-data space.

===============================================================  ===================
Input                                                            Pixels a core cycle
===============================================================  ===================
Full rate, no block matched in the frame (lines of 64 to 3,840)  0.646 to 0.647
Full rate, blocks matched during the frame                       0.609 to 0.625
0.45 pixel a cycle, latency up to 180 NoC cycles                 0.450
0.45 pixel a cycle, latency 190 NoC cycles, blocks matched       0.425
0.45 pixel a cycle, latency 190 NoC cycles, no block matched     0.450
===============================================================  ===================

At 16 bytes a pixel, 0.647 pixel a cycle is 11.4 GB/s, a turnover of 180 ns
(144 NoC cycles), so a slot is held about 16 NoC cycles beyond the latency.
This is a margin of 20% over the 0.54 of a zoom of 1.2, and 13% while blocks
are matched. The 9.56 GB/s of a zoom of 1.2 needs a turnover within 214 ns
(171 NoC cycles), which allows a read latency of about 155 NoC cycles by this
arithmetic. 4K60 without zoom allows about 180 as measured with blocks
matched, and 190 by the same arithmetic. Beyond that the lane waits for
state.

7.3 Matcher and fitter time
---------------------------

Each horizontal pass of the matcher covers ``SAD_COLUMNS`` of the 33 horizontal
offsets for 33 vertical offsets of 16 rows, so a block takes ceil(33 / columns)
x 33 x 16 cycles. The time over the accepted range is given below.

===========  ======  ============  ==========  =====================
SAD_COLUMNS  Passes  Block cycles  256 blocks  Grid row of 16 blocks
===========  ======  ============  ==========  =====================
8            5       2,640         675,840     42,240
9 to 10      4       2,112         540,672     33,792
11 to 16     3       1,584         405,504     25,344
17 to 24     2       1,056         270,336     16,896
===========  ======  ============  ==========  =====================

The matcher runs during the frame, fetching each block once its rows have been
written and acknowledged, and stops 16 x MATCH_BUDGET cycles (48,000 at the
reset value) after the last pixel. At the chosen 8 columns a full grid row
takes 42,240 search cycles. A last row of 16 blocks that becomes ready only at
the last pixel ends 42,842 cycles after it in a simulation of the matcher
alone at a read latency of 200 core cycles (43,042 at 400), which includes the
first block's fetch and the bubbles of the queue writes, so the reset value
leaves about 5,000 cycles of margin. A searchable block ends at least 16 lines
above the bottom, so the last row is usually ready earlier. With the default
grid at 3840 x 2160 it is ready 208 lines early, which is over 1.7 million
cycles at the 4K60 rate of 0.45 pixel a cycle. The fitter then takes at most
36,422 cycles (below), so the vertical blanking must be at least
16 x MATCH_BUDGET + 36,422 cycles, 84,422 at the reset value, against the
minimum blanking of 100,000 cycles.

At 3840 x 2160 with the default grid the matcher needs 675,840 of the
8,294,400 cycles of a frame at one pixel a cycle, and the last grid row is
ready 208 lines before the end. A small frame cannot hold a full grid. At 640 x 480 with steps
of 32 and 16 pixels, the frame lasts 307,200 cycles and the first blocks are
ready after 32 lines (20,480 cycles), which leaves 307,200 - 20,480 + 48,000 =
334,720 cycles, enough for about 126 blocks at 8 columns. The others are
marked invalid and the fit uses the rest. The fitter scores one vector a cycle
over a ring of P = 128 or 256 entries (N rounded up to a power of two), and
takes at most 256 + P x (H + 8) + 1,350 cycles for H hypotheses. At 128
hypotheses and 256 vectors this is 36,422 cycles (at most 36,295 measured in
the fitter's unit bench over 12 seeds).

7.4 Area and outline
--------------------

The standard cells take 50,000 x 0.13 = 6,500 um2 and the macros 20,055 um2,
26,555 um2 in all. At 52% the core is 26,555 / 0.52 = 51,068 um2, and at 1.5:1
it is sqrt(51,068 / 1.5) = 184.5 um tall and 276.8 um wide, about 281 x 189 um
for the die with a 2.16 um margin. The macros take 39% of the core and the
cells only 21% of the area between them, so the outline is set by the macros
and the tile-cache height rather than by the cells. The core falls below 182 um
when the total area is under 0.52 x 1.5 x 182^2 = 25,837 um2, that is under
about 44,500 cells, 11% below the estimate.

The RTL is frozen at its state of commit 52d11ab. The table below gives the
plan's figures against those measured at the floorplan of run h of R06,
which synthesized that RTL. The cells came out almost twice the estimate, so
the total area rather than the tile-cache height sets the outline, and the
core is 25 um taller than the 182 um that two rows of tile-cache banks need.
The floorplan check holds the core to this outline from now on.

==================================  ================  ====================
Quantity                            Plan              Run h at RTL freeze
==================================  ================  ====================
Standard cells (after scan swap)    50,000            94,411
Standard-cell area                  6,500 um2         13,775 um2
Macro area                          20,055 um2        20,055 um2
Core outline                        276.8 x 184.5 um  313.6 x 207.4 um
Die outline                         281 x 189 um      318.0 x 211.7 um
Utilization at the floorplan        52%               52.0%
==================================  ================  ====================

The planned size is corrected to the count at RTL freeze. At ``SAD_COLUMNS`` =
8, the smallest setting in the accepted range, the block synthesized to 94,411
cells with scan flip-flops, so the plan's size is 95,000 cells. The locked
``cells`` limit of 100,000 is this planned size rounded up, and the size check
allows 1.5 times it. The clock gates of section 4.4, added after the freeze,
replace the hold multiplexers of the gated registers, and the RTL then
synthesizes to 79,975 cells (12,402 um2 with scan, run l of R09).
The outline stays as frozen, so utilization at the floorplan falls to 49.9%.

8. Constraints
==============

Timing is signed off at SS, 0.63 V, 100 C with on-chip variation, and hold also
at FF. There is one constraint file for each mode, arranged by clock and
interface, and port delays are given against each clock's mean arrival at the
registers. The values are listed below.

===================================  ================  ================
Item                                 ``func``          ``shift``
===================================  ================  ================
``clk_core`` period                  909 ps            10,000 ps
``clk_noc`` period                   1,250 ps          10,000 ps
Setup uncertainty, core / NoC        27 / 38 ps        27 / 38 ps
Hold uncertainty                     8 ps              8 ps
``s_axis_*`` input, max / min        365 / 0 ps        2,000 / 0 ps
``s_axis_*``, ``m_axis_*`` output    455 / 0 ps        2,000 / 0 ps
``m_axi_*`` input and output         500 / 0 ps        2,000 / 0 ps
North ports, input / output          365 / 455 ps      2,000 / 2,000 ps
Reset pins                           0.9 ns bound      held at 1
Crossing bound                       0.9 ns            0.9 ns
===================================  ================  ================

The ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF. Cells and
nets are derated by 0.95 early and 1.05 late, and the fakeram macros by 0.90
and 1.10 because their Liberty is typical only. Crossings between the clocks
are bounded with ``set_max_delay`` and excluded from hold with
``set_false_path -hold``, and no clock groups are used. The raw reset pins
get no arrival. Every path from them, into the synchronizers and through the
gates to the handshake outputs, is bounded to 900 ps with no hold relation.
Case analysis holds ``test_mode`` and ``scan_en`` at the values of each mode.
SLVT cells are at most 28% of the cells.

9. Verification
===============

A bit-exact reference model written from the Interface Specification generates
the test cases, each an input stream with resets and error injections and the
expected output stream. The testbench is written from the specification alone.
It drives each case through ``bgc`` against an AXI memory with a read latency
of 128 NoC cycles, compares each output beat, and checks the port rules with
assertions. Its runs are listed below.

==========  ===================================================================
Run         Purpose
==========  ===================================================================
workload    Panning, zooming and rolling scene at minimum spacing, pixel rate
latency     Configuration packets between pixel beats, largest latency
reset_core  Core reset alone in mid-frame and in blanking, a beat right after
reset_noc   NoC reset alone, frame abort and restart at the next start of frame
reset_both  Both resets at several phases of a transfer between the clocks
config      Packets inside frames and a change of frame size
axi_error   Read and write errors, one on the last write burst of a frame
fallback    A fit that fails, with the kept model and the fallback flag
limits      Largest zoom, roll and pan, with many sources outside the frame
full_grid   Full 16 x 16 grid on a small frame, with invalid blocks
burst       Pixel beats back to back, breaking the spacing, with nothing lost
noc_stall   Write channel stalled beyond the stated service
==========  ===================================================================

Sign-off requires at least 450 pixels a thousand cycles in ``workload`` and
at most 18 cycles of latency in ``latency``. The runs must also pass on the
synthesized and the final netlists from random start states, reach 90% of
the RTL's lines and branches, and catch at least 26 of 30 mutants drawn over
all modules and 14 of 20 in control logic. Each unit also has a unit
testbench, and the fitter's bench checks its cycle bound.
