.. ----------------------------------------------------------------------------
.. r09_closure.rst  Clock gating, clock trees and the port hold reference
.. ----------------------------------------------------------------------------

=========================================================
R09 Clock gating, clock trees and the port hold reference
=========================================================

This record covers the changes of the present revision apart from the power
grid and bump map (R08) and the mutant proofs (R08 mutants), and the runs that
decided them:

- Clock-tree trials A to H2: ``flow/cts.tcl`` variants from the stitched
  database of run j (trials A to E3) or of runs k and l (G1 to H2), judged at
  the clock-tree stage on placement-estimated wires.
- Run k: the gated RTL (commits b524604 and 06db725) from synthesis, stopped
  in detailed routing because its floorplan had shrunk the outline (section
  4).
- Run l: ``make final`` in a new checkout with an empty build folder, at
  commit c91e845, started again from the pin stage at c68359c when the NoC
  crossing row and the grid changed, and stopped in detailed routing once the
  bench had found the write-back fault of R10.
- Run m: ``make final`` and the sign-off in a new checkout of commit 3d56f44
  with an empty build folder (section 6).

Every run used eight threads, the trials four.

1. Clock gating
===============

Requirement 3 asks for clock gating, and before this revision only the
fitter had gates. This is an RTL change after the freeze, and its reason is
the review of clock gating (R17 and section 4 of the plan). Every register
group of eight or more flip-flops that holds its value while its unit idles
is now clocked through ``bgc_clock_gate``, whose enable is the group's load
condition, or'ed with the domain's synchronous reset where the group has a
reset value. The synthesis report (``build/flow/reports/synth_gating.txt``,
run m, with the write-back fix of R10) gives the share by unit:

====================  =======  =======  ======  =====
Unit                    Flops    Gated   Share  Gates
====================  =======  =======  ======  =====
u_config                  514      504   98.1%     12
u_stream_in               724      629   86.9%     12
u_warp                    221      219   99.1%      3
u_tile_cache            1,301    1,213   93.2%     25
u_update_lane           3,599    3,443   95.7%     18
u_stream_out               20       12   60.0%      1
u_matcher               2,049    1,922   93.8%     24
u_fitter                5,470    4,610   84.3%     15
u_mem_port              2,714    2,134   78.6%     27
Reset synchronizers         6        0    0.0%      0
Total                  16,618   14,686   88.4%    137
====================  =======  =======  ======  =====

The gates replace the hold multiplexers in front of the gated flip-flops, so
the standard cells fell from 94,411 to 79,724 at the floorplan of run m
(12,381 um2 with scan, against 13,775 um2). The workload's power before and after is in
section 7.

2. Clock tree
=============

2.1 Plan
--------

The tree plan is written at the head of ``flow/cts.tcl``. A clock gate is a
node of the tree in the place of a leaf buffer:

1. Before the tree is built, the registers behind each gate are moved onto
   the gate's clock net, and the gate and macro clock pins are cut off, so
   that the tree builder clusters gated and free registers by place alone.
2. The tree is built from SLVT buffers (BUFx4 to BUFx16f) with leaf clusters
   of at most 16 sinks within 30 um.
3. In each leaf cluster the registers of one gate move behind a copy of that
   gate, fed from the leaf buffer's input net. Groups under four registers
   join the nearest group of the same gate. Leaf buffers left without loads
   are removed.
4. Each macro clock pin gets a chain of buffers from the tree net whose
   estimated arrival is nearest the median leaf output.
5. A BUFx24 beside each clock pin drives the trunk to the tree's root.

2.2 Trials
----------

Each trial ran the clock-tree stage and was read at SS on placement-estimated
wires: the spread of the register and macro clock pins' arrivals (1% to 99%
and in full), and check_clocks' skew and insertion delay.

