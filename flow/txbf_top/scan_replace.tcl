# Top notch and scan cells

# Trim the rows and block the notch
source $::env(BLOCK_FLOW)/notch.tcl

# Swap every flop for its scan twin before the power grid, since scan_replace
# crashes on IHP once the grid is built. Chains are stitched after placement.
scan_replace
set scan_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} { incr scan_count }
}
utl::info FLW 1000 "scan flops: $scan_count"
