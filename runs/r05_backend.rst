.. ----------------------------------------------------------------------------
.. r05_backend.rst  First passes of the back end to GDS
.. ----------------------------------------------------------------------------

================================
R05 Back end to GDS
================================

The back end (scan stitching, clock tree with repair, global and detailed
routing with repair, extraction, ECO, final database and GDS) ran twice at
eight threads. Run e took the placed database of run e in R04 (commit 03d650c,
before the lane changes) through every stage as a trial of the scripts. Run g
took the placed database of run g (commit 06d9918) through the same stages,
and its GDS is the one that the full sign-off run reads. Figures are from
build/flow/reports of each run: cts.txt, route_global_timing.txt, route.txt,
eco.txt and final.txt. The timing of the last two lines of the table below is
on parasitics that OpenROAD extracted with the kit's rules, at SS for setup
and at both corners for hold, in the functional mode.

=========================  ==================  ==================
Figure                     Run e               Run g
=========================  ==================  ==================
Scan chains                16 (14 + 2)         16 (14 + 2)
Clock buffers              3,148               3,260
Setup after the tree       +10.9 ps            +11.1 ps
Hold after the tree        +5.4 ps             +6.8 ps
Setup after global route   +4.0 ps             +5.3 ps
Hold after global route    -12.6 ps            -2.9 ps
Global-route overflow      0                   0
Router violations          0                   0
Setup, routed, extracted   -3.5 ps             +11.0 ps
Hold, routed, extracted    -9.1 ps             -7.2 ps
Endpoints mended by ECO    4 setup, 14 hold    13 hold
Setup after ECO            +4.7 ps (est.)      +11.0 ps
Hold after ECO             +5.4 ps (est.)      +2.0 ps
Route stage time           57 min              49 min
ECO stage time             41 min              17 min
=========================  ==================  ==================

The ECO mends hold on the routed database with ``repair_timing -hold`` and,
for endpoints that it leaves, a buffer on each endpoint's own load pin, and
then routes the touched nets again. It changed 29 cells and 58 nets in run g,
and its detailed route ended with no violation.

The clock trees do not meet the plan's targets. OpenSTA's skew report on the
final database of run g reads::

   Clock clk_core
    404.23 source latency u_fitter.ring_run$_SDFFE_PP0P_/CLK ^
   -140.74 target latency u_fitter.u_store_gate.u_icg/CLK ^
    282.62 setup skew

The tree builder balances the gated branches of the fitter against the free
ones only coarsely, and the flip-flops' insertion delay of about 400 ps is
above the 350 ps of the plan. Timing is met with these trees, so the
mismatch costs margin, not function. The fix that remains is a tree that is
built per gated branch with its own balancing, and a shorter trunk.

Not run on these databases: the full sign-off of run e. The full sign-off of
run g is recorded in the runs table and in the README.
