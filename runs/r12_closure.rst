.. ----------------------------------------------------------------------------
.. r12_closure.rst  Test-enable slew, port-register skew, run p
.. ----------------------------------------------------------------------------

=====================================================
R12 Test-enable slew, port-register skew and run p
=====================================================

This record covers two clock-tree stage changes and the run that carries
them:

- Clock-tree trials t1 to t6 and x1: ``flow/cts.tcl`` variants from the
  stitched database of run o (byte for byte that of run p), judged at the
  clock-tree stage on placement-estimated wires, at six or eight threads.
- The ``rtl`` check within a full sign-off of run o at four jobs.
- Run p: ``make final`` and ``make views`` in a new checkout with an empty
  build folder at commit ba7a44f, and ``make signoff SIGNOFF_FLAGS=--record``
  on the same build folder at commit 9f2fa05, at eight threads (section 5).

1. Test-enable slew
===================

1.1 Cause
---------

Run o's sign-off found 276 test-enable (SE) pins of clock-gate copies over
the 0.32 ns slew limit, all on a few nets of the buffer trees that the
clock-tree stage had built for the scan-enable nets::

   fail slew/func/SS: 276 pins over; worst u_update_lane.g_fifo_entry[7].u_gate.u_icg_leaf_27/SE 0.4704 ns (at most 0.32)

The table below compares the worst of those nets at the clock-tree stage,
where ``repair_design`` judged them on placement estimates, with the routed
and extracted final database of run o.

==========  ==========  =====  ===========  ==============  ============
Net         Driver      Loads  Span (um)    Estimated (ps)  Routed (ps)
==========  ==========  =====  ===========  ==============  ============
net12384    BUFx24      141    64.0 x 34.4  316.2           470.4
net12237    BUFx24      106    34.9 x 16.3  239.1           404.9
net12308    BUFx24      116    53.8 x 10.7  179.0           417.4
net12505    BUFx16f     29     34.8 x 53.5  247.1           401.3
==========  ==========  =====  ===========  ==============  ============

Over all 135 nets of run o's test-enable trees, nets of more than 60 loads
routed at up to 2.3 times their estimated slew, and nets of up to 25 loads at
no more than 1.0 times it (one net of 29 loads at 1.6). Repair had passed
every net on the estimate, which for a net of a hundred pins falls far short
of the routed wire.

1.2 Fix
-------

The feed-net splitting of R11 became a procedure, and the repaired
test-enable nets of the gate copies go through it with at most 24 loads
within 40 um (356 splits). The test-enable trees, from the gate copies' SE
pins up to the first cell that is not a buffer (406 nets), are then repaired
again with a fanout limit of 24 and a slew margin of 50%, while every other
net of the design is set dont-touch for that call. A global margin was not
used, because 2,606 data pins lie between 176 and 320 ps on estimates, and
data nets routed within their estimate in run o. The fanout limit exists only
in that session.

2. Port-register skew
=====================

2.1 Cause
---------

Run o's port-register skew on ``clk_core`` was 60.9 ps at SS against 45.5 ps
(5% of the period), 17 of 156 registers over::

   fail port_skew/func/SS/clk_core: 0.060882 ns (at most 0.04545), u_stream_out.m_axis_tdata[8]$_DFFE_PP_/CLK at 0.3224, mean 0.2616; 17 of 156 port registers over

The 17 are the stream output registers on the east edge: ``m_axis_tdata``
behind ``u_stream_out.u_data_gate.u_icg``, and ``m_axis_tvalid``,
``m_axis_tlast`` and ``m_axis_tuser`` on two leaf buffers, all at the end of
the tree's long level-6 nets. At the clock-tree stage they already stood 45 ps
after the mean of every ``clk_core`` register, and routing added 19 ps.

2.2 Fix
-------

