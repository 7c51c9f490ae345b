# Placement settings

# global placement
set place_density 0.60
set place_padding 1
set place_timing_overflow 30
# CI places without timing weights (PLACE_TIMING_DRIVEN=0) to stay within its
# time; the layout flow always weights
set place_timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
set min_clock_layer M4

# scan: chains by clock port, core chains balanced
set scan_domains {
  fe_clk0 {0}
  fe_clk1 {1}
  fe_clk2 {2}
  fe_clk3 {3}
  cfg_clk {4}
  core_clk {5 6 7 8 9 10 11 12}
}
set scan_band 10.0
set lockup_cell DLLx1_ASAP7_75t_L
set scan_first_stage {\.stage1(\\?\[[0-9]+\\?\])?(\$_\w+_)?$}

# repair
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx4_ASAP7_75t_L
set slew_margin 10

# scan-enable tree (flow/scan_enable.tcl): buffer, fanout and half perimeter
# (um) of each group, from the SE pins up; the last line serves every level
# above. An SE pin loads about 1 fF, so a leaf drives about 45 fF with its
# wires, and its longest wire stays short enough that its resistance does not
# set the slew. The span doubles a level above, since a fixed span split the
# few top buffers two by two, one level after another, across the die.
set scan_enable_levels {
  {BUFx6f_ASAP7_75t_R 32 24}
  {BUFx8_ASAP7_75t_R 12 60}
  {BUFx12f_ASAP7_75t_R 8 120}
  {BUFx12f_ASAP7_75t_R 8 1000}
}
set cap_margin 10
set setup_margin 0
