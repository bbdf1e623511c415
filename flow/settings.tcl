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
# VDD and VSS straps alternate at half the pitch. M6 and M7 take the widest
# width of the kit's width table, and each strap is centred on a track, where
# it takes 11 tracks with its 0.072 um wide-wire spacing: 22 of 150 M6 tracks
# (14.7%) and 22 of 90 M7 tracks (24.4%). Offsets place the first strap centre
# on a track, from the core's corner.
set m5_strap          0.12
set m5_pitch          5.4
set m5_offset         0.300
set m6_strap          0.544
set m6_pitch          9.6
set m6_offset         0.864
set m7_strap          0.544
set m7_pitch          5.76
set m7_offset         0.864
set macro_m5_pitch    2.16
set regfile_m5_pitch  1.08

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------
set min_route_layer     M2
set max_route_layer     M7
set min_clk_route_layer M4
set place_density       0.62
