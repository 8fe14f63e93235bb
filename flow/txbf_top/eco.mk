# Top ECO on the routed database
ECO_SLEW_MARGIN  = 20
ECO_CAP_MARGIN   = 20
ECO_SETUP_MARGIN = 0.2
ECO_HOLD_MARGIN  = 0.05
ECO_CONSTRAINTS  = flow/txbf_top/flow.sdc
# Route only the nets that the repair changed (flow/txbf_top/eco.tcl)
ECO_SCRIPT       = flow/txbf_top/eco.tcl