After the macro clock chains, the clock-tree stage traces every signal port
through logic to its first flip-flops. A leaf buffer or gate copy whose port
registers arrive on average more than 3% of the period after the clock's mean
is fed by a chain of buffers from a net up to six levels higher in the tree,
estimated as for the macro pins, so that its registers arrive at the mean. A
leaf that also clocks other registers keeps them, and a copy of it takes the
port registers. In run p three leaves were fed so (14 buffers); ``clk_noc``
had none beyond the window.

3. Trials at the clock-tree stage
=================================

The table below gives the figures at the clock-tree stage for each trial, from
run o's stitched database. Port skew is the worst deviation of a ``clk_core``
port register from the mean of all ``clk_core`` registers, and test-enable
slew the worst pin of the test-enable trees, both read with a script of this
revision on placement estimates at SS. Clock skew is ``check_clocks`` in mode
``func``.

=====  =================================================  =========  ==============  ===============
Trial  Change                                             Port skew  Test-enable     Clock skew SS
                                                          (ps)       slew (ps)       setup/hold (ps)
=====  =================================================  =========  ==============  ===============
o      run o's tree                                       +45.1      316.2           52.2 / 69.6
t1     port feeds beyond 15 ps, for both clocks; split    stopped    -               -
       of test-enable nets
t2     port feeds beyond 3% of the period; split to 24    -6.8       215.1           56.0 / 73.2
       loads and 40 um
t3     t2, then the test-enable trees repaired with 50%   -6.8       179.4           56.0 / 73.2
       margin, other nets held
t4     t3 with a fanout limit of 24 in that repair        -6.8       185.2           56.0 / 73.2
x1     t4, every leaf fed as the port leaves are, at 2%   -          -               55.0 / 72.3
t5     t4, the trace also through the scan ports          +29.0      -               -
t6     t5 with the window at 2% of the period             +21.3      -               -
=====  =================================================  =========  ==============  ===============

Trial t2's test-enable slew was read at the gate copies' SE pins only, the
others over every pin of the trees. Trial t1 stopped at the stage's own
``check_setup``: a copy made for a shared leaf was left with its input open,
which left a register unclocked. It had also fed seven ``clk_noc`` leaves,
through chains of up to six buffers, although ``clk_noc`` passed its
port-skew limit in run o. The window of 3% of each clock's period in t2
leaves them alone. In t3 nets of up to 73 loads remained in the test-enable
trees, the range in which run o routed up to 2.3 times the estimate, so t4
adds the fanout limit (299 buffers in 62 nets). Trial t4 was adopted (commit
ba7a44f), and run p's clock-tree stage is byte for byte its result.

Trial x1 fed the 18 leaves whose registers arrived more than 2% of the period
after the mean. The worst pairs moved to other places
(``u_mem_port.u_core.rd_buffer_data`` against ``u_tile_cache.fill_data``) and
the skew fell by 0.9 ps, so it was not adopted. The tree's spread is broad,
not a few late leaves.

Trials t5 and t6 were made after run p's sign-off had shown that it counts
the scan chains' first and last flip-flops among the port registers, which
the trace of t4 leaves out (section 5.3). Their port skew counts those
flip-flops too, on which t4 reads +29.0 ps. In t5 no chain end lay beyond
the 3% window, because the worst, ``u_fitter.store[80][0]``, gains about
20 ps only in routing. Trial t6 feeds it and three other single-register
leaves of the matcher and fitter, and one ``clk_noc`` leaf, for 798 clock
buffers against 783. Neither is in the flow of this revision or in run p,
and t6 was judged at the clock-tree stage only.

4. The rtl check at four jobs
=============================

R11 found that the ``rtl`` check passes alone and fails within a full sign-off,
where it reads the RTL a second, optimised time. The full sign-off of run o
was run again at commit 1fffe17 with four jobs instead of eight::

   signoff run signoff/bgc.toml -j 4 --out /var/cache/so-j4

   OPEN  rtl          3 of 6 items passed, 6198 s
   SIGNOFF OPEN bgc (not signed off): 26 passed; open: rtl, clocks, electrical; not applicable: lock, frozen, antenna, levels, faults

