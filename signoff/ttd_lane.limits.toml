# Gunsaro-TTD element-lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"

# functional clocks, SS 0.63 V 100 C: setup uncertainty 3% of the period, hold 8 ps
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

# scan shift at 100 MHz: the test clock replaces every domain
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# sustained output rate: two samples per clk_dac cycle is 2.125 GS/s
[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 2.0

# outline: the 1:2 partition at 58% starting utilization, 7,909 um2 at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 7950
