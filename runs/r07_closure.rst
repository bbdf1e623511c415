.. ----------------------------------------------------------------------------
.. r07_closure.rst  Clean build, macro clock branches, ECO repairs
.. ----------------------------------------------------------------------------

=====================================================
R07 Clean build, macro clock branches and ECO repairs
=====================================================

Two runs of the flow are recorded here, both at eight threads:

- Run i: ``make signoff`` in a new checkout of commit 93d13bc (the state of
  R06) with an empty build folder. It rebuilt the design from synthesis and
  ran the full sign-off and the project's own checks.
- Run j: the clock tree, the ECO and everything after them again, from the
  scan-stitched database of run h, with the changes of section 1 (commits
  699e77a to 88f29eb).

1. Causes and fixes
===================

1.1 Port-register clock skew on clk_noc
---------------------------------------

Run h2 failed the NoC port skew: the registers that capture ``m_axi_rdata``
(``u_mem_port.rd_ram_write_data``) were clocked up to 92 ps after the mean at
SS (limit 62.5 ps). Their clock path, read with OpenSTA on run h's final
database and sign-off's SS parasitics::

        19   46.83   31.48   45.68  205.64 ^ clkbuf_3_3_0_clk_noc/Y (BUFx12_ASAP7_75t_L)
        10   10.77   34.72  152.77  358.42 ^ clkbuf_leaf_24_clk_noc/Y (BUFx8_ASAP7_75t_L)

against 51 ps through a leaf of the neighbouring branch ``clknet_3_2_0``. The
clock-tree stage had hung seven NoC macro clock buffers (``wclk`` of the four
read-data register files, ``rclk`` of three write-data files) on
``clknet_3_3_0_clk_noc``, the feed of their nearest leaves. Those buffers sit
along the macros' pin row at y = 45 um from x = 12 to 112 um, so the routed
net spanned 100 um with 19 loads, and the input of every leaf on it arrived
at about 289 ps against about 215 ps on ``clknet_3_2_0``.

Fix (``flow/cts.tcl``): macro clock pins are grouped by the net that feeds
their nearest leaf, and a group of three or more gets a branch of its own: a
buffer of the feed's driver cell, driven from the net ahead of that driver
and placed at the pins' centre, that drives the macro buffers. The leaves'
net keeps its own load. Four groups got a branch in run j (the seven NoC
pins, three window macros, three read-data file ``rclk`` pins and four
tile-cache banks).

1.2 Slew on the routed database
-------------------------------

Sign-off found 88 pins over the 0.32 ns slew limit at SS in run h; the ECO ran
no electrical repair. Each ECO round now runs ``repair_design`` with 15%
slew and capacitance margins before timing repair, when its own timing finds
a slew or capacitance miss.

1.3 Hold on the scan_in port paths
----------------------------------

The hold miss of h2 (-2.3 ps at FF) runs from ``scan_in[4]``, whose input
delay refers to the clock pin of ``u_matcher.slot_x[4][7]`` (206.2 ps at FF),
to ``u_matcher.data_seq[2]/SI``, clocked at 240.1 ps. Its slack rests on the
skew between two leaves of the tree, which the ECO's own timing read 7 ps
better than sign-off. The ECO now gives endpoints of paths from input ports a
hold margin of 10 ps in round 1 and 15 ps in round 2 (5 ps elsewhere), and
puts a buffer on each such endpoint's load pin when repair leaves it under
that margin.

1.4 ECO routing after a pin without access point
------------------------------------------------

The first ECO round of run j stopped in detailed routing::

   [ERROR DRT-1231] Pin u_mem_port.u_core.u_wr_order.entry\[14\]$_DFFE_PP_/SE
   does not have access point

The script then removed the wires around that cell and called
``detailed_route`` again in the same session, as it had done without harm in
run h. This time the second call carried the 1,685 violations that the
stopped call had reached at 30% of its first iteration, and kept exactly
1,685 through 64 iterations (923 shorts, 381 end-of-line keep-outs, 165
corner spacings and others, across the die). With the wires of every
rerouted net removed as well, the second call in the same session again
started from 1,685 (that attempt was stopped after its first iteration). Each ECO round is now an edit session and one or more routing
sessions of its own (``BGC_ECO_STEP=route``): a routing session that meets
DRT-1231 removes the wires around the pin and of every rerouted net, saves the
database and ends with exit code 3, and make starts a new session, at most
four times. In run j the second session routed the round clean::

   [INFO DRT-0199]   Number of violations = 5150.
   ...
   [INFO DRT-0199]   Number of violations = 0.

