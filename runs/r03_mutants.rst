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
a bound of 16). The three survivors below were each worked through against
the RTL and, where noted, a cycle model of the logic. None of them has a
better test yet.

===  ===============================================  ===========================================================
No.  Mutant                                           Reason it survives
===  ===============================================  ===========================================================
22   ``pixel_valid`` left out of ``pipeline_busy``    A start of frame reaches the unpacker only while pixel 3 of
                                                      a beat is held, so pixel 2 is in the warp and its busy flag
                                                      is already high.
93   ``s4_valid`` of the lane loses its reset         It is loaded from the reset ``s3_valid`` in every cycle, so
                                                      any reset of two cycles clears it.
108  Lane write-back ``pair_valid`` never set         Admission counts one pixel fewer, and the write FIFO peaks
                                                      at its 8 entries with or without the mutant.
===  ===============================================  ===========================================================
