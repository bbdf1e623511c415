.. ----------------------------------------------------------------------------
.. r08_grid.rst  Power grid and bump map for the IR-drop limit
.. ----------------------------------------------------------------------------

===========================================
R08 Power grid and bump map for the IR drop
===========================================

Run j (R07) ended with a static drop of 69.6 mV on VDD (9.94%) and 129 mV on
VSS (18.5%) against 17.5 mV, both worst at the register file
``u_mem_port.g_rd_ram[0]`` at (6.34, 33.36) um. This record reads where that
drop sat, and judges the reworked grid and bump map on run j's placed design
before any routing. No routing run and no sign-off run was made with the new
grid.

1. Method
=========

Every drop figure comes from sign-off's own IR script of run j
(``signoff/bgc/ir/VDD.tcl`` and ``VSS.tcl``): the same instance powers, the
kit's resistances as sign-off sets them, and the feed points as M7 boxes of
the strap's width. Only the database and the feed points change. A design is
judged on run j's placed database (``place.odb``) with its VDD and VSS special
wiring and pins removed and the grid rebuilt by the commands of
``flow/pdn.tcl``. The 18.1 mW of instances that the placed design does not yet
hold (clock tree, hold and ECO buffers) are left out, so the analysis sees
167.7 of the 185.9 mW. Run j's own grid, judged the same way (design A0),
reads 71.0 mV and 126 mV against sign-off's 69.6 and 129 mV on the routed
design.

The drop of each layer was read from the analysis' own files: the resistor
network (``write_pg_spice``) and the current of every segment
(``-em_outfile``) give the drop across each via, and the voltages of the cell
and macro pins anchor the via stacks from below. The figures below give the
drop at the via nodes of each layer in a window around the point.

The cost on routing was judged on run j's clock-tree database (``cts.odb``)
with the grid replaced in the same way, because the placed design routes its
clock nets of up to 11,184 pins unbuffered and does not converge. The global
route uses route.tcl's layers and adjustment (0.25) at four threads, without
``pin_access``, which took over 20 minutes there; slack is OpenROAD's SS
figure on global-route parasitics before any repair.

2. Where run j's drop sat
=========================

The table gives the worst pin drop in mV in a window around each point, split
into the M7 and M6 mesh up to the M7 nodes of the V6 arrays in the window
(bump feed included), the V6 arrays and M6 down to the V5 arrays, and the
rest down to the worst pin (V5, M5 and the V1 to V4 stack and rails under
cells, or V4 and the M4 supply bars of a macro). Each split is the mean over
the via nodes in the window. Coordinates are in um.

======================================  ====  =====  ==========  ======  ===========
Point (run j, routed)                   Net   Drop   M7/M6 mesh  V6, M6  Below M6
======================================  ====  =====  ==========  ======  ===========
``g_rd_ram[0]``, (2, 19) to (11, 47)    VDD   69.6   61.5        2.6     5.5
``g_rd_ram[0]``                         VSS   129.4  123.5       1.2     4.7
Cells midway, (145, 70) to (155, 80)    VDD   13.8   12.4        0.4     1.0
Cells midway                            VSS   24.5   20.9        1.1     2.5
Bank 3, (284, 125) to (301, 209)        VDD   41.1   34.6        5.2     1.3
Bank 3                                  VSS   11.5   9.1         1.1     1.4
East strip, (301, 150) to (316, 200)    VDD   41.0   40.8        0.0     0.2
South-west strip, (2, 2) to (20, 17)    VDD   48.0   42.1        1.8     4.1
South-west strip                        VSS   119.4  116.1       0.2     3.2
======================================  ====  =====  ==========  ======  ===========

Nearly all of the drop sat in the M7 and M6 mesh. At the VDD bump (25, 25),
over ``g_rd_ram[0]``, the feed point was one 0.544 um square on one strap. The
M7 strap dropped 6.0 mV to the first crossing, and that crossing's V6 array
(six cuts, 1.37 ohm) 12.6 mV, carrying 9.2 mA of the bump's 10.2 mA. M6 then
carried the current 17 um west to the macro's straps for about 42 mV. The VSS
lattice had no bump below y = 50 um or west of x = 46 um, so the south-west
corner took 116 to 124 mV on VSS in the mesh alone. The register file's own
connection took 5.5 mV on VDD: V5 0.6, M5 2.1, V4 0.8 and the M4 bars 2.0 mV.
Under cells, the stacks and rails took under 0.5 mV.

Sign-off's instance powers put 144.3 mW in the 22 macros: each macro carries
its Liberty power plus the fixed figure of the specification, so a register
file draws 6.75 mW (28.8 W/mm2), a bank 7.09 mW, a window 6.1 mW and a queue
4.59 mW. The eight register files, in a row 135 um long, draw 29% of the
supply current in 6% of the core. The cells between the macros draw about
0.92 W/mm2.

