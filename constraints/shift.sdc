# vychegda-str scan shift mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# clocks
# Every clock, the core clock included, runs at 100 MHz from the tester.
foreach clock {core_clk fe_clk0 fe_clk1 fe_clk2 fe_clk3 cfg_clk} {
  create_clock -name $clock -period 10000 [get_ports $clock]
  set_clock_uncertainty -setup 300 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory views are typical only, so their delays get 10% each way.
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# test on
# Shift mode holds the scan enable and the test mode high, so every scan
# flip-flop loads its scan input, the clock gates pass the clock, and the
# reset pins reach the flip-flops past the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# on-chip neighbors
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# mean clock arrivals
foreach clock {core_clk fe_clk0 fe_clk1 fe_clk2 fe_clk3 cfg_clk} {
  set outside($clock) [at_mean_arrival $clock]
}

# scan chains
set chain_clocks {fe_clk0 fe_clk1 fe_clk2 fe_clk3 cfg_clk}
lappend chain_clocks core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
set chain 0
foreach chain_clock $chain_clocks {
  set_input_delay {*}$outside($chain_clock) -min 0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside($chain_clock) -max 5000 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside($chain_clock) -min 0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside($chain_clock) -max 5000 [get_ports "scan_out\[$chain\]"]
  incr chain
}

# east: carrier-recovery neighbor
set east_outputs [get_ports {cr_sym* cr_valid* cr_slot* cr_pilot* cr_pls_code*}]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports cr_phase*]
set_input_delay {*}$outside(core_clk) -max 5000 [get_ports cr_phase*]
set_output_delay {*}$outside(core_clk) -min 0 $east_outputs
set_output_delay {*}$outside(core_clk) -max 5000 $east_outputs

# north: register port
set north_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set north_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside(cfg_clk) -min 0 $north_inputs
set_input_delay {*}$outside(cfg_clk) -max 5000 $north_inputs
set_output_delay {*}$outside(cfg_clk) -min 0 $north_outputs
set_output_delay {*}$outside(cfg_clk) -max 5000 $north_outputs

# west lanes
# The lane pins feed only the double-data-rate capture flip-flops, which load
# their scan inputs while shifting, so the pins carry no test data. Half of
# those flip-flops capture on the falling edge, 5 ns after the launch, which a
# 5 ns input delay cannot meet, so the lane pins are cut in this mode.
foreach lane {0 1 2 3} {
  set lane_ports [get_ports fe_lane${lane}_*]
  set_input_delay {*}$outside(fe_clk$lane) -min 0 $lane_ports
  set_input_delay {*}$outside(fe_clk$lane) -max 5000 $lane_ports
  set_false_path -from $lane_ports
}

# resets
# The tester holds every reset released while shifting, and with scan_mode
# high the reset pins reach the flip-flops past the synchronizers. The pins
# get an input delay against their own clock only so that no input is left
# unconstrained. The bound to half the shift period replaces that clock, and
# the hold checks are cut because the pins do not change during shift.
set_input_delay {*}$outside(core_clk) 0 [get_ports rst_core_n]
set_input_delay {*}$outside(cfg_clk) 0 [get_ports rst_cfg_n]
foreach lane {0 1 2 3} {
  set_input_delay {*}$outside(fe_clk$lane) 0 [get_ports rst_fe${lane}_n]
}
set reset_ports [get_ports {rst_core_n rst_fe*_n rst_cfg_n}]
set_max_delay 5000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# clock-domain crossings
# The chains never mix clock domains, so no shift data crosses between clocks.
# The functional crossings, still present at the scan flip-flops' data pins,
# are bounded to half the shift period without clock latency, and their hold
# checks are cut.
foreach clock {fe_clk0 fe_clk1 fe_clk2 fe_clk3 cfg_clk} {
  set_max_delay 5000 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks core_clk]
  set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $clock]
}
