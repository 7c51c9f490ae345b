# Floorplan settings

# outline and macros
# The outline is frozen at RTL freeze: route-07's cells filled this die to
# 53.9% after the tree and repair, which had added 6% to the placed cells. The
# top level plans around these figures, so they are not derived from the cell
# area again. Both sides and the margin are whole groups of eight rows or whole
# sites, so the core edges lie on the M4 tracks (0.048 um).
set die_width 181.116
set die_height 235.440
set core_margin 2.16
set aspect_ratio 1.3
set target_utilization 0.54
set growth 0.06
set track_rows 8
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0
set macro_channel 8.0

# Table 0's pins face table 1, so the channel between them holds the logic
# at those pins. At 8 um the router found no way out of some of them.
set table_channel 24.0
set capture_width 10.8
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# pins
set pin_layer_side M4
set pin_layer_edge M5
set lane_pin_pitch 0.576
set east_pin_pitch 0.96
set north_pin_pitch 0.768
set south_pin_pitch 0.96

# power grid
set rail_width 0.018
set rail_pitch 0.54
# straps by layer: width, spacing, pitch and offset
set straps {
  M5 {0.12 0.072 5.4 0.3}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 0.544 10.8 2.0}
  M8 {1.6 1.6 10.8 2.0}
  M9 {1.6 1.6 10.8 2.0}
}
# M5 straps over the lane FIFOs: width, spacing, pitch and offset from the macro's edge
set register_file_cells {fakeregfile_32x46}
set register_file_straps {0.12 0.072 1.08 0.3}
set via6_cut_pitch 0.078
set via8_cut_pitch 0.114

# strip along each macro pin edge that holds no power strap or via on M4 and M5,
# outside the macro and inside it (um)
set pin_keepout_outside 3.5
set pin_keepout_inside 0.5
