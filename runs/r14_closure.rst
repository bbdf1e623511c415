.. ----------------------------------------------------------------------------
.. r14_closure.rst  Slew split in the timing ECO, runs r to t
.. ----------------------------------------------------------------------------

==============================================================
R14 Routed slew misses in the timing ECO, runs r to t
==============================================================

This record covers:

- The cause of run q's slew miss (R13), read on run q's databases and
  sign-off parasitics with scripts of this revision.
- A change of the timing ECO (commit ae042d9) that splits routed nets with
  slow loads, tried on run q's round-1 database.
- Run r: ``make final`` in a new checkout with an empty build folder at
  commit ae042d9, at eight threads. Its own final timing read -37.7 ps of
  setup at SS, so it went no further.
- Run s: ``make final`` and ``make views`` at commit 4a04b63, which bounds
  the split by 50 ps of setup slack, in run r's build folder. Its final
  database had 9 pins over the slew limit, so it went no further.
- Run t: ``make final`` and ``make views`` at commit 99941af, which splits
  only untimed nets, in a copy of run r's build folder up to routing, and
  ``make signoff SIGNOFF_FLAGS=--record`` on it at commit 909abc5 (section 5), at 15 jobs.
- Two runs of the ``rtl`` check with other groups of checks on run p's final
  database (section 6).

1. Run q's slew miss
====================

Run q's sign-off failed ``electrical`` on 36 pins over the 0.32 ns slew limit
in every mode and corner (R13). All 36 are loads of one net, ``net12269``.
The net was read from run q's final database with the sign-off's own SS
parasitics (``parasitics/SS.spef`` of the sign-off folder):

==============================  ==========================================
Driver                          ``load_slew12269``, BUFx16f_ASAP7_75t_R,
                                at (95.1, 111.8) um
Loads                           37: 33 scan-enable pins of the matcher's
                                flip-flops (32 of ``u_matcher.beat_data``),
                                3 BUFx16f and 1 BUFx24 inputs
Span of the pins                x 68.9 to 95.1 um, y 104.5 to 115.0 um
Routed resistance               5.19 kohm in 146 segments, every pin joined
Capacitance, wire / total       15.3 fF / 47.8 to 58.7 fF
Worst slew SS / TT / FF         413 / 420 / 443 ps
==============================  ==========================================

The driver stands at the east end of a group of loads 26 um wide, and the
router joined the 37 pins with about 110 um of wire on the lower layers, so
the slew lies in the wire's resistance. It is larger at FF than at SS, as an
RC-limited slew with the fast corner's larger pin capacitance would be.

The net stood in the routed database before the ECO with the same 37 loads,
and its driver carries the name that ``repair_design`` gives its buffers, so
an earlier repair built it. Round 1 of the ECO read 104 slew pins on the
extracted parasitics of the routed database; its ``repair_design`` reported
``Found 114 slew violations`` and ``Inserted 132 buffers in 107 nets``.
Round 2 read the 36 pins of this net on round 1's extracted parasitics, and
its ``repair_design`` reported ``Found 3 slew violations`` and ``Inserted 4
buffers in 3 nets``, but ``net12269`` is the same net in the routed
database, in both rounds' output and in the final database. Both rounds
printed ``EST-0027 no estimated parasitics. Using wire load models``:
``repair_design`` plans its buffers on placement estimates of the wires,
and times every net that it changes without wires until the next
extraction. The line ``estimated`` of each round, timed on placement
estimates, read no slew miss.

A probe read round 1's database with ``estimate_parasitics -placement``
before ``read_spef``, so that changed nets would be estimated rather than
timed without wires. The extracted figures stood (the same slacks and the
same 36 pins), but ``repair_design`` then stopped with ``EST-0104
inconsistent parasitics state``, so that route was not taken.

2. The change
=============

Before ``repair_design``, each ECO round now lists the nets that have a pin
over the slew limit less the 15% margin on the extracted parasitics (the
limit is tightened in the design for the report and set back, and the report
must name as many pins as the timer counts). Each such net, clock and supply
nets aside, has its loads halved along the longer side until every group has
at most 12 pins within 12 um each way, and a BUFx4f_ASAP7_75t_R at each
group's centre drives the group (``insert_buffer -location``). The net keeps
only the new buffers, and the stage stops if it keeps any other load. The
new cells are legalised and their nets routed as every other ECO edit.

