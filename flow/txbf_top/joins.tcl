# Top grid joins

source flow/txbf_top/floorplan.tcl

# Lift the blockages of the arms
foreach obstruction $::held_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Draw each stub as a band along the edge, joined to the spine by short
# bridges. In one piece from the edge to the spine's far side it would be
# 40 um wide, over TopMetal1's 30 um without a slit (Slt.c.TM1). The gap
# keeps TopMetal1's 1.64-um notch, and no bridge reaches 30 um.
proc draw_stub {box} {
  set gap 2.0
  set length 16.0
  set step 20.0
  lassign $box lx ly ux uy
  if {$uy - $ly > $ux - $lx} {
    draw_supply VSS TopMetal1 [list $lx $ly [expr {$ux - $gap}] $uy]
    set first [expr {$ly + ($uy - $ly - $length - $step * floor(($uy - $ly - $length) / $step)) / 2.0}]
    for {set low $first} {$low + $length <= $uy} {set low [expr {$low + $step}]} {
      draw_supply VSS TopMetal1 [list [expr {$ux - $gap}] $low $ux [expr {$low + $length}]]
    }
  } else {
    draw_supply VSS TopMetal1 [list $lx $ly $ux [expr {$uy - $gap}]]
    set first [expr {$lx + ($ux - $lx - $length - $step * floor(($ux - $lx - $length) / $step)) / 2.0}]
    for {set low $first} {$low + $length <= $ux} {set low [expr {$low + $step}]} {
      draw_supply VSS TopMetal1 [list $low [expr {$uy - $gap}] [expr {$low + $length}] $uy]
    }
  }
}

# Draw the VSS tap stubs, except across a TopMetal1 line of another net.
# pdngen does not draw the outer strip's VDD line of the left arm and puts
# channel repair straps at x = 21.76 um in its place, which the stubs there
# would short. Those taps are left unjoined and reported.
set stubs_drawn 0
foreach box $::tap_stubs {
  lassign $box lx ly ux uy
  set crossing {}
  foreach net {VDD VDD_TX} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} { continue }
        if {[microns [$shape xMin]] < $ux && [microns [$shape xMax]] > $lx &&
            [microns [$shape yMin]] < $uy && [microns [$shape yMax]] > $ly} {
          lappend crossing $net
        }
      }
    }
  }
  if {[llength $crossing]} {
    utl::warn FLW 975 "VSS tap stub at ([format %.2f $lx], [format %.2f $ly]) would cross [lsort -unique $crossing] on TopMetal1, left unjoined"
    continue
  }
  draw_stub $box
  incr stubs_drawn
}
utl::info FLW 976 "drew $stubs_drawn of [llength $::tap_stubs] VSS tap stubs"

source $::env(BLOCK_FLOW)/links.tcl

# Join the straps to the strip lines and the taps to their lines
# Run the corner's TopMetal1 straps down to the bottom edge under each tap.
# The rows start one row up, so pdngen ends the straps 3.15 um above the
# edge, which leaves no room for a TopVia2 to the 4-um tap pins.
set extended 0
foreach net {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net]
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[$pin_box yMin] > 0 || [[$pin_box getTechLayer] getName] ne "TopMetal2"} { continue }
      foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} { continue }
          if {[$box xMax] <= [$pin_box xMin] || [$box xMin] >= [$pin_box xMax]} { continue }
          if {[$box yMin] <= 0 || [$box yMin] > [database_units 8.0]} { continue }
          draw_supply $net TopMetal1 [list [microns [$box xMin]] 0 [microns [$box xMax]] [microns [$box yMin]]]
          incr extended
        }
      }
    }
  }
}
utl::info FLW 978 "ran $extended TopMetal1 straps down to the bottom taps"

source flow/txbf_top/strip_feeds.tcl
source flow/txbf_top/taps.tcl

# Clip supply shapes to the die
# pdngen runs the corner's VSS straps 0.63 um past the bottom edge, where the
# router and the layout checks count them outside the die.
set die [[ord::get_db_block] getDieArea]
set clipped 0
foreach net {VDD VSS VDD_TX} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} { continue }
      if {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
          [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} { continue }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set lx [expr {max([$box xMin], [$die xMin])}]
      set ly [expr {max([$box yMin], [$die yMin])}]
      set ux [expr {min([$box xMax], [$die xMax])}]
      set uy [expr {min([$box yMax], [$die yMax])}]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $layer $lx $ly $ux $uy $shape
      incr clipped
    }
  }
}
utl::info FLW 977 "clipped $clipped supply shapes to the die"

# Keep only the taps as supply pins. pdngen also makes pins of every rail
# and strap that reaches the die edge, and the IR analysis would then feed
# the grid there, where the chip has no tap.
foreach net {VDD VSS VDD_TX} {
  set bterm [[ord::get_db_block] findBTerm $net]
  set taps {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
      if {[[$box getTechLayer] getName] eq "TopMetal2" && $length == [database_units 40.0]} {
        lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach tap $taps {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer TopMetal2] {*}$tap
    $pin setPlacementStatus FIRM
  }
  utl::info FLW 1028 "$net: [llength $taps] tap pins"
}
