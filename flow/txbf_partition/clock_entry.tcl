# Partition clock entry buffer

source flow/txbf_partition/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the row of the window at the tx_clk pin (macros.tcl)
set clock_pin [lindex [[$block findBTerm tx_clk] getBPins] 0]
set pin_y [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]
set window_ly [expr {$::core_ly + floor(($pin_y / double($dbu) - $::core_ly) / $::row_height) * $::row_height}]

# Put the entry buffer in the window, fixed, and hang every clock load on it
set entry [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_entry]
set clock [$block findNet tx_clk]
set entry_net [odb::dbNet_create $block clock_entry_net]
$entry_net setSigType CLOCK
foreach iterm [$clock getITerms] {
  $iterm disconnect
  $iterm connect $entry_net
}
[$entry findITerm A] connect $clock
[$entry findITerm X] connect $entry_net
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == round($window_ly * $dbu)} { $entry setOrient [$row getOrient] }
}
$entry setLocation [expr {round($::core_lx * $dbu)}] [expr {round($window_ly * $dbu)}]
$entry setPlacementStatus FIRM

# Put the pin's diode beside it, so that no other cell takes the window.
# It joins the pin with the other inputs' diodes before global routing
# (route.tcl): on the clock net, the tree builder's latency balancer stops
# at it with a crash.
set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] input_diode_tx_clk]
$diode setOrient [$entry getOrient]
$diode setLocation [expr {round($::core_lx * $dbu) + [[$entry getMaster] getWidth]}] [expr {round($window_ly * $dbu)}]
$diode setPlacementStatus FIRM
utl::info FLW 924 "clock entry buffer drives [expr {[llength [$entry_net getITerms]] - 1}] clock pins"