3. Trial on run q's round-1 database
====================================

Round 2 was run with the change on a copy of run q's ``eco.odb`` and
``eco.spef`` (edit session, then the routing sessions, then extraction by
the flow's rules and the flow's timing of both corners in mode ``func``):

The first trial took its pins by odb's instance names, which carry escapes
on bussed registers (``u_matcher.beat_data\[215\]...``) that the timer does
not read. Only the four buffer inputs of ``net12269`` moved, and 33 of the 37
pins stayed on the net. Round 2 then routed in two sessions (the first
stopped on DRT-1231), and the flow's extraction and timing of the result read
no slew miss, because the net lost the four large buffer inputs and was
routed again. The script was changed to take the timer's own pin objects and
to stop if a split net keeps any load but the new buffers (commit ae042d9),
and the trial was run again:

=========================  ==============  ==============  ==============
Figure                     Round 2 input   First trial     Second trial
=========================  ==============  ==============  ==============
Nets split / buffers       -               4 / 12          4 / 12
Loads left on net12269     37              37              8
net12269 capacitance       58.7 fF         50.5 fF         18.9 fF
Slew pins over 0.32 ns     36              0               0
Worst slew, SS             443 ps (FF)     -               271.9 ps
Setup SS / hold FF         +6.8 / -0.4     +6.8 / +5.0     +6.8 / +5.0
=========================  ==============  ==============  ==============

Slacks are in ps, the worst of mode ``func``, read by the flow's own timing
on parasitics extracted with the flow's rules (not the sign-off's). The
input column is round 2's ``before`` line on run q's ``eco.spef``.

4. Run r
========

Run r was made in a new checkout of commit ae042d9 with an empty build
folder, at eight threads::

   make final

Its stages up to routing gave the same clock-tree and routed databases as
run q, byte for byte, and round 1 of the ECO read the same misses (104 slew
pins, setup -7.0 ps at SS). The stages took the times below.

==============================  ===========
Step                            Time
==============================  ===========
synth                           186 s
floorplan to pdn                156 s
place                           675 s
stitch                          36 s
cts                             324 s
route                           2,827 s
eco (edit, two routings)        166 + 824 + 1,041 s
eco2 (edit, two routings)       167 + 926 + 1,037 s
final                           199 s
make final                      8,717 s
==============================  ===========

Round 1 split 115 nets with 188 buffers, most of them data nets within the
15% margin, and round 2 split 32 more. The flow's final timing, on
parasitics extracted from the final database, read::

   worst setup slack, slow (ps)              -37.7
   worst hold slack, fast (ps)                 5.0

   u_matcher.g_column[5].u_column.pair_sum[7][8]$_DFF_P_/D  1167.87 1205.56  -37.69 (VIOLATED)
   u_matcher.g_column[4].u_column.pair_sum[7][8]$_DFF_P_/D  1152.77 1153.23   -0.47 (VIOLATED)

The worst path starts at ``u_matcher.block_row[115]``, whose QN output
drives 20.6 fF at 263 ps of slew. Round 1 had split its net and round 2 split
the net of round 1's buffer again, so two BUFx4f stages stood in series
there (91.8 and 36.4 ps). Round 2 read -28.3 ps at SS on round 1's
extraction, made its split, and mended setup to +6.6 ps by three threshold
swaps as its own timing read it, with the new buffers' nets timed without
wires.

The split now leaves a net to ``repair_design`` when its driver has less than
50 ps of setup slack (``get_property slack_max``), which a buffer stage and
its unestimated wire cannot use up. A constant net, such as scan enable,
reads no slack bound and is still split (commit 4a04b63). Run r was not
taken further.

5. Runs s and t
===============

5.1 Run s
---------

Run s is ``make final`` at commit 4a04b63 in run r's build folder. The
stages up to routing had unchanged inputs and were not run again; the
extraction, both ECO rounds and the final stage were. They took 47, 174 +
816 + 1,008, 42, 165 + 978 + 1,118 and 201 s.

