# Top clock tree, before the tree

source $::env(BLOCK_FLOW)/fences.tcl

set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# cts.tcl hangs each SRAM on the register tree once it is built, so that the
# SRAM clock never arrives after its read registers' clock.
set count 0
foreach inst [$block getInsts] {
  if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] disconnect
    incr count
  }
}
utl::info FLW 980 "took $count SRAM clock pins off the clock net"
