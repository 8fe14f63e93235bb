# Top ECO on the routed database
# Sign-off's own extraction, by corner, times the wires, so the margins
# cover only what repair leaves on the nets it changes.
ECO_SLEW_MARGIN  = 20
ECO_CAP_MARGIN   = 20
ECO_SETUP_MARGIN = 0.15
ECO_HOLD_MARGIN  = 0.05
ECO_CONSTRAINTS  = flow/txbf_top/flow.sdc
ECO_SPEF_DIR     = $(BUILD)/eco_parasitics
ECO_PARASITICS   = eco-parasitics
# Repair setup by sizing alone. Full repair times the buffers it inserts by
# placement estimates: it saw lane 0's paths at -0.78 ns and left them at
# -2.00 ns on the routed wires (T15e), against -1.48 ns before. Sizing keeps
# every net and took the flow's figure to -0.19 ns (T15m).
ECO_SETUP_REPAIR = sizing
# After sizing, buffer each wire of at least this many fF that a gate with
# no larger size drives, where the buffer
# gains slack (flow/txbf_top/eco.tcl; T26 missed hsel into hrdata[12] by
# 0.082 ns through a nand4_1 on 47 fF)
ECO_WIRE_BUFFER_CAP = 25
# on paths under this margin: sign-off read the buffered hsel paths of
# trial T26c 0.12 ns below this ECO's figures (hrdata[22] at +0.028 ns)
ECO_WIRE_BUFFER_MARGIN = 0.30
# Hold margin of the paths from the ports, for the register that sign-off
# counts their budgets from at each corner alone (T26: haddr[3] into
# u_ahb_slave.held_arm missed by 0.5 ps at the fast corner)
ECO_PORT_HOLD_MARGIN = 0.10
# Rounds of antenna buffers ahead of the gates still over the ratio
ECO_ANTENNA_BUFFER_ROUNDS = 3
# Route only the nets that the repair changed (flow/txbf_top/eco.tcl)
ECO_SCRIPT       = flow/txbf_top/eco.tcl
# A second pass (make eco2), which make layout, the views and sign-off
# take: on sign-off's extraction of the first pass's result it sizes cells
# and repairs hold, with no new wire buffers. The first pass had read T29's
# worst path, u_mbist.state[1] into u_lane1.d_sum[9], at +0.297 ns and
# sign-off at -0.056 ns; on that extraction a second pass (trial T29e) read
# it at -0.050 ns and sizing took it to +0.154 ns, while the 14 wire buffers
# that the trial also put in, timed by estimates, made a new miss of
# 0.018 ns from hwdata[12]. A trial that repaired the port paths with
# buffers in a second pass (T26b) had also left setup worse.
ECO_SECOND_PASS   = yes
ECO2_SETUP_MARGIN = 0.15
# A third pass (make eco3), which make layout then takes. Sizing alone
# left T39's second pass at -0.020 ns on sign-off's extraction (one
# endpoint, u_event_table.t_right[28], behind a chain of o21ai_1, which has
# no larger size) and T40's at -0.092 ns (six endpoints, the worst
# u_lane1.t_sum[29]). This pass may also buffer and clone, on sign-off's
# extraction of the second pass's result, with a small margin so that it
# leaves the paths that already meet alone.
ECO_THIRD_PASS    = yes
ECO3_SETUP_MARGIN = 0.05
# and the paths from the ports, by sizing, for the register that sign-off
# counts their budgets from at each corner alone (flow/txbf_top/eco.tcl)
ECO2_PORT_MARGIN  = 0.10
# The third pass also takes delay buffers off a strip stage's clock chain
# while its isolation control register reads more than this after the
# tx_clk registers' mean at the slow corner (flow/txbf_top/eco.tcl; the port
# skew limit is 0.5 ns)
ECO3_STAGE_SKEW   = 0.35
# A fourth pass (make eco4), which make layout then takes, on sign-off's
# extraction of the third pass's result. Setup repair alone cannot close
# the path from u_part0's underrun to the event load enable, which crosses
# 3.5 mm of the die with every gate at its largest size. This pass also
# sizes up the buffers of the stages' clamp enables (ECO4_CONTROL_SIZING)
# and buffers the long wires of gates with no larger size, with the buffer
# of ECO4_WIRE_BUFFER_CELLS that gains most, on paths under
# ECO4_WIRE_BUFFER_MARGIN.
ECO_FOURTH_PASS         = yes
ECO4_SETUP_MARGIN       = 0.10
ECO4_CONTROL_SIZING     = 1
ECO4_WIRE_BUFFER_MARGIN = 0.10
ECO4_WIRE_BUFFER_CELLS  = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Keep the wires of unchanged nets on ports and macro pins in the fourth
# pass. Routed again, such a net can climb to a higher metal and leave a
# gate beyond the antenna ratio in the merged GDS, where its diode joins it
# only on that metal.
ECO4_KEEP_PIN_WIRES     = 1