Round 1 split 112 nets with 179 buffers and left 3 to ``repair_design``. It
still split the net of ``u_matcher.block_row[115]``, whose driver then had
more than 50 ps of slack, and round 2 read -23.8 ps at SS on that path after
routing. Round 2 left that net to ``repair_design``, split 30 more nets, and
its own timing read no setup miss. The final database read +6.7 ps of setup
at SS and +5.0 ps of hold at FF, but the flow's timing on its extraction
found 9 pins over the slew limit::

   eco2_slew_2721672/A                   320.0  421.3 -101.3 (VIOLATED)
   eco2_slew_2621671/A                   320.0  392.6  -72.6 (VIOLATED)
   u_mem_port.m_axi_wdata[170]$_DFF_P_/QN  320.0  392.6  -72.6 (VIOLATED)
   eco2_slew_2921674/A                   320.0  343.3  -23.3 (VIOLATED)

Round 2 had split small nets of weak drivers (a QN output with two loads
far apart) into one buffer a load, so the driver's net reached two buffers
where it had reached two flip-flops, and was timed without wires until the
final extraction. A split helps only where the loads are many and close, and
costs a stage on any timed path, so the split now takes only untimed nets,
such as the scan-enable nets of run q's miss (commit 99941af). Run s was not
taken further.

5.2 Run t
---------

Run t is ``make final`` and ``make views`` at commit 99941af in a new
checkout, whose build folder was a copy of run r's with the files of the
ECO and later stages left out. The stages up to routing had unchanged
inputs and were not run again, and every later stage was. ``make final``
took 4,614 s (extraction 39 s, round 1 184 + 883 + 1,128 s, extraction 47
s, round 2 155 + 944 + 1,048 s, final 183 s) and ``make views`` 581 s. The
views were committed (909abc5) and the checkout brought to that commit,
which changes no stage input. The sign-off then ran on the same build
folder::

   make signoff SIGNOFF_FLAGS=--record

Round 1 split one net, ``net12269`` (37 loads in 8 groups of at most 12, 8
buffers), and left 114 timed nets to ``repair_design``, which resized 37
cells and inserted 128 buffers in 105 nets, as in run q. Round 2 read no slew
miss on round 1's extraction, split nothing and left 7 nets within the margin
to ``repair_design``.

=========================  ==========  ==========  ==========  ==========
Figure                     Run q       Run r       Run s       Run t
=========================  ==========  ==========  ==========  ==========
Split nets, round 1 / 2    -           115 / 32    112 / 30    1 / 0
After round 1, setup SS    +6.8        -28.3       -23.8       +6.7
After round 1, hold FF     -0.4        -0.8        -0.8        -0.7
After round 1, slew pins   36          3           3           0
Final, setup SS            +6.8        -37.7       +6.7        +6.7
Final, hold FF             +3.4        +5.0        +5.0        +2.9
Final, slew pins           36          -           9           0
=========================  ==========  ==========  ==========  ==========

Slacks are in ps, the flow's own timing in mode ``func`` on parasitics
extracted with the flow's rules. Run q's final slew count is sign-off's, and
run r's final database was not read for slew.

