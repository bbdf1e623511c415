.. ----------------------------------------------------------------------------
.. integration.rst  Hand-off views and integration data of the block
.. ----------------------------------------------------------------------------

=================================
Halloysite-BGC Integration Notes
=================================

1. Design
=========

Halloysite-BGC (``bgc``) is one flat hard block on the ASAP7 seven-metal
stack (M1 to M7). It takes a luma stream on its west edge, sends pixel codes
from its east edge, reads and writes its background model through a 256-bit
AXI4 master on its south edge, and takes clocks, resets and scan on its north
edge. Its ports and their behaviour are specified in the Halloysite-BGC
Interface Specification, and its floorplan, clocking and grid in the
Halloysite-BGC Design Plan.

Figures in these notes come from run v of R17 unless they name another run.
Run v is ``make final views`` at commit b20147b, whose timing ECO mends
every endpoint below its margins in its second round, on a copy of the build
folder of run u of R15. The stages up to routing are run u's, which were built
from an empty folder with the same stage inputs, and the ECO and every later
stage ran again. The sign-off ran on that build folder at commit 8fdae75,
which commits the Liberty models and changes no stage input.
The sign-off command passes on run v, but the block is not signed off,
because the clock-tree skew target that the project's own clock check
measures is open (section 9). Figures that rest on the fakeram macros'
typical-only Liberty are estimates and are marked so.

2. Views
========

2.1 Files
---------

``make views`` writes the views below into ``build/views/`` from the final
database (``build/flow/final.odb`` and ``final.gds``). The LEF abstract and
the three Liberty models are also committed under ``views/`` by ``make
update-views``, and sign-off compares the committed files with those just
built. Each of the four opens with a line that names the make target that
wrote it. The GDS, the netlists and the SPEF are built and never committed.
The sizes are those of run v of R17. Its Liberty models are the committed
ones (commit 8fdae75), and its abstract equals the committed one, which did
not change.

======================  ===================================================  ==========  ========
File                    Contents                                             Committed   Size
======================  ===================================================  ==========  ========
``bgc.gds``             Layout on the seven-metal stack, streamed with the   no          196.8 MB
                        stack script's layer map
``bgc.lef``             Abstract: die, pins, supply pins on the M7 straps,   ``views/``  126 kB
                        obstructions over M1 to M7
``bgc_ss.lib``          Timing model, ``func`` mode, SS 0.63 V 100 C         ``views/``  642 kB
``bgc_tt.lib``          Timing model, ``func`` mode, TT                      ``views/``  640 kB
``bgc_ff.lib``          Timing model, ``func`` mode, FF                      ``views/``  640 kB
``bgc.v``               Final netlist                                        no          12.3 MB
``bgc_pg.v``            Final netlist with supply pins, for LVS              no          15.1 MB
``bgc_ss.spef``         Parasitics, SS                                       no          187.3 MB
``bgc_tt.spef``         Parasitics, TT                                       no          187.3 MB
``bgc_ff.spef``         Parasitics, FF                                       no          187.3 MB
``bgc_func.sdc``        Integration constraints, functional mode             no          8.1 kB
``bgc_shift.sdc``       Integration constraints, scan shift mode             no          7.7 kB
``asap7_tech_7m.lef``   Seven-metal technology LEF from the stack script     no          17.5 kB
``asap7_7m.map``        Seven-metal GDS layer map from the stack script      no          0.5 kB
======================  ===================================================  ==========  ========

2.2 How they are made
---------------------

The GDS is the final stage's stream, which KLayout writes from the final DEF
with the stack script's technology and merges with the kit's cell GDS. The
fakeram macros have no GDS in the kit and are empty cells in it. The stack
script (``make stack``) removes M8, M9, V7, V8, V9 and Pad from the kit's
technology LEF and layer map. A layer census of the final GDS (``make
check-census``) finds those layers empty.

The abstract is OpenROAD's ``write_abstract_lef -bloat_occupied_layers``,
which obstructs the whole die on every layer that the block uses. Both
netlists leave out the cells that have supply pins only (taps and fill), as
the sign-off export does, and in run v they equal the sign-off export's
netlists byte for byte.

