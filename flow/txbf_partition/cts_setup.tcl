# Partition clock tree, before the tree

# Take the SRAM clock pins off the clock net. The tree builder would give the
# macros a tree of their own, balanced only coarsely against the registers,
# and the SRAM clock must not arrive later than the read registers' clock.
# cts.tcl hangs each SRAM on the register tree once it is built.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] disconnect
    incr count
  }
}
utl::info FLW 951 "took $count SRAM clock pins off the clock net"

