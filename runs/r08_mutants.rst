.. ----------------------------------------------------------------------------
.. r08_mutants.rst  Mutants and proofs on the gated design
.. ----------------------------------------------------------------------------

================================================
R08 Mutants and survivor proofs, gated design
================================================

1. Runs
=======

The RTL of branch ``rtl`` at commit 06db725 (clock gates in every unit,
MATCH_BUDGET reset value 0x0BB8) was merged into the bench branch (merge
commit 606cc62), and the bench of this record was run on it with four
threads::

   signoff run signoff/bgc.toml --only design,bench,coverage,mutants -j 4 --out build/signoff-mutants

The bench failed two of its twelve runs, and with them coverage and mutants
could not judge anything, because both need every run to pass with no mutant
on::

   FAIL  bench        14 of 16 items passed, 74 s
           fail run/test=reset_core: BENCH FAIL output beat 11296 mismatches frame 32 beat 479 ...
           got tdata 06060606 tlast 1 tuser 010
           fail run/test=config: BENCH FAIL s_axis_tready low at core cycle 457250 in a restart frame, which reads no state
   ERROR coverage     1 of 2 items passed, 65 s
   ERROR mutants      0 of 1 items passed, 90 s
           error run: with no mutant on, run test=reset_core of bgc_tb does not pass on the RTL as Yosys reads it

Both failures are faults of the RTL against the Interface Specification and
stay in the bench. The reset_core run takes a frame at the reset value of
FRAME_SIZE after a core reset, and the RTL ends its first line after 480
beats, because FRAME_SIZE resets to 0x438780 (1920 x 1080) instead of the
specified 0x870F00. GRID_SIZE also resets to 0x041E10 instead of 0x083E10.
The config run aborts a frame with a start of frame that leaves a state
segment open. The lane pads the segment, counts the padding in its
admission, and holds its ready low for a few cycles, so ``s_axis_tready``
falls in the restart frame, where no state is missing (Interface
Specification, section 3.2).

To obtain the mutant and coverage figures of the gated design, the same
command was run on a scratch copy of the same commit in which only the case
files of reset_core and config were those of commit 054286a, which lack the
two failing segments. These figures therefore rest on a bench that is
weaker than the committed one by those two segments.

2. Figures
==========

The table below compares the run of R03 (RTL of commit 52d11ab) with the
scratch run on the gated design.

=====================================  ===============  ======================
Figure                                 R03              R08 (scratch bench)
=====================================  ===============  ======================
Mutants caught over all modules        29 of 30         28 of 30 (93.3%)
Mutants caught in control logic        18 of 20         18 of 20 (90.0%)
Lines covered                          99.14%           99.14%
Branches covered                       97.98%           97.84%
Bench pixel rate (per 1,000 cycles)    469              469
Largest latency (core cycles)          15               15
Mutants run time                       10 min 23 s      8 min 51 s (529 s)
=====================================  ===============  ======================

One mutant of the first set (No. 2, ``hold_first`` in the tile cache) was
proved equivalent by the tool, and one (No. 20, a window RAM address bit)
was set aside by its rule and redrawn. The survivors are listed below.

===  ==========================================================  ===========================================
No.  Mutant                                                      Status
===  ==========================================================  ===========================================
1    ``pixel_in`` stuck at 1 in the enable of the lane's         New. The base register then also loads in
     ``u_base_gate`` (``pixel_in && s5_first``)                  the cycles after a first pixel, from the
                                                                 same MEM_BASE and parity, which change only
                                                                 at a start of frame. Not proved.
22   ``pixel_valid`` left out of ``pipeline_busy``               As in R03. No proof in the repository yet.
94   ``s4_valid`` of the lane without its reset (No. 93 of R03)  Proofs ``reset_length`` and ``mutant_93``
                                                                 pass; ``stream_busy_in_reset`` is
                                                                 undecided (section 3).
107  Lane ``pair_valid`` never set (No. 108 of R03)              Not equivalent, see below.
===  ==========================================================  ===========================================

3. Proofs
=========

``make mutant-proofs`` writes the mutated lane copies with
tests/formal/make_mutants.py and runs three SymbiYosys jobs with abc pdr, each
with a limit of 600 s. None of them covers a 64-bit sum, so the note on
Yices does not apply, and none uses it. Each job was also seen to fail on a
changed input: ``mutant_93`` without its reset assumption fails at step 7,
and ``reset_length`` with a one-cycle pin pulse fails at step 4.

``reset_length`` shows that a pin pulse of the specified 32 core cycles gives
the core domain a synchronized reset of at least two cycles::

   SBY  6:41:15 [../../build/formal/reset_length] summary: engine_0 (abc pdr) returned PASS
   SBY  6:41:15 [../../build/formal/reset_length] DONE (PASS, rc=0)

``mutant_93`` compares the lane with the mutant lane from a start of zeros,
with every reset held for at least two cycles. It proves every control
output, ``code`` and the cycle of every write-back FIFO and request write
with its address equal in every cycle, and ``busy`` equal outside reset::

   SBY  6:41:54 [../../build/formal/mutant_93] summary: engine_0 (abc pdr) returned PASS
   SBY  6:41:54 [../../build/formal/mutant_93] DONE (PASS, rc=0)

The FIFO and request entries and the data they are written from are not in
that proof, because a full comparison including ``wr_data`` had not finished
after 15 minutes, and a version with the FIFO write data had not finished
after 25 minutes. The entries are written only by a pixel in stage 5 or by
padding, which needs an open segment and therefore such a pixel. The stage 5
registers load under a gate enabled by ``s4_valid``, which the mutant sets
only in the first cycle of a reset, and the next pixel reloads them before
it can write. This step is argued, not proved.

``stream_busy_in_reset`` compares two stream inputs whose ``pipeline_busy``
may differ only while the reset is asserted, as the mutant lane's ``busy``
does. Its outputs may differ in such a cycle, and the proof asks for every
output equal outside reset, payloads while their valid is high.
It did not finish within its 600 s, which is not a pass::

   SBY  6:51:30 [../../build/formal/stream_busy_in_reset] engine_0: Starting new anytime pass, reusing clauses.
   SBY ---- Keyboard interrupt or external termination signal ----
   make: *** [verify.mk:64: mutant-proofs] Error 1

An earlier version that asked for every output equal in every cycle failed
at once, because ``frame_begin`` follows ``pipeline_busy`` within the reset
cycle and ``pixel_first`` keeps the value it loaded there while
``pixel_valid`` is low, which no consumer reads.

No. 94 stays a survivor: the lane-level proof passes, but its effect through
the stream input is not proved at the ports.

No. 107 is not equivalent. Without ``pair_valid`` the lane admits one more
pixel whenever an even pixel waits in the pair register, so ``s_axis_tready``
falls later while the write-back path is full. The NoC stall run shows it at
the ports: the count of pixels whose code has left and whose state word is
not written, with the write channel stopped behind a tile-cache miss, is 138
with the mutant and 140 with the RTL, and both runs pass. The Interface
Specification leaves the timing of that backpressure free, because only a
NoC slower than its stated service fills the write-back path, so no check of
the specification can catch the mutant, and there is no equivalence to
prove. R03's property check that neither design writes into a full FIFO is
still not in the repository. A loosened admission (``occupancy <= 7``) also
passes every run; ``occupancy <= 8`` fails the NoC stall run in frame 1.

4. Not run or not checked
=========================

- No proof exists in the repository for No. 22 or No. 1.
- The mutant and coverage figures above are from the scratch bench; the
  committed bench gives none until the two RTL faults of section 1 are
  fixed.
- The gate-level bench (gatesim) was not run.