=====  ====================================================  ==============  ==============  ===========  ========
Trial  Change                                                Sinks 1%-99%    Sinks, all      Skew (ps)    Latest
=====  ====================================================  ==============  ==============  ===========  ========
j      run j's tree (LVT, clusters of 10, macro branches)     390 - 446 ps   324 - 489 ps    114.4 core   489 ps
A      gates as leaves, SLVT buffers, clusters 24 in 40 um    320 - 371 ps   317 - 379 ps                 379 ps
B1     A with a BUFx24 at each clock pin                      280 - 331 ps   277 - 339 ps                 339 ps
B2     B1 with clusters of 16 in 30 um                        280 - 319 ps   262 - 345 ps                 345 ps
D2     B2, macro pins fed by the nearest feed driver          280 - 317 ps   270 - 333 ps                 333 ps
E3     D2, macro chains chosen by estimated arrival           280 - 322 ps   274 - 333 ps    54.9 core    333 ps
k      E3 on the gated RTL (run k)                            287 - 333 ps   243 - 344 ps    71.0 core    344 ps
G1     k with gate copies moved up where late                                                 84.3 core
l      E3 on the gated RTL (run l)                            289 - 340 ps   269 - 360 ps    79.3 core    360 ps
H1     l with gate copies at their leaf buffer's place        290 - 343 ps   270 - 358 ps    81.5 core    358 ps
=====  ====================================================  ==============  ==============  ===========  ========

Trials j to E3 ran on run j's placement, with the fitter's 15 gates only. The
SLVT tree and the port buffer took 150 ps off the latest sink, and clusters of
16 within 30 um narrowed the spread. Run j's macro branches clocked the
tile-cache banks 40 ps after their registers, because one branch buffer at the
centre of six banks drove 170 um of wire; the nearest leaf's feed (C1 to C3)
was no better, since the feeds of the tile cache's leaves run up to 120 um
around the banks. Chains chosen by their estimated arrival (E3) brought the
macro pins within the registers' range (293 to 317 ps).

With 136 gates (runs k and l) the tree has 1,652 gate copies, and 712 leaf
buffers lost every register to them. The skew rose from 55 to 71 and 79 ps,
and the latest sinks are gated registers of the matcher's row stages, whose
copies hang on feed nets that now carry several gates each. A gate with its
registers takes about 46 ps against 24 ps for a leaf buffer (SS), and G1
moved the late copies one level up by an estimate that took their arrivals
from 364 to 332 ps but overshot others (the NoC address register behind
``u_ar_gate`` went to 211 ps) and made the skew worse, so it was dropped. H1
placed each copy at its leaf buffer's place rather than at its registers'
centre and changed nothing. The macro chains may take up to two more buffers
where a pin would otherwise arrive early (run l's ``g_wr_ram[3]`` read clock
was 70 ps ahead of the NoC median); trial H2 judged that change.

2.3 The skew check
------------------

check_clocks had counted each gate's clock pin as a sink, because OpenSTA's
``report_clock_skew`` pairs a gate's enable check like two registers: run j's
worst pair, 257 ps, was the fitter's store gate against its enable register.
The check now cuts every gate's enable and test pins in its own session
(nothing is written back), so that the skew is measured between register and
macro clock pins only, gated ones included; with its test pin held at 1, as in
shift mode, OpenSTA would otherwise pass no edge through the kit's gate. The
report's clock uncertainty is taken out of the skew, since it is a timing
margin and no part of the tree. Both modes are measured. A second bad input,
a gated flip-flop behind six buffers, must fail it, and does (80.6 ps at FF,
162.0 ps at SS). On run j's routed database the corrected check reads 128.4 ps
(setup) and 179.3 ps (hold) on clk_core at SS, the tile-cache banks against
their registers, where it read 230.3 and 179.3 ps before.

2.4 Test-enable nets of the gate copies
---------------------------------------

Run m's ECO rounds read up to 1,291 pins over the 0.32 ns slew limit, all test
pins (SE) of gate copies::

   u_fitter.u_store_gate.u_icg_leaf_237/SE  320.00 2116.54 -1796.54 (VIOLATED)

Each copy's test pin joins its gate's scan-enable net, which then drove up to
240 pins, and no repair buffers a net that case analysis holds. The clock-tree
stage now frees ``scan_en`` and ``test_mode`` for one ``repair_design`` after
the copies, as the placement stage does; on run m's stitched database that
inserted 117 buffers on 41 nets and left no slew violation at the clock-tree
stage (trial H3). Run m itself has the fault.

