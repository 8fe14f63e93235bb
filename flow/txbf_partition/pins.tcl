# Partition pins

source flow/txbf_partition/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_ux [expr {[[$block getDieArea] xMax] / double($dbu)}]
set ::pin_track 0.42

# Place one group of pins evenly along an edge between two heights, first pin
# on top, each pin's shape the given depth into the partition and length
# along its edge
proc place_pin_group {names edge_x low high {depth 0.80} {length 0.30}} {
  set count [llength $names]
  set pitch [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set y [expr {$high - ($index + 0.5) * $pitch}]
    set y [expr {round($y / $::pin_track) * $::pin_track}]
    place_pin -pin_name $name -layer Metal3 -location [list $edge_x $y] \
      -pin_size [list $depth $length] -force_to_die_boundary
    incr index
  }
  utl::info FLW 910 "placed $count pins at x $edge_x from $high down to $low, pitch [format %.2f $pitch]"
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Channel spans on the left edge, clear of the banks
set spans {}
foreach {upper lower} [list 0 1 1 2 2 3] {
  set upper_bottom [lindex $::bank_rows $upper 0]
  set lower_top [expr {[lindex $::bank_rows $lower 0] + $::bank_height}]
  lappend spans [list [expr {$lower_top + 2.0}] [expr {$upper_bottom - 2.0}]]
}

# Arm and fire beside the upper pin channel
lassign [lindex $spans 0] low high
place_pin_group [port_names {arm_valid arm_chan[*] arm_delay[*] arm_start[*] arm_length[*] fire}] 0 $low $high

# Clock, reset and host writes between the pairs
lassign [lindex $spans 1] low high
place_pin_group [port_names {mem_req mem_write mem_addr[*] rst_n tx_clk mem_wdata[*]}] 0 $low $high

# Host reads, BIST, status and scan beside the lower pin channel
lassign [lindex $spans 2] low high
place_pin_group [port_names {mem_ack mem_rdata[*] bist_start bist_done bist_fail[*] busy ready underrun scan_en test_mode scan_in[*] scan_out[*]}] 0 $low $high

# Symbols down the right edge, channel 0 at the top
# Their shapes reach 0.30 um into the partition, 0.50 um along the edge (the
# area that Metal3's minimum asks for). The top's global router joins a pin to
# the gcell that holds its shape, and a gcell wholly inside the partition has
# no capacity: the top's partitions stand with this edge 0.32 um past a gcell
# line (doc/floorplan.rst, section Partition pins and the top's gcells), so a
# deeper shape, as the 0.8 um of the other pins, would lie in the gcells under
# the partition. In the bottom arm, turned R90, those had no way out across
# Metal3's direction and kept 301 overflows in global route (T27 to T31).
set symbols {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend symbols "sym\[$bit\]"
}
place_pin_group $symbols $die_ux $::core_ly $::core_uy 0.30 0.50
