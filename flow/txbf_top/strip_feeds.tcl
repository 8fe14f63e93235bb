# Outer strip supply feeds

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# VSS spine of the left arm, TopMetal1, over the strip's VSS line. It starts
# 5 um past the VDD_TX link, which ends at u_part1.
lassign $::vss_spine spine_in spine_out
set left_low [expr {[lindex [dict get $::partitions u_part1] 1] + 15.0}]
set left_high [expr {[lindex [dict get $::partitions u_part0] 1] + $::partition_height}]
set bottom_low [lindex [dict get $::partitions u_part2] 0]
set bottom_high [expr {[lindex [dict get $::partitions u_part3] 0] + $::partition_height}]
draw_supply VSS TopMetal1 [list $spine_in $left_low $spine_out $left_high]

# Join each VSS strap to its spine through TopVia2 cuts on a 2-um pitch over
# the whole overlap. taps.tcl then skips these overlaps.
set cut_via [$tech findVia TopVia2EWNS]
set vss_wire [lindex [[$block findNet VSS] getSWires] 0]
set spine_cuts 0
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} { continue }
    set lx [microns [$box xMin]]
    set ly [microns [$box yMin]]
    set ux [microns [$box xMax]]
    set uy [microns [$box yMax]]
    if {abs($lx - $::vss_strap_start) < 0.01 && $ly >= $left_low && $uy <= $left_high} {
      # pdngen joins the strip's VSS line, 31.5 to 36.5 um, to these straps
      # itself: cut only beyond it, clear of its via arrays (TV2.b, T15)
      set overlap [list 37.5 $ly $spine_out $uy]
    } elseif {abs($ly - $::vss_strap_start) < 0.01 && $lx >= $bottom_low && $ux <= $bottom_high} {
      set overlap [list $lx $ly $ux $spine_out]
    } else {
      continue
    }
    lassign $overlap olx oly oux ouy
    for {set x [expr {$olx + 1.0}]} {$x <= $oux - 1.0} {set x [expr {$x + 2.0}]} {
      for {set y [expr {$oly + 1.0}]} {$y <= $ouy - 1.0} {set y [expr {$y + 2.0}]} {
        odb::dbSBox_create $vss_wire $cut_via [database_units $x] [database_units $y] STRIPE
        incr spine_cuts
      }
    }
  }
}
utl::info FLW 1017 "VSS spines: $spine_cuts TopVia2 cuts to the straps"

# Bottom strip VDD line, TopMetal1, between the last row and the partitions
# The line keeps the kit's 1.64 um from the TopVia1 pads of the stacks on
# the last rail, which reach 0.63 um above it.
set line_low [expr {[lindex $::strip_rows 1] + 2.38}]
set line_high [expr {$::outer_strip - 1.7}]
set line_start [expr {$::half - 0.72}]
draw_supply VDD TopMetal1 [list $line_start $line_low $bottom_high $line_high]

