include = "signoff/txbf_partition.limits.toml"
design = "designs/txbf_partition.json"

# The partition's build folder; a trial run is judged with -D build=FOLDER
[vars]
build = "build/txbf_partition"

[files]
synth = "$build/results/1_2_yosys.v"
odb = "$build/results/6_final.odb"
gds = "$build/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# Bench model: the kit's core, with the datasheet's port rules and a fault hook
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/txbf_sram_model.sv"]

# Scan chains, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin before the power grid and stitches four chains after global placement"

# Reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-stage synchronizer on tx_clk"

[[mode]]
name = "func"
sdc = ["flow/txbf_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/txbf_partition/shift.sdc"]

# Port budgets derived from the top's floorplan (Floorplan and power, Partition port budgets)
[[timing.port]]
name = ["arm_valid", "arm_chan", "arm_delay", "arm_start", "arm_length", "fire", "mem_req", "mem_write", "mem_addr", "mem_wdata", "bist_start"]
modes = ["func"]
input_ns = [0.2, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["sym"]
modes = ["func"]
output_ns = [0.0, 3.4]
load_ff = 20

[[timing.port]]
name = ["busy", "ready", "underrun", "mem_ack", "mem_rdata", "bist_done", "bist_fail"]
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 20

[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Power at the peak workload: every channel replays full sequences back to
# back while the next event is armed, from the workload run's first strobe to
# the end of its last replay. The whole run is mostly power-up and sequence
# loading, and its average read 23% below this window (T15m).
[power]
from_ns = "replay_start_ns"
to_ns = "replay_end_ns"