3. Changes
==========

The grid (``flow/pdn.tcl``, values in ``flow/settings.tcl``):

- M7 straps 0.544 um at a 5.76 um pair pitch (was 8.64 um), each centred on
  a track, 24.5% of the M7 tracks (was 16.4%).
- M6 straps 0.544 um at a 9.6 um pair pitch (was 0.288 um at 8.64 um), 14.8%
  of the M6 tracks (was 11.1%). 0.544 um is the widest width of the kit's
  width table for M6 and M7.
- V6 arrays at an 80 nm cut pitch both ways, 7 x 7 cuts at each crossing
  (were 3 x 2 at 340 by 80 nm).
- M5 straps over the register files at a 1.08 um pair pitch (were 2.16 um):
  seven or eight straps of each net across each file. The other macros keep
  2.16 um, the cells 5.4 um.

The bump map (``scripts/power_sources.py``): 26 bumps of each net (one per
2,500 um2 of core), each pad centred on an M7 strap of its net so that it lands
on three, with feed points every 1 um along each of them (45 a bump, was one or
two). Two rows stand over the register-file row, 25.5 um apart, with a bump of
each net over every file or abutting pair. Three rows of 12 columns cover the
rest, nets alternating along each row and from row to row. The script checks
the count, the 25 um spacing and the 45 um reach over the whole core and fails
on a miss. On run j's routed DEF, whose straps stand 8.64 um apart, it failed
as it must::

   FAIL power_sources: VDD (16.12, 20.69) and VSS (37.72, 20.69) stand 21.60 um apart; ...

It writes the sign-off feed points (``signoff/bgc_power.toml``) and the bump
map (``doc/bump_map.rst``) from the routed DEF after the final stage, and
``make check-power-sources`` compares both with the committed copies.

4. Designs judged
=================

Each design was judged as described in section 1. The figures are the worst
pin drop of the analysis on each rail, with the point where it falls.

======  ===============================================  ===================  ===================  ============  ========  ============  =====================
Design  Grid and bumps                                   VDD (mV, where)      VSS (mV, where)      M6 / M7       Overflow  Wire length   Setup WNS after GR
======  ===============================================  ===================  ===================  ============  ========  ============  =====================
A0      Run j's grid and bump lattice                    71.0 ``rd_ram[0]``   126 ``rd_ram[0]``    11.1 / 16.4%  0         1,139,465 um  -87.7 ps (NoC -28.9)
B       New grid, bump columns (each net in its column)  29.9 ``wr_ram[1]``   31.3 ``rd_ram[0]``   14.8 / 24.5%  0         1,149,772 um  -305.9 ps (NoC +29.5)
B2      New grid, rows, second row S V S V from x = 4    14.3 ``wr_ram[0]``   23.0 ``wr_ram[2]``   14.8 / 24.5%  as B      as B          as B
B3      New grid, rows, second row V S V S from x = 31   13.7 ``wr_ram[0]``   30.7 ``rd_ram[0]``   14.8 / 24.5%  as B      as B          as B
B4      New grid, rows over each register file group     13.4 ``queue[1]``    12.3 ``queue[0]``    14.8 / 24.5%  as B      as B          as B
D       B4, the cells' M5 straps at 2.7 um (were 5.4)    13.2 ``queue[1]``    12.0 ``queue[0]``    14.8 / 24.5%  0         1,155,865 um  -245.9 ps (NoC +10.0)
======  ===============================================  ===================  ===================  ============  ========  ============  =====================

Setup WNS is the worst slack on global-route parasitics before any repair.
B4 is the committed design. Design B put the bumps in columns of one net with
the plan's uniform density; the drop moved to the register-file row, where
both nets came from bumps up to 26 um away in x. B2 and B3 added a second row
over the files with four bumps each, which helped the files under them and
left others (``wr_ram[2]`` on VSS in B2, ``rd_ram[0]`` on VSS in B3) to a bump
of one net only. B4 puts a bump of each net over every file group. Design D
doubles the cells' M5 straps. It routes without overflow, but it gains only
0.2 to 0.3 mV, because M5 under the cells takes under 0.5 mV in B4, and its
twice as many M2 to M5 stacks take 4.6% of the M3 and 2.5% of the M4
resources, where the cells' pins are reached. The cells' M5 straps were
therefore kept at 5.4 um.

The analysis printed for B4::

   Net              : VDD
   Total power      : 1.68e-01 W
   Average IR drop  : 3.26e-03 V
   Worstcase IR drop: 1.34e-02 V
   Net              : VSS
   Average IR drop  : 3.00e-03 V
   Worstcase IR drop: 1.23e-02 V

