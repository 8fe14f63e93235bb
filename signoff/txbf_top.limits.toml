# 64-channel transmit beamformer, top level on VDD
kind = "block"
kit = "ihp-sg13g2"

# planned 13,000 cells of the top's own; ceiling twice that
cells = 26000

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% at 1.25 times peak power is 1.6% at the workload's power, 1.2% of it in the top
[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.0

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = ["tx_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.3, 0.3]

# 140 MHz
[[timing.clock]]
name = ["tx_clk"]
modes = ["func", "txoff"]
period_ns = 7.142857
uncertainty_ns = [0.05, 0.2]

# fabric clock, 100 MHz
[[timing.clock]]
name = ["hclk"]
modes = ["func", "txoff"]
period_ns = 10.0
uncertainty_ns = [0.3, 0.3]

# trigger from the chip's sequencer
[[timing.port]]
name = ["trig_fire", "trig_next"]
modes = ["func", "txoff"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"

# symbols to the adjacent serializer
[[timing.port]]
name = ["tx_sym"]
modes = ["func", "txoff"]
output_ns = [0.0, 2.5]
load_ff = 20

# AHB-Lite and its reset, from the distant fabric
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata", "irq"]
modes = ["func", "txoff"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 50

# every other port and mode, scan shift among them
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

# arming, trigger latency and symbol rate, from the workload's bench
[[goal]]
figure = "bench_max_arm_cycles"
max = 40

[[goal]]
figure = "bench_max_fire_latency_cycles"
max = 11

[[goal]]
figure = "bench_max_fire_latency_spread"
max = 0

[[goal]]
figure = "bench_min_symbol_rate"
min = 4.0

[[goal]]
figure = "bench_max_gap_cycles"
max = 0

# outline at RTL freeze: the L's bounding box, set by the two arms of
# partitions at 48% utilization and their strips (4.24 x 4.24 mm,
# 17.96 mm2); about 2% is left, what a 1% longer partition would add
[[goal]]
figure = "die_area_um2"
max = 1.83e7
