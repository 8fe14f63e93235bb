include = "signoff/txbf_top.limits.toml"
design = "designs/txbf_top.json"
# The die is 4.2 mm square; its decks alone take about an hour
patience = 3

# The main rules of the kit's deck, as a release applies them to a design of
# over 10,000 cells; the extra rules alone took the T11 run past 2 h 45 min
[decks]
extra_rules = false

# The top's build folder; a trial run is judged with -D build=FOLDER
[vars]
build = "build/txbf_top"

[files]
synth = "$build/results/1_2_yosys.v"
odb = "$build/results/6_final.odb"
gds = "$build/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# Bench model: the kit's core, with the datasheet's port rules and a fault hook
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/txbf_sram_model.sv"]

[[macro]]
name = "txbf_partition"
lef = "build/txbf_partition/views/txbf_partition.lef"
gds = "build/txbf_partition/results/6_final.gds"
lib = { slow = "build/txbf_partition/views/txbf_partition_slow.lib", typical = "build/txbf_partition/views/txbf_partition_typ.lib", fast = "build/txbf_partition/views/txbf_partition_fast.lib" }

# Top scan chains, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every top flop for its scan twin before the power grid and stitches chains 16 to 19 after the first global placement"

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes a transfer on htrans[1] alone, as the interface description says: NONSEQ and SEQ are both transfers, and IDLE and BUSY both get the zero-wait OKAY response"

# Resets
[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset_sync.stage1", "u_tx_reset_sync.stage2"]
modes = ["func", "txoff"]
reason = "tx_rst_n asserts asynchronously and is released through the two-stage synchronizer on tx_clk; the hclk side learns of it only from the alive flag u_bridge.alive through its synchronizer"

# Single-bit handshakes and status levels
[[crossing]]
scheme = "synchroniser"
from = ["pm_tx_req"]
to = ["u_power.u_request_sync.stage1"]
reason = "the power manager's request has no clock and is synchronized on tx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.xfer_request", "u_bridge.ack", "u_bridge.event_request", "u_bridge.event_ack", "u_bridge.alive", "u_bridge.bist_busy_q", "u_bridge.report_toggle", "u_bridge.report_taken", "u_bridge.report_wanted", "u_power.tx_ready", "u_mbist.busy_q"]
reason = "each is a register in its own domain and passes a two-stage synchronizer. The replay flag u_sequencer.replaying and the BIST controller's busy_q both register the partitions' busy flags, and synthesis keeps one register of the two, named u_mbist.busy_q"

# Data held across a synchronized handshake
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_write", "u_ahb_slave.held_wdata", "u_ahb_slave.held_sequence", "u_ahb_slave.held_profile", "u_ahb_slave.held_entry", "u_ahb_slave.held_bist", "u_ahb_slave.held_arm", "u_ahb_slave.held_addr", "u_ahb_slave.held_cfg"]
reason = "the AHB-Lite side loads the command before its request rises and keeps it until the acknowledge returns; the registers have no reset, so a request that hresetn cuts still carries the whole command, and no new transfer loads them while hresetn is held, which is longer than the bridge takes to load them on the request synchronized to tx_clk"

[[crossing]]
scheme = "qualified"
from = ["u_access.command_error", "u_access.command_rdata"]
reason = "the access controller sets its result before done and keeps it until the bridge starts the next command, which waits until the AHB-Lite side has dropped its request; the registers have no reset, so tx_rst_n cannot change a result whose acknowledge is already crossing, and the AHB-Lite side samples it only on the acknowledge taken through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.event_bits", "u_bridge.event_result"]
reason = "the bridge loads the collected events before their request rises and keeps them until the acknowledge has returned; the registers have no reset, so tx_rst_n cannot change them while they cross, and the register file loads them on the request synchronized to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.report"]
reason = "ARMED, ARMING and ARMED_INDEX cross as one word: the bridge loads it in the edge that flips its toggle and loads it again only after hclk has returned the toggle through a two-stage synchronizer; the word has no reset, and hclk loads it on the toggle synchronized to hclk"

# Scan data in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan data reaches only the scan data pin of each chain's first flop, which captures only while scan_en is high; functional mode holds it low"

[[mode]]
name = "func"
sdc = ["flow/txbf_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/txbf_top/shift.sdc"]

[[mode]]
name = "txoff"
sdc = ["flow/txbf_top/txoff.sdc"]

# Power at the peak workload: every channel replays full sequences back to
# back while the next event is armed, from the workload run's first strobe to
# the end of its last replay. The whole run is mostly power-up and sequence
# loading, and its average read 23% below this window (T15m).
[power]
from_ns = "replay_start_ns"
to_ns = "replay_end_ns"
