# Top floorplan geometry

set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double($::dbu)}] }
# Snap to the kit's 5-nm drawing grid. The taps at 40% and 60% of a
# partition's edge fell off it (T13: 3.1 Offgrid on TopMetal2 and TopVia2).
proc database_units {value} { return [expr {5 * round($value * $::dbu / 5.0)}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-6) * $step}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }

# Partition footprint, from its abstract
set partition_master [[ord::get_db] findMaster txbf_partition]
set ::partition_width [microns [$partition_master getWidth]]
set ::partition_height [microns [$partition_master getHeight]]

# Strips and channels
# The outer strip is 80 um. At 50 um, global routing overflowed by 31,000
# (run T8), and the control buses of each arm spilled over the partitions.
set ::outer_strip 80.0
set ::inner_strip 30.0
set ::site_width 0.48
set ::row_height 3.78
set ::pin_track 0.42

# Rows of the bottom outer strip, from the first VSS rail above the strip's
# VSS spine to the last one below its VDD line
set ::strip_rows {41.58 71.82}

# Keep the partitions' Metal3 pins on the top's tracks, so the plain channel
# is the widest whole number of tracks within 40 um.
set ::plain_channel [snap_down 40.0 $::pin_track]

# Make each arm square: n is the larger of the arm's width and height
set arm_width [expr {$::outer_strip + $::partition_width + $::inner_strip}]
set arm_height [expr {2 * $::partition_height + $::plain_channel}]
set ::half [snap_up [expr {max($arm_width, $arm_height)}] $::site_width]
set ::side [expr {2 * $::half}]

# Rows fill the box from one row above its bottom edge, whole rows only.
# Rows from the edge itself put the bottom rail's vias 0.63 um outside the die.
set ::core_ly $::row_height
set ::core_uy [snap_down $::side $::row_height]

# Partition origins: P0 at the tip of the left arm, P1 below it, and the
# bottom arm as the mirror image about the diagonal. Any height left over
# lies between P1 and the corner.
set tip_offset [snap_down [expr {$::core_uy - $::partition_height}] $::pin_track]
set root_offset [expr {$tip_offset - $::plain_channel - $::partition_height}]
set ::partitions [dict create \
  u_part0 [list $::outer_strip $tip_offset R0] \
  u_part1 [list $::outer_strip $root_offset R0] \
  u_part2 [list $root_offset $::outer_strip R90] \
  u_part3 [list $tip_offset $::outer_strip R90]]

# Map a point of the partition's own frame into the top
proc partition_point {name x y} {
  lassign [dict get $::partitions $name] origin_x origin_y orientation
  if {$orientation eq "R0"} {
    return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
  }
  return [list [expr {$origin_x + $::partition_height - $y}] [expr {$origin_y + $x}]]
}

# Centre of a partition pin in the partition's own frame
proc partition_pin_centre {pin} {
  set master [[ord::get_db] findMaster txbf_partition]
  set mterm [$master findMTerm $pin]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Box of the outer strip beside a stretch of a partition's control edge
proc outer_strip_box {name low high} {
  lassign [partition_point $name 0 $low] x0 y0
  lassign [partition_point $name 0 $high] x1 y1
  lassign [dict get $::partitions $name] origin_x origin_y orientation
  if {$orientation eq "R0"} {
    return [list 0 [expr {min($y0, $y1)}] $::outer_strip [expr {max($y0, $y1)}]]
  }
  return [list [expr {min($x0, $x1)}] 0 [expr {max($x0, $x1)}] $::outer_strip]
}

# Profile SRAMs: SRAM 0 along the corner's upper edge at the root of the
# left arm, SRAM 1 along its lower edge at the root of the bottom arm, each
# with its pins toward the corner and a band of lane logic between its pins
# and the rest of the corner. With the pins toward the arms (runs up to
# T21), every net between the lane and the corner (the event table's loads,
# the bridge's writes, BIST) went round the SRAM, whose routing layers are
# kept clear, and the placer, which reads no detour, left gates on both
# sides: up to 0.26 pF on single nets and -5.08 ns at global route (T21).
# SRAM 1 stays above the outer strip's rows, which carry the bottom arm's
# rails through the corner (on the die edge, pdngen left them unjoined).
set ::sram_width 784.48
set ::sram_height 118.78
set ::lane_band 180.0
set ::srams [dict create \
  0 [list 60.0 [snap_down [expr {$::half - $::sram_height - 2 * $::row_height}] $::row_height] R0] \
  1 [list [snap_down [expr {$::half - 20.0 - $::sram_width}] $::site_width] \
          [snap_up [expr {$::outer_strip + 2 * $::row_height}] $::row_height] MX]]

# Remove one span of x from a row, keeping the pieces on either side
proc cut_row_span {row low high} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  if {[$box xMax] <= $low || [$box xMin] >= $high} { return 0 }
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set origin_y [$box yMin]
  set orientation [$row getOrient]
  set pieces {}
  if {[$box xMin] < $low} { lappend pieces [list [$box xMin] [expr {($low - [$box xMin]) / $step}]] }
  if {[$box xMax] > $high} {
    set start [expr {[$box xMin] + (($high - [$box xMin] + $step - 1) / $step) * $step}]
    lappend pieces [list $start [expr {([$box xMax] - $start) / $step}]]
  }
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x sites
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $x $origin_y $orientation HORIZONTAL $sites $step
    }
    incr index
  }
  return 1
}
