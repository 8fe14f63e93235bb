# Top placement regions

source flow/txbf_top/floorplan.tcl

set block [ord::get_db_block]

# Fence a group of cells, found by name, into one box. Names are matched
# without the escapes that odb keeps before their brackets.
proc fence {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box lx ly ux uy

  # Snap the box inward to whole sites and rows, or detailed placement puts
  # the cell on the site just outside it and then fails its region check
  set lx [snap_up $lx $::site_width]
  set ux [snap_down $ux $::site_width]
  set ly [snap_up $ly $::row_height]
  set uy [snap_down $uy $::row_height]
  odb::dbBox_create $region [database_units $lx] [database_units $ly] [database_units $ux] [database_units $uy]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 960 "region $name holds no cells"
  }
  utl::info FLW 961 "$name: $count cells in ([format %.1f $lx] [format %.1f $ly] [format %.1f $ux] [format %.1f $uy])"
}

# Clock pin along the control edge
lassign [partition_pin_centre tx_clk] clock_x clock_y

# The clamps are not fenced. With fences, global placement diverged
# (GPL-0323, GPL-0305) while the fences' overflow stayed above its target.
# The symbol clamps find the inner strip unaided, since it is the only row
# area near both of their pins, and clamps.tcl moves the control clamps
# to their pins after global placement.
foreach name {u_part0 u_part1 u_part2 u_part3} part {0 1 2 3} {
  # Fence the clock gate beside the partition's clock pin
  fence clock_gate_$part \
    [outer_strip_box $name [expr {$clock_y - 30.0}] [expr {$clock_y + 30.0}]] \
    [list "g_clock_gate\\\[$part\\\].*"]
}

# Steering lane 0
# Fence lane 0's own registers into the band beside its profile SRAM, and
# its arm_delay registers into the end of the band nearest the left arm.
# Left free, lane 0's sums sat 600 to 1,200 um from its SRAM, next to the
# event table that loads them, and its arm_delay registers spread over 1 mm,
# so its delay sum missed by 0.52 ns (T15m). Lane 1 stays free: its band,
# between SRAM 1's pins and the die edge, opens only to the left, and with
# the lane fenced there detailed routing stalled on 5,941 markers (T17). The
# registers that synthesis shares between the lanes (arm_chan, arm_start,
# arm_length, arm_valid, b_value, profile and the stage channel, all in lane
# 1) stay free.
set output_reach 200.0
foreach lane {0} {
  lassign [dict get $::srams $lane] sram_x sram_y orientation
  if {$orientation eq "MX"} {
    set band_low [expr {$sram_y + $::sram_height + 2 * $::row_height}]
    set band_high $::half
  } else {
    set band_low $::core_ly
    set band_high [expr {$sram_y - 2 * $::row_height}]
  }
  set band_right [expr {$sram_x + $::sram_width}]

  # Split the band, output end toward the lane's arm (lane 0 left, lane 1 bottom)
  if {$lane == 0} {
    set split [expr {$sram_x + $output_reach}]
    set output_box [list $sram_x $band_low $split $band_high]
    set lane_box [list $split $band_low $band_right $band_high]
  } else {
    set split [expr {$band_right - $output_reach}]
    set output_box [list $split $band_low $band_right $band_high]
    set lane_box [list $sram_x $band_low $split $band_high]
  }
  fence lane_$lane $lane_box \
    [list "u_lane$lane.t_sum*" "u_lane$lane.d_sum*" "u_lane$lane.stage_steer*" \
          "u_lane$lane.stage_reference*" "u_lane$lane.host_*"]
  fence lane_output_$lane $output_box [list "u_lane$lane.arm_delay*"]
}
