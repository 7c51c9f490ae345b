# vychegda-str sign-off configuration

include = "signoff/vychegda_str.limits.toml"
design = "design.json"

# Each tool's time-out is stretched for 120,000 cells.
patience = 4

# The flow's folder and the final database's, which is the ECO's output.
[vars]
flow = "build/flow"
final = "build/flow/eco"

[files]
synth = "$flow/1_synth.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories: the kit's views, with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps the flip-flops for scan flip-flops and stitches the chains, so the synthesized netlist and the RTL have neither."

# Synthesis names a register after one of the nets that it drives, which may be
# the net beyond a module port, so each source below is matched by a pattern
# that fits either name and each entry is pinned to its synchronizer by "to".

# lane FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["gen_lane*.u_fifo.*wr_*"]
to = ["gen_lane*.u_fifo.u_wr_gray_sync.stage1*"]
reason = "The write pointer is a Gray count, so at most one bit changes between two core clock edges. Its top bit may carry the binary count's name, which is equal."

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane*.u_fifo.*rd_*"]
to = ["gen_lane*.u_fifo.u_rd_gray_sync.stage1*"]
reason = "The read pointer is a Gray count, so at most one bit changes between two lane clock edges. Its top bit may carry the binary count's name, which is equal."

# The FIFO words cross inside the fakeregfile_32x46 macros, written at the lane
# clock and read at core_clk only at addresses that the synchronized write
# pointer has passed. No path crosses outside the macros, so they need no entry.

# lane status levels
[[crossing]]
scheme = "synchroniser"
from = ["gen_lane*.u_fifo.*overflow*"]
to = ["gen_lane*.u_fifo.u_overflow_sync.stage1*"]
reason = "The overflow toggle changes once per dropped word, and the core detects each change as an edge."

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane*.u_fe_reset.stage2*"]
to = ["gen_lane*.u_fifo.u_up_sync.stage1*"]
reason = "The lane ready level is the released lane reset, a level that holds for the whole time the lane runs."

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["*port_req*"]
to = ["u_reg_bank.u_req_sync.stage1*"]
reason = "The request is a level of a four-phase handshake and stays high until the acknowledge returns."

[[crossing]]
scheme = "synchroniser"
from = ["*port_ack*"]
to = ["u_reg_port.u_ack_sync.stage1*"]
reason = "The acknowledge is a level of a four-phase handshake and stays high until the request falls."

[[crossing]]
scheme = "qualified"
from = ["*port_we*", "*port_addr*", "*port_wdata*"]
reason = "The access is loaded a cfg_clk cycle before the request rises and held until the acknowledge returns, and the core takes it only after the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["*port_rdata*"]
reason = "The read data is loaded before the acknowledge rises and held until the request falls, and reg_port takes it only after the synchronized acknowledge."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe*_n", "rst_cfg_n"]
reason = "Every reset pin asserts asynchronously and is released through a two-stage reset synchronizer in each domain that it clears."

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each lane chain passes from its first rising-edge flip-flop to the falling-edge capture flip-flops through a DLLx1 lockup latch, so that every stage shifts once per lane clock cycle."

# coverage: branches that no legal input reaches
[[coverage.exclude]]
module = "quarter_cos_rom"
text = ["default: value = 11'd0;"]
reason = "Both slicer table indices lie between 0 and 256, so the default of the case is never selected."

[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_out_n = scan_mode ? rst_in_n : stage2;"]
reason = "Only scan_mode, which is held low outside scan test, bypasses the synchronizer."

[[coverage.exclude]]
module = "farrow_interp"
text = ["if (rounded > 15'sd2047) begin", "end else if (rounded < -15'sd2048) begin"]
reason = "Eight-bit samples keep the interpolated value between -640 and 635, well inside the s12 limits."

[[coverage.exclude]]
module = "apsk_slicer"
text = ["assign magnitude = (cordic_x[CORDIC_STAGES] > 15'sd2047) ? 10'd1023"]
reason = "The CORDIC output is at most 1,492 for interpolated values within -640 to 635, so the magnitude never reaches its limit of 1,023."

[[coverage.exclude]]
module = "mm_detector"
text = ["if (error_scaled > (SUM_BITS-10)'(32767)) begin", "end else if (error_scaled < -(SUM_BITS-10)'(32768)) begin"]
reason = "Interpolated values within 640 and decisions within 1,023 keep the scaled error within 5,115, far inside the s16 limits."

[[coverage.exclude]]
module = "trial_correlator"
text = ["header_open <= (format_symbols < 16'd4) ? '0"]
reason = "A frame is 90 header symbols plus whole slots of 90 and pilot blocks of 36, and no table entry gives a 16-bit length below 4."
