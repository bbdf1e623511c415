.. ----------------------------------------------------------------------------
.. r04_placement.rst  Placement of the full design and the RTL timing rounds
.. ----------------------------------------------------------------------------

======================================
R04 Placement and RTL timing rounds
======================================

The full design was taken through ``make place`` (synthesis, floorplan, scan
swap, pins, macros, power grid, timing-driven global placement, design repair,
legalization) several times while the RTL was fixed. Figures are at the SS
corner with 5% derates, the locked uncertainties and placement-estimated
parasitics, in the functional mode, from build/flow/reports/place_timing_func.txt
of each run. The table below lists the runs.

====  ==========================================  =========  ========  ==========  ===========
Run   Change before the run                       clk_core   clk_noc   TNS         Cells (syn)
====  ==========================================  =========  ========  ==========  ===========
a     First real RTL, 16 SAD columns (stale)      -3,503     +29       -104.6 ns   107,211
b     8 SAD columns                                -581      -98       -224.7 ns    89,874
c     First RTL timing round                       -391      -67         -8.6 ns    91,411
d     Scan enable released for repair              -216      -47        -12.1 ns    91,877
e     Second RTL round, fitter clock gates         -104      -37         -7.3 ns    93,283
f     Lane settings copies, one-sum match test,     -73      +61         -0.5 ns    93,309
      south pin order
g     Test inputs held during setup repair           +2.0     +60          0.0 ns    93,309
====  ==========================================  =========  ========  ==========  ===========

Run a placed a matcher whose minimum tree was not pipelined; its worst path
ran 4.36 ns from a column's SAD register through 33 cells to ``best_column``.

Run b had 2,038 violating endpoints. The classes were the memory port's link
clear (a flip-flop driving the link state into every client and into the read
credit, -581 ps), the read grant into the command and tag FIFOs (-295 ps),
the tile cache's state-present decision fanning out to about 1,600 endpoints
in the stream input and configuration (-135 ps), the fitter's single-cycle
13 x 13 multipliers and 43-bit divider steps (-306 ps) and the lane's match
product (-99 ps). The first RTL round registered the link state at its source
and in each unit, made the upstream advance a register behind a one-entry
hold stage, computed the read grant from registered counts, and pipelined the
fitter's multipliers, divider and multiply-accumulate.

Run c left 133 endpoints. A trial ``repair_timing`` on its database cleared
every class but one, the tile cache's read-data ready crossing the die to the
memory port's output buffer (-569 ps after repair). Run d showed that the
scan enable had never been buffered, because case analysis held it during
repair (171 ns of slew at every SE pin); the placement stage now releases the
test inputs for its repairs. The second RTL round registers each client's
ready inside the memory port, with a spare fill register in the tile cache,
and removes the remaining link-state chains, the matcher's row-base multiply
and the lane's match-factor fan-out.

The remaining port path ``rst_noc_n`` to ``m_axi_wvalid`` (-47 ps in run d) is
the raw reset gating of the handshake outputs: the pin is on the north edge and
the AXI pins on the south, and the path has 900 - 500 ps to cross the die.

Floorplan figures of run d, from build/flow/reports/floorplan.txt and
pdn_tracks.txt: core 310.2 x 207.4 um (aspect 1.50), 52.0% utilization at the
floorplan and 54% after placement, core height above the 182 um that two rows
of tile-cache banks need, M6 grid 11.1% and M7 grid 16.3% of their tracks.
check_floorplan.py met every target and ``signoff run --early`` on the placed
database passed lock, placement (taps), sdc, constrained and exceptions.

Run e left two classes in the update lane. The first, -104 ps, ran from the
configuration register ``lane_rho`` across the die into the variance step
shifters of all three modes::

   u_config.lane_rho[0]$_SDFFE_PP0P_/QN   51.86   (SDFHx1_ASAP7_75t_L)
   _088274_/Y                            124.11   (INVx1_ASAP7_75t_R)
   ... five BUFx2 on the way east ...
   u_update_lane.s4_step[0][14]$_DFF_P_/D  945.87 arrival, -103.69 slack

The second, -93 ps, summed the three partial squares of the match test and
then compared the sum with the limit (OR5 and OR4 trees after a 24-bit add).
The lane now keeps registered copies of every setting, the shift amounts once
per mode, and forms the match test as one signed sum of the limit and the
three partial squares, which synthesis maps to one carry-save tree and one
carry chain. The port path from ``rst_noc_n`` to ``m_axi_wvalid`` (-37 ps)
ran from the middle of the north edge to the east end of the south edge, so
the AXI valids and readies were moved to the middle of the south edge.

Run f met clk_noc (+61 ps) but still showed -73 ps on clk_core, from the tile
cache's pixel tag register into the lane's first-stage subtract, and -57 ps
from the memory port's link state into the read-client ready. The placement
log showed that the setup repair had never reached them::

   [INFO RSZ-0094] Found 16470 endpoints with setup violations.
   0*  ... -1718.467 ... u_mem_port.rd_ram_write_data\[103\]$_DFFE_PP_/SE
   final ... -476.669 ... 13738 u_mem_port.u_wr_cmd.entry\[50\]$_DFFE_PP_/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.

The test inputs are released during placement so that the scan-enable net is
buffered, and they were still released during ``repair_timing``, which then
spent its moves on functional-mode paths into the SE pins that no mode times.
The placement stage now holds ``scan_en`` and ``test_mode`` again before the
setup repair. In run g the repair ended at +2.6 ps before legalization, and
the placed design meets both clocks at the slow corner in the functional mode
(+2.0 ps on clk_core, +60 ps on clk_noc, no negative slack), with 93,309
synthesized cells. The shift mode has 526 ps of slack.

Floorplan figures of run g, from build/flow/reports/floorplan.txt and
pdn_tracks.txt: core 313.2 x 207.4 um, 52.0% utilization at the floorplan and
54% after placement, M6 grid 11.1% and M7 grid 16.4% of their tracks.

Not run on the databases of runs e to g: routing. The database of run e was
taken through the back end (record R05). A trial on the database of run b reached the clock tree (-426 ps,
4,769 hold buffers) and global route without overflow (-260 ps after repair);
its detailed route was stopped.