1.5 RTL comparison: cause of the 36 differing bits
--------------------------------------------------

The 36 register next states that the RTL comparison finds different (the
variance fields of ``u_update_lane.s5_state``) depend on the three 2-bit
variance operations ``s4_variance_op``. The synthesized netlist has five of
their six flip-flops: bit 1 of operations 0 and 1 both load ``s3_new``
(``VARIANCE_NEW`` = 2 for mode 0 and ``VARIANCE_ZERO`` = 3 for modes 1 and 2
when a new mode is started), and synthesis merged them into one flip-flop.

A scratch build tested this: with the encodings of ``VARIANCE_UPDATE`` and
``VARIANCE_ZERO`` swapped (3 and 1), no two of the six bits are equal, the
netlist kept all six flip-flops, and ``signoff run --only rtl`` on that
synthesized netlist proved every register::

   FAIL  rtl          7 of 8 items passed, 559 s
           fail pending/*: nothing fails under the pending row bgc:rtl: remove the row

(the one failing item is the pending row, which no longer had a miss under
it). The scratch change is not committed: the RTL is frozen, and the change
goes in with the next RTL change that a report calls for, or as a synthesis
setting that keeps equal flip-flops apart, followed by a full run.

1.6 IR drop
-----------

Not changed. In run h the worst points on both rails are the NoC register
files in the south-west corner: ``g_rd_ram[0]`` sags 129.6 mV on VSS and
69.6 mV on VDD, and a filler at (2.3, 11.3) um 119.6 mV on VSS. The plan's VSS
lattice, offset by half a pitch, leaves no VSS bump below y = 50 um or left of
x = 46 um. The VDD figure there (about 10%) shows that the grid itself, with
M7 straps of 0.544 um at an 8.64 um pitch as the only layer that carries the
bumps' current across the 50 um lattice, is far too resistive for 2.5%; the
track shares leave room (M6 11.1% of 15%, M7 16.4% of 25%), but wider straps
alone were not estimated to reach the limit.

2. Run i: make signoff from an empty build folder
=================================================

``git worktree add`` laid commit 93d13bc out in a new folder, with ``build``
a link to an empty folder, and ``make signoff`` ran there from 22:25 to about
03:00 (about 4 h 40 min). It rebuilt every stage from the committed files
(synthesis 228 s, placement 1,395 s, clock tree 257 s, routing 4,944 s, both
ECO rounds, final 258 s, the two timing views), ran ``signoff run
signoff/bgc.toml -j 8`` and then the project's own checks and their
self-tests.

The make process was stopped twice by mistake while the ECO rounds ran (a
command meant for the other run's make matched both). Each time the running
OpenROAD session went on to its end (``stage eco: checks passed``, ``stage
eco2: checks passed``), and ``make signoff`` was started again in the same
folder once the session had ended; make then went on from the next stage,
since the stage's outputs were complete and its inputs unchanged.

The sign-off run ended::

   SIGNOFF OPEN bgc (not signed off): 23 passed; open: rtl, ir, slack, clocks,
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every miss stood under a pending row, with the figures of run h2: 36 next
states in the RTL comparison, 88 slew pins at SS (worst 0.4438 ns), hold
-2.308 ps at FF on ``scan_in[4]`` to ``u_matcher.data_seq[2]/SI`` in both
modes, port skew on both clocks, and IR drop. ``record`` passed: all 18
recorded figures lie within 2% of runs/signoff.csv, which run h2 wrote, so
the build from the empty folder repeated run h. ``lock`` was not applicable
there, because that folder has no copy of the locked files beside it; the
runs in the working checkout (h2 and j) compared the lock and passed.

The project's own checks gave the figures of run h (check_scan, check_xprop,
check_slvt 15.7%, check_grid, check_census, check_util 55.9% pass;
check_clocks fails with clk_core skew 255.6 ps and clk_noc skew 188.3 ps at
SS, listed), and each self-test failed its bad input as it must. ``make
signoff`` therefore ended with an error, from check_clocks.

3. Run j: figures by stage
==========================

Run j started ``make signoff`` in the working checkout, whose build folder
held run h; make redid the clock tree and everything after it. The ECO round
1 of commit 699e77a left 1,685 router violations (section 1.4) and was
stopped with its second round; commit 88f29eb ran both rounds again from the
routed database. Figures are from build/flow/reports and the logs of run j,
on OpenROAD's own extraction unless the row says sign-off.

=====================================  ===================  ===================
Figure                                 R06 run h            R07 run j
=====================================  ===================  ===================
Clock buffers                          3,210                3,214
Setup / hold after the tree            +11.3 / +7.9 ps      +10.8 / +7.9 ps
Hold buffers at global route           2,053                457
Setup / hold after global route        -1.1 / -13.7 ps      +4.6 / -21.7 ps
Route stage time                       79 min               66 min
Routed, extracted, setup / hold        -40.5 / -20.3 ps     -30.7 / -35.4 ps
Slew pins over 0.32 ns, routed         85                   108
ECO round 1: cells / nets changed      71 / 151             332 / 713
ECO round 1 routing sessions           1 (one retry in it)  2 (DRT-1231 once)
After round 1, extracted               -6.4 / -18.2 ps      -15.6 / -16.6 ps
ECO round 2: cells / nets changed      117 / 256            75 / 151
Final, extracted, setup / hold         +3.0 / +4.8 ps       +5.8 / +4.7 ps
NoC rd_ram_write_data clock at SS      247 to 360 ps        255 to 276 ps
Sign-off setup SS / hold FF            met / -2.3 ps        +5.8 / +1.4 ps
Sign-off slew pins over, worst         88, 0.444 ns         0, 0.301 ns
Sign-off port skew core / NoC (SS)     62.2 / 92.0 ps       64.3 / 20.2 ps
Sign-off IR VDD / VSS                  9.94 / 18.5%         9.94 / 18.5%
Sign-off power, workload at TT         185.9 mW             185.9 mW
Sign-off cell area                     16,030 um2           15,888 um2
check_clocks skew core / NoC (SS)      255.6 / 188.3 ps     257.3 / 94.1 ps
check_clocks insertion core / NoC      462.3 / 360.0 ps     465.0 / under 350
=====================================  ===================  ===================

The clock arrivals of the NoC read-data registers were read with OpenSTA at
SS, for run h on its final database with sign-off's parasitics and for run j
on its routed database with OpenROAD's. Global routing needed 1,596 fewer
hold buffers in run j, and the NoC leaves of ``clknet_3_3_0_clk_noc`` now arrive
with the others. Hold after routing got worse at FF (54 endpoints, down to
-35.4 ps), and the two ECO rounds mended it.

The sign-off run (``make signoff``, ``signoff run signoff/bgc.toml -j 8``)
ended::

   SIGNOFF OPEN bgc (not signed off): 26 passed; open: rtl, ir, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults

slack, electrical and the NoC port skew pass. The pending rows for slew and
hold were taken out once the ECO's final figures were known and before the
run (a first start of the run, a minute old, was stopped and started again
so that it read the new list). ``record`` passed: the 18 recorded figures lie
within 2% of runs/signoff.csv. The own checks passed except check_clocks
(listed), and every self-test failed its bad input; ``make signoff`` ended
with an error from check_clocks.

The worst hold path at FF is ``m_axi_rdata[11]`` into
``u_mem_port.rd_ram_write_data[11]`` at +1.4 ps, a port path that the ECO had
held to at least 15 ps on its own extraction: sign-off reads port paths
much lower than the flow does, and the margin is thin.

4. Not done
===========

- The grid and the bump plan were not reworked for IR drop.
- The flip-flop merge behind the RTL comparison's 36 bits is not removed in
  the committed design (section 1.5).
- The core port registers and the gated branches of clk_core get no
  balancing of their own; the clk_core tree is unchanged.
- No build from an empty folder was made at the present commit (run i built
  commit 93d13bc; run j restarted from run h's scan-stitched database, whose
  inputs are unchanged since then).