The sign-off ran at 15 jobs (``SIGNOFF_JOBS``, commit 43fb42d), with the
``bgc:rtl`` row taken out of ``signoff/pending`` (section 6). It took 44
minutes to its verdict::

   SIGNOFF PASS bgc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` is not applicable in a checkout that has no copy of the locked
files beside it; section 7 gives the lock check at the landing commit. The
recorded figures compare as below.

=============================  ==============  ==============  ==============
Figure                         Run p           Run q           Run t
=============================  ==============  ==============  ==============
Verdict                        OPEN (rtl)      FAIL            PASS
Setup slack, SS                +0.149 ps       +6.8 ps         +6.7 ps
Hold slack, FF                 +4.6 ps         +4.4 ps         +2.9 ps
Slew misses                    0               36              0
Worst slew, SS                 -               413 ps          289 ps
Cells, final netlist           95,341          95,490          95,486
Cell area                      14,810.7 um2    14,829.4 um2    14,829.5 um2
Wire length                    850.1 mm        860.5 mm        860.4 mm
Power, workload at TT          171.2 mW        171.6 mW        171.6 mW
IR drop VDD / VSS              13.9 / 13.8 mV  14.0 / 13.8 mV  14.0 / 13.8 mV
Port-register skew, clk_core   44.9 ps         34.1 ps         34.0 ps
Port-register skew, clk_noc    33.7 ps         18.1 ps         18.1 ps
``rtl``                        open            open            pass, 2,086 s
=============================  ==============  ==============  ==============

The worst setup path is ``u_matcher.segment[57]`` to
``u_matcher.g_column[5].u_column.pair_sum[1][8]`` and the worst hold
``u_mem_port.rd_ram_write_data[99]`` to a write-data pin of
``u_mem_port.g_rd_ram[1]`` at FF, 2.9 ps, less than run q's 4.4 ps. Power
and IR drop rest on the typical-only macro models and are estimates.


6. The rtl check
================

Two more partial runs on run p's final database, each at eight jobs as the
full sign-off of R11 to R13 ran, and beside run r's ECO routing:

=============================================  ========  ==============
Checks run together (``--only``)               rtl       Time of rtl
=============================================  ========  ==============
rtl, drc                                       pass      834 s
logic group and coverage (size, equiv, rtl,    pass      498 s
structure, crossings, frozen, coverage)
=============================================  ========  ==============

In both the check read the RTL once and passed 7 of 7 items, with the same
66 points resting on random cycles. In the first, less than 18 GB of memory
was free while it ran its proofs, less than in the failed full runs (at
least 25.8 GB in run q's), so free memory does not decide it either. The
check has now passed beside each of design, bench, equiv, gatesim, mutants,
drc and the logic group, and failed in every full run, at eight and at four
jobs. In run q's full run the signoff process used little CPU in the 48
minutes between the first reading and the optimised one, so the check was
waiting rather than working.

Run t's sign-off then ran the whole set at 15 jobs, the machine's core
count. The check read the RTL once (08:44:27, 93 s after the run started),
ran its ABC proofs from 08:50 on between the other checks' jobs, and passed
7 of 7 items after 2,086 s, with the same 66 points on random cycles. No
optimised reading was written. The cause is still not known, and a run at
eight jobs is expected to fail as before, so ``make signoff`` takes 15 jobs.
The ``tool:`` row ``bgc:rtl`` is removed from ``signoff/pending``.

7. Lock and the project's checks
================================

``make signoff`` then ran the project's own checks on run t. Every check
passed but ``check_clocks``, and every check failed its bad input::

   PASS check_scan: 16 chains, 16618 flip-flops, every bit seen at scan_out
   PASS check_slvt: SLVT share 16.5% is at most 28.0%
   PASS check_grid: every layer within its limit
   PASS check_census: M8, M9, V7, V8, V9, Pad are empty in bgc
   PASS check_util: utilization 54.1% is at most 70.0%
   FAIL check_clocks: clk_core skew 69.1 ps at fast, over 45.0; clk_core skew 82.4 ps at slow, over 45.0   (func)
   FAIL check_clocks: clk_core skew 55.7 ps at fast, over 45.0; clk_core skew 69.6 ps at slow, over 45.0   (shift)
   power sources: signoff/bgc_power.toml and doc/bump_map.rst match the routed grid

``check_xprop`` passed too, and ``make signoff`` exited with status 2. The
clock check reads the same tree as run q: ``clk_core`` 82.4 ps at SS with
insertion delay 325.3 ps, ``clk_noc`` 47.8 ps, and the same worst pair
(``u_fitter.store[69][0]`` to ``u_matcher.tag_4[10]``, R13). The
``check_clocks`` row in ``signoff/pending`` now gives run t's figures.

``signoff run signoff/bgc.toml --only lock`` in the project's own checkout at
the landing commit::

   PASS  lock         2 of 2 items passed, 0 s

8. Not checked
==============

- Run t's build folder holds stages up to routing from run r, built from an
  empty build folder at ae042d9 with the same stage inputs; no single run
  went from an empty folder to the sign-off at the closing commit.
- Runs r and s were stopped on the flow's own timing of their final
  databases and had no sign-off.
- The split was tried on run q's round-1 database only for round 2.
- Why the ``rtl`` check depends on the job count was not traced.
- CI was not run at the closing commit.
