# Hardened 16-channel partition, on the switched rail VDD_TX
kind = "block"
kit = "ihp-sg13g2"

# planned 18,000 cells; ceiling twice that
cells = 36000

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

# 2% at 1.25 times peak power is 1.6% at the workload's power, 0.4% of it inside the partition
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

# scan shift at 25 MHz
[[timing.clock]]
name = ["tx_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# 140 MHz
[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 7.142857
uncertainty_ns = [0.05, 0.2]

# four symbols per channel per cycle, without a gap
[[goal]]
figure = "bench_min_symbol_rate"
min = 4.0

[[goal]]
figure = "bench_max_gap_cycles"
max = 0

# outline at RTL freeze: 48% utilization of the partition's cells and its
# four banks gives a 1,988 x 1,035 um die (2.057 mm2); about 1% is left for
# closure, and no more, so the utilization target is held
[[goal]]
figure = "die_area_um2"
max = 2.08e6
