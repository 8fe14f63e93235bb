# Top placement
# Keep the corner's logic together. At 0.50 one run spread it over the
# whole corner in the placer's last iterations (legalised wirelength 5.97 m
# against 3.37 m in the run before, -1.9 ns after the tree against -0.45);
# the corner has room to spare and its routing never overflowed.
export PLACE_DENSITY          = 0.60
# Pad every cell by a site on each side in global placement. Without it one
# run (T45) packed a lane's steering arithmetic below its profile SRAM so
# densely that detailed routing still had 1,455 shorts and spacing faults
# there after seven passes, with no overflow at global route.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN      = 1
# Undo the placer's own buffering after each timing-driven step, so that the
# clamps and stage registers still drive their partition pins directly when
# clamps.tcl moves them
export GPL_KEEP_OVERFLOW      = 0
# Place without the routability mode, which reverted to its snapshot of the
# first iteration (GPL-0089) and left the corner's logic in one heap for
# detailed placement to spread, 153 um on average
export GPL_ROUTABILITY_DRIVEN = 0
# Repair slew to 1.0 ns, 40% of the library's 2.51 ns. Single x1 stages of
# 1.4 to 1.8 ns at 1.9 to 2.7 ns of slew were legal on the worst paths, and
# nand4, a221oi and o21ai come only in x1.
export SLEW_MARGIN            = 60
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(BLOCK_FLOW)/wires.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(BLOCK_FLOW)/repair.tcl
export PRE_GLOBAL_PLACE_TCL   = $(BLOCK_FLOW)/fanout.tcl
export POST_GLOBAL_PLACE_TCL  = $(BLOCK_FLOW)/clamps.tcl
# New cells inside a fence join its group before each legalisation
export PRE_DETAIL_PLACE_TCL   = $(BLOCK_FLOW)/fences.tcl
# Every point of the corner and the strips lies within this many um of a
# spare cell cluster
export SPARE_REACH            = 780
