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

# Hold the clamp gates themselves through the stock repair, whose
# repair_timing swaps pins whatever SKIP_PIN_SWAP says. It put the lane 0
# underrun clamp's data on input B in T38; repair.tcl frees them.
hold_clamp_gates 1

# Leave hold to the repair after the tree
# With ideal clocks the partition views' clock-to-output reads far too early
# at the fast corner: u_part1/sym[65] launched at -0.68 ns although its arc
# gives 0.95 ns (T24 placement), and this stage put 1,424 hold buffers on
# the partitions' outputs, most of them in the inner strips among the
# symbol clamps. The tree stage repairs hold on the built tree.
set_false_path -hold -from [all_clocks]

