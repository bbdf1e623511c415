.. ----------------------------------------------------------------------------
.. r13_closure.rst  Clock-tree skew: long feed branches and leaf balance, run q
.. ----------------------------------------------------------------------------

==================================================================
R13 Clock-tree skew: long feed branches, leaf balance and run q
==================================================================

This record covers:

- An analysis of run p's routed clock tree (R12), read with scripts of this
  revision on run p's clock-tree and final databases.
- Clock-tree trials t7, t8 and t9: ``flow/cts.tcl`` variants from run p's
  stitched database, at six threads.
- Four runs of the ``rtl`` check alone or with a few other checks, on run p's
  final database.
- Run q: ``make final`` and ``make views`` in a new checkout with an empty
  build folder at commit 4e44d9e, and ``make signoff SIGNOFF_FLAGS=--record``
  on the same build folder at commit ce2d94f (section 4), at eight threads.

Run q's sign-off failed on 36 pins of the scan-enable tree over the slew
limit, which run p meets, so the flow went back to run p's clock-tree stage
(commit 6d59650) and the release stays on run p. Commit 4e44d9e stays in the
history.

1. Where run p's skew sat
=========================

1.1 The worst pairs
-------------------

``make check-clocks`` read on run p's final database at SS::

   clk_core   slow         70.0       88.1        235.2        332.3
       worst setup pair u_stream_out.fallback$_DFFE_PP_/CLK to u_stream_out.m_axis_tuser[1]$_SDFFE_PP0P_/CLK
       worst hold pair  u_config.model_fallback$_SDFFE_PP1P_/CLK to u_stream_out.fallback$_DFFE_PP_/CLK

The figures are OpenSTA's worst clock skew over register pairs joined by a
path, so every pair that a path joins must stand within 45 ps of each other.
Without derates, the ``clk_core`` sinks arrived at SS between 247.0 and
332.3 ps, 251.9 ps at the 1st percentile, 271.3 ps at the median and 313.6
ps at the 99th. Of the paths with the worst slack into each endpoint, those
whose two clock pins stood more than 45 ps apart were mostly in the matcher
(block data registers into the window macro ``g_window[1].g_half[1]``, whose
clock pin arrived at 315.4 ps) and in the tile cache (``read_select`` into
``lane_state``).

1.2 Estimate against route
--------------------------

Each leaf cell (leaf buffer or gate copy) was placed by the mean arrival of
its registers against the mean of all ``clk_core`` registers, once on the
clock-tree stage's placement estimates and once on the final database's
extracted parasitics. The two offsets correlate (0.89), but the latest
leaves were later still after routing: the matcher's and fitter's gate copies
under ``clknet_6_23_0_clk_core`` stood 18 to 31 ps after the mean at the
clock-tree stage and 41 to 52 ps after it routed, and ``clkbuf_leaf_538``
under ``clknet_6_63_0_clk_core`` 45 and 60 ps.

The delay of each stage of the tree (from a clock cell's input to the inputs
of its loads) was compared in the same way over 2,428 clock nets. Routed
minus estimated, it averaged 0.04 ps, and the misses gathered on a few nets:

=========================  =====  ============  ============  ==============
Net                        Loads  Farthest      Routed miss   Slew, estimate
                                  load (um)     worst / mean  / routed (ps)
=========================  =====  ============  ============  ==============
``clknet_6_23_0``          7      63.8          +25.0 / +15.2  70 / 117
``clknet_6_63_0``          4      128.2         +17.0 / +9.8   113 / 163
``clknet_4_13_0``          5      48.2          +11.1 / +3.8   36 / 64
=========================  =====  ============  ============  ==============

Each of the two worst nets fed the rest of its subtree and also a long
branch to one load: a copy that the split of feed nets (plan, section 4.5)
had placed at the centre of its loads 64 and 128 um away, and, on
``clknet_6_23_0``, the first buffers of two macro chains. In the routed
``clknet_6_23_0`` the path to ``clkbuf_7_46__f_clk_core``, 10.8 um from the
driver, runs through about 1.9 kohm of wire by way of those branches. The
placement estimate does not see such a route.

The same clock-tree database was then routed globally (no pin access) and its
sink arrivals read on global-route parasitics. Against the routed offsets,
these missed by 2.5 ps (one standard deviation, at most 17.5 ps), where the
placement estimates missed by 5.0 ps (at most 35 ps). The trials below are
therefore judged that way as well.