# Join the line's west end to the corner's lowest TopMetal2 VDD strap, which
# ends short of the arm, by a TopMetal2 hook over it. TopMetal1 cannot reach
# the corner there, since the inner strip's VSS line crosses the strip.
set hook_width 10.0
set corner_strap {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} { continue }
    if {[microns [$box xMax]] > $::half || [microns [$box xMax]] < $::half - 30.0} { continue }
    if {[microns [$box yMin]] < $::outer_strip} { continue }
    if {$corner_strap eq {} || [$box yMin] < [lindex $corner_strap 1]} {
      set corner_strap [list [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
if {$corner_strap eq {}} {
  utl::error FLW 1010 "no corner TopMetal2 VDD strap ends beside the bottom arm"
}
lassign $corner_strap strap_end strap_low strap_high
set hook_low [expr {$line_start}]
set hook_high [expr {$line_start + $hook_width}]
draw_supply VDD TopMetal2 [list [microns $strap_end] [microns $strap_low] $hook_high [microns $strap_high]]
draw_supply VDD TopMetal2 [list $hook_low $line_low $hook_high [microns $strap_high]]

# Via stack from a Metal1 rail up to TopMetal1, as pdngen drew it under the
# corner's 10-um lines: each via's origin against the line's left edge and
# the rail's centre
proc reference_stack {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set lines {}
  set rails {}
  set vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        lappend vias $box
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal1" && [$box xMax] - [$box xMin] == [database_units 10.0]
          && [$box yMax] - [$box yMin] > [database_units 500.0]} {
        lappend lines $box
      }
      if {$layer eq "Metal1" && [$box yMax] - [$box yMin] == [database_units 0.44]} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach line $lines {
    set stack {}
    set rail_centre {}
    foreach via $vias {
      set block_via [$via getBlockVia]
      if {$block_via eq "NULL"} { continue }
      lassign [$via getViaXY] x y
      if {$x < [$line xMin] || $x > [$line xMax]} { continue }
      if {$rail_centre eq {}} {
        if {[[$block_via getBottomLayer] getName] ne "Metal1"} { continue }
        foreach rail $rails {
          lassign $rail rail_low rail_high centre
          if {$x >= $rail_low && $x <= $rail_high && abs($y - $centre) < [database_units 1.0]} {
            set rail_centre $centre
          }
        }
        if {$rail_centre eq {}} { continue }
      }
    }
    if {$rail_centre eq {}} { continue }
    foreach via $vias {
      set block_via [$via getBlockVia]
      if {$block_via eq "NULL"} { continue }
      lassign [$via getViaXY] x y
      if {$x < [$line xMin] || $x > [$line xMax] || abs($y - $rail_centre) > [database_units 1.0]} { continue }
      dict set stack [[$block_via getBottomLayer] getName] \
        [list $block_via [expr {$x - [$line xMin]}] [expr {$y - $rail_centre}]]
    }
    if {[dict size $stack] == 5} { return $stack }
  }
  utl::error FLW 1012 "no complete via stack under a 10-um $net_name line"
}

# Rail centres of one net in the rows that run the width of the die, those
# of the bottom arm's strips
proc strip_rails {net_name} {
  set centres {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} { continue }
      if {[microns [$box xMax]] < $::side - 1.0} { continue }
      lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}

# Draw one strap across the strip's rows, with a stack at each rail of its
# net under it
proc strip_strap {net_name stack x_low low high} {
  set block [ord::get_db_block]
  set wire [lindex [[$block findNet $net_name] getSWires] 0]
  draw_supply $net_name TopMetal1 [list $x_low $low [expr {$x_low + 10.0}] $high]
  set stacks 0
  foreach centre [strip_rails $net_name] {
    # The top via of a stack is 0.84 um tall
    if {[microns $centre] < $low + 0.45 || [microns $centre] > $high - 0.45} { continue }
    dict for {layer entry} $stack {
      lassign $entry via dx dy
      odb::dbSBox_create $wire $via [expr {[database_units $x_low] + $dx}] [expr {$centre + $dy}] STRIPE
    }
    incr stacks
  }
  return $stacks
}

# Straps across the strip, one under each partition strap: VSS teeth from
# the spine's edge under the VSS straps, VDD straps from the VDD line under
# the VDD_TX straps
set vdd_stack [reference_stack VDD]
set vss_stack [reference_stack VSS]
set tooth_top [expr {$line_low - 1.7}]
set straps 0
set stacks 0
foreach net {VSS VDD_TX} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} { continue }
      if {[microns [$box yMin]] > $::outer_strip || [microns [$box yMax]] < $::outer_strip + 100.0} { continue }
      if {[microns [$box xMin]] < $bottom_low} { continue }
      # The second VDD_TX straps over the bottom arm (straps.tcl) get no
      # strip strap, which keeps the strip's TopMetal1 as it was
      set extra 0
      foreach extra_low $::extra_straps {
        if {abs([microns [$box xMin]] - $extra_low) < 0.01} { set extra 1 }
      }
      if {$extra} { continue }
      set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
      if {$net eq "VSS"} {
        incr stacks [strip_strap VSS $vss_stack [expr {$centre - 5.0}] $spine_out $tooth_top]
      } else {
        incr stacks [strip_strap VDD $vdd_stack [expr {$centre - 5.0}] [expr {$spine_out + 1.7}] [expr {$line_low + 1.0}]]
      }
      incr straps
    }
  }
}
utl::info FLW 1014 "bottom outer strip: $straps straps, $stacks via stacks"

