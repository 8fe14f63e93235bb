# Top placement regions

source flow/txbf_top/floorplan.tcl

set block [ord::get_db_block]

# A register, latch or clock gate has a clock or gate pin
proc sequential {inst} {
  set master [$inst getMaster]
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} { return 1 }
  }
  return 0
}

# The gates whose every load lies in a set of cells, grown backwards from
# the set until registers, ports, macros and shared gates
proc own_cone {seeds} {
  array set member {}
  foreach inst $seeds { set member([$inst getName]) 1 }
  set pending $seeds
  set cone {}
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] in {POWER GROUND CLOCK}} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[info exists member([$source getName])]} continue
      if {[[$source getMaster] isBlock] || [sequential $source] || [$source getGroup] ne "NULL"} continue
      set own 1
      foreach output [$source getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getBTerms] ne ""} { set own 0; break }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![info exists member([[$load getInst] getName])]} { set own 0; break }
        }
        if {!$own} break
      }
      if {!$own} continue
      set member([$source getName]) 1
      lappend cone $source
      lappend pending $source
    }
  }
  return $cone
}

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
    if {[[$inst getMaster] isBlock]} continue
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

  # Add the gates that serve only this fence's registers
  # Detailed placement keeps a cell without a group out of every fence, so
  # the gates between the fenced registers were placed outside the band:
  # lane 0's sum ran from its stage registers out of the band and back,
  # -1.06 ns at placement (T19).
  set cone [own_cone [$group getInsts]]
  foreach inst $cone { $group addInst $inst }
  set count [expr {$count + [llength $cone]}]
  utl::info FLW 1022 "$name: $count cells in ([format %.1f $lx] [format %.1f $ly] [format %.1f $ux] [format %.1f $uy])"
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
# so its delay sum missed by 0.52 ns (T15m). Lane 1 stays free: fenced in
# T17, when its band lay between SRAM 1's pins and the die edge and opened
# only to the left, detailed routing stalled on 5,941 markers there; with
# its pins toward the corner, its logic finds their side unaided. The
# registers that synthesis shares between the lanes (arm_chan, arm_start,
# arm_length, arm_valid, b_value, profile and the stage channel, all in lane
# 1) stay free.
set output_reach 200.0
# Depth of the SRAM interface band: 488 cells of 15,700 um2 (T18) over the
# SRAM's 784.5-um width fill 50 um to 40%
set ::sram_port_depth 50.0
foreach lane {0} {
  lassign [dict get $::srams $lane] sram_x sram_y orientation
  # The band lies on the SRAM's pin side: above it when its pins are up
  # (MX), below it when they are down (R0), 170 um deep
  if {$orientation eq "MX"} {
    set band_low [expr {$sram_y + $::sram_height + 2 * $::row_height}]
    set band_high [expr {$band_low + $::lane_band - 10.0}]
  } else {
    set band_high [expr {$sram_y - 2 * $::row_height}]
    set band_low [expr {$band_high - ($::lane_band - 10.0)}]
  }
  set band_right [expr {$sram_x + $::sram_width}]

  # The SRAM's interface registers take the first rows beside its pins, over
  # the SRAM's whole width, and the lane's fences lie behind them. With only
  # the lane fenced at the pin edge, the placer kept its other cells out of
  # the band and put the 488 interface cells on the SRAM's far side, so each
  # of its 344 signal pins was reached around or over it: 465 antenna
  # violations and a reroute that stalled on 2,253 markers over the SRAM on
  # TopMetal1 (T18).
  if {$orientation eq "MX"} {
    set port_box [list $sram_x $band_low $band_right [expr {$band_low + $::sram_port_depth}]]
    set band_low [expr {$band_low + $::sram_port_depth}]
  } else {
    set port_box [list $sram_x [expr {$band_high - $::sram_port_depth}] $band_right $band_high]
    set band_high [expr {$band_high - $::sram_port_depth}]
  }
  fence sram_port_$lane $port_box [list "u_lane$lane.u_sram.*"]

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
