# Partition ECO on the routed database
# Hold keeps 0.08 ns, since 0.05 ns left a shift-mode input 4 ps short at
# sign-off's fast corner, which reads 12% less wire capacitance.
ECO_SLEW_MARGIN  = 20
ECO_CAP_MARGIN   = 20
ECO_SETUP_MARGIN = 0.25
ECO_HOLD_MARGIN  = 0.08
# Endpoints that hold repair leaves under its margin get a delay cell
ECO_HOLD_MEND    = 0.08
ECO_CONSTRAINTS  = flow/txbf_partition/eco_constraints.tcl
# Rounds of detailed routing in the ECO
ECO_ROUTE_ITERATIONS = 20
# Sign-off's own extraction of the routed partition, by corner, times the
# repair (flow/common/eco.tcl)
ECO_SPEF_DIR     = $(BUILD)/eco_parasitics
ECO_PARASITICS   = eco-parasitics
