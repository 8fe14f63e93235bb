# Top long wires, before timing repair

source $::env(BLOCK_FLOW)/fences.tcl

# Buffer every wire longer than 1 mm. repair_design left 2.7 mm between the
# last buffer on scan_in[0] and u_part0's pin (1.4 ns, 2.7 ns of slew), and
# timing repair did not split it.
estimate_parasitics -placement
repair_design -max_wire_length 1000

# Lift the clamp nets' hold for timing repair, which swaps pins;
# repair.tcl takes out what repair put there and holds them again
source $::env(BLOCK_FLOW)/clamp_nets.tcl
release_clamp_nets