3. Port hold reference
======================

Hold at FF was +1.4 ps on ``m_axi_rdata[11]`` in run j's sign-off, where the
ECO's own timing read at least 15 ps. The input delays of the ports refer to
the clock pin of the register nearest the clock's mean arrival, which the
constraints choose when they are read. The ECO and final sessions read the
constraints before the parasitics, so they chose the register on wire-less
delays (``rd_ram_write_data[100]``), where sign-off, which reads its SPEF
first, chose ``u_noc.w_stage_valid``, 9 ps earlier at FF::

   SPEF read after the SDC:   10.3   slack (MET)   reference rd_ram_write_data[100]
   SPEF read before the SDC:   1.4   slack (MET)   reference u_noc.w_stage_valid

Both figures are from one OpenSTA session on run j's final database and
sign-off's FF parasitics, changed only in the order of the two reads. The
ECO, final and routing sessions now read or estimate the parasitics first.

4. Outline
==========

Run k's floorplan came out at 62,364 um2 of core, against the frozen 65,035:
the floorplan stage sized the core from the synthesized area at 52%, and the
gated RTL is 10% smaller. The core is now taken from the settings (313.632 x
207.360 um), and utilization at the floorplan reads 49.9%. The floorplan
check, given the frozen outline, faults utilization only above the 52% that
the outline was sized for. Run k was stopped in global routing.

5. NoC crossing row
===================

The register files stood against the west edge, ``g_rd_ram[0]`` in the core's
south-west corner, where R19 allows none. The row now starts 15.12 um from the
west edge, a strip tall enough for taps. The bump map follows it (R08, and
``scripts/power_sources.py``): the rows over the files keep a bump of each net
over every file group, and the upper row's first bump stands in the new strip.
The flow's own analysis on run l's placed design, with run j's instance powers
matched by name (156 of 186 mW), read 13.2 mV on VDD and 13.8 mV on VSS.

6. Runs l and m
===============

Run l reached global routing with no overflow (1,029,779 um of wire) and
setup met after repair (+5.1 ps at SS), with 478 hold buffers and -0.8 ps of
hold left for the ECO. Its clock tree read 79.3 ps of clk_core skew in
check_clocks (section 2.2).

Run m rebuilt the design of commit 3d56f44 from an empty build folder with
``make final`` (8,581 s at eight threads) and then ran ``make signoff
SIGNOFF_FLAGS=--record`` in the same folder, with the pending rows and the
sign-off make rule of commit a079ecf, which change no stage's inputs. The
flow's own timing at each stage, at SS for setup and the worse corner for
hold:

==========  =========  =========  =========  ==========================================
Stage       Setup      Hold       Time       Remark
==========  =========  =========  =========  ==========================================
place       +0.4 ps               761 s      79,724 cells, 12,381 um2 with scan
cts         +11.8 ps   -1.4 ps    215 s      1,652 gate copies, 650 clock buffers
global rt   +5.0 ps    -3.8 ps               no overflow, 1,027,081 um of wire
route       -14.6 ps   -31.5 ps   2,826 s    0 router violations; extracted
eco         +1.6 ps    -5.5 ps    2,465 s    274 cells, 565 nets; three routing sessions
eco2        +1.6 ps    +4.4 ps    1,428 s    188 cells, 370 nets; final extraction
==========  =========  =========  =========  ==========================================

The first ECO round's routing stopped twice on a scan-enable pin without an
access point (DRT-1231); the router had named two pins in its first session
and the script freed only the first, which cost a second session of ten
minutes. It now frees every pin named. The ECO rounds also read 1,291 and
1,200 pins over the slew limit, all test pins of gate copies (section 2.4).

Its sign-off ended::

   SIGNOFF FAIL bgc (not signed off): 23 passed; failed: rtl, crossings; open: clocks, electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

