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

# Fence the band above SRAM 0's pins, up to the corner's edge, split at its output end
lassign [dict get $::srams 0] sram_x sram_y orientation
set band_low [expr {$sram_y + $::sram_height + 2 * $::row_height}]
set split [expr {$sram_x + 200.0}]
fence lane_0 [list $split $band_low [expr {$sram_x + $::sram_width}] $::half] \
  [list "u_lane0.t_sum*" "u_lane0.d_sum*" "u_lane0.stage_steer*" \
        "u_lane0.stage_reference*" "u_lane0.host_*"]
fence lane_output_0 [list $sram_x $band_low $split $::half] [list "u_lane0.arm_delay*"]