The drop of B4 by layer, split as in section 2:

======================================  ====  =====  ==========  ======  ===========
Point (B4, placed)                      Net   Drop   M7/M6 mesh  V6, M6  Below M6
======================================  ====  =====  ==========  ======  ===========
``g_rd_ram[0]``                         VDD   10.1   5.2         0.6     4.3
``g_rd_ram[0]``                         VSS   8.6    4.1         0.6     3.9
``g_rd_ram[3]``                         VDD   11.5   5.9         1.1     4.5
``g_rd_ram[3]``                         VSS   9.5    4.6         0.8     4.1
``g_queue[1]``, (76, 91) to (92, 112)   VDD   13.4   9.3         0.9     3.4
``g_queue[0]``, (19, 91) to (35, 112)   VSS   12.3   8.7         0.3     3.3
Cells midway                            VDD   3.0    2.4         0.1     0.5
Cells midway                            VSS   1.3    0.5         0.1     0.7
Bank 3                                  VDD   4.8    3.3         0.3     1.2
Bank 3                                  VSS   6.0    4.6         0.1     1.3
======================================  ====  =====  ==========  ======  ===========

The drop at the register files is now about half mesh and half their own
connection: M5 across the 28 um file between the M6 straps 9.6 um apart (about
2 mV) and the M4 bars (about 2 mV), at which sign-off attaches the file's
current at the middle of each bar. The queues (12.7 W/mm2) are the worst
points. They stand 6 to 28 um above the row at y = 84 um.

5. Cost on routing
==================

The grid takes 5.4% of the derated M6 resources and 7.3% of the M7 resources
that run j's grid left. The table compares both grids on run j's clock-tree
database: the global route alone, and then route.tcl's repairs (design
repair, setup repair with a 5 ps margin, hold repair) with their incremental
global routes.

=====================================  ====================  ====================
Figure                                 A0 (run j's grid)     B4 (new grid)
=====================================  ====================  ====================
Overflow                               0                     0
Wire length                            1,139,465 um          1,149,772 um
M6 / M7 usage                          20.5% / 5.5%          21.3% / 5.9%
Setup WNS before repair, core / NoC    -87.7 / -28.9 ps      -305.9 / +29.5 ps
Setup WNS, TNS after repair            -11.2 ps, -12.2 ps    -1.9 ps, -1.9 ps
Hold WNS after repair                  -8.0 ps               -17.6 ps
Buffers for setup / hold               222 / 315             214 / 276
=====================================  ====================  ====================

Before repair the worst paths run from the tile cache's lane state into the
update lane and cross the banks. M4 and below are blocked over a bank, so
those nets cross on M6, which the grid now takes 14.7% of (10.4% before). On
the worst path three nets grew from 16.5, 17.8 and 20.0 fF to 23.4, 25.5 and
22.7 fF. The repairs buffer them as they did before, and after repair setup
is no worse. Hold after repair is 9.6 ps worse, which the ECO rounds mend
in the flow.

6. Not run, and open points
===========================

- No routing or sign-off run was made with the new grid, so the routed drop,
  the routed track shares (check_grid) and the DRC of the new V6 arrays are
  not measured. The V6 cut spacing is 48 nm against the deck's 45 nm.
- The placed design leaves out 18.1 mW of the routed design's instances. The
  same analysis of B4's grid and bumps on run j's clock-tree database, which
  holds 185.9 mW of them, reads 14.5 mV (2.07%) on VDD at ``g_queue[1]`` and
  13.5 mV (1.93%) on VSS at ``clkbuf_7_0_0_clk_core_regs`` (78.7, 29.7). The
  routed design is expected close to these figures.
- ``g_rd_ram[0]`` still stands against the west edge, 17.3 um above the south
  edge, so the plan's rule that no register file stands in a core corner is
  not met. The macros were not moved, which would need a new placement. With
  a bump of each net over it, it reads 10.1 mV on VDD and 8.6 mV on VSS,
  below the worst.
- Global routing ran without ``pin_access``, and the repaired comparison of
  section 5 was made for A0 and B4 only.
- M4 carries no straps (plan, section 6.2), and the cells' M5 straps keep
  their 5.4 um pitch although design D routed without overflow at 2.7 um.
- The bump rows are placed by the register-file row and by fixed heights. A
  floorplan change moves the first two with the files; the script then checks
  the spacing and reach rules again and fails on a miss.
- The feed points committed in ``signoff/bgc_power.toml`` were written from
  this grid on the placed design. The flow's pdn stage on run j's macro
  database gives the same file. They must be regenerated from the routed
  DEF (``make power-sources``) after the next routed run.
