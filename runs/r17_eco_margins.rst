.. ----------------------------------------------------------------------------
.. r17_eco_margins.rst  Timing ECO margins and run v
.. ----------------------------------------------------------------------------

==============================================
R17 Timing ECO within its margins, and run v
==============================================

Run u (R15) signed off at +1.7 ps of setup at SS and +0.8 ps of hold at FF.
The top's flat timing reads hold inside a block a few ps worse than the
block alone, so so little hold slack can turn into a miss at the top. Two
causes lay in ``flow/eco.tcl``:

- Round 2 of the ECO mended only endpoints below zero. On run u's round-1
  result it read +1.7 / +0.8 ps, found nothing to mend and left the
  database as it was, although it carries margins of 5 ps for setup and hold.
- The port-hold margin (10 ps in round 1, 15 ps in round 2) was passed to
  ``find_timing_paths -slack_max`` multiplied by 1e-12. The session's time
  unit is the picosecond, so the margin acted as zero. Read in ps on run u's
  round-1 result, 179 port endpoints lay below 15 ps: 133 write-data
  registers of the read-data register files (from ``m_axi_rdata``), 34
  input-buffer registers (from ``s_axis_tdata``) and 12 others.

Fix (commit b20147b). Round 2 now takes every endpoint below its margins to
``repair_timing`` and to the pass that buffers the endpoints it leaves, and
round 1 still takes those below zero. The port-hold margin is passed in ps.
An endpoint that meets hold and misses only a margin gets a buffer only
where it keeps 20 ps of setup slack. A trial of the new round-2 edit on run
u's round-1 database (four threads, 326 s) resized three cells and left 382
nets to route.

1. Run v
========

Run v is ``make final views`` at eight threads in a new checkout of commit
b20147b, on a copy of run u's build folder. The stages are redone when their
inputs' content changes, so the stages up to routing kept run u's databases
and the ECO and everything after it ran again. The steps took the times
below.

==============================  ===========================
Step                            Time
==============================  ===========================
extract                         71 s
eco (edit, three routings)      303 + 884 + 1,082 + 1,480 s
extract2                        63 s
eco2 (edit, one routing)        268 + 1,402 s
final                           244 s
views                           793 s
==============================  ===========================

The routing of round 1 stopped twice on pins without an access point
(DRT-1231), as in run u, and the third session routed clean. The ECO's own
reports (``build/flow/reports/eco.txt`` and ``eco2.txt``; slacks in ps,
counts of endpoints below the round's limits)::

                setup slow  hold slow setup fast  hold fast setup ends  hold ends  port ends  slew pins   cap pins
   round 1
   before            -14.4      -14.3      213.7      -10.1          4          6         65         62          0
   cells               230
   nets                479
   round 2
   before              4.1       13.5      213.7        0.8          2         11        121          0          0
   cells               137
   nets                270
   estimated           9.7       27.6      182.7        9.4          0          0          0          0          0

Round 1 mended what run u's round 1 mended and buffered in addition the
65 port endpoints below 10 ps. Round 2 resized three cells for the two setup
endpoints below 5 ps, inserted five hold buffers in ``repair_timing`` and
buffered the port endpoints below 15 ps. The final database has 190 such
endpoint buffers (``eco_hold_*``), where run u had none, and no endpoint
was left for want of setup slack. The final stage's own extraction reads
+6.0 ps of setup at SS and +2.9 ps of hold at FF. The worst hold endpoint
is the scan input of ``u_mem_port.rd_ram_write_data[101]`` (+2.94 ps); round
2 estimated it above 5 ps with its new wires unextracted, and the next
endpoints read +5.00 ps (``clk_noc``) and +5.01 ps (``clk_core``).

2. Sign-off of run v
====================

The Liberty models of run v were committed (8fdae75), which changes no
stage input, and the sign-off ran on the same build folder at 15 jobs::

   make signoff SIGNOFF_FLAGS=--record

It took 5,713 s with the project's own checks, and ended::

   SIGNOFF PASS bgc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``rtl`` passed in 2,990 s within the full run (7 of 7 items, with 66 of
54,069 compare points resting on 20,000 random cycles, as its note says).

The figures below are at SS unless they name a corner. Port hold is the
worst hold slack at FF of a path from an input port, read from sign-off's
FF timing.

==================================  ================  ================
Figure                              Run u             Run v
==================================  ================  ================
Setup slack, SS                     +1.7 ps           +6.0 ps
Hold slack, FF                      +0.8 ps           +2.9 ps
Hold slack, SS                      +5.1 ps           +19.3 ps
Port hold, FF                       +2.2 ps           +6.5 ps
Slew pins over 0.32 ns (worst)      0 (284 ps)        0 (283 ps)
Port-register skew, core / NoC      33.9 / 24.1 ps    34.0 / 24.4 ps
Static IR drop, VDD / VSS           14.1 / 13.8 mV    14.1 / 13.8 mV
Power, workload at TT               171.3 mW          171.3 mW
Cells placed                        94,170            94,369
Cell area                           14,695.5 um2      14,710.1 um2
Wire length                         848,821 um        849,018 um
==================================  ================  ================

The worst setup path runs from ``u_matcher.segment[86]`` to a SAD column's
``pair_sum[2][7]``, and the worst hold path at FF is the scan path
``u_mem_port.rd_ram_write_data[56]`` to the scan input of
``rd_ram_write_data[101]`` (+2.9 ps). The worst port hold path at FF is
``s_axis_tdata[7]`` into ``u_stream_in.buffer_entry[7]``.

The project's own checks then ran. ``check_scan``, ``check_xprop``,
``check_slvt`` (17.3%), ``check_grid`` (M6 14.8%, M7 24.5%),
``check_census`` and ``check_util`` (53.9%) passed, every bad-input
self-test failed as it must, and the power sources matched the routed grid.
``check_clocks`` failed on the skew target of the clock plan, as on run u::

   FAIL check_clocks: clk_core skew 49.9 ps at fast, over 45.0; clk_core skew 69.4 ps at slow, over 45.0
   FAIL check_clocks: clk_core skew 47.8 ps at slow, over 45.0

The ECO does not touch the clock tree, so the skew figures are within
0.1 ps of run u's. Insertion delay (316.9 ps at SS) and the NoC tree
(52.6 ps) pass. ``make signoff`` exited with status 2 because of
``check_clocks``.

3. Left open
============

- Hold at FF is +2.9 ps, under round 2's 5 ps margin, at one scan input
  whose new wires round 2 could only estimate; the next endpoints read
  +5.0 ps. A third round was not run.
- Run v is not a build from an empty folder: its stages up to routing are
  run u's, reused by content. Run u built them from an empty folder at an
  earlier commit with the same stage inputs.
- The round-2 trial and run v were each made once at their thread counts;
  no second run checked that run v repeats.
- Not run on run v: a DRC run on other windows than the sign-off's sample
  (141 of 704).
