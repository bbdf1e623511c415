# ----------------------------------------------------------------------------
# settings.tcl  Layout settings by stage of the flow
# ----------------------------------------------------------------------------

source flow/kit.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site               asap7sc7p5t
set target_utilization 0.52
set aspect_ratio       1.5
# Core outline fixed at RTL freeze (run R06): 52% utilization at 1.5:1
set frozen_core        {313.632 207.360}
set min_core_height    182.0
set core_margin        2.16
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Rows under 14 um beside a macro get no taps, so macros abut (within the halo)
# or leave at least that much. Channels are 14 um of rows plus two halos.
set macro_halo    1.08
set min_row_strip 14.0
set bank_channel  16.2
set fifo_channel  16.2
set sad_channel   40.176
set east_strip    15.12
set fifo_south    17.28
set fifo_west     15.12

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# A VDD and a VSS strap in each pitch take about 15 M6 tracks of 135 (0.288 um
# straps) and 23 M7 tracks of 135 (0.544 um), under 15% and 25%.
set m6_strap 0.288
set m6_pitch 8.64
set m7_strap 0.544
set m7_pitch 8.64

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------
set min_route_layer     M2
set max_route_layer     M7
set min_clk_route_layer M4
set place_density       0.62