Each SPEF is extracted in a session of its own corner with sign-off's rules:
the kit's ``rcx_patterns.rules`` (one rule set for every corner) and the cut
resistances of the seven-metal technology LEF (V1 to V3 17.2 ohm, V4 and V5
11.8 ohm, V6 8.2 ohm), which the script checks. The three files therefore
differ only in their date line, and in run v they equal sign-off's SPEF in
the same way.

Each Liberty model is written by ``write_timing_model`` in a session that has
only its own corner's libraries and SPEF loaded, because with several corners
in one session the fast model gets the slow clock-to-output. The session
reads ``bgc_func.sdc`` without its ``set_driving_cell`` line.
``write_timing_model`` adds a port's driving cell to every arc of that port
(a clock port's to every arc of its clock). With ``BUFx2_ASAP7_75t_R`` on the
data inputs of run j, the reset-to-``m_axi_arvalid`` arc grew by 6 ps and the
input constraints moved by 6 to 8 ps. The top times its own drivers, so the
models have none.

The integration constraints are the files of ``constraints/`` read in a
session with the three corners loaded and written out again: each variable is
replaced by the text that set it, and each call of the sign-off helper
``at_mean_arrival`` by ``-clock`` and the ``-reference_pin`` of the register
that it chose, so that the files use no variable, no ``source`` and no file
outside the repository. ``set_propagated_clock [all_clocks]`` stands for the
helper's propagation of the built clock tree. A second session reads the
written file, and ``write_sdc`` of that session must equal ``write_sdc`` of
the first (repeated lines counted once), or the build fails. The reference
pins are clock pins of registers inside the block, so the files time the
block's own netlist, alone or flat in the top under its instance path. A top
that uses the Liberty models needs none of them.

The steps took the times below on run v's database, one session at a time,
793 s in all.

================================  ============================
Step                              Time (s)
================================  ============================
Abstract and both netlists        47
SPEF, SS / TT / FF                60 / 73 / 59
Constraints, ``func``             189, and 12 for the check
Constraints, ``shift``            144, and 10 for the check
Liberty, SS / TT / FF             69 / 61 / 69
================================  ============================

3. Outline and pins
===================

The die is 317.952 x 211.680 um with the core 2.16 um inside it. Every
signal pin is a 0.024 x 0.240 um shape at the die edge, on M4 on the west and
east edges and on M5 on the north and south edges. The table below is written
by ``scripts/integration_tables.py`` (``make integration-tables``) from
``build/flow/final.def`` of run v. Positions are pin centres along the edge,
measured from the die's south-west corner (x on the north and south edges, y
on the west and east edges), in order along the edge from the south-west.

