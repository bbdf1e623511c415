.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst  First full synthesis and the SAD column count
.. ----------------------------------------------------------------------------

=====================================
R01 First synthesis and SAD_COLUMNS
=====================================

The whole RTL was synthesized for the first time with ``make synth`` (Yosys,
LVT, RVT and SLVT at the SS corner, unit hierarchy kept for the count) at
``SAD_COLUMNS`` = 16. The count by unit is given below, from
build/flow/reports/synth_cells_by_unit.txt of that run.

=================  ==========  =========  ===============  ===============
Unit               16 columns  8 columns  Plan             Flip-flops at 8
=================  ==========  =========  ===============  ===============
``u_matcher``      41,533      24,223     22,000           1,947
``u_fitter``       18,610      18,776     8,000            5,043
``u_update_lane``  20,475      20,382     5,000            3,482
``u_mem_port``     11,382      11,343     5,000            2,264
``u_tile_cache``   6,898       6,899      6,000            982
``u_stream_in``    3,340       3,324      2,000            724
``u_config``       2,401       2,401      1,500            514
``u_warp``         2,463       2,417      with tile cache  221
``u_stream_out``   91          91         500              20
Resets and top     21          21                          6
Total              107,211     89,874     50,000           15,203
=================  ==========  =========  ===============  ===============

Both runs have the reworked fitter described below.

Diagnosis. Each SAD column costs about 1,830 cells, and the rest of the
block is about 75,000 cells, so no value of ``SAD_COLUMNS`` from 8 to 24
reaches 50,000. The design plan's rule is to take the value nearest to the
planned size and to correct the plan, never to add or remove logic to reach
it. ``SAD_COLUMNS`` is therefore 8, which makes a block take 5 passes of 33
offsets of 16 rows (2,640 cycles). The bench cases' matcher budgets were
raised to 3,200 cycles a block, and all twelve runs pass.

The largest departures from the plan are the update lane (three 12 x 12
squares and three 12 x 8 products a pixel, five stages of three 40-bit modes)
and the fitter. The fitter was reduced from 26,197 to 18,321 cells by keeping
its inlier residuals as running sums along the grid in place of eight
partial-product multipliers (bit-exact with the reference model on 130
random fits a seed).

Not checked here: the count after scan swap, tree and repair, which the
placement record gives.
