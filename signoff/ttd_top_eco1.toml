include = "signoff/ttd_top.limits.toml"
design = "designs/ttd_top_eco1.json"
patience = 2

[files]
synth = "build/eco1/synth/ttd_top.v"
def = "build/eco1/final/ttd_top.def"
gds = "build/eco1/final/ttd_top.gds"

# release 1.2's routed top, which the ECO changes
[frozen]
start = "build/ttd_top/final/ttd_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_obs_path.u_capture.timeout$_SDFFE_PP0P_"]
reason = "the time-out's status register, which the ECO adds as a new sink of its neighbour invalid's clock net"

# bounds on the change, from the patch's estimate made before the first ECO run
[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "cells_removed"
max = 260

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/ttd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttd_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "ttd_lane"
lef = "build/ttd_lane/abstract/ttd_lane.lef"
gds = "build/ttd_lane/final/ttd_lane.gds"
lib = { slow = "build/ttd_lane/abstract/ttd_lane_slow.lib", typical = "build/ttd_lane/abstract/ttd_lane_typical.lib", fast = "build/ttd_lane/abstract/ttd_lane_fast.lib" }

# the bench must see the time-out moved by one cycle
[[fault]]
patch = "eco/eco1/faults/timeout_one_cycle_late.patch"
fails = "bench"

# clocks that the specification's table derives from clk_dac, with its period and uncertainty
[[timing.clock]]
name = ["clk_dac_gated", "dac_clk_out_*"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028235]

# test ports in functional mode, where they carry no data: the lanes' clk_half share
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 1.129411]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.941176]

# AHB-Lite's htrans[0] tells a SEQ transfer from a NONSEQ one, which the slave treats alike
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave starts a transfer on htrans[1] alone, since it answers SEQ and NONSEQ transfers alike"

# resets
[[crossing]]
scheme = "other"
from = ["rst_dac_n"]
to = ["u_lane*"]
modes = ["func"]
reason = "each lane takes rst_dac_n at its lane_rst_n pin and releases it through its own synchronizers on clk_dac and clk_half, which the lane's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_dac_n", "rst_obs_n", "rst_thru_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released by a two-stage synchronizer in each domain they reset"

[[crossing]]
scheme = "other"
from = ["rst_dac_n", "rst_obs_n", "rst_thru_n"]
modes = ["shift"]
reason = "held inactive while the chains shift; the synchronizers stay out of the chains"

# register file handshakes between hclk and clk_half
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_update_handshake.request", "u_regfile.u_update_handshake.ack", "u_regfile.u_access_handshake.request", "u_regfile.u_access_handshake.ack", "u_regfile.u_access_handshake.busy_flag"]
reason = "four-phase request and acknowledge of the configuration update and of window and status accesses, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_update_handshake.holding", "u_regfile.u_update_handshake.holding_mask"]
reason = "holding registers frozen on hclk from the update request until its acknowledge returns, taken on clk_half once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_access_handshake.request_addr", "u_regfile.u_access_handshake.request_data", "u_regfile.u_access_handshake.request_kind"]
reason = "access request held on hclk until its acknowledge returns, taken on clk_half once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_access_handshake.half_read_data"]
reason = "read data held on clk_half while the acknowledge is high, taken on hclk once the synchronized acknowledge is seen"

# clk_half state seen from hclk and clk_obs
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_half_monitor.half_count[2]", "u_clocks.u_reset_half.stage2"]
reason = "a slow toggle of clk_half and the clk_half domain's reset state, each through a two-stage synchronizer"

# observation FIFO between clk_obs and clk_half
[[crossing]]
scheme = "synchroniser"
from = ["u_obs_path.u_fifo.wr_gray", "u_obs_path.u_fifo.rd_gray"]
reason = "Gray-coded pointers of the 16-entry FIFO, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_obs_path.u_fifo.clear_req", "u_obs_path.u_fifo.wr_cleared", "u_obs_path.u_fifo.wr_run", "u_obs_path.u_fifo.wr_overflow"]
reason = "clear request and its answer, the write side's run state and the sticky overflow flag, levels each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_obs_path.u_fifo.mem"]
reason = "FIFO words, read on clk_half only below the synchronized write pointer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's own flops stitched into the sixteen chains after global placement"