=====  ==================  ======  =====  ====  =================================  =========  =======  ==========
Edge   Ports               Dir     Layer  Pins  Order                              From (um)  To (um)  Pitch (um)
=====  ==================  ======  =====  ====  =================================  =========  =======  ==========
north  scan_in[15:0]       input   M5     16    bit 0 first, west to east          123.468    152.268  1.920
north  rst_core_n          input   M5     1     -                                  154.188    154.188  -
north  clk_core            input   M5     1     -                                  156.108    156.108  -
north  clk_noc             input   M5     1     -                                  158.028    158.028  -
north  rst_noc_n           input   M5     1     -                                  159.948    159.948  -
north  scan_en             input   M5     1     -                                  161.868    161.868  -
north  test_mode           input   M5     1     -                                  163.788    163.788  -
north  scan_out[15:0]      output  M5     16    bit 0 first, west to east          165.708    194.508  1.920
west   s_axis_tdata[31:0]  input   M4     32    highest bit first, south to north  88.572     118.332  0.960
west   s_axis_tuser[1:0]   input   M4     2     highest bit first, south to north  119.292    120.252  0.960
west   s_axis_tlast        input   M4     1     -                                  121.212    121.212  -
west   s_axis_tready       output  M4     1     -                                  122.172    122.172  -
west   s_axis_tvalid       input   M4     1     -                                  123.132    123.132  -
south  m_axi_araddr[39:0]  output  M5     40    bit 0 first, west to east          33.228     48.204   0.384
south  m_axi_arlen[7:0]    output  M5     8     bit 0 first, west to east          48.588     51.276   0.384
south  m_axi_rdata[255:0]  input   M5     256   bit 0 first, west to east          51.660     149.580  0.384
south  m_axi_rresp[1:0]    input   M5     2     bit 0 first, west to east          149.964    150.348  0.384
south  m_axi_rlast         input   M5     1     -                                  150.732    150.732  -
south  m_axi_arvalid       output  M5     1     -                                  151.116    151.116  -
south  m_axi_arready       input   M5     1     -                                  151.500    151.500  -
south  m_axi_rvalid        input   M5     1     -                                  151.884    151.884  -
south  m_axi_rready        output  M5     1     -                                  152.268    152.268  -
south  m_axi_awvalid       output  M5     1     -                                  152.652    152.652  -
south  m_axi_awready       input   M5     1     -                                  153.036    153.036  -
south  m_axi_wvalid        output  M5     1     -                                  153.420    153.420  -
south  m_axi_wready        input   M5     1     -                                  153.804    153.804  -
south  m_axi_wlast         output  M5     1     -                                  154.188    154.188  -
south  m_axi_bvalid        input   M5     1     -                                  154.572    154.572  -
south  m_axi_bready        output  M5     1     -                                  154.956    154.956  -
south  m_axi_bresp[1:0]    input   M5     2     bit 0 first, west to east          155.340    155.724  0.384
south  m_axi_awaddr[39:0]  output  M5     40    bit 0 first, west to east          156.108    171.084  0.384
south  m_axi_awlen[7:0]    output  M5     8     bit 0 first, west to east          171.468    174.156  0.384
south  m_axi_wstrb[31:0]   output  M5     32    bit 0 first, west to east          174.540    186.444  0.384
south  m_axi_wdata[255:0]  output  M5     256   bit 0 first, west to east          186.828    284.748  0.384
east   m_axis_tdata[31:0]  output  M4     32    highest bit first, south to north  88.572     118.332  0.960
east   m_axis_tuser[2:0]   output  M4     3     highest bit first, south to north  119.292    121.212  0.960
east   m_axis_tlast        output  M4     1     -                                  122.172    122.172  -
east   m_axis_tvalid       output  M4     1     -                                  123.132    123.132  -
=====  ==================  ======  =====  ====  =================================  =========  =======  ==========

``VDD`` and ``VSS`` are pins on the M7 straps only (section 6.1).

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The two clocks are asynchronous and meet only in the memory port's crossing.
Their insertion delays from the clock port to the registers are listed below
from the Liberty models of run v (``min_clock_tree_path`` and
``max_clock_tree_path``), together with the mean arrival at the registers that
the port budgets count from. The mean is taken over the clock arrivals of
every flip-flop on the clock in the sign-off timing of run v (``func`` mode).

============  ======  ==========================  =============================
Clock         Corner  Insertion delay, min / max  Mean arrival at the registers
                      (Liberty model, ps)         (sign-off, ps)
============  ======  ==========================  =============================
``clk_core``  SS      229.4 / 326.1               273.0
``clk_core``  TT      186.5 / 267.3               221.0
``clk_core``  FF      165.1 / 237.6               194.8
``clk_noc``   SS      186.5 / 257.8               222.1
``clk_noc``   TT      149.3 / 212.6               177.1
``clk_noc``   FF      130.6 / 190.7               154.5
============  ======  ==========================  =============================

The block was signed off with a setup uncertainty of 27 ps on ``clk_core``
and 38 ps on ``clk_noc`` and a hold uncertainty of 8 ps, within which the
jitter and skew that the top delivers at the clock ports must stay. The clock
frequencies must stay within a ratio of 2 to 1 whenever a reset handshake
runs, which the functional clocks (1.1 GHz and 800 MHz) and the shift clocks
(100 MHz each) do.

4.2 Resets
----------

Both resets are active low and asynchronous at the pin. Each is synchronized
into its own domain by three flip-flops on assertion and on release. The raw
pin also gates its domain's handshake outputs, through the combinational arcs
of the Liberty models (240 to 282 ps at SS and 4 fF in run v), so no transfer
is offered or accepted while the pin is low. The stream source and sink are
reset with ``rst_core_n``, because the pin lowers ``s_axis_tready`` and
``m_axis_tvalid`` at any point of the cycle. The sign-off constraints bound
every path from a reset pin to 900 ps and give it no hold relation.

=================  =======================================  ===================================
Reset              Minimum length                           Handshake outputs gated by the pin
=================  =======================================  ===================================
``rst_core_n``     32 cycles of ``clk_core`` and 32 of       ``s_axis_tready``, ``m_axis_tvalid``
                   ``clk_noc`` (40 ns at 1.1 GHz and
                   800 MHz, 320 ns at 100 MHz)