2. Trials
=========

Each trial ran the clock-tree stage on run p's stitched database. It was read
with ``check_clocks`` on the stage's placement estimates, and on global-route
parasitics: a global route of the stage's database as the routing stage runs
it but without pin access, parasitics estimated from it, the clock gates'
enable and test pins cut and derates removed as ``check_clocks`` does, and
OpenSTA's clock skew report. Port skew is the worst ``clk_core`` register on
a signal-port or scan-port path from the mean of all ``clk_core`` registers,
on the same parasitics.

=====  ===========================================================
Trial  Change (from run p's clock-tree stage)
=====  ===========================================================
t7     Split copies on clock nets no farther than 30 um from the
       driver of the net above; every macro and port chain starts
       with a buffer beside its feed's driver; scan ports traced and
       the port window at 2% (trial t6 of R12)
t8     t7, but macro chains end beside the pin as before and may be
       fed from up to five levels above the leaf feed nets; every
       leaf cell judged, not only port registers' leaves: fed from
       higher in the tree beyond 2% late, padded with BUFx4 cells
       (one for each 15 ps) beyond 2% early
t9     t7's port trace, then t8's balance on global-route parasitics
       inside the stage (global route, feed, incremental route, pad,
       incremental route)
=====  ===========================================================

=====  ===============  ===============  ===============  ===============  =========  =======
Trial  clk_core SS      clk_core SS      clk_core FF      clk_noc SS       Port skew  Clock
       stage estimate   global route     global route     global route     clk_core   buffers
=====  ===============  ===============  ===============  ===============  =========  =======
p      56.0 / 73.2      91.0 / 104.5     81.5 / 89.7      50.9 / 57.3      35.2       783
t7     67.4 / 82.0      61.7 / 73.8      57.1 / 62.6      48.4 / 69.9      -          772
t8     54.1 / 71.3      58.9 / 74.7      49.6 / 57.7      41.5 / 43.9      22.7       866
t9     -                101.5 / 114.7    87.4 / 99.0      40.5 / 43.7      64.8       1,011
=====  ===============  ===============  ===============  ===============  =========  =======

Skews are in ps, setup pairs / hold pairs. Run p's routed and extracted
figures were 70.0 / 88.1 ps at SS, so the global-route reading overstated
its skew by about 16 ps; it is used here to compare trials, not to predict
the sign-off figure.

Trial t7 took ``clk_core`` from 104.5 to 73.8 ps on global-route parasitics,
but the macro chains that now start at their feed's driver and end 1/n of
their length before the pin made ``clk_noc`` miss its 62 ps (69.9 ps, the
write-data macro ``g_wr_ram[2]`` late). Trial t8 keeps the macro chains
ending beside the pin and adds the balance of every leaf cell; it holds
``clk_core`` at 74.7 ps and brings ``clk_noc`` to 43.9 ps. Twelve leaf cells
were fed and 34 padded, for 866 clock buffers. Its stage setup and hold
(+10.1 / +9.7 ps) are close to run p's (+11.7 / +9.7 ps).

Trial t9 balanced on the stage's own global route (18 leaf cells fed, 99
padded) and then read 114.7 ps on a later global route of its database:
the matcher's gate copies, 20 to 30 ps late in the stage's route, were 65 to
77 ps late in the second, with the same tree on placement estimates within 4
ps of t8's. The clock nets over the matcher take different detours from one
global route to the next, so a balance tuned on one route does not hold on
another. The stage also stopped once in OpenSTA's clock skew report
(an assertion in ``ClkSkews::reportClkSkew``) after the incremental global
routes, and ran through only without that report. Trial t9 was not adopted.

Trial t8 was taken into the flow (commit 4e44d9e) for run q, with the trace
of port registers replaced by the balance of every leaf cell, which covers
the scan chains' ends too.

3. The rtl check alone and in part
==================================

R11 and R12 found that ``rtl`` passes alone on a final database and fails
within a full sign-off, where it reads the RTL a second, optimised time about
50 minutes after the first. Four more runs on run p's final database:

=============================================  ========  =====================
Checks run together (``--only``)               rtl       Time of rtl
=============================================  ========  =====================
design, bench, equiv, rtl                      pass      463 s
rtl, while run q's ``make final`` ran (8       pass      511 s
threads)
rtl, gatesim (both at nice 10, beside run q)   pass      1,392 s
rtl, mutants (both at nice 19, beside run q)   pass      633 s
=============================================  ========  =====================

