include = "signoff/ttd_lane.limits.toml"
design = "designs/ttd_lane.json"

# clk_half leaves the top's divider through a gate matched to clk_dac's, with rising edges on every second clk_dac edge
related_clocks = [["clk_dac", "clk_half"]]

[files]
synth = "build/ttd_lane/synth/ttd_lane.v"
def = "build/ttd_lane/final/ttd_lane.def"
gds = "build/ttd_lane/final/ttd_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttd_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttd_lane.sdc"]

# the delay-buffer SRAMs stand in the top's RTL, which the bench runs around the lane
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# the forwarded clock keeps clk_dac's period and uncertainty
[[timing.clock]]
name = ["dac_clk_out"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028235]

# lane port budgets, register to pin on both sides
[[timing.port]]
name = ["rd_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.129411]

[[timing.port]]
name = ["dac_data*", "dac_valid"]
modes = ["func"]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# test ports in functional mode, where they carry no data
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 1.129411]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.941176]

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "asserted asynchronously by rst_dac_n at the top, released by a two-stage synchronizer on clk_dac and on clk_half"

[[crossing]]
scheme = "other"
from = ["lane_rst_n"]
modes = ["shift"]
reason = "held inactive while the chains shift; the synchronizers stay out of the chains"

# The register-by-register comparison with the RTL finds the next states of the enable and valid
# pipelines and of the output registers different; the equivalence check proves the routed netlist
# equal to the RTL (make lane-equivalence-final, with scan_en held at 0). Which synthesis step moves
# them has not been traced.
[[retimed]]
registers = ["u_farrow.enable_delay*", "u_farrow.valid_delay*", "u_gain.enable_q", "u_gain.valid_q",
             "u_halfband.enable_delay*", "u_halfband.valid_delay*", "u_output.dac_data*", "u_output.dac_valid"]
reason = "synthesis changes the next-state logic of the enable and valid pipelines and the output registers in a way the register-by-register comparison cannot follow; the equivalence check proves the routed netlist equal to the RTL"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains stitched after global placement"