The second reading (``read_slang-optimised``) was again written 67 minutes
after the first, and the result was the same as with eight jobs. Fewer jobs
do not change it, and the row stays a fault of the tool.

5. Run p
========

5.1 Commands
------------

Run p was made in a new checkout of commit ba7a44f (the clock-tree change of
sections 1 and 2) with an empty build folder, at eight threads::

   make final
   make views
   make update-views

The Liberty models that ``make views`` wrote were committed (9f2fa05, the LEF
abstract was unchanged) together with the pending list, from which the rows
of the port-register skew and the test-enable slew were removed on the
evidence of the routed database (section 5.2). The checkout was brought to
that commit, which changes no stage input (commit 116f02f between them
changes only how ``make check-clocks`` runs its two modes), and the sign-off
ran on the same build folder::

   make signoff SIGNOFF_FLAGS=--record

A first start of it ran on the checkout before that commit had reached it
and was stopped after 20 seconds. The stages took the times below.

==============================  ===========
Step                            Time
==============================  ===========
synth                           166 s
floorplan to pdn                155 s
place                           624 s
stitch                          34 s
cts                             248 s
route                           2,563 s
eco (edit, two routings)        168 + 661 + 914 s
eco2 (edit, one routing)        140 + 908 s
final                           164 s
make final                      6,893 s
make views                      491 s
signoff command                 about 3,500 s to its verdict
==============================  ===========

The first ECO round needed two routing sessions: the first stopped on one pin
without access (DRT-1231, ``u_fitter.store[3][1]$_DFF_P_/SI``).

5.2 Flow figures
----------------

The table below compares the flow's own figures with run o. The stages up to
``stitch`` are byte for byte equal, and the clock-tree stage equals trial t4.

==============================  ==============  ==============
Figure                          Run o           Run p
==============================  ==============  ==============
Clock buffers at cts            768             783
Setup / hold at cts             +11.0 / +9.7    +11.7 / +9.7
Setup / hold, global route      +5.2 / -2.0     +5.6 / -3.8
Setup / hold, routed            -11.5 / -22.1   -32.9 / -14.3
Setup / hold, final             +6.9 / +5.0     +0.1 / +4.6
==============================  ==============  ==============

Slacks are in ps, the worst of both corners in mode func. The routed setup
miss of run p was in the matcher's column adders
(``u_matcher.g_column[7].u_column.pair_sum``), which the first ECO round
mended by sizing and threshold swaps. On the routed database (``route.spef``)
and again on the final one (``final.spef``), a script of this revision read
the ``clk_core`` port registers that its trace finds within 8.5 ps of the
mean and the test-enable trees at most 201.6 ps at SS; that was the evidence
for removing the two pending rows before the sign-off.

5.3 Sign-off
------------

