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
set cap_margin 10
set setup_margin 0
