.. ----------------------------------------------------------------------------
.. r06_signoff.rst  Netlist fixes for sign-off and the second pass to GDS
.. ----------------------------------------------------------------------------

==========================================
R06 Netlist fixes and second pass to GDS
==========================================

The first full sign-off run (R05 run g) failed gate-level simulation, power
and IR drop, the RTL comparison, the electrical check and the structure
check. Run h rebuilt the design from synthesis with the fixes below and took
it to GDS with the same back-end scripts, at eight threads.

1. Causes and fixes
===================

Gate-level simulation, power and IR drop stopped before they ran::

   ERROR power  error run: the final netlist lacks the RTL's ports scan_in,
   scan_out, s_axis_tdata, s_axis_tuser, m_axis_tdata and 10 more

Synthesis ran ``splitnets -ports``, which turns each bus port into single-bit
ports named ``bus[i]``, so the netlist's ports no longer matched the RTL's
buses. Synthesis now keeps bus ports whole, and the stitch stage finds a port
bit under either name.

The electrical check found 247 pins over the 0.32 ns slew limit at SS, the
worst at 13.78 ns. All were on tie nets: ``hilomap -singleton`` gave the whole
design one TIEHI and one TIELO cell, and one tie net reached 18 gates across
the die. Without ``-singleton`` every constant load gets its own tie cell
(646 tie cells in run h). The same check found ``scan_in[15]`` wired straight
to its chain's first flip-flop. The stitch stage now puts a port buffer behind
every ``scan_in`` pin, as it already did in front of every ``scan_out`` pin.

The RTL comparison reported::

   fail registers: 1482 of 14929 registers' next states differ from the RTL
   note: 1861 registers of the RTL have no partner: ...
   note: 1790 registers of the final netlist have no partner: ...

Of the 1,861 registers without a partner, 1,524 were the fitter's vector
store, a 256-entry array. Synthesis's memory passes merged its 257 write
ports and widened it to two words of 1,536 bits, so its flip-flops were named
``store[0][0]`` to ``store[1][1535]`` while a plain reading of the RTL names
them ``store[k][b]``. Most of the rest were state registers that FSM
extraction had recoded. Synthesis now maps register arrays to flip-flops
(``memory_collect``, ``memory_map``) before any memory pass, and runs without
FSM extraction, so every register keeps its RTL name. On the synthesized
netlist of run h, compared by ``signoff run --only rtl`` in a scratch folder,
the figures became:

===================================  ================  ==============
Figure                               R05 run g         Run h (synth)
===================================  ================  ==============
Registers compared                   14,929            16,822
Next states that differ              1,482             36
Next states left to random runs      10                231
Macro inputs that differ             132               0
Outputs that differ                  3                 0
RTL registers without a partner      1,861             0
===================================  ================  ==============

The 36 bits that still differ are the three 12-bit variance fields of the
update lane's sorted state word (``u_update_lane.s5_state``). The lane alone,
synthesized by the same script and compared in the same way, passes every
item (ports, outputs, registers, clocks, resets), and the cone of each of
these registers holds the same flip-flops in the flat netlist as in the lane
alone. Why the flat comparison differs is not known yet.

The synthesized design grew from 93,309 to 94,433 cells (the tie cells and
the unshared array logic).

The constant outputs (address bits 4:0, upper burst-length bits and the
reserved bits of each output code) and the unused ``s_axis_tlast`` are now
listed under ``[[allow]]`` with their reasons.

2. Placement and back end
=========================

Run h placed the new netlist with the scripts of R04 run g. Placed timing at
SS with estimated parasitics came out at -47.9 ps on ``clk_core`` (one
endpoint, ``u_matcher.beat_valid`` to ``search_seq[2]``, whose first net fans
out widely) and +26.8 ps on ``clk_noc``. The tree's repair closed it. Figures
are from build/flow/reports of run h.

==============================  ===================  ===================
Figure                          R05 run g            R06 run h
==============================  ===================  ===================
Cells after placement           not recorded         107,694
Clock buffers                   3,260                3,210
Setup / hold after the tree     +11.1 / +6.8 ps      +11.3 / +7.9 ps
Hold buffers at global route    not recorded         2,053
Setup / hold after global rt    +5.3 / -2.9 ps       -1.1 / -13.7 ps
Global-route overflow           0                    0
Route stage time                49 min               79 min
Router violations               0                    0
Setup / hold, routed, extracted +11.0 / +2.0 ps      -40.5 / -20.3 ps
==============================  ===================  ===================

Global routing found 562 hold misses, down to -86 ps, mostly on the NoC
read-data registers (``u_mem_port.rd_ram_write_data``) and the inputs of the
crossing register files, and mended them with 2,053 buffers. The routed and
extracted design missed setup by 40.5 ps on 26 endpoints of the matcher's SAD
columns (``pair_sum``) and hold by 20.3 ps on 32 endpoints.

The first ECO round stopped in setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   '_105800_/Y' and net '_041992_' at grid (45885, 132525): found route to 1
   pins, expected 3

Rebuffering rebuilds a net's tree from its global route, which detailed
routing has replaced. The ECO now mends setup by threshold swaps and sizing
only. The round then met setup and hold on its own estimates (+2.8 and
+4.4 ps, 71 cells and 151 nets changed, 0 router violations, 35 minutes), but
the extraction of its result read -6.4 ps of setup on two ``pair_sum``
endpoints and -18.2 ps of hold at FF on the window macros' ``ce_in``. The
sign-off run on that GDS (h1 below) read the same figures. A second ECO
round, a make stage of its own (``eco2``), reads the first round's database
with parasitics extracted from it, and takes margins of 5 ps for the wires
that it adds. It changed 117 cells and 256 nets (estimates +2.8 ps setup and
+6.6 ps hold). The first round was not run again after the script took its
round parameter, because its commands are unchanged.