The sign-off ended::

   SIGNOFF OPEN bgc (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, levels, faults, record

The two checks that run o had open now pass::

   PASS  electrical   13 of 13 items passed, 1491 s
   PASS  clocks       16 of 16 items passed, 2486 s

``clocks`` passes with 0.56 ps to spare at SS. Its worst port register is
``u_fitter.store[80][0]`` at 308.4 ps against a mean of 263.5 ps (44.9 ps,
limit 45.45 ps), the last flip-flop of scan chain 5, which drives
``scan_out[5]``. The sign-off counts 156 ``clk_core`` port registers, the
stream ports' and the scan ports' first and last flip-flops, where the
clock-tree stage's trace leaves the scan ports out and so finds 128. The
chain ends were not fed, which is a weakness of the change. ``rtl`` failed
as in run o (section 4), under its ``tool:`` row: the second, optimised
reading was written 50 minutes after the first, and 101 RTL registers had no
partner. Run alone on run p's final database afterwards::

   signoff run signoff/bgc.toml --only rtl --out /var/cache/rtlx-p

   PASS  rtl          7 of 7 items passed, 458 s
           note: not a full proof: 66 of 54084 compare points rest on 20000 random cycles (u_fitter.dpx[0], u_fitter.dpx[1], u_fitter.dpx[2] and 63 more)
           note: nothing fails under the pending row bgc:rtl in signoff 1.6d: remove the row if its fault is mended

``lock`` had nothing to compare in a checkout outside the project's folder;
``signoff run signoff/bgc.toml --only lock`` in the project's own checkout
passed (2 of 2 items).

The table below compares the recorded figures with run o (``runs/signoff.csv``
now holds run p's).

=============================  ==============  ==============
Figure                         Run o           Run p
=============================  ==============  ==============
Setup slack, SS                +6.9 ps         +0.1 ps
Hold slack, FF                 +5.0 ps         +4.6 ps
Cells after synthesis          79,724          79,724
Cells, final netlist           (not read)      95,341
Cell area                      14,592.3 um2    14,810.7 um2
Wire length                    839.4 mm        850.1 mm
Power, workload at TT          170.9 mW        171.2 mW
IR drop VDD / VSS              13.9 / 13.8 mV  13.9 / 13.8 mV
Port-register skew, clk_core   60.9 ps         44.9 ps
Port-register skew, clk_noc    within          33.7 ps
Slew misses                    276             0
Clock skew clk_core, SS / FF   86.7 / 73.6 ps  88.1 / 75.0 ps
Insertion delay clk_core, SS   331.4 ps        332.3 ps
Clock skew clk_noc, SS         55.0 ps         53.0 ps
=============================  ==============  ==============

The worst setup path at SS is ``u_matcher.segment[62]`` to
``u_matcher.g_column[5].u_column.pair_sum[1][8]`` (+0.149 ps), and the
worst hold path at FF ``scan_in[2]`` to ``u_matcher.tag_read[1]`` (+4.6 ps).
Power and IR drop rest on the typical-only macro models and are estimates.
Clock skew and insertion come from ``make check-clocks``. The test-enable
trees and the port chains cost 218 um2 of cell area (1.5%) and 0.3 mW.

5.4 The project's checks
------------------------

``make -k checks selftest-checks check-power-sources`` ran after the sign-off
command. Every check passed but ``check_clocks``, which now measures both
modes, and every check failed its bad input::

   PASS check_scan: 16 chains, 16618 flip-flops, every bit seen at scan_out
   PASS check_slvt: SLVT share 16.4% is at most 28.0%
   PASS check_grid: every layer within its limit
   PASS check_census: M8, M9, V7, V8, V9, Pad are empty in bgc
   PASS check_util: utilization 54.0% is at most 70.0%
   FAIL check_clocks: clk_core skew 75.0 ps at fast, over 45.0; clk_core skew 88.1 ps at slow, over 45.0   (func)
   FAIL check_clocks: clk_core skew 75.0 ps at fast, over 45.0; clk_core skew 88.1 ps at slow, over 45.0   (shift)
   power sources: signoff/bgc_power.toml and doc/bump_map.rst match the routed grid

``check_xprop`` passed too. The grid takes 14.8% of the M6 tracks and 24.5%
of the M7 tracks. ``make signoff`` took 1 h 9 min and exited with status 2
for ``check_clocks``; the sign-off verdict itself (OPEN) exits with 0.

6. Not checked
==============

- The clock-tree stage's port-register trace leaves out the scan ports, so
  the chain ends are not fed; the worst sign-off port register is one of
  them, 0.56 ps inside the limit. Trial t6 mends that at the clock-tree
  stage and has not been routed.
- Setup at SS is met by 0.149 ps in the sign-off and hold at FF by 4.6 ps,
  less than the margins that R09 aimed for.
- The tree's skew target of the plan was not met; trial x1 was judged at the
  clock-tree stage only.
- The DRC deck ran on 141 of the die's 704 windows, as its note says.
- CI was run once, by ``.ci/run`` with an empty HOME in a new checkout of
  commit 9f2fa05 on this machine, while run p's own checks ran beside it: it
  passed in 1,136 s.
