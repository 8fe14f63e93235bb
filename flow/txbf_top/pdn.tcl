# Top power grid

source flow/txbf_top/floorplan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]

# Supply connections: partitions on VDD_TX, everything else on VDD
# The partition rule comes first, because the first rule that matches a pin wins.
add_global_connection -net VDD_TX -inst_pattern {^u_part[0-3]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Check that only the partitions are on VDD_TX
set transmit_supply [$block findNet VDD_TX]
set on_transmit {}
foreach iterm [$transmit_supply getITerms] {
  lappend on_transmit [[$iterm getInst] getName]
}
if {[lsort $on_transmit] ne {u_part0 u_part1 u_part2 u_part3}} {
  utl::error FLW 1024 "VDD_TX reaches [lsort -unique $on_transmit]"
}
utl::info FLW 1025 "VDD_TX reaches only [lsort $on_transmit]"

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_TX

# Strip lines of the left arm's outer strip, by centre
# pdngen drops a 5-um TopMetal1 line that comes within about 3.3 um of
# another line or of a partition. The VSS line lies inside the VSS spine
# that joins.tcl draws from 12 to 40 um, and the first VDD line keeps 4 um
# to it. The second VDD line feeds the cells beside the partitions, the clock
# trunk's buffers among them, whose rails ran 25 um from the first (14.4 mV,
# T14).
set strip_vss {34.0}
set strip_vdd {46.5 70.0}
set inner_low [expr {$::outer_strip + $::partition_width}]
set inner_vdd [list [expr {$inner_low + 6.0}] [expr {$inner_low + 11.0}]]
set inner_vss [list [expr {$inner_low + 17.0}] [expr {$inner_low + 22.0}]]

# Top logic grid: Metal1 rails, TopMetal1 lines up the left strips, across
# the corner and in the inner strip of the bottom arm, TopMetal2 lines
# across the corner and along that inner strip. pdngen cuts TopMetal1 at the
# partitions, whose abstracts block it, and the temporary blockages below keep
# TopMetal2 and TopMetal1 off the arms, which carry the partition straps.
# One line of each tap's net passes over each corner tap.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -offset [lindex $strip_vss 0] -number_of_straps 1 -pitch $::side -nets VSS
add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -offset [lindex $strip_vdd 0] -number_of_straps 1 -pitch $::side -nets VDD
add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -offset [lindex $strip_vdd 1] -number_of_straps 1 -pitch $::side -nets VDD
add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -offset [lindex $inner_vdd 0] -number_of_straps 1 -pitch $::side -nets VDD
add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -offset [lindex $inner_vss 0] -number_of_straps 1 -pitch $::side -nets VSS
add_pdn_stripe -grid top -layer TopMetal1 -width 10.0 -pitch 117.5 -spacing 48.75 -offset 100.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 117.5 -spacing 48.75 -offset 100.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -offset [expr {$inner_low + 6.0}] -number_of_straps 1 -pitch $::side -nets VDD
add_pdn_stripe -grid top -layer TopMetal2 -width 5.0 -offset [expr {$inner_low + 17.0}] -number_of_straps 1 -pitch $::side -nets VSS
# Each such line moves off the tap's centre, by less than the tap's 40 um,
# until it clears the regular lines by 6 um: at the middle of the edge it
# came 4.36 um from a regular line over 2,057 um, under TopMetal2's 5 um for
# wide lines side by side (TM2.bR).
proc clear_of_regular_lines {centre} {
  foreach step {0 0.5 -0.5 1 -1 1.5 -1.5 2 -2 2.5 -2.5 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12} {
    set low [expr {$centre + $step - 5.0}]
    set high [expr {$centre + $step + 5.0}]
    set clear 1
    foreach first {100.0 158.75} {
      set k [expr {floor(($low - $first) / 117.5)}]
      foreach j {-1 0 1 2} {
        set line_low [expr {$first + ($k + $j) * 117.5}]
        set line_high [expr {$line_low + 10.0}]
        if {$line_low < $high + 6.0 && $line_high > $low - 6.0} { set clear 0 }
      }
    }
    if {$clear} { return [expr {$centre + $step}] }
  }
  utl::error FLW 1031 "no clear place for a corner line near $centre um"
}
foreach fraction {0.25 0.5 0.75} net {VDD VSS VDD} {
  set centre [clear_of_regular_lines [expr {$fraction * $::half}]]
  utl::info FLW 1032 [format "corner %s line at %.2f um (tap centre %.2f um)" $net $centre [expr {$fraction * $::half}]]
  add_pdn_stripe -grid top -layer TopMetal1 -width 10.0 -offset [expr {$centre - 5.0}] -number_of_straps 1 -pitch $::side -nets $net
  add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -offset [expr {$centre - 5.0}] -number_of_straps 1 -pitch $::side -nets $net
}
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the profile SRAMs' Metal4 supply pins
define_pdn_grid -name srams -macro -cells $::env(SRAM) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 4.0 -pitch 24.0 -spacing 4.0 -offset 4.0 -nets {VDD VSS}
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

# Partition grids: vias only, from the straps drawn below onto the
# partitions' TopMetal1 supply pins
foreach name {u_part0 u_part1 u_part2 u_part3} {
  define_pdn_grid -name $name -macro -instances $name -voltage_domains CORE -grid_over_boundary
  add_pdn_connect -grid $name -layers {TopMetal1 TopMetal2}
}

# Draw the partition straps, spines and taps before pdngen, so that the
# partition grids find them
source flow/txbf_top/straps.tcl

# Block the arms for the top logic grid while pdngen runs. The flow runs
# pdngen after this script, and joins.tcl lifts the blockages again.
set arm_boxes [list \
  [list 0 $::half $::half $::side] \
  [list $::half 0 $::side [expr {$::outer_strip + $::partition_width}]]]
set ::held_obstructions {}
foreach box $arm_boxes {
  lassign $box lx ly ux uy
  lappend ::held_obstructions [odb::dbObstruction_create $block $topmetal2 \
    [database_units $lx] [database_units $ly] [database_units $ux] [database_units $uy]]
}
# The left arm's TopMetal1 blockage starts at u_part1, so that the corner's
# lines reach the rows between the corner and u_part1. Cut at the corner's
# edge, they left those rows fed from their ends only (50 mV, T13).
lappend ::held_obstructions [odb::dbObstruction_create $block $topmetal1 \
  [database_units $::outer_strip] [database_units [lindex [dict get $::partitions u_part1] 1]] \
  [database_units [expr {$::outer_strip + $::partition_width}]] [database_units $::side]]
lappend ::held_obstructions [odb::dbObstruction_create $block $topmetal1 \
  [database_units $::half] 0 [database_units $::side] \
  [database_units [expr {$::outer_strip + $::partition_width}]]]