3. Gate-level bench
===================

With whole bus ports the gate-level bench ran for the first time. In the run
on the first ECO round's GDS (h1), 22 of its 24 items passed, and the
``noc_stall`` run failed on both netlists from one of its four power-up
states::

   fail final/test=noc_stall: fails from seed3: BENCH FAIL luma of frame 3
   at 0021001f80 holds 84848585 for pixel beat 2016, which carried 84848789

The same failure appears on the RTL when the RTL bench is started from
random register values (Verilator ``+verilator+rand+reset+2
+verilator+seed+3``), so it is not a netlist fault. At the end of the run the
memory had answered 3,059 of the 3,072 write bursts: the bench checked the
last frame's luma buffer 2,000 core cycles after the last output beat, while
NoC stalls still held 13 bursts back. Started from the same state with a
40,000-cycle drain, the run wrote all 3,072 bursts and passed. The
specification lets the NoC stall writes for any time, so the bench now ends a
run whose burst count is known only once the memory has answered every burst
(or after 200,000 cycles, when the burst-count check then fails). With that
change the run passes from seeds 3 and 4 and from the default state.

4. Sign-off runs
================

Two full runs of ``signoff run signoff/bgc.toml -j 11`` read run h. Run h1
read the GDS after the first ECO round and was stopped after 2,811 s, once
the second round was ready, before routing, clocks, sdc, constrained,
exceptions, goals and record had reported. Run h2 read the GDS after the
second round, with the bench's drain fix and the new crossing entry, and with
``--record``. The table below gives each check's result.

==============  ======================================  ======================================
Check           h1 (after ECO round 1)                  h2 (after ECO round 2)
==============  ======================================  ======================================
gatesim         22 of 24 (noc_stall from seed 3)        pass, 24 of 24
crossings       1 unlisted (wr_cmd write_count[3])      pass
rtl             36 next states differ                   36 next states differ
slack           setup -6.4 ps (2 ends), hold -18.2 ps   hold -2.3 ps at FF (1 end)
electrical      87 pins over slew, worst 0.444 ns       88 pins over slew, worst 0.444 ns
ir              VDD 9.94%, VSS 18.5%                    VDD 9.94%, VSS 18.5%
clocks          not reported                            port skew over on both clocks
routing         not reported                            pass
power           pass                                    pass
Other checks    pass or N/A                             pass or N/A
==============  ======================================  ======================================

Run h2 also passed routing (3,680 s), goals (469 pixels per 1,000 cycles,
latency 15 cycles) and macros, and wrote its 16 main figures to
runs/signoff.csv (``--record``), among them 185.9 mW of power for the
workload at TT, 16,030 um2 of cell area and 942 mm of wire. It ended::

   SIGNOFF FAIL bgc (not signed off): 23 passed; failed: slack, clocks; open:
   rtl, ir, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The slack and port-skew misses were added to the pending list after the run,
so a run on the same GDS would end SIGNOFF OPEN; that run was not made.

The remaining hold miss of h2 runs from ``scan_in[4]`` through the port
buffer that the stitch stage now adds, to the first flip-flop of chain 4. The
flow's own timing, on OpenROAD's extraction, read +4.8 ps of hold at FF for
the same database.

The port-skew miss is new. Sign-off holds the clock arrivals at each clock's
port registers within 5% of the period about their mean. In run h the NoC
registers that capture ``m_axi_rdata`` (``u_mem_port.rd_ram_write_data``)
are clocked up to 92 ps after the mean of 244 ps at SS (limit 62.5 ps), and 5
of the 156 core port registers are up to 62 ps off (limit 45.5 ps). The tree
builder balances all sinks of a clock together, and nothing gives the port
registers a branch of their own.

The first IR figure is 9.94% on VDD and 18.5% on VSS, static, with the
workload's power at TT and the bump feed points of the plan. The worst point
on both rails is the NoC crossing register file ``g_rd_ram[0]`` in the
south-west corner, and standard cells in that corner sag by 120 mV on VSS.
The VSS bumps of the plan's lattice sit on rows from 50 um up and columns
from 46 um across, so that corner is about 60 um from its nearest VSS feed.
The grid was not analysed further in this run.

The project's own checks on run h (``make -k checks selftest-checks
check-power-sources``) passed except the clock check, and each failed its bad
input as it must. The figures are below.

==================  ===========================================================
Check               Run h
==================  ===========================================================
check_scan          16 chains, 16,602 flip-flops, every bit seen at scan_out
check_xprop         control outputs known from core cycle 32 of reset
check_slvt          15.7% SLVT (at most 28%)
check_grid          M6 11.1%, M7 16.4% of tracks (at most 15% and 25%)
check_census        M8, M9, V7, V8, V9 and Pad empty
check_util          55.9% (at most 70%)
check_clocks        clk_core skew 255.6 ps (SS), 168.8 ps (FF), insertion
                    462.3 ps; clk_noc skew 188.3 ps (SS), 149.5 ps (FF),
                    insertion 360.0 ps (limits 45, 62 and 350 ps)
power sources       the committed feed points match the routed grid
==================  ===========================================================

5. Not done
===========

The ECO does not yet run ``repair_design`` for the slew misses, and no round
mends the last hold endpoint or the port skew. The grid and bump plan were
not reworked for the IR figure. The clock trees were not rebuilt with the
fitter's gated branches, the macro clock pins and the port registers
balanced on their own. The cause of the 36 differing register bits in the
flat RTL comparison was not found.
