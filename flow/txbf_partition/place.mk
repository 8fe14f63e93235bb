# Partition placement
export PLACE_DENSITY        = 0.50
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/bank_registers.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(BLOCK_FLOW)/wires.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(BLOCK_FLOW)/repair.tcl
# Repair slew and capacitance 20% inside Liberty's limits. Sign-off reads
# 12% more wire capacitance at the slow corner than the flow's extraction,
# and x1 gates on long nets broke both limits by up to 10% at sign-off.
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20
# Every point of the logic region lies within this many um of a spare
# cell cluster
export SPARE_REACH          = 380
