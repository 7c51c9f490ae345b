# vychegda-str: limits from the requirements (ASAP7, flat block)
kind = "block"
kit = "asap7"
cells = 50000

# core_clk 1.125 GHz; setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "fe_clk*"
modes = ["func"]
period_ns = 2.6667
uncertainty_ns = [0.008, 0.08]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift: all six clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west lanes: valid 200 ps before to 200 ps after each edge of the lane clock
[[timing.port]]
name = "fe_lane*"
modes = ["func"]
input_ns = [0.2, 1.1334]
against = "pin"
both_edges = true

# east: carrier-recovery neighbor
[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

# north: register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan shift: test ports timed at half the 100 MHz period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port, every mode: an on-chip neighbor drives and loads it
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# static IR drop judged at the slow corner, where the targets are set
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_32x46 = 1.5

# sustained output rate at 3.0 GS/s in and 2.05 samples per symbol
[[goal]]
figure = "bench_out_mbaud"
min = 1460

# outline at RTL freeze: 54% utilization of a die 1.3 times as tall as wide
[[goal]]
figure = "die_area_um2"
max = 42650
