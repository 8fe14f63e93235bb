# Partition macros

source flow/txbf_partition/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the banks and rank them by name, which follows the bank index
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  utl::error FLW 920 "expected 4 sequence banks, found [llength $banks]"
}

# Place each bank in its row, pins toward its pair's channel
foreach name $banks row $::bank_rows {
  lassign $row y orientation
  set x [expr {round($::bank_x / $::site_width) * $::site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  utl::info FLW 921 "$name at ($x, [format %.2f $y]) $orientation"
}

# Keep cells off a row beside the pins and further off the other edges
foreach name $banks row $::bank_rows {
  lassign $row y orientation
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  if {$orientation eq "R0"} {
    set below $::bank_keepout_pins
    set above $::bank_keepout_sides
  } else {
    set below $::bank_keepout_sides
    set above $::bank_keepout_pins
  }
  odb::dbBlockage_create $block \
    [expr {round(max($lx, $::core_lx) * $dbu)}] [expr {round(($ly - $below) * $dbu)}] \
    [expr {round(($ux + $::bank_keepout_sides) * $dbu)}] [expr {round(($uy + $above) * $dbu)}]
}

# Open a window for the clock entry buffer at the tx_clk pin
# The pin lies on the corridor beside the gap between the bank pairs, where
# no cell may stand, and without a window the partition's first buffer was
# the tree's root at the registers' centre, about 1 mm of wire from the pin.
set clock_pin [lindex [[$block findBTerm tx_clk] getBPins] 0]
set pin_y [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]
set window_ly [expr {$::core_ly + floor(($pin_y / double($dbu) - $::core_ly) / $::row_height) * $::row_height}]
set window_uy [expr {$window_ly + $::row_height}]
set window_ux [expr {$::core_lx + $::clock_window_width}]
utl::info FLW 923 [format "clock entry window x %.2f to %.2f um, y %.2f to %.2f um" $::core_lx $window_ux $window_ly $window_uy]

# Keep cells off the corridor between the left edge and the banks
proc keep_out {lx ly ux uy} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
}
keep_out $::core_lx $::core_ly $::bank_x $window_ly
keep_out $::core_lx $window_uy $::bank_x $::core_uy

# Keep cells out of the gap between the bank pairs. The placer filled it
# with the host ports and BIST engines of all four banks, whose nets then
# had to cross a bank to reach their own channel.
lassign [lindex $::bank_rows 1] bank1_y
lassign [lindex $::bank_rows 2] bank2_y
set gap_ly [expr {$bank2_y + $::bank_height}]
keep_out $::core_lx $gap_ly $::array_lx $window_ly
keep_out $::core_lx $window_uy $::array_lx $bank1_y
keep_out $window_ux $window_ly $::array_lx $window_uy