``rst_noc_n``      as ``rst_core_n``                         ``m_axi_awvalid``, ``m_axi_wvalid``,
                                                             ``m_axi_arvalid``, ``m_axi_bready``,
                                                             ``m_axi_rready``
=================  =======================================  ===================================

A core reset alone returns every register to its reset value and abandons
the current frame. The NoC side goes on issuing queued commands until it
sees the reset, at most five core and three NoC cycles after the pin falls.
It then finishes every AXI transaction issued (read data is accepted and
dropped, write beats go out with ``m_axi_wstrb`` zero, every write response
is awaited) and only then joins the reset of the crossing.
``s_axis_tready`` stays low until the crossing is clear, at most 18 core
cycles after the later of the release and the last drained response, and
the next frame is a restart frame.

A NoC reset alone must be asserted together with the NoC interconnect's
reset. It discards every outstanding transaction at both ends and aborts the
current frame. ``s_axis_tready`` can stay high for up to 20 core cycles after
the pin falls. Pixel data accepted then is discarded, apart from a
start-of-frame beat. Configuration beats accepted then still write their
registers, and a start of frame accepted then is counted. ``s_axis_tready``
rises at most 18 core cycles after the release, pixel beats are then
discarded up to the next start of frame, and that frame is a restart frame.
A start-of-frame beat that still waits in the input when the core side sees
the reset is that next start of frame. The configuration registers keep their
values.

4.3 Power-up
------------

The following order keeps to the reset rules of the Halloysite-BGC Interface
Specification, section 7.

1. Hold ``rst_core_n``, ``rst_noc_n``, ``test_mode`` and ``scan_en`` low while
   the supplies ramp.
2. Start both clocks, at frequencies within 2 to 1 of each other.
3. Keep both resets low for at least 32 cycles of each clock after both
   clocks run (40 ns at the functional frequencies).
4. Release ``rst_noc_n`` with the NoC interconnect's reset, and
   ``rst_core_n`` before, with or after it. ``s_axis_tready`` rises at most
   15 core cycles after the later release.
5. Send configuration packets, then the first frame. The first frame after
   the resets is a restart frame and carries the fallback flag.

Both resets may also be asserted together, in either order, at any later
time. ``test_mode`` and ``scan_en`` stay low in functional operation, because
``test_mode`` bypasses the reset synchronizers and ``scan_en`` opens every
clock gate and loads every flip-flop from its scan input.

5. Port timing
==============

5.1 Budgets
-----------

The block is signed off against the port budgets below, at SS with 5% OCV
and hold also at FF. Each budget is an external delay counted from the
clock's mean arrival at the block's registers, not from the clock port, so
the block's insertion delay is not part of the budgets, and the top balances
its own registers against the mean arrival of section 4.1. The
ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

=============================================  ============  ==============  ==============
Ports                                          Clock         ``func``        ``shift``
                                                             max / min (ps)  max / min (ps)
=============================================  ============  ==============  ==============
``s_axis_*`` inputs                            ``clk_core``  365 / 0         2,000 / 0
``s_axis_tready``, ``m_axis_*``                ``clk_core``  455 / 0         2,000 / 0
``m_axi_*`` inputs and outputs                 ``clk_noc``   500 / 0         2,000 / 0
``scan_en``, ``test_mode``, ``scan_in[13:0]``  ``clk_core``  365 / 0         2,000 / 0
``scan_out[13:0]``                             ``clk_core``  455 / 0         2,000 / 0
``scan_in[15:14]``                             ``clk_noc``   365 / 0         2,000 / 0
``scan_out[15:14]``                            ``clk_noc``   455 / 0         2,000 / 0
``rst_core_n``, ``rst_noc_n``                  none          900 ps bound    held high
=============================================  ============  ==============  ==============

5.2 Liberty models
------------------

