.. ----------------------------------------------------------------------------
.. r16_read_rate.rst  Input rate with and without matched blocks
.. ----------------------------------------------------------------------------

==============================================
R16 Input rate with and without matched blocks
==============================================

Design Plan 7.2 gave the read-limited input rate at 128 NoC cycles of read
latency by line length: 0.647 pixel a core cycle on lines of 1,024 and 3,840,
and 0.625 to 0.630 on lines of 64 and 256, a margin of 20% (16% on short
lines) over the 0.54 of a zoom of 1.2. Measured at the ports, the rate does
not follow the line length. It falls in frames in which the matcher fetches
blocks, because the matcher's block reads take space in the same 64 beats of
read data as the state reads. The short-line figures of the plan came from
frames with blocks. No RTL, constraint or layout changed; the plan's table
and margin sentence were brought to the measurement.

1. Measurement
==============

``make read-rate`` (``tests/long/read_rate.sh`` with the testbench
``tests/long/bgc_rate_tb.sv``, Verilator, zero delay) ran on the RTL of
25865d1, which this revision does not change. Each case sends three frames
of one still picture at 1.1 GHz and 800 MHz: a restart frame, the identity
frame that reads its state, and the frame warped by the model fitted during
the identity frame (identity again for a still picture). The rate is taken at
the input over the pixel beats from 20% to 95% of each matched frame. The
memory accepts every address and data beat at once, answers a write burst in
the cycle after its last beat, and returns a read burst's first beat the
given latency after the AR handshake, then a beat a cycle. The grid is
GRID_ORIGIN (1, 1) and 16 x 16 blocks with steps of 15 columns and 1 row,
unless a case says otherwise, and MATCH_BUDGET is 8,192 (32,768 on 3840 x
128). At 0.45 pixel a cycle, beat k is offered no earlier than k x 80 / 9
cycles after the frame's first beat and at least four cycles after the beat
before it, so a source that was held catches up at the full input rate and
the figure is the design's own rate wherever it falls below 0.45.

Every case ended with ``BENCH PASS``: each searchable block of both matched
frames gave a vector, and every pixel was output. ``build/long/rate/rates.txt``
(39.8 s at four runs side by side)::

   full_64x32        RATE 64 x 32 latency 128 offer 4/1 blocks 0 identity 0.646 fitted 0.646
   full_3840x32      RATE 3840 x 32 latency 128 offer 4/1 blocks 0 identity 0.647 fitted 0.647
   full_1024x128_c0  RATE 1024 x 128 latency 128 offer 4/1 blocks 0 identity 0.647 fitted 0.647
   full_256x64       RATE 256 x 64 latency 128 offer 4/1 blocks 2 identity 0.625 fitted 0.625
   full_1024x128     RATE 1024 x 128 latency 128 offer 4/1 blocks 30 identity 0.612 fitted 0.612
   full_64x512       RATE 64 x 512 latency 128 offer 4/1 blocks 16 identity 0.610 fitted 0.609
   rate45_l180       RATE 1024 x 64 latency 180 offer 80/9 blocks 6 identity 0.450 fitted 0.450
   rate45_l190       RATE 1024 x 64 latency 190 offer 80/9 blocks 6 identity 0.425 fitted 0.425
   rate45_l190_c0    RATE 1024 x 64 latency 190 offer 80/9 blocks 0 identity 0.450 fitted 0.450

The 19 cases give the table below. "c0" cases write GRID_SIZE with 0
columns, so that no block is searchable, and x0 is the GRID_ORIGIN column.

====================================================  ======  ==============
Frames (W x H)                                        Blocks  Pixels a cycle
====================================================  ======  ==============
64, 256, 1,024 and 3,840 x 32, full rate              0       0.646 to 0.647
256 x 64, 1,024 x 128, 64 x 512, c0, full rate        0       0.646 to 0.647
256 x 64, full rate                                   2       0.625
64 x 128 and 256 x 128, full rate                     6       0.613 to 0.614
1,024 x 128, full rate                                30      0.612
3,840 x 128, full rate                                96      0.612
64 x 512, full rate                                   16      0.609 to 0.610
1,024 x 64, x0 of 28, 0.45, latency 128, 160 and 180  6       0.450
1,024 x 64, x0 of 28, 0.45, latency 190               6       0.425
1,024 x 64, c0, 0.45, latency 180 and 190             0       0.450
====================================================  ======  ==============

2. The plan before and after
============================

==============================================  ==============  =========================================
Row of Design Plan 7.2                          Before          After
==============================================  ==============  =========================================
Full rate, long lines / no block matched        0.647           0.646 to 0.647, lines of 64 to 3,840
Full rate, short lines / blocks matched         0.625 to 0.630  0.609 to 0.625
0.45 pixel a cycle, latency up to 180           0.450           0.450 (with blocks)
0.45 pixel a cycle, latency 190                 0.429           0.425 with blocks, 0.450 without
Margin over 0.54                                20% (16%)       20%, and 13% while blocks are matched
==============================================  ==============  =========================================

The turnover of 180 ns and the latencies derived from 0.647 stay, because
they concern the state reads alone. The old plan's 0.429 came from a
measurement whose grid its commit does not give. This revision's 0.425 and
0.450 at 190 NoC cycles show that the latency that 4K60 allows is about 180
with blocks matched and 190 without, as the plan's arithmetic gives.

3. The check's own failure
==========================

The first run of ``make read-rate`` gave the 3,840 x 128 case the budget of
the other cases, 8,192, under which its 96 blocks do not all end, and the
target failed::

   BENCH FAIL frame 1: 84 vectors for 96 searchable blocks
   BENCH FAIL frame 2: 84 vectors for 96 searchable blocks
   failed: build/long/rate/full_3840x128.log
   make: *** [verify.mk:58: read-rate] Error 1

With a budget of 32,768 the case passes at the same rate (0.612).

4. Not run
==========

``make read-rate`` is not part of CI or of the sign-off. The runs are RTL at
zero delay with one memory model, a still picture and the identity warp; a
warp that refetches source rows (zoom, roll) was not measured here, and the
0.54 of a zoom of 1.2 is the plan's estimate.