In every run the check read the RTL once (``read_slang-written``) and passed
7 of 7 items, with the same 66 points resting on random cycles. ``gatesim``
passed 24 of 24 runs and ``mutants`` 2 of 2 items in 408 s, where the full
sign-off of run p took 3,192 s for it. Neither load alone nor either of the
two simulation checks makes the check turn to its optimised reading, so the
cause within the full run is still not known, and the row stays a fault of
the tool. The memory of the machine was logged each minute during run q's
sign-off (section 4.3).

4. Run q
========

4.1 Commands
------------

Run q was made in a new checkout of commit 4e44d9e (the clock-tree change of
section 2) with an empty build folder, at eight threads::

   make final
   make views
   make update-views

The Liberty models that ``make views`` wrote were committed (ce2d94f, the LEF
abstract was unchanged), the checkout was brought to that commit, which
changes no stage input, and the sign-off ran on the same build folder::

   make signoff SIGNOFF_FLAGS=--record

The stages took the times below. The rtl runs of section 3 and a CI run
shared the machine with the routing stages.

==============================  ===========
Step                            Time
==============================  ===========
synth                           182 s
floorplan to pdn                153 s
place                           678 s
stitch                          34 s
cts                             285 s
route                           2,816 s
eco (edit, two routings)        163 + 782 + 975 s
eco2 (edit, two routings)       169 + 896 + 921 s
final                           179 s
make final                      8,391 s
make views                      534 s
signoff command                 about 3,700 s to its verdict
==============================  ===========

Both ECO rounds needed two routing sessions: each first session stopped on a
pin without access (DRT-1231), as the first round of run p did. The stages up
to ``stitch`` are byte for byte those of run p, and the clock-tree stage
equals trial t8.

4.2 Flow figures
----------------

The table below compares the flow's own figures with run p.

==============================  ==============  ==============
Figure                          Run p           Run q
==============================  ==============  ==============
Clock buffers at cts            783             866
Setup / hold at cts             +11.7 / +9.7    +10.1 / +9.7
Setup / hold, global route      +5.6 / -3.8     +5.2 / -0.3
Setup / hold, routed            -32.9 / -14.3   -7.0 / -21.0
Setup / hold, after eco         +0.2 / -7.9     +6.8 / -0.4
Setup / hold, final             +0.1 / +4.6     +6.8 / +3.4
==============================  ==============  ==============

Slacks are in ps, the worst of both corners in mode ``func``.

``check_clocks`` on the routed and extracted database of the routing stage,
and again on the final one::

   clk_core   slow         63.7       82.4        239.3        325.5
       worst setup pair u_matcher.tag_4[5]$_DFF_P_/CLK to u_fitter.store[55][0]$_DFF_P_/CLK
       worst hold pair  u_fitter.store[69][0]$_DFF_P_/CLK to u_matcher.tag_4[10]$_DFF_P_/CLK

The ``clk_core`` skew fell from 88.1 to 82.4 ps at SS (75.0 to 69.1 ps at
FF), the insertion delay from 332.3 to 325.5 ps, and ``clk_noc`` from 53.0 to
47.7 ps. Run q's sinks, without derates at SS, arrive between -17.4 and
+34.1 ps of the mean at the 1st and 99th percentiles (run p: -20.3 and
+41.4), and the latest leaf cell stands 43.5 ps after the mean (run p: 60.1
ps). The worst pair has moved to the boundary of the matcher and the
fitter. Its two flip-flops stand 3.5 um apart: ``u_fitter.store[69][0]``
arrives at 262.7 ps, behind a gate copy that the balance found 19.7 ps late
and fed from higher in the tree, and ``u_matcher.tag_4[10]`` at 322.5 ps,
behind a gate copy that the balance found within the window and that routing
made 41 ps late. The balance so works on estimates that still miss the
routed arrival over the matcher by about 20 ps.

4.3 Sign-off
------------

The sign-off ended::

   SIGNOFF FAIL bgc (not signed off): 26 passed; failed: electrical; open: rtl; not applicable: lock, frozen, antenna, levels, faults, record

``electrical`` failed on slew in every mode and corner::

   fail slew/func/SS: 36 pins over; worst load_slew12264/A 0.4132 ns (at most 0.32), u_matcher.beat_data[254]$_DFF_P_/SE 0.413 ns (at most 0.32)

