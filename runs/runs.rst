.. ----------------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ----------------------------------------------------------------------------

==========
Flow runs
==========

Each row is a run of the flow on the full design. Timing is at the SS corner
in the functional mode with placement-estimated parasitics unless the stage
says otherwise; hold, overflow and DRC have no figure until the stage that
measures them is reached. From the clock tree on, WNS core is the worst setup
slack of both clocks and hold is the worst at either corner. The records (R01
to R17) give the causes and fixes.

=====  ======  =========  =========  =========  =========  =========  ========  =====  ==========
Run    Record  Stage      WNS core   WNS NoC    TNS        Hold       Overflow  DRC    Cell area
=====  ======  =========  =========  =========  =========  =========  ========  =====  ==========
a      R01     place      -3,503 ps  +29 ps     -104.6 ns                                15,245 um2
b      R04     place      -581 ps    -98 ps     -224.7 ns
b      R04     cts        -426 ps               -286.6 ns  +6.7 ps
b      R04     global rt  -260 ps               -77.6 ns   +4.0 ps    0
c      R04     place      -391 ps    -67 ps     -8.6 ns                                  13,389 um2
d      R04     place      -216 ps    -47 ps     -12.1 ns
e      R04     place      -104 ps    -37 ps     -7.3 ns                                  13,697 um2
e      R05     cts        +10.9 ps              0          +5.4 ps
e      R05     global rt  +4.0 ps               0          -12.6 ps   0
e      R05     route      -3.5 ps                          -9.1 ps    0         0
f      R04     place      -73 ps     +61 ps     -0.5 ns                                  13,697 um2
g      R04     place      +2.0 ps    +60 ps     0                                        13,697 um2
g      R05     cts        +11.1 ps              0          +6.8 ps
g      R05     global rt  +5.3 ps               0          -2.9 ps    0
g      R05     final      +11.0 ps                         +2.0 ps    0         0
h      R06     place      -47.9 ps   +26.8 ps   -0.05 ns                                 13,775 um2
h      R06     cts        +11.3 ps              0          +7.9 ps
h      R06     global rt  -1.1 ps               -0.001 ns  -13.7 ps   0
h      R06     route      -40.5 ps              -0.34 ns   -20.3 ps   0         0
h      R06     eco        -6.4 ps               -0.008 ns  -18.2 ps   0         0
h      R06     eco2       +3.0 ps               0          +4.8 ps    0         0
i      R07     final      +3.0 ps                          +4.8 ps    0         0
j      R07     cts        +10.8 ps              0          +7.9 ps
j      R07     global rt  +4.6 ps                          -21.7 ps   0
j      R07     route      -30.7 ps                         -35.4 ps   0         0
j      R07     eco        -15.6 ps                         -16.6 ps   0         0
j      R07     eco2       +5.8 ps               0          +4.7 ps    0         0
j0     R08     global rt  -11.2 ps              -0.012 ns  -8.0 ps    0
j1     R08     global rt  -1.9 ps               -0.002 ns  -17.6 ps   0
k      R09     place      +18.9 ps   +71.5 ps   0                                        12,385 um2
k      R09     cts        +10.7 ps              0          +9.9 ps
l      R09     place      +9.0 ps    +54.1 ps   0                                        12,402 um2
l      R09     cts        +10.6 ps              0          +9.1 ps
l      R09     global rt  +5.1 ps               0          -0.8 ps    0
m      R09     place      +0.4 ps    +51.8 ps   0                                        12,381 um2
m      R09     cts        +11.8 ps              0          -1.4 ps
m      R09     global rt  +5.0 ps               0          -3.8 ps    0
m      R09     route      -14.6 ps                         -31.5 ps   0         0
m      R09     eco2       +1.6 ps               0          +4.4 ps    0         0
o      R11     place      +0.4 ps    +51.8 ps   0                                        12,381 um2
o      R11     cts        +11.0 ps              0          +9.7 ps
o      R11     global rt  +5.2 ps               0          -2.0 ps    0
o      R11     route      -11.5 ps                         -22.1 ps   0         0
o      R11     eco        +7.0 ps                          -5.5 ps    0         0
o      R11     eco2       +6.9 ps               0          +5.0 ps    0         0
p      R12     place      +0.4 ps    +51.8 ps   0                                        12,381 um2
p      R12     cts        +11.7 ps              0          +9.7 ps
p      R12     global rt  +5.6 ps               0          -3.8 ps    0
p      R12     route      -32.9 ps                         -14.3 ps   0         0
p      R12     eco        +0.2 ps                          -7.9 ps    0         0
p      R12     eco2       +0.1 ps               0          +4.6 ps    0         0
q      R13     place      +0.4 ps    +51.8 ps   0                                        12,381 um2
q      R13     cts        +10.1 ps              0          +9.7 ps
q      R13     global rt  +5.2 ps               0          -0.3 ps    0
q      R13     route      -7.0 ps                          -21.0 ps   0         0
q      R13     eco        +6.8 ps                          -0.4 ps    0         0
q      R13     eco2       +6.8 ps               0          +3.4 ps    0         0
u      R15     place      +5.9 ps    +26.1 ps   0                                        12,336 um2
u      R15     cts        +10.2 ps              0          +9.4 ps
u      R15     global rt  +6.7 ps               0          +4.9 ps    0
u      R15     route      -14.4 ps                         -14.3 ps   0         0
u      R15     eco        +1.7 ps                          +0.8 ps    0         0
u      R15     eco2       +1.7 ps               0          +0.8 ps    0         0
r      R14     place      +0.4 ps    +51.8 ps   0                                        12,381 um2
r      R14     cts        +10.1 ps              0          +9.7 ps
r      R14     global rt  +5.2 ps               0          -0.3 ps    0
r      R14     route      -7.0 ps                          -21.0 ps   0         0
r      R14     eco        -28.3 ps                         -0.8 ps    0         0
r      R14     eco2       -37.7 ps              -0.04 ns   +5.0 ps    0         0
s      R14     eco        -23.8 ps                         -0.8 ps    0         0
s      R14     eco2       +6.7 ps               0          +5.0 ps    0         0
t      R14     eco        +6.7 ps                          -0.7 ps    0         0
t      R14     eco2       +6.7 ps               0          +2.9 ps    0         0
v      R17     eco        +4.1 ps                          +0.8 ps    0         0
v      R17     eco2       +6.0 ps               0          +2.9 ps    0         0
=====  ======  =========  =========  =========  =========  =========  ========  =====  ==========

