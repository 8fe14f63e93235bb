# Top rows

source flow/txbf_top/floorplan.tcl

# Cut the rows around the partitions and SRAMs
cut_rows

# Keep cells a row off each SRAM's pin edge and 10 um off its other edges.
# The keep-outs are cut out of the rows, since global placement counts every
# placement blockage into each fence's area (GPL-0304).
set block [ord::get_db_block]
set pin_side 3.78
set other_side 10.0
set cut 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} { continue }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set below $pin_side
    set above $other_side
  } else {
    set below $other_side
    set above $pin_side
  }
  set low_y [expr {[$box yMin] - [database_units $below]}]
  set high_y [expr {[$box yMax] + [database_units $above]}]
  set low_x [expr {[$box xMin] - [database_units $other_side]}]
  set high_x [expr {[$box xMax] + [database_units $other_side]}]

  # Take the rows up to a partition that lies less than 50 um beyond the
  # keep-out as well. Such a piece lies off every strap (PDN-0179): beside
  # profile SRAM 1 one is 40 um long.
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    set part_box [[$block findInst $name] getBBox]
    if {[$part_box yMax] <= $low_y || [$part_box yMin] >= $high_y} { continue }
    if {[$part_box xMin] >= $high_x && [$part_box xMin] - $high_x < [database_units 50.0]} {
      set high_x [$part_box xMin]
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $low_y || [$row_box yMin] >= $high_y} { continue }
    incr cut [cut_row_span $row $low_x $high_x]
  }
}
utl::info FLW 945 "cut $cut rows at the SRAM keep-outs"

# Remove pieces under 50 um, which fall between a keep-out and a partition
# and lie off every strap (PDN-0178). Beside profile SRAM 1 such a piece is
# 40 um long.
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < [database_units 20.0]} {
    odb::dbRow_destroy $row
    incr short
  }
}
utl::info FLW 946 "removed $short row pieces under 20 um"

# Remove row pieces that cutting left inside a plain channel. Below the
# bottom arm's channel mouth a piece one row deep stays between u_part2 and
# u_part3, and no strap can reach its rails there (PDN-0178).
set symbol_edge [expr {$::outer_strip + $::partition_width}]
set left_channel [list $::outer_strip [expr {[lindex [dict get $::partitions u_part1] 1] + $::partition_height}] \
  $symbol_edge [lindex [dict get $::partitions u_part0] 1]]
set bottom_channel [list [expr {[lindex [dict get $::partitions u_part2] 0] + $::partition_height}] 0 \
  [lindex [dict get $::partitions u_part3] 0] $symbol_edge]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel [list $left_channel $bottom_channel] {
    lassign $channel lx ly ux uy
    if {[$box xMin] >= [database_units $lx] && [$box xMax] <= [database_units $ux] &&
        [$box yMin] >= [database_units $ly] && [$box yMax] <= [database_units $uy]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
utl::info FLW 944 "removed $removed row pieces from the plain channels"

# Keep the bottom outer strip's rows between its VSS spine and its VDD line.
# There the rails run along the strip, parallel to both, so they are fed by
# short TopMetal1 straps across them (strip_feeds.tcl), which must not cross
# the spine or the line. The strip's own cells need a few percent of it.
set strip_low [expr {[lindex $::strip_rows 0] - 0.01}]
set strip_high [expr {[lindex $::strip_rows 1] + 0.01}]
set strip_cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $::outer_strip} { continue }
  if {[microns [$box yMin]] > $strip_low && [microns [$box yMax]] < $strip_high} { continue }
  incr strip_cut [cut_row_span $row [database_units $::half] [database_units $::side]]
}
utl::info FLW 1008 "cut $strip_cut rows of the bottom outer strip outside its fed band"
