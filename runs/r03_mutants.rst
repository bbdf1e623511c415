.. ----------------------------------------------------------------------------
.. r03_mutants.rst  First mutation runs of the bench
.. ----------------------------------------------------------------------------

===================
R03 Mutation runs
===================

The first ``signoff run --only coverage,mutants`` passed coverage and stopped
in mutants before any mutant was drawn::

   ERROR mutants 0 of 1 items passed
   error run: with no mutant on, run test=workload of bgc_tb does not pass on the
   RTL as Yosys reads it: ... expected tdata 06060606 ... got tdata 00000006

Diagnosis. Replacing one unit at a time by its Yosys-processed form showed
the fault in ``bgc_stream_out``. Yosys wrote the byte write
``m_axis_tdata[8*code_lane +: 8]`` as a part-select with a negative start,
which Icarus evaluates correctly and Verilator evaluates as zero, so only
byte 0 of each beat was written. The RTL now writes the byte through a case
statement on the lane, which is the same logic in every tool.

The second run, at 16 SAD columns, caught 25 of 30 mutants over all modules
(83.3%, at least 85% needed). The run at 8 columns passed both bars.

The run on the RTL of commit 52d11ab, with the bench of commit b916653, caught
28 of 30 mutants over all modules and 18 of 20 in control logic, with 99.1%
of lines and 98.0% of branches covered, in 10 minutes 23 seconds. The
arready stalls of the NoC stall run caught the read command FIFO's ready, and
the 20-degree roll steps of the limits run caught the prefetch warp's kill.
Mutant 17 of that draw, a core side of ``bgc_link_state`` that waits for
CLEARED instead of HOLD, only delayed the recovery from a reset. The
specification now bounds the recovery time (Interface specification, section
7.3), the bench asserts the bound after every reset, and the reset_core run
catches the mutant (17 core cycles after the last drained response, against
a bound of 16). The three survivors below were each worked through against the RTL and the
interface specification, and none can be told apart from the RTL by a
stimulus that the specification allows. The arguments are given below. Each
was backed by a property check (SymbiYosys with abc pdr) on a copy of the
units involved, run in a scratch folder with the mutant applied by hand. The
harnesses and RTL copies are not part of the repository, so those checks
cannot be rerun from it. Each property was also seen to fail on a variant
that breaks the argument.

===  ===============================================  ===========================================================
No.  Mutant                                           Reason it survives
===  ===============================================  ===========================================================
22   ``pixel_valid`` left out of ``pipeline_busy``    The mutant differs only when a start of frame meets an idle
                                                      warp, tile cache and lane while the pixel register holds
                                                      the last pixel of a frame. That pixel is lane 3 of its beat,
                                                      because W x H is a multiple of 4, and lane 2 then sits in
                                                      warp stage A, so the warp is busy.
93   ``s4_valid`` of the lane loses its reset         It is loaded from ``s3_valid``, which the reset clears, so
                                                      it is clear after the second reset cycle. The core reset
                                                      is the pin through a three-stage synchronizer, so a
                                                      one-cycle reset needs a pin pulse shorter than one core
                                                      cycle, against the 32 cycles that the specification
                                                      requires.
108  Lane write-back ``pair_valid`` never set         The mutant admits at most one pixel more. Frame widths are
                                                      multiples of 32, so pixels pair even then odd, and the
                                                      extra pixel is always an even one that waits in the pair
                                                      register of a full write FIFO. A write into a full FIFO
                                                      needs two more pixels. The difference shows only in when
                                                      ``s_axis_tready`` is low, which the specification leaves
                                                      free outside reset.
===  ===============================================  ===========================================================

The property checks behind each row were as follows.

- No. 22: on the stream input and the warp, with any input stream, advance
  and reset, legal frame sizes and the memory port's link timing, the state
  in which the mutant differs is unreachable (proved in 24 s). With frame
  sizes that the specification does not allow (W = 5), the check fails within
  21 cycles.
- No. 93: a comparison of the RTL lane with the mutant lane proves the control
  outputs equal for resets of any length, and ``busy`` equal outside reset and
  the three cycles after it. The equality of the data outputs (``code``,
  ``wr_data``) was not proved: the solver had not finished after 10 minutes.
- No. 108: on the lane with a tile-cache model that allows any admissions,
  kills, resets, readies and write responses, both the RTL and the mutant are
  proved never to write into a full FIFO and never to lose a pending pixel. A
  variant with an admission threshold one pixel looser fails the check.

The last check also shows that the lane's admission has no spare room. Ten
admitted pixels are not yet counted in the occupancy that gates admission,
not the nine that the RTL comment states, and after an abort the RTL itself
fills the FIFO's eight entries and holds a seventeenth pixel in the pair
register. It is safe as proved, but with no margin, and the comment is wrong.

The run on the RTL of commit 52d11ab with the bench of commit b916653,
``signoff run --only bench,coverage,mutants -j 4``, passed: 29 of 30 mutants
caught over all modules (survivor No. 22) and 18 of 20 in control logic
(survivors No. 93 and No. 108), with 99.14% of lines and 97.98% of branches
covered, 469 pixels per 1,000 cycles and a largest latency of 15 cycles. In
the first set one further mutant was proved equivalent by the tool, and one
(No. 20, a change to a RAM's idle pins) was set aside by its rule and redrawn.
