# Gunsaro-TTD top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 2.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clocks, SS 0.63 V 100 C: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_dac"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.056470]

[[timing.clock]]
name = ["clk_qtr", "beam_clk_qtr"]
modes = ["func"]
period_ns = 3.764706
uncertainty_ns = [0.008, 0.112941]

[[timing.clock]]
name = ["clk_obs"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.056470]

[[timing.clock]]
name = ["clk_thru", "thru_clk_out"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.056470]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# scan shift at 100 MHz: the test clock replaces every domain
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets, functional mode
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["beam_*"]
modes = ["func"]
input_ns = [0.0, 2.0]

# source-synchronous: the neighbour forwards clk_thru with the bus, and thru_clk_out goes with thru_out
[[timing.port]]
name = ["thru_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
against = "pin"

# source-synchronous: the feedback ADC forwards clk_obs with its data
[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.850]
against = "pin"

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan shift: every port against the test clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained output rate: two samples per clk_dac cycle is 2.125 GS/s
[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_tx_latency_half_cycles"
max = 24

[[goal]]
figure = "bench_max_aligner_loop_half_cycles"
max = 14

# outline: about 3:1, set by the lane row's pitch, 110,001 um2 at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 110500
