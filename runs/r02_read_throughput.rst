.. ----------------------------------------------------------------------------
.. r02_read_throughput.rst  State-read throughput of the workload run
.. ----------------------------------------------------------------------------

==============================
R02 State-read throughput
==============================

The bench's workload run first reported ``FIGURE pixels_per_kcycle 439``
against the goal of at least 450 (``signoff run --only design,bench``,
commit 13ce89f). The figure counts pixels of frames that read state over the
cycles from each frame's first accepted beat to its last, at the minimum
input spacing.

Diagnosis. Counters bound into the memory port and the tile cache on the
workload run showed that the state read client waited in 96% of the cycles
in which it had a request, and every wait was for space in the 64-beat read
buffer (60.9 beats reserved on average while it waited). The round trip from
grant to the first state beat was 186.8 core cycles, of which the memory's
128 NoC cycles are 176. The matcher's short luma reads (672 bursts of one
beat, 2,016 of two) took 11% of the buffer under round-robin arbitration, and
each held an 8-beat reservation.

Fix. State reads go first, a luma read that has waited 255 cycles goes ahead,
space is reserved by the burst's real length, and 32 bursts may be in flight.
The matcher still ends every block of every case inside its budget.

==========================================  ==============  ========  ====================
Variant                                     pixels/kcycle   latency   least budget left
==========================================  ==============  ========  ====================
Round robin, 8-beat reservation (before)    439             15        5,271 of 10,240
Reservation by length, round robin          426             15        not measured
State first, luma after 255 cycles          475             15        3,270 of 10,240
The same with 32 bursts in flight (after)   475             15        3,584 of 10,240
Strict state priority (not taken)           488             15        3,111 of 10,240
==========================================  ==============  ========  ====================

Left open. Every new source segment fetches all 8 beats, because the
specification (section 6.1) reads state in aligned 16-pixel segments. On the
workload's models a fetch of only the beats in use would need 0.49 beats a
pixel against 0.66, which is the largest remaining gain. The workload's last
frame, with a roll of 5.7 degrees, runs at 267 pixels per 1,000 cycles.
