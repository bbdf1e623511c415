.. ----------------------------------------------------------------------------
.. r10_abort_pads.rst  Ready after an aborted frame
.. ----------------------------------------------------------------------------

================================
R10 Ready after an aborted frame
================================

1. Cause
========

The bench runs reset_core and config failed on branch ``rtl2`` at its start
(main at 1686d58)::

   signoff run signoff/bgc.toml --only design,bench -j 4 --out build/so-bench-before

   FAIL  bench        14 of 16 items passed, 28 s
           fail run/test=reset_core: BENCH FAIL s_axis_tready low at core cycle 227005 in a restart frame, which reads no state
           fail run/test=config: BENCH FAIL s_axis_tready low at core cycle 457250 in a restart frame, which reads no state

Both runs abort a frame with a start of frame while a state segment is open.
The update lane completes the segment's burst with pad beats, because its
write request may already have been accepted. The pads were pushed into the
eight-entry write-back FIFO and counted twice each in the admission
occupancy, so the lane's ready fell for a few cycles at the start of the
restart frame. The Interface Specification, section 3.2, allows
``s_axis_tready`` low there only for a NoC slower than the service of
section 9, which the bench does not model in these runs.

2. Fix
======

The pads no longer enter the FIFO. Each entry carries a 3-bit pad count,
written on the segment's last beat when the abort comes (on the push, or on
the newest entry if the beat is already in the FIFO). When that entry is
popped, its count loads the output counter ``pad``, and the output then
offers that many zero state words before the next entry. Where the last
beat has already left the FIFO at the abort, the count loads ``pad``
directly. A second abort while pads are still due marks a later entry, so
every abort's pads keep their place, and the FIFO order is the beats present
at the abort, then the pads, then later beats. The admission occupancy is
now 2 x ``fifo_count`` + ``pair_valid``, at most 6.

Because pads take no entry, the FIFO can now hold short segments of several
aborted frames, each with its own request. Two limits replace the bound that
the pads used to give. A request is offered only while ``data_credit`` is at
most 23, so the 5-bit credit never wraps. Admission also needs at most one
entry used in the two-entry request queue. An abort clears every pixel in
flight, so the ten pixels that admission does not see come from one frame
and hold at most one first beat of a segment.

The pad beats keep ``wstrb`` all ones, as section 2 of the Interface
Specification requires outside the drain of a core reset, and the bench's
memory fails a zero strobe there. Their data is now a zero state word
instead of whatever the stage 5 and pair registers held. Section 6.7 now
states this.

3. Results
==========

The table below compares the branch's start with the fix.

==========================================  ================  ================
Check                                       Before            After
==========================================  ================  ================
Bench (``--only design,bench``)             14 of 16          16 of 16
Pixels a thousand cycles, largest latency   469, 15           469, 15
Update lane cells (Yosys, SS)               16,062            16,153
Update lane flip-flops, gated, gates        3,576, 3,419, 17  3,599, 3,443, 18
Block cells (``synth_stat.txt``)            79,997            79,746
==========================================  ================  ================

The block total moved by less than the run-to-run spread of the ABC mapping,
which also changed the fitter and the matcher, and the lane itself grew by
91 cells. ``make gate-diff`` passed all twelve runs. The sign-off rtl check
was run on the floorplan database, with a scratch copy of the configuration
whose odb entry names ``build/flow/floorplan.odb``::

   PASS  rtl          7 of 7 items passed, 452 s
           note: not a full proof: 66 of 54084 compare points rest on 20000 random cycles (u_fitter.dpx[0], ...

All 66 points are fitter registers, none of the update lane.

The unit bench of the lane (``tests/unit/bgc_update_lane_tb.sv``) gained an
abort phase of 1,600 short frames, each ended by an abort, first with a
memory that takes every beat and then with random and long stalls. It
checks the order and content of every beat against the beats that reached
the write-back, the zero pads, FIFO, request queue and credit overflow, and
a ready that never falls under the first memory. It passed with seeds 1 to
3 (``make unit-lane``). On the RTL before the fix it failed, with the ready
low for 800 cycles in the first pass and stale data in the pads. Scratch
copies with the credit limit removed and with the request limit removed
failed on the credit and on the queue overflow (the latter with seeds 2 and
3, not 1).

4. Not checked
==============

In the top-level bench each of reset_core and config cuts one segment, and
in both the last beat arrives in the cycle of the abort, so only the unit
bench reaches the other two ways of recording the pads and a second abort
with pads still due. ``make unit-lane`` now builds and runs the unit bench.
Coverage, mutants, gate-level simulation and the flow past the floorplan
were not run.
