# vychegda-str functional mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# core clock
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane clocks
foreach lane {0 1 2 3} {
  create_clock -name fe_clk$lane -period 2666.7 [get_ports fe_clk$lane]
  set_clock_uncertainty -setup 80 [get_clocks fe_clk$lane]
  set_clock_uncertainty -hold 8 [get_clocks fe_clk$lane]
}

# register port clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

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

# test off
# Functional mode holds the scan enable and the test mode low, so the scan
# muxes pass functional data and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# on-chip neighbors
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# west lanes
# Each sample is valid from 200 ps before to 200 ps after its own edge of the
# lane clock, so it changes no sooner than 200 ps after one edge and settles
# 200 ps before the next (1333.35 - 200). The delays count from the clock pin.
foreach lane {0 1 2 3} {
  set lane_ports [get_ports fe_lane${lane}_*]
  set_input_delay -clock fe_clk$lane -min 200 $lane_ports
  set_input_delay -clock fe_clk$lane -max 1133.4 $lane_ports
  set_input_delay -clock fe_clk$lane -clock_fall -min 200 -add_delay $lane_ports
  set_input_delay -clock fe_clk$lane -clock_fall -max 1133.4 -add_delay $lane_ports
}

# east: carrier-recovery neighbor
set core_outside [at_mean_arrival core_clk]
set east_outputs [get_ports {cr_sym* cr_valid* cr_slot* cr_pilot* cr_pls_code*}]
set_input_delay {*}$core_outside -min 0 [get_ports cr_phase*]
set_input_delay {*}$core_outside -max 578 [get_ports cr_phase*]
set_output_delay {*}$core_outside -min 0 $east_outputs
set_output_delay {*}$core_outside -max 578 $east_outputs

# north: register port
set cfg_outside [at_mean_arrival cfg_clk]
set north_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set north_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg_outside -min 0 $north_inputs
set_input_delay {*}$cfg_outside -max 4500 $north_inputs
set_output_delay {*}$cfg_outside -min 0 $north_outputs
set_output_delay {*}$cfg_outside -max 4500 $north_outputs

# scan ports
# The chains shift only in shift mode. With scan_en held low no scan input is
# loaded and nothing samples a scan output. Each scan input gets the shift
# mode's budget against the mean arrival of its chain's clock, and its setup is
# bounded to half the shift period, so that the first flip-flop of each chain
# keeps a constrained scan input and the flow repairs its hold check, which
# shift mode times at the same edge. The scan outputs are cut.
set chain_clocks {fe_clk0 fe_clk1 fe_clk2 fe_clk3 cfg_clk}
lappend chain_clocks core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
set chain_outside(core_clk) $core_outside
set chain_outside(cfg_clk) $cfg_outside
foreach lane {0 1 2 3} {
  set chain_outside(fe_clk$lane) [at_mean_arrival fe_clk$lane]
}
set chain 0
foreach chain_clock $chain_clocks {
  set_input_delay {*}$chain_outside($chain_clock) 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock $chain_clock 0 [get_ports "scan_out\[$chain\]"]
  incr chain
}
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# resets
# Each reset asserts asynchronously and is released by a synchronizer in every
# domain that it clears. The pins get an input delay against their own clock
# only so that no input is left unconstrained. The bound to one core clock
# period replaces that clock, and the removal checks are cut because the
# synchronizers retime the release.
set_input_delay -clock core_clk 0 [get_ports rst_core_n]
set_input_delay -clock cfg_clk 0 [get_ports rst_cfg_n]
foreach lane {0 1 2 3} {
  set_input_delay -clock fe_clk$lane 0 [get_ports rst_fe${lane}_n]
}
set reset_ports [get_ports {rst_core_n rst_fe*_n rst_cfg_n}]
set_max_delay 888.9 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# clock-domain crossings
# The lane clocks and cfg_clk are asynchronous to core_clk. Every path between
# them ends in a two-stage synchronizer or on data that a synchronized pointer
# or handshake holds stable. Each is bounded to one core clock period without
# clock latency, which keeps the Gray pointer bits within one period of each
# other, and its hold check is cut. No path joins two lane clocks or a lane
# clock and cfg_clk, so those pairs need no exception.
foreach clock {fe_clk0 fe_clk1 fe_clk2 fe_clk3 cfg_clk} {
  set_max_delay 888.9 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks core_clk]
  set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $clock]
}