The 36 pins are on the ``scan_en`` buffer tree in the matcher: 32 scan-enable
pins of ``u_matcher.beat_data`` flip-flops and the inputs of 4 buffers of the
tree, on nets such as ``net12269`` (37 loads, driven by ``load_slew12269``). Both ECO
rounds read slew misses on the routed database (104 and then 36 pins) and
estimated them mended after their edits, but the net still read 413 ps
after its last routing. Run p had no slew miss at sign-off, its second ECO
round having found none. The check is not on the pending list, so the verdict
is FAIL.

``rtl`` failed as in runs o and p, under its ``tool:`` row: the optimised
reading was written 49 minutes after the first, and 98 RTL registers had no
partner. The machine's memory was logged each minute through the sign-off;
at least 25.8 GB of 47 GB stayed free, so the machine was not short of
memory when the check turned to the optimised reading.

The other checks passed. The table below compares the recorded figures with
run p.

=============================  ==============  ==============
Figure                         Run p           Run q
=============================  ==============  ==============
Setup slack, SS                +0.149 ps       +6.8 ps
Hold slack, FF                 +4.6 ps         +4.4 ps
Cells, final netlist           95,341          95,490
Cell area                      14,810.7 um2    14,829.4 um2
Wire length                    850.1 mm        860.5 mm
Power, workload at TT          171.2 mW        171.6 mW
IR drop (worst rail)           13.9 mV         14.0 mV
Port-register skew, clk_core   44.9 ps         34.1 ps
Port-register skew, clk_noc    33.7 ps         18.1 ps
Slew misses                    0               36
Clock skew clk_core, SS / FF   88.1 / 75.0 ps  82.4 / 69.1 ps
Insertion delay clk_core, SS   332.3 ps        325.5 ps
Clock skew clk_noc, SS         53.0 ps         47.7 ps
=============================  ==============  ==============

Clock skew and insertion delay are ``check_clocks`` on the final database in
mode ``func``. The worst ``clk_core`` port register is now
``u_matcher.tag_read[10]`` (34.1 ps after the mean), and the scan chains'
ends no longer lead. Power and IR drop rest on the typical-only macro models
and are estimates.

Because of the slew miss, the flow went back to run p's clock-tree stage and
views (commit 6d59650). Mending the miss would take an ECO round that
re-reads slew on the routed database after its own routing, and then a new
run from an empty build folder, which did not fit in this revision. The
release stays on run p, whose figures the README and the integration notes
keep. Run q's ``runs/signoff.csv`` and pictures are not committed.

4.4 The project's checks
------------------------

``make -k checks selftest-checks check-power-sources`` ran after the sign-off
command on run q. Every check passed but ``check_clocks``, and every check
failed its bad input::

   PASS check_scan: 16 chains, 16618 flip-flops, every bit seen at scan_out
   PASS check_slvt: SLVT share 16.5% is at most 28.0%
   PASS check_grid: every layer within its limit
   PASS check_census: M8, M9, V7, V8, V9, Pad are empty in bgc
   PASS check_util: utilization 54.1% is at most 70.0%
   FAIL check_clocks: clk_core skew 69.1 ps at fast, over 45.0; clk_core skew 82.4 ps at slow, over 45.0   (func)
   FAIL check_clocks: clk_core skew 55.8 ps at fast, over 45.0; clk_core skew 69.6 ps at slow, over 45.0   (shift)
   power sources: signoff/bgc_power.toml and doc/bump_map.rst match the routed grid

``check_xprop`` passed too. ``make signoff`` exited with status 2.

5. Not checked
==============

- Run q's slew miss was read only at sign-off. The cause within the ECO
  rounds (why the routed net kept its slew after an edit estimated to mend
  it) was not traced further.
- Trials t7 to t9 were judged at the clock-tree stage and on global routes;
  only t8 was routed (run q).
- The global-route reading overstated run p's skew by about 16 ps and run
  q's gain by about 25 ps (predicted 104.5 to 74.7 ps, routed 88.1 to
  82.4 ps at SS).
- Why the ``rtl`` check turns to its optimised reading within the full
  sign-off is still not known; neither load, memory, ``gatesim`` nor
  ``mutants`` alone brings it on.
- CI was run once, by ``.ci/run`` with an empty HOME in a new checkout of
  commit 4e44d9e on this machine, beside run q's routing: it passed in
  1,094 s. The stage inputs of 6d59650 equal those of 9f2fa05.