An empty field was not measured at that stage. Runs j0 and j1 are global
routes of run j's clock-tree database with route.tcl's repairs but without
pin access, j0 with run j's grid and j1 with the reworked grid of R08.
Runs k and l are the gated RTL of R09; run k's outline had shrunk, and both
were stopped in detailed routing (R09). Run m rebuilt the gated RTL from an
empty build folder and went through the sign-off (R09), which read +1.6 ps of
setup and +5.0 ps of hold. Runs o, p and q (R11 to R13) repeat run m's synthesis
and placement byte for byte with a changed clock-tree stage. Runs r, s and t
(R14) repeat run q's clock-tree and routed databases byte for byte with a
changed ECO stage; run s reran the ECO in run r's build folder and run t in
a copy of it. Run u (R15) built the mended RTL of R15 from an empty build
folder, and its eco2 round found nothing to mend. Run v (R17) reran run u's
ECO with round 2 mending within its margins, in a copy of run u's build
folder, so its earlier stages are run u's. Run i rebuilt run h's design
from an empty build folder, and its final row is the flow's own timing of its
last database. The route, eco and eco2 rows of runs h and j and the final
rows of runs g and i are timed on parasitics extracted from
the routed database after the stage. Cell area is the synthesized
standard-cell area with scan flip-flops, as the floorplan stage reports it; macros add 20,055 um2. The route row of run e is
timed on parasitics extracted from the routed database, and its DRC figure is
the router's own count.