========================  =====================  =====================
Figure                    Run j (R07)            Run m
========================  =====================  =====================
Synthesized cells         94,433                 79,724
Setup slack, SS           +5.8 ps                +1.6 ps
Hold slack                +1.4 ps                +5.0 ps
Power, workload at TT     185.9 mW               170.6 mW
IR drop, VDD / VSS        9.94% / 18.5%          1.99% / 1.97%
Core port skew, SS        64.3 ps                60.9 ps (19 of 156)
clk_core skew, SS         257.3 ps               93.7 ps
clk_core insertion, SS    465.0 ps               348.1 ps
clk_noc skew, SS          94.1 ps                52.5 ps
Wire length               940.5 mm               849.6 mm
Slew pins over, SS        0                      1,193
========================  =====================  =====================

The skew figures of run j were read by check_clocks before its correction
(gate pins counted as sinks, clock uncertainty included); run m's by the
corrected check. The power and the drop rest on the typical-only macro models
and are estimates. ``lock`` had no locked copy beside the run's folder, and
``record`` wrote run m's figures to ``runs/signoff.csv``.

The parasitics were extracted with the kit's rules on the seven-metal stack
that the stack script wrote; the sign-off's extraction log and the flow's
floorplan log, which loaded the technology of the database, read::

   [INFO RCX-0435] Reading extraction model file /opt/orfs/flow/platforms/asap7/rcx_patterns.rules ...
   [INFO ODB-0227] LEF file: build/kit/asap7_tech_7m.lef, created 24 layers, 6 vias

The misses and what followed:

- ``crossings``: ``u_mem_port.u_noc.write_error_count[3]`` into the core's
  error synchronizer was unlisted. Synthesis merged it with
  ``write_error_gray[3]``, which always holds the same value, as it already did
  for the command FIFOs' counts. The configuration now lists it, and
  ``signoff run --only crossings`` on run m's build passed.
- ``rtl``: the final netlist differs from the RTL in 3 outputs
  (``m_axis_tuser``), 501 register next states and the read enables of the
  four read-data register files, and 98 RTL registers have no partner
  (``u_mem_port.u_rd_cmd.read_select`` among them). The final netlist equals
  the synthesized one (``equiv``), and the same comparison on the synthesized
  netlist of this RTL passed in R10. The cause is not found; it stands in
  ``signoff/pending``.
- ``electrical``: the slew of the gate copies' test pins (section 2.4).
- ``clocks``: core port skew, from the gated tree (section 2.2).
- ``rebuilt``: the committed views were run j's; they are now run m's.

The project's own checks: check_xprop, check_slvt (16.2%), check_grid (14.8%
and 24.5%), check_census, check_util (53.8%) and check-power-sources passed.
check_clocks failed (clk_core 93.7 ps at SS and 85.1 ps at FF; insertion
348.1 ps and clk_noc 52.5 ps pass); as its func run failed, the shift-mode run
of the same target was not reached. check_scan could not compile the netlist,
because it modelled only the synthesized gate size; with a model for every
gate size it passed on run m's final netlist (16 chains, 16,618 flip-flops).
Every check failed its bad input in the self-test.

7. Not run, and open points
===========================

- The clock trees miss the plan's targets at the clock-tree stage of every
  gated trial: clk_core skew 71 to 92 ps at SS against 45 ps, with the gated
  registers of the matcher's row stages the latest sinks. Three approaches
  were judged (gate copies at the leaf feed, moved up by estimate, and placed
  at the leaf buffer's place); none reached the target. A balance that allows
  for the gate's own delay in the tree builder's clustering is the next step.
- The macro chains and the gate feeds rest on delay figures read on one
  placement (24, 35 and 46 ps at SS), not on a characterization.
- Runs k and l were stopped in detailed routing, so their routed figures were
  not measured.
- Four mutants survive on the present RTL (sign-off's mutant check on commit
  3d56f44: 28 of 30 and 18 of 20 caught, with survivors 1, 22, 94 and
  106 noted). Proofs stand for No. 94 only in part (R08 mutants); Nos. 1, 22
  and 106 have neither a killing test nor a proof.