The models give each arc from the clock port, so their figures include the
insertion delay. A setup figure S means that an input must arrive S before
the clock edge at the port, and a clock-to-output figure C that the output
changes C after it. The table below lists, for each port group, the largest
setup figure at SS, the largest hold figure at FF, the latest output at SS
and the earliest at FF, both at 4 fF. Constant outputs (address bits 4:0, the upper
length bits and the zero bits of each pixel code) have no arcs. It is written by
``scripts/integration_tables.py`` from ``views/bgc_ss.lib`` and
``views/bgc_ff.lib``, the models of run v. Every port arc starts or ends at a
flip-flop or a clock gate, except those of ``m_axi_wready``, which reach the
read enable of the four write-data register files. Its setup figure rests
on the macros' typical-only Liberty and is an estimate. The clock arcs of
``m_axi_rready`` and ``m_axi_bready`` start at the last stage of the NoC reset
synchronizer and pass through the buffers that distribute the reset, so these
two are the latest outputs of the memory port.

==================  ==========  =============  ============  ==================  ====================
Port                Related     Setup SS (ps)  Hold FF (ps)  Latest out SS (ps)  Earliest out FF (ps)
==================  ==========  =============  ============  ==================  ====================
m_axi_araddr[39:5]  clk_noc     -              -             389.0               233.0
m_axi_arlen[2:0]    clk_noc     -              -             370.1               233.4
m_axi_arready       clk_noc     -3.4           82.4          -                   -
m_axi_arvalid       clk_noc     -              -             437.2               256.4
m_axi_arvalid       rst_noc_n   -              -             250.9               150.3
m_axi_awaddr[39:5]  clk_noc     -              -             374.9               204.4
m_axi_awlen[2:0]    clk_noc     -              -             357.3               217.0
m_axi_awready       clk_noc     -33.2          88.6          -                   -
m_axi_awvalid       clk_noc     -              -             421.5               250.9
m_axi_awvalid       rst_noc_n   -              -             251.9               151.0
m_axi_bready        clk_noc     -              -             779.3               491.5
m_axi_bready        rst_noc_n   -              -             254.8               156.5
m_axi_bresp[1:0]    clk_noc     -31.1          97.4          -                   -
m_axi_bvalid        clk_noc     -50.6          94.1          -                   -
m_axi_rdata[255:0]  clk_noc     -8.0           109.1         -                   -
m_axi_rlast         clk_noc     -39.0          86.5          -                   -
m_axi_rready        clk_noc     -              -             797.6               501.9
m_axi_rready        rst_noc_n   -              -             275.1               166.7
m_axi_rresp[1:0]    clk_noc     -33.9          99.3          -                   -
m_axi_rvalid        clk_noc     106.5          100.2         -                   -
m_axi_wdata[255:0]  clk_noc     -              -             477.8               195.5
m_axi_wlast         clk_noc     -              -             376.5               224.3
m_axi_wready        clk_noc     236.4          98.5          -                   -
m_axi_wstrb[31:0]   clk_noc     -              -             541.3               278.7
m_axi_wvalid        clk_noc     -              -             421.8               251.9
m_axi_wvalid        rst_noc_n   -              -             251.8               150.8
m_axis_tdata[26:0]  clk_core    -              -             458.9               248.1
m_axis_tlast        clk_core    -              -             511.6               322.6
m_axis_tuser[2:0]   clk_core    -              -             527.9               273.8
m_axis_tvalid       clk_core    -              -             518.3               316.1
m_axis_tvalid       rst_core_n  -              -             240.4               134.1
rst_core_n          clk_core    -143.4         -             -                   -
rst_noc_n           clk_noc     162.5          -             -                   -
s_axis_tdata[31:0]  clk_core    -11.9          147.6         -                   -
s_axis_tready       clk_core    -              -             559.5               341.8
s_axis_tready       rst_core_n  -              -             281.9               158.4
s_axis_tuser[1:0]   clk_core    129.6          138.2         -                   -
s_axis_tvalid       clk_core    141.0          111.5         -                   -
scan_in[13:0]       clk_core    -48.9          133.0         -                   -
scan_in[15:14]      clk_noc     21.4           70.0          -                   -
scan_out[13:0]      clk_core    -              -             540.8               271.5
scan_out[15:14]     clk_noc     -              -             507.1               294.8
==================  ==========  =============  ============  ==================  ====================

A model and a budget meet as follows, with T the period, L the mean arrival
of section 4.1 and D the budget. An input meets the budget where the model
accepts an arrival up to T - S after the clock edge at the port and the
budget names L + D. An output meets it where C is below T + L - D. For hold,
an input may change from L after the edge at FF, which must lie beyond the
hold figure, and an output may change no earlier than L. The margins below
are computed so from the table above and the mean arrivals of run v, for the
worst port of each interface. The ``m_axi_*`` input margin rests on the setup
figure of ``m_axi_wready`` and is an estimate.