[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram_256x64 = 3.0

# One bump a rail every 40 um in both directions over the whole die, each a 16 um pad centred
# on one of its rail's M9 straps (VDD at 7.608 + 40k um, VSS midway at 22.608 + 40k um), in five
# rows 40 um apart. Each pad feeds its strap at five points, 4 um apart, along its footprint.
# The die's east end has no VDD strap at 567.608, so the last VDD column stands on the last
# VDD strap at 557.608, 30 um from the one before it.
sources.VDD = [
  ["M9", 7.608, 12], ["M9", 7.608, 16], ["M9", 7.608, 20], ["M9", 7.608, 24], ["M9", 7.608, 28],
  ["M9", 47.608, 12], ["M9", 47.608, 16], ["M9", 47.608, 20], ["M9", 47.608, 24], ["M9", 47.608, 28],
  ["M9", 87.608, 12], ["M9", 87.608, 16], ["M9", 87.608, 20], ["M9", 87.608, 24], ["M9", 87.608, 28],
  ["M9", 127.608, 12], ["M9", 127.608, 16], ["M9", 127.608, 20], ["M9", 127.608, 24], ["M9", 127.608, 28],
  ["M9", 167.608, 12], ["M9", 167.608, 16], ["M9", 167.608, 20], ["M9", 167.608, 24], ["M9", 167.608, 28],
  ["M9", 207.608, 12], ["M9", 207.608, 16], ["M9", 207.608, 20], ["M9", 207.608, 24], ["M9", 207.608, 28],
  ["M9", 247.608, 12], ["M9", 247.608, 16], ["M9", 247.608, 20], ["M9", 247.608, 24], ["M9", 247.608, 28],
  ["M9", 287.608, 12], ["M9", 287.608, 16], ["M9", 287.608, 20], ["M9", 287.608, 24], ["M9", 287.608, 28],
  ["M9", 327.608, 12], ["M9", 327.608, 16], ["M9", 327.608, 20], ["M9", 327.608, 24], ["M9", 327.608, 28],
  ["M9", 367.608, 12], ["M9", 367.608, 16], ["M9", 367.608, 20], ["M9", 367.608, 24], ["M9", 367.608, 28],
  ["M9", 407.608, 12], ["M9", 407.608, 16], ["M9", 407.608, 20], ["M9", 407.608, 24], ["M9", 407.608, 28],
  ["M9", 447.608, 12], ["M9", 447.608, 16], ["M9", 447.608, 20], ["M9", 447.608, 24], ["M9", 447.608, 28],
  ["M9", 487.608, 12], ["M9", 487.608, 16], ["M9", 487.608, 20], ["M9", 487.608, 24], ["M9", 487.608, 28],
  ["M9", 527.608, 12], ["M9", 527.608, 16], ["M9", 527.608, 20], ["M9", 527.608, 24], ["M9", 527.608, 28],
  ["M9", 557.608, 12], ["M9", 557.608, 16], ["M9", 557.608, 20], ["M9", 557.608, 24], ["M9", 557.608, 28],
  ["M9", 7.608, 52], ["M9", 7.608, 56], ["M9", 7.608, 60], ["M9", 7.608, 64], ["M9", 7.608, 68],
  ["M9", 47.608, 52], ["M9", 47.608, 56], ["M9", 47.608, 60], ["M9", 47.608, 64], ["M9", 47.608, 68],
  ["M9", 87.608, 52], ["M9", 87.608, 56], ["M9", 87.608, 60], ["M9", 87.608, 64], ["M9", 87.608, 68],
  ["M9", 127.608, 52], ["M9", 127.608, 56], ["M9", 127.608, 60], ["M9", 127.608, 64], ["M9", 127.608, 68],
  ["M9", 167.608, 52], ["M9", 167.608, 56], ["M9", 167.608, 60], ["M9", 167.608, 64], ["M9", 167.608, 68],
  ["M9", 207.608, 52], ["M9", 207.608, 56], ["M9", 207.608, 60], ["M9", 207.608, 64], ["M9", 207.608, 68],
  ["M9", 247.608, 52], ["M9", 247.608, 56], ["M9", 247.608, 60], ["M9", 247.608, 64], ["M9", 247.608, 68],
  ["M9", 287.608, 52], ["M9", 287.608, 56], ["M9", 287.608, 60], ["M9", 287.608, 64], ["M9", 287.608, 68],
  ["M9", 327.608, 52], ["M9", 327.608, 56], ["M9", 327.608, 60], ["M9", 327.608, 64], ["M9", 327.608, 68],
  ["M9", 367.608, 52], ["M9", 367.608, 56], ["M9", 367.608, 60], ["M9", 367.608, 64], ["M9", 367.608, 68],
  ["M9", 407.608, 52], ["M9", 407.608, 56], ["M9", 407.608, 60], ["M9", 407.608, 64], ["M9", 407.608, 68],
  ["M9", 447.608, 52], ["M9", 447.608, 56], ["M9", 447.608, 60], ["M9", 447.608, 64], ["M9", 447.608, 68],
  ["M9", 487.608, 52], ["M9", 487.608, 56], ["M9", 487.608, 60], ["M9", 487.608, 64], ["M9", 487.608, 68],
  ["M9", 527.608, 52], ["M9", 527.608, 56], ["M9", 527.608, 60], ["M9", 527.608, 64], ["M9", 527.608, 68],
  ["M9", 557.608, 52], ["M9", 557.608, 56], ["M9", 557.608, 60], ["M9", 557.608, 64], ["M9", 557.608, 68],
  ["M9", 7.608, 92], ["M9", 7.608, 96], ["M9", 7.608, 100], ["M9", 7.608, 104], ["M9", 7.608, 108],
  ["M9", 47.608, 92], ["M9", 47.608, 96], ["M9", 47.608, 100], ["M9", 47.608, 104], ["M9", 47.608, 108],
  ["M9", 87.608, 92], ["M9", 87.608, 96], ["M9", 87.608, 100], ["M9", 87.608, 104], ["M9", 87.608, 108],
  ["M9", 127.608, 92], ["M9", 127.608, 96], ["M9", 127.608, 100], ["M9", 127.608, 104], ["M9", 127.608, 108],
  ["M9", 167.608, 92], ["M9", 167.608, 96], ["M9", 167.608, 100], ["M9", 167.608, 104], ["M9", 167.608, 108],
  ["M9", 207.608, 92], ["M9", 207.608, 96], ["M9", 207.608, 100], ["M9", 207.608, 104], ["M9", 207.608, 108],
  ["M9", 247.608, 92], ["M9", 247.608, 96], ["M9", 247.608, 100], ["M9", 247.608, 104], ["M9", 247.608, 108],
  ["M9", 287.608, 92], ["M9", 287.608, 96], ["M9", 287.608, 100], ["M9", 287.608, 104], ["M9", 287.608, 108],
  ["M9", 327.608, 92], ["M9", 327.608, 96], ["M9", 327.608, 100], ["M9", 327.608, 104], ["M9", 327.608, 108],
  ["M9", 367.608, 92], ["M9", 367.608, 96], ["M9", 367.608, 100], ["M9", 367.608, 104], ["M9", 367.608, 108],
  ["M9", 407.608, 92], ["M9", 407.608, 96], ["M9", 407.608, 100], ["M9", 407.608, 104], ["M9", 407.608, 108],
  ["M9", 447.608, 92], ["M9", 447.608, 96], ["M9", 447.608, 100], ["M9", 447.608, 104], ["M9", 447.608, 108],
  ["M9", 487.608, 92], ["M9", 487.608, 96], ["M9", 487.608, 100], ["M9", 487.608, 104], ["M9", 487.608, 108],
  ["M9", 527.608, 92], ["M9", 527.608, 96], ["M9", 527.608, 100], ["M9", 527.608, 104], ["M9", 527.608, 108],
  ["M9", 557.608, 92], ["M9", 557.608, 96], ["M9", 557.608, 100], ["M9", 557.608, 104], ["M9", 557.608, 108],
  ["M9", 7.608, 132], ["M9", 7.608, 136], ["M9", 7.608, 140], ["M9", 7.608, 144], ["M9", 7.608, 148],
  ["M9", 47.608, 132], ["M9", 47.608, 136], ["M9", 47.608, 140], ["M9", 47.608, 144], ["M9", 47.608, 148],
  ["M9", 87.608, 132], ["M9", 87.608, 136], ["M9", 87.608, 140], ["M9", 87.608, 144], ["M9", 87.608, 148],
  ["M9", 127.608, 132], ["M9", 127.608, 136], ["M9", 127.608, 140], ["M9", 127.608, 144], ["M9", 127.608, 148],
  ["M9", 167.608, 132], ["M9", 167.608, 136], ["M9", 167.608, 140], ["M9", 167.608, 144], ["M9", 167.608, 148],
  ["M9", 207.608, 132], ["M9", 207.608, 136], ["M9", 207.608, 140], ["M9", 207.608, 144], ["M9", 207.608, 148],
  ["M9", 247.608, 132], ["M9", 247.608, 136], ["M9", 247.608, 140], ["M9", 247.608, 144], ["M9", 247.608, 148],
  ["M9", 287.608, 132], ["M9", 287.608, 136], ["M9", 287.608, 140], ["M9", 287.608, 144], ["M9", 287.608, 148],
  ["M9", 327.608, 132], ["M9", 327.608, 136], ["M9", 327.608, 140], ["M9", 327.608, 144], ["M9", 327.608, 148],
  ["M9", 367.608, 132], ["M9", 367.608, 136], ["M9", 367.608, 140], ["M9", 367.608, 144], ["M9", 367.608, 148],
  ["M9", 407.608, 132], ["M9", 407.608, 136], ["M9", 407.608, 140], ["M9", 407.608, 144], ["M9", 407.608, 148],
  ["M9", 447.608, 132], ["M9", 447.608, 136], ["M9", 447.608, 140], ["M9", 447.608, 144], ["M9", 447.608, 148],
  ["M9", 487.608, 132], ["M9", 487.608, 136], ["M9", 487.608, 140], ["M9", 487.608, 144], ["M9", 487.608, 148],
  ["M9", 527.608, 132], ["M9", 527.608, 136], ["M9", 527.608, 140], ["M9", 527.608, 144], ["M9", 527.608, 148],
  ["M9", 557.608, 132], ["M9", 557.608, 136], ["M9", 557.608, 140], ["M9", 557.608, 144], ["M9", 557.608, 148],
  ["M9", 7.608, 172], ["M9", 7.608, 176], ["M9", 7.608, 180], ["M9", 7.608, 184], ["M9", 7.608, 188],
  ["M9", 47.608, 172], ["M9", 47.608, 176], ["M9", 47.608, 180], ["M9", 47.608, 184], ["M9", 47.608, 188],
  ["M9", 87.608, 172], ["M9", 87.608, 176], ["M9", 87.608, 180], ["M9", 87.608, 184], ["M9", 87.608, 188],
  ["M9", 127.608, 172], ["M9", 127.608, 176], ["M9", 127.608, 180], ["M9", 127.608, 184], ["M9", 127.608, 188],
  ["M9", 167.608, 172], ["M9", 167.608, 176], ["M9", 167.608, 180], ["M9", 167.608, 184], ["M9", 167.608, 188],
  ["M9", 207.608, 172], ["M9", 207.608, 176], ["M9", 207.608, 180], ["M9", 207.608, 184], ["M9", 207.608, 188],
  ["M9", 247.608, 172], ["M9", 247.608, 176], ["M9", 247.608, 180], ["M9", 247.608, 184], ["M9", 247.608, 188],
  ["M9", 287.608, 172], ["M9", 287.608, 176], ["M9", 287.608, 180], ["M9", 287.608, 184], ["M9", 287.608, 188],
  ["M9", 327.608, 172], ["M9", 327.608, 176], ["M9", 327.608, 180], ["M9", 327.608, 184], ["M9", 327.608, 188],
  ["M9", 367.608, 172], ["M9", 367.608, 176], ["M9", 367.608, 180], ["M9", 367.608, 184], ["M9", 367.608, 188],
  ["M9", 407.608, 172], ["M9", 407.608, 176], ["M9", 407.608, 180], ["M9", 407.608, 184], ["M9", 407.608, 188],
  ["M9", 447.608, 172], ["M9", 447.608, 176], ["M9", 447.608, 180], ["M9", 447.608, 184], ["M9", 447.608, 188],
  ["M9", 487.608, 172], ["M9", 487.608, 176], ["M9", 487.608, 180], ["M9", 487.608, 184], ["M9", 487.608, 188],
  ["M9", 527.608, 172], ["M9", 527.608, 176], ["M9", 527.608, 180], ["M9", 527.608, 184], ["M9", 527.608, 188],
  ["M9", 557.608, 172], ["M9", 557.608, 176], ["M9", 557.608, 180], ["M9", 557.608, 184], ["M9", 557.608, 188],
]
sources.VSS = [
  ["M9", 22.608, 12], ["M9", 22.608, 16], ["M9", 22.608, 20], ["M9", 22.608, 24], ["M9", 22.608, 28],
  ["M9", 62.608, 12], ["M9", 62.608, 16], ["M9", 62.608, 20], ["M9", 62.608, 24], ["M9", 62.608, 28],
  ["M9", 102.608, 12], ["M9", 102.608, 16], ["M9", 102.608, 20], ["M9", 102.608, 24], ["M9", 102.608, 28],
  ["M9", 142.608, 12], ["M9", 142.608, 16], ["M9", 142.608, 20], ["M9", 142.608, 24], ["M9", 142.608, 28],
  ["M9", 182.608, 12], ["M9", 182.608, 16], ["M9", 182.608, 20], ["M9", 182.608, 24], ["M9", 182.608, 28],
  ["M9", 222.608, 12], ["M9", 222.608, 16], ["M9", 222.608, 20], ["M9", 222.608, 24], ["M9", 222.608, 28],
  ["M9", 262.608, 12], ["M9", 262.608, 16], ["M9", 262.608, 20], ["M9", 262.608, 24], ["M9", 262.608, 28],
  ["M9", 302.608, 12], ["M9", 302.608, 16], ["M9", 302.608, 20], ["M9", 302.608, 24], ["M9", 302.608, 28],
  ["M9", 342.608, 12], ["M9", 342.608, 16], ["M9", 342.608, 20], ["M9", 342.608, 24], ["M9", 342.608, 28],
  ["M9", 382.608, 12], ["M9", 382.608, 16], ["M9", 382.608, 20], ["M9", 382.608, 24], ["M9", 382.608, 28],
  ["M9", 422.608, 12], ["M9", 422.608, 16], ["M9", 422.608, 20], ["M9", 422.608, 24], ["M9", 422.608, 28],
  ["M9", 462.608, 12], ["M9", 462.608, 16], ["M9", 462.608, 20], ["M9", 462.608, 24], ["M9", 462.608, 28],
  ["M9", 502.608, 12], ["M9", 502.608, 16], ["M9", 502.608, 20], ["M9", 502.608, 24], ["M9", 502.608, 28],
  ["M9", 542.608, 12], ["M9", 542.608, 16], ["M9", 542.608, 20], ["M9", 542.608, 24], ["M9", 542.608, 28],
  ["M9", 22.608, 52], ["M9", 22.608, 56], ["M9", 22.608, 60], ["M9", 22.608, 64], ["M9", 22.608, 68],
  ["M9", 62.608, 52], ["M9", 62.608, 56], ["M9", 62.608, 60], ["M9", 62.608, 64], ["M9", 62.608, 68],
  ["M9", 102.608, 52], ["M9", 102.608, 56], ["M9", 102.608, 60], ["M9", 102.608, 64], ["M9", 102.608, 68],
  ["M9", 142.608, 52], ["M9", 142.608, 56], ["M9", 142.608, 60], ["M9", 142.608, 64], ["M9", 142.608, 68],
  ["M9", 182.608, 52], ["M9", 182.608, 56], ["M9", 182.608, 60], ["M9", 182.608, 64], ["M9", 182.608, 68],
  ["M9", 222.608, 52], ["M9", 222.608, 56], ["M9", 222.608, 60], ["M9", 222.608, 64], ["M9", 222.608, 68],
  ["M9", 262.608, 52], ["M9", 262.608, 56], ["M9", 262.608, 60], ["M9", 262.608, 64], ["M9", 262.608, 68],
  ["M9", 302.608, 52], ["M9", 302.608, 56], ["M9", 302.608, 60], ["M9", 302.608, 64], ["M9", 302.608, 68],
  ["M9", 342.608, 52], ["M9", 342.608, 56], ["M9", 342.608, 60], ["M9", 342.608, 64], ["M9", 342.608, 68],
  ["M9", 382.608, 52], ["M9", 382.608, 56], ["M9", 382.608, 60], ["M9", 382.608, 64], ["M9", 382.608, 68],
  ["M9", 422.608, 52], ["M9", 422.608, 56], ["M9", 422.608, 60], ["M9", 422.608, 64], ["M9", 422.608, 68],
  ["M9", 462.608, 52], ["M9", 462.608, 56], ["M9", 462.608, 60], ["M9", 462.608, 64], ["M9", 462.608, 68],
  ["M9", 502.608, 52], ["M9", 502.608, 56], ["M9", 502.608, 60], ["M9", 502.608, 64], ["M9", 502.608, 68],
  ["M9", 542.608, 52], ["M9", 542.608, 56], ["M9", 542.608, 60], ["M9", 542.608, 64], ["M9", 542.608, 68],
  ["M9", 22.608, 92], ["M9", 22.608, 96], ["M9", 22.608, 100], ["M9", 22.608, 104], ["M9", 22.608, 108],
  ["M9", 62.608, 92], ["M9", 62.608, 96], ["M9", 62.608, 100], ["M9", 62.608, 104], ["M9", 62.608, 108],
  ["M9", 102.608, 92], ["M9", 102.608, 96], ["M9", 102.608, 100], ["M9", 102.608, 104], ["M9", 102.608, 108],
  ["M9", 142.608, 92], ["M9", 142.608, 96], ["M9", 142.608, 100], ["M9", 142.608, 104], ["M9", 142.608, 108],
  ["M9", 182.608, 92], ["M9", 182.608, 96], ["M9", 182.608, 100], ["M9", 182.608, 104], ["M9", 182.608, 108],
  ["M9", 222.608, 92], ["M9", 222.608, 96], ["M9", 222.608, 100], ["M9", 222.608, 104], ["M9", 222.608, 108],
  ["M9", 262.608, 92], ["M9", 262.608, 96], ["M9", 262.608, 100], ["M9", 262.608, 104], ["M9", 262.608, 108],
  ["M9", 302.608, 92], ["M9", 302.608, 96], ["M9", 302.608, 100], ["M9", 302.608, 104], ["M9", 302.608, 108],
  ["M9", 342.608, 92], ["M9", 342.608, 96], ["M9", 342.608, 100], ["M9", 342.608, 104], ["M9", 342.608, 108],
  ["M9", 382.608, 92], ["M9", 382.608, 96], ["M9", 382.608, 100], ["M9", 382.608, 104], ["M9", 382.608, 108],
  ["M9", 422.608, 92], ["M9", 422.608, 96], ["M9", 422.608, 100], ["M9", 422.608, 104], ["M9", 422.608, 108],
  ["M9", 462.608, 92], ["M9", 462.608, 96], ["M9", 462.608, 100], ["M9", 462.608, 104], ["M9", 462.608, 108],
  ["M9", 502.608, 92], ["M9", 502.608, 96], ["M9", 502.608, 100], ["M9", 502.608, 104], ["M9", 502.608, 108],
  ["M9", 542.608, 92], ["M9", 542.608, 96], ["M9", 542.608, 100], ["M9", 542.608, 104], ["M9", 542.608, 108],
  ["M9", 22.608, 132], ["M9", 22.608, 136], ["M9", 22.608, 140], ["M9", 22.608, 144], ["M9", 22.608, 148],
  ["M9", 62.608, 132], ["M9", 62.608, 136], ["M9", 62.608, 140], ["M9", 62.608, 144], ["M9", 62.608, 148],
  ["M9", 102.608, 132], ["M9", 102.608, 136], ["M9", 102.608, 140], ["M9", 102.608, 144], ["M9", 102.608, 148],
  ["M9", 142.608, 132], ["M9", 142.608, 136], ["M9", 142.608, 140], ["M9", 142.608, 144], ["M9", 142.608, 148],
  ["M9", 182.608, 132], ["M9", 182.608, 136], ["M9", 182.608, 140], ["M9", 182.608, 144], ["M9", 182.608, 148],
  ["M9", 222.608, 132], ["M9", 222.608, 136], ["M9", 222.608, 140], ["M9", 222.608, 144], ["M9", 222.608, 148],
  ["M9", 262.608, 132], ["M9", 262.608, 136], ["M9", 262.608, 140], ["M9", 262.608, 144], ["M9", 262.608, 148],
  ["M9", 302.608, 132], ["M9", 302.608, 136], ["M9", 302.608, 140], ["M9", 302.608, 144], ["M9", 302.608, 148],
  ["M9", 342.608, 132], ["M9", 342.608, 136], ["M9", 342.608, 140], ["M9", 342.608, 144], ["M9", 342.608, 148],
  ["M9", 382.608, 132], ["M9", 382.608, 136], ["M9", 382.608, 140], ["M9", 382.608, 144], ["M9", 382.608, 148],
  ["M9", 422.608, 132], ["M9", 422.608, 136], ["M9", 422.608, 140], ["M9", 422.608, 144], ["M9", 422.608, 148],
  ["M9", 462.608, 132], ["M9", 462.608, 136], ["M9", 462.608, 140], ["M9", 462.608, 144], ["M9", 462.608, 148],
  ["M9", 502.608, 132], ["M9", 502.608, 136], ["M9", 502.608, 140], ["M9", 502.608, 144], ["M9", 502.608, 148],
  ["M9", 542.608, 132], ["M9", 542.608, 136], ["M9", 542.608, 140], ["M9", 542.608, 144], ["M9", 542.608, 148],
  ["M9", 22.608, 172], ["M9", 22.608, 176], ["M9", 22.608, 180], ["M9", 22.608, 184], ["M9", 22.608, 188],
  ["M9", 62.608, 172], ["M9", 62.608, 176], ["M9", 62.608, 180], ["M9", 62.608, 184], ["M9", 62.608, 188],
  ["M9", 102.608, 172], ["M9", 102.608, 176], ["M9", 102.608, 180], ["M9", 102.608, 184], ["M9", 102.608, 188],
  ["M9", 142.608, 172], ["M9", 142.608, 176], ["M9", 142.608, 180], ["M9", 142.608, 184], ["M9", 142.608, 188],
  ["M9", 182.608, 172], ["M9", 182.608, 176], ["M9", 182.608, 180], ["M9", 182.608, 184], ["M9", 182.608, 188],
  ["M9", 222.608, 172], ["M9", 222.608, 176], ["M9", 222.608, 180], ["M9", 222.608, 184], ["M9", 222.608, 188],
  ["M9", 262.608, 172], ["M9", 262.608, 176], ["M9", 262.608, 180], ["M9", 262.608, 184], ["M9", 262.608, 188],
  ["M9", 302.608, 172], ["M9", 302.608, 176], ["M9", 302.608, 180], ["M9", 302.608, 184], ["M9", 302.608, 188],
  ["M9", 342.608, 172], ["M9", 342.608, 176], ["M9", 342.608, 180], ["M9", 342.608, 184], ["M9", 342.608, 188],
  ["M9", 382.608, 172], ["M9", 382.608, 176], ["M9", 382.608, 180], ["M9", 382.608, 184], ["M9", 382.608, 188],
  ["M9", 422.608, 172], ["M9", 422.608, 176], ["M9", 422.608, 180], ["M9", 422.608, 184], ["M9", 422.608, 188],
  ["M9", 462.608, 172], ["M9", 462.608, 176], ["M9", 462.608, 180], ["M9", 462.608, 184], ["M9", 462.608, 188],
  ["M9", 502.608, 172], ["M9", 502.608, 176], ["M9", 502.608, 180], ["M9", 502.608, 184], ["M9", 502.608, 188],
  ["M9", 542.608, 172], ["M9", 542.608, 176], ["M9", 542.608, 180], ["M9", 542.608, 184], ["M9", 542.608, 188],
]
