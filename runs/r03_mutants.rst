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
(83.3%, at least 85% needed). The run at 8 columns passed both bars. Its
survivors are listed below; each still needs a better test. The likely
reasons come from reading the RTL and the cases, not from a run. The reasons
given are from reading the RTL and the cases, not from a run.

===  ================================================  ===========================================================
No.  Mutant                                            Likely reason (read, not run)
===  ================================================  ===========================================================
15   Handshake phase constant in ``bgc_link_state``    Needs a reset within one step of the other side's handshake
16   Divider ``busy`` set by reset                     Idle divider; the next start clears it
21   ``pixel_valid`` left out of ``pipeline_busy``     The warp's busy flag covers the same cycle in every case
30   ``row_open`` stuck in the matcher's window fetch  Already zero there; likely equivalent
90   Matcher slot row-start flag                       Not separated by the present grids
93   Lane valid reset                                  Reset while the lane is empty
94   Prefetch warp kill inverted                       Kill only with the pipeline empty
107  Write space check in the memory port              The write buffer never fills in the cases
108  Matcher walk end when rows are exhausted          Grids end by the budget stop instead
===  ================================================  ===========================================================

A start of frame offered right behind a frame's last pixel beat, with a
restart requested, was added to the burst case for mutant 21; the design
passes it and the mutant still survives, because the warp's busy flag covers
the same cycle.