==================================  ===========================  ====================
Interface                           Setup margin, SS (ps)        Hold margin, FF (ps)
==================================  ===========================  ====================
``s_axis_*`` inputs                 130.0 (``tvalid``)           47.2 (``tdata``)
``s_axis_tready``, ``m_axis_*``     167.5 (``s_axis_tready``)    53.3 (``tdata``)
``m_axi_*`` inputs                  291.5 (``wready``)           45.4 (``rdata``)
``m_axi_*`` outputs                 174.5 (``rready``)           41.0 (``wdata``)
``scan_in[13:0]``                   319.9                        61.8
``scan_out[13:0]``                  186.2                        76.7
==================================  ===========================  ====================

The margins hold the clock uncertainty, the OCV derates and the block's own
slack. ``write_timing_model`` leaves the derates and the uncertainty out of
every arc, so the models give the block's delays without them, and the top
applies its own. The block was signed off with 0.95 and 1.05 on cells and
nets and 0.90 and 1.10 on the macros, and with them the worst hold slack at
the ports is 6.5 ps at FF in run v (``s_axis_tdata[7]``). The reset pins
carry setup arcs (-143.4 ps for ``rst_core_n`` and 162.5 ps for ``rst_noc_n``
at SS in run v's models), because the block times them as clocked paths under
the 900 ps bound. The top should treat both pins as asynchronous and bound
them in the same way.

The input constraints are single values, taken at a zero input transition,
and the output arcs are indexed by load only. A slow input edge from the top
therefore costs delay inside the block that the models do not show.

6. Power
========

6.1 Bump map and straps
-----------------------

Power enters from 26 VDD and 26 VSS bumps of the SoC, one of each net per
2,500 um2 of the core. The bump map (the bgc Supply Bump Map, generated by
``make power-sources`` from the routed grid) gives each pad's centre and the
M7 straps it lands on. Two rows stand over the NoC crossing's register files,
with a bump of each net over every file or abutting pair, because those files
draw about 29% of the supply current in 6% of the core. Three rows of twelve
bumps cover the rest, the nets alternating along each row and from row to
row. No two bumps stand closer than 25 um, and every point of the core lies
within 45 um of a bump of each net (40.8 um for VDD and 42.2 um for VSS at
the farthest points in run v).

M7 carries the supply in straps of 0.544 um, a VDD and a VSS strap in every
5.76 um, each centred on an M7 track. Each 15 um pad is centred on a strap of
its net and lands on the three straps of that net under it, and each of them
is fed every 1 um along the pad, 45 feed points a bump. These feed points are
the sources of the IR analysis. The pads and the layers that carry them
belong to the chip, above the block's stack, and the block draws nothing above
M7.

6.2 IR drop and the top's share
-------------------------------

Sign-off reads the static drop at TT (0.7 V) with the workload's power
and the macro figures of the specification (4 mW for each 256x128,
3 mW for each 64x256, 1.5 mW for each other macro), with ideal supplies at the
feed points. The power rests on the typical-only macro models and is an
estimate.

=====  ================  ================  ================
Rail   Drop              Run               Limit
=====  ================  ================  ================
VDD    14.1 mV (2.02%)   run v of R17      2.5% (17.5 mV)
VSS    13.8 mV (1.97%)   run v of R17      2.5% (17.5 mV)
=====  ================  ================  ================

The 2.5% limit holds for the drop from the bumps to the cells, and the drops
of the top's grid and of the block add, so the limit is shared between them.
With the block's 2.0% on each rail, about 0.5% is left for the top's grid
from the bumps to the feed points (3.4 mV on VDD and 3.7 mV on VSS). The
workload's power in run v was 171.3 mW at TT, an estimate.

7. Routing over the block
=========================

The grid takes the M6 and M7 tracks below, as the power-grid stage of run u,
which run v reuses, measures them (``build/flow/reports/pdn_tracks.txt``).
``make check-grid`` measures them again on the routed design and finds the
same counts in run v.
A track is taken where a supply strap, widened by its spacing, covers the
track's centre line.

=====  =======================  ==============  ============  ======  =====
Layer  Straps                   Pitch of a      Tracks        Share   Limit
                                VDD-VSS pair    taken
=====  =======================  ==============  ============  ======  =====
M6     0.544 um, horizontal     9.60 um         480 of 3240   14.8%   15%
M7     0.544 um, vertical       5.76 um         1199 of 4901  24.5%   25%
=====  =======================  ==============  ============  ======  =====

The block's own signals use the other tracks of M6 and M7 across the whole
die, and the abstract
obstructs M1 to M7 over the whole die. The top may therefore route nothing
over the block. With M8 and M9 dropped from the SoC's stack, the top's nets
go around the block, and the only connections from above are the bumps' via
arrays onto the M7 supply straps.

8. Scan
=======

The block has 16 scan chains of ``SDFHx1`` flip-flops, stitched by location
after placement. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and no
chain mixes clocks. The ASAP7 scan flip-flop has only a QN output, so each
flip-flop inverts: a chain of odd length gives out the complement of what
went in. The chains are listed below (``build/flow/scan_chains.txt`` of
run u, which run v reuses).

============================  ============  ==========  =======
Chains                        Clock         Flip-flops  Inverts
============================  ============  ==========  =======
1, 3, 4, 6, 7, 9, 10, 12, 13  ``clk_core``  1,127 each  yes
0, 2, 5, 8, 11                ``clk_core``  1,126 each  no
14                            ``clk_noc``   419         yes
15                            ``clk_noc``   420         no
============================  ============  ==========  =======

The chains hold 16,612 flip-flops, 15,773 on ``clk_core`` and 839 on
``clk_noc``, so a load takes 1,127 shift cycles. A shift runs as follows:

1. Set ``test_mode`` and ``scan_en`` to 1. ``test_mode`` bypasses the reset
   synchronizers, and ``scan_en`` opens every clock gate through its
   test-enable pin and selects the scan input of every flip-flop.
2. Hold ``rst_core_n`` and ``rst_noc_n`` at 1 for the whole shift, because
   with the synchronizers bypassed a low reset would clear the chains.
3. Drive both clock ports with the 100 MHz tester clock.
4. Change ``scan_in`` within 2 ns after the registers' mean clock arrival,
   and sample ``scan_out`` from 2 ns before the next arrival up to it, as
   the shift budgets of section 5.1 allow. The shift simulation of ``make
   check-scan``, which has no delays, changes ``scan_in`` and samples
   ``scan_out`` at the falling edge. The 10 ns period leaves room for that,
   but sign-off does not cover an input change so late.

Only the ``func`` and ``shift`` modes are signed off. A capture mode
(``test_mode`` 1, ``scan_en`` 0) has no constraints and has not been timed.

9. Open items
=============

Sign-off of run v ends with ``SIGNOFF PASS bgc: 28 passed; not applicable:
lock, frozen, antenna, levels, faults, record``. Of the project's own checks
that ``make signoff`` runs after it, every one passes but the clock check, so
``make signoff`` exits with status 2. The item below is the one open in run v.
It stands in ``signoff/pending`` and is a target of the design plan that the
project's own clock check measures.

=============================  ====================================================================
Item                           State in run v
=============================  ====================================================================
Clock trees                    ``clk_core`` skew 69.4 ps at SS and 49.9 ps at FF in ``func`` mode
                               (47.8 ps at SS in ``shift`` mode) against the plan's 45 ps.
                               Insertion delay (316.9 ps) and ``clk_noc`` skew (52.6 ps) pass
                               (``make check-clocks``).
=============================  ====================================================================

The RTL comparison, open in run p as a fault of the sign-off tool, passes
within the full sign-off run of run v, although 66 of its 54,069 compare
points rest on 20,000 random cycles rather than a proof. The port-register
skew passes in run v. At SS the ``clk_core`` port registers lie within
34.0 ps of their mean against 45.45 ps (widest at ``u_matcher.segment[1]``),
and the ``clk_noc`` port registers within 24.4 ps against 62.5 ps.

The hand-off views carry four further limits. The setup figure of
``m_axi_wready`` rests on typical-only macro models at every corner. The
models' input constraints are taken at a zero input transition. The fakeram
macros are empty cells in the GDS. The integration constraints fix one
reference register for each clock, chosen over the three corners together, while
sign-off reads the constraints one corner at a time and may choose another
register near the same mean.