# Inner strip of the bottom arm: a VSS strap under each VSS partition strap's
# end, across the strip's rows up to the strip's VSS line on TopMetal2. The
# strip's VSS otherwise ran 2 mm along that 5-um line to the corner (28 mV,
# T14). Straps that would come within 2 um of another net's TopMetal1 are
# left out.
set inner_straps 0
set inner_stacks 0
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} { continue }
    if {abs([microns [$box yMin]] - $::vss_strap_start) > 0.01 || [microns [$box xMin]] < $bottom_low} { continue }
    set low [expr {[microns [$box yMax]] - 8.0}]
    set high [expr {$::half - 2.22}]
    set x_low [microns [$box xMin]]
    set clear 1
    foreach net {VDD VDD_TX} {
      foreach other_wire [[$block findNet $net] getSWires] {
        foreach other [$other_wire getWires] {
          if {[$other isVia] || [[$other getTechLayer] getName] ne "TopMetal1"} { continue }
          if {[microns [$other xMin]] < $x_low + 12.0 && [microns [$other xMax]] > $x_low - 2.0 &&
              [microns [$other yMin]] < $high + 2.0 && [microns [$other yMax]] > $low - 2.0} {
            set clear 0
          }
        }
      }
    }
    if {!$clear} { continue }
    incr inner_stacks [strip_strap VSS $vss_stack $x_low $low $high]
    incr inner_straps
  }
}
utl::info FLW 1018 "bottom inner strip: $inner_straps VSS straps, $inner_stacks via stacks"

# Inner strip of the left arm: each VSS partition strap runs on past the
# partition's symbol edge, over the strip's VDD line, onto the strip's VSS
# line on TopMetal1, joined by TopVia2 cuts on a 2-um pitch. The strip's
# VSS line otherwise met the corner's grid only at the corner, and the
# strip's rows read 23 mV on VSS from the corner to the tip (T23, 1.97%),
# against 12 to 13 mV in the bottom arm's inner strip, whose straps join
# the partition straps. The strip has no other TopMetal2.
set symbol_edge [expr {$::outer_strip + $::partition_width}]
set inner_line {}
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} { continue }
    if {[microns [$box xMin]] < $symbol_edge || [microns [$box xMax]] > $::half} { continue }
    if {[microns [$box yMax]] - [microns [$box yMin]] < $::side / 2.0} { continue }
    set inner_line [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
if {$inner_line eq {}} {
  utl::error FLW 1019 "no TopMetal1 VSS line in the left arm's inner strip"
}
lassign $inner_line line_left line_right
set joined 0
set joint_cuts 0
set extensions {}
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} { continue }
    if {abs([microns [$box xMin]] - $::vss_strap_start) > 0.01 || abs([microns [$box xMax]] - $symbol_edge) > 0.01} { continue }
    set ly [microns [$box yMin]]
    set uy [microns [$box yMax]]
    if {$ly < $left_low - 15.0 || $uy > $left_high} { continue }
    lappend extensions [list $ly $uy]
  }
}
foreach extension $extensions {
  lassign $extension ly uy
  draw_supply VSS TopMetal2 [list $symbol_edge $ly $line_right $uy]
  for {set x [expr {$line_left + 1.0}]} {$x <= $line_right - 1.0} {set x [expr {$x + 2.0}]} {
    for {set y [expr {$ly + 1.0}]} {$y <= $uy - 1.0} {set y [expr {$y + 2.0}]} {
      odb::dbSBox_create $vss_wire $cut_via [database_units $x] [database_units $y] STRIPE
      incr joint_cuts
    }
  }
  incr joined
}
if {$joined == 0} {
  utl::error FLW 1020 "no VSS partition strap of the left arm to join to its inner strip"
}
utl::info FLW 1021 "left inner strip: $joined VSS straps joined to its VSS line at ($line_left, $line_right) um, $joint_cuts TopVia2 cuts"
