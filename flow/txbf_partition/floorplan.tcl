# Partition floorplan geometry

# Core, in microns from the die's lower left corner
lassign $::env(CORE_AREA) ::core_lx ::core_ly ::core_ux ::core_uy
set ::core_height [expr {$::core_uy - $::core_ly}]
set ::row_height 3.78
set ::site_width 0.48

# Sequence banks, one column near the core's left edge
# Leave a 48-um corridor between the left edge and the banks. The banks block
# Metal1 to Metal4 and Metal5 runs across them, so nets between the pin
# channels had no vertical layer and the column overflowed at global route.
set ::bank_width 784.48
set ::bank_height 118.78
set ::bank_x [expr {$::core_lx + 48.0}]

# Put each pair's pin edges on rows 32 rows apart (120.96 um), with the pair
# centred on its half of the core. Bank 0 and bank 2 face down (R0), bank 1
# and bank 3 face up (MX), so each pair's pins face its own channel.
set ::pin_channel [expr {32 * $::row_height}]
proc bank_pair_origin {centre} {
  set pin_edge [expr {$centre + $::pin_channel / 2.0}]
  set rows [expr {round(($pin_edge - $::core_ly) / $::row_height)}]
  return [expr {$::core_ly + $rows * $::row_height}]
}
set ::bank_rows {}
foreach centre [list [expr {$::core_ly + 0.75 * $::core_height}] [expr {$::core_ly + 0.25 * $::core_height}]] {
  set facing_down [bank_pair_origin $centre]
  set facing_up [expr {$facing_down - $::pin_channel - $::bank_height}]
  lappend ::bank_rows [list $facing_down R0] [list $facing_up MX]
}

# Clock entry window at the tx_clk pin, one row of 28 sites: the entry
# buffer (25 sites) and the pin's diode (3 sites)
set ::clock_window_width 13.44

# Keep-outs around each bank: a row on the pin edge, more elsewhere
set ::bank_keepout_pins 3.78
set ::bank_keepout_sides 10.0

# Channel array, right of the banks
set ::array_lx [expr {$::bank_x + $::bank_width + $::bank_keepout_sides}]

# Quad q's band of the channel array, level with bank q (bank 0 on top)
proc quad_band {quad} {
  set band [expr {$::core_height / 4.0}]
  set high [expr {$::core_uy - $quad * $band}]
  return [list [expr {$high - $band}] $high]
}

# Cell names of one channel, as synthesis flattens them
proc channel_prefix {channel} {
  return "g_channel\\\[$channel\\\].u_channel."
}
