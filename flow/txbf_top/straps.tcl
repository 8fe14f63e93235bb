# Partition straps, spines and taps

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Draw one supply rectangle, in microns, on a net's own special wire
proc draw_supply {net_name layer_name box} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  $net setSpecial
  set wires [$net getSWires]
  if {[llength $wires] == 0} {
    set wire [odb::dbSWire_create $net ROUTED]
  } else {
    set wire [lindex $wires 0]
  }
  lassign $box lx ly ux uy
  odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer $layer_name] \
    [database_units $lx] [database_units $ly] [database_units $ux] [database_units $uy] STRIPE
}

# Add a 40-um supply pin on TopMetal2 at the die edge
proc add_tap {net_name box} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  lassign $box lx ly ux uy
  odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer TopMetal2] \
    [database_units $lx] [database_units $ly] [database_units $ux] [database_units $uy]
  $pin setPlacementStatus FIRM
}

# Straps, TopMetal2, 10 um wide, VDD_TX and VSS alternating every 39.15 um
# across each partition's TopMetal1 supply pins, which keeps TopMetal2 at
# 25.5% over the partitions. The IR solver models a strap wider than its
# 10-um node pitch by chains of nodes that join only at the strap's ends:
# with 15-um straps the bottom arm read 15.4 mV and with 10-um ones 3.5 mV
# (T13 trials).
set strap_width 10.0
set strap_step 39.15
set strap_margin 20.0

# Spines in the outer strip, counted from the die edge: the tap pins take
# 4 um, the VDD_TX spine on TopMetal2 keeps 5 um from the VSS tap, and the
# VSS straps stop 5 um short of the VDD_TX spine.
set tap_depth 4.0
set tap_width 40.0
set ::spine_low [expr {$tap_depth + 5.0}]
set spine_low $::spine_low
set spine_high [expr {$spine_low + 20.0}]
set vss_strap_start [expr {$spine_high + 5.0}]
set ::vss_strap_start $vss_strap_start
set ::vss_line {31.5 36.5}
set vss_line $::vss_line
set ::vss_spine {12.0 40.0}
set symbol_edge [expr {$::outer_strip + $::partition_width}]

# Each VSS tap reaches the strip's VSS line through a TopMetal1 stub under
# the VDD_TX spine. The stubs are drawn after pdngen, because pdngen cuts its
# strip lines at any TopMetal1 shape already there and then leaves the rails
# beside u_part0 without a strap (PDN-0178).
set ::tap_stubs {}
# Each stub reaches 40 um past both ends of its tap along the spine. The
# tap's whole current, 68 mA at P1's, passes from the stub into the spine,
# and with the stub as long as the tap sign-off read the outer strip 11 mV
# down beside it; a stub 120 um long took the worst VSS point of T24 from
# 15.5 to 14.7 mV (trial IR1).
set stub_reach 40.0
# Each stub starts at the die edge, under the whole depth of its 4-um tap,
# so that the tap's TopVia2 cuts (taps.tcl, on a 2-um pitch with 1 um of
# enclosure) stand in two rows of 20 instead of one. At 2.2 ohm a cut, one
# row of 20 carried the tap's 68 mA across 0.11 ohm, about 7 mV: the outer
# strip read 8 to 10 mV beside the tap on T26. Trial IR2, T26's database
# with the stubs so and sign-off's IR check alone: VSS 14.5 to 11.5 mV.
set stub_edge 0.0
set straps 0
set ::extra_straps {}
dict for {name placement} $::partitions {
  lassign $placement origin_x origin_y orientation
  set along [expr {$orientation eq "R0" ? $origin_y : $origin_x}]
  set index 0
  for {set low [expr {$along + $strap_margin}]} \
      {$low + $strap_width <= $along + $::partition_height - $strap_margin} \
      {set low [expr {$low + $strap_step}]} {
    set high [expr {$low + $strap_width}]
    if {$index % 2 == 0} {
      set net VDD_TX
      set start $spine_low
    } else {
      set net VSS
      set start $vss_strap_start
    }
    if {$orientation eq "R0"} {
      draw_supply $net TopMetal2 [list $start $low $symbol_edge $high]
    } else {
      draw_supply $net TopMetal2 [list $low $start $high $symbol_edge]
    }
    incr index
    incr straps

    # Over the bottom arm, a second VDD_TX strap in the middle of each gap
    # after a VSS strap, 9.575 um from its neighbours. Sign-off's IR check
    # joins each of this arm's VDD_TX straps to the spine only through the
    # strap's far end, so that each partition's current runs 2 mm up its
    # straps and back (runs/txbf_top_ir.rst); with twice the straps each
    # carries half of it. Trial IR3, T26c's database with these straps and
    # their via arrays: VDD_TX 21.1 to 12.7 mV in the bottom arm.
    set extra_low [expr {$low + $strap_step / 2.0}]
    if {$orientation ne "R0" && $net eq "VSS" &&
        $extra_low + $strap_width <= $along + $::partition_height - $strap_margin} {
      draw_supply VDD_TX TopMetal2 [list $extra_low $spine_low [expr {$extra_low + $strap_width}] $symbol_edge]
      lappend ::extra_straps $extra_low
      incr straps
    }
  }

  # Tap VDD_TX at 40% and VSS at 60% of the partition's outer edge
  set transmit_centre [expr {$along + 0.4 * $::partition_height}]
  set ground_centre [expr {$along + 0.6 * $::partition_height}]
  set transmit_span [list [expr {$transmit_centre - $tap_width / 2}] [expr {$transmit_centre + $tap_width / 2}]]
  set ground_span [list [expr {$ground_centre - $tap_width / 2}] [expr {$ground_centre + $tap_width / 2}]]
  lassign $transmit_span transmit_low transmit_high
  lassign $ground_span ground_low ground_high
  if {$orientation eq "R0"} {
    add_tap VDD_TX [list 0 $transmit_low $spine_low $transmit_high]
    add_tap VSS [list 0 $ground_low $tap_depth $ground_high]
    lappend ::tap_stubs [list $stub_edge [expr {$ground_low - $stub_reach}] [lindex $::vss_spine 0] [expr {$ground_high + $stub_reach}]]
  } else {
    add_tap VDD_TX [list $transmit_low 0 $transmit_high $spine_low]
    add_tap VSS [list $ground_low 0 $ground_high $tap_depth]
    lappend ::tap_stubs [list [expr {$ground_low - $stub_reach}] $stub_edge [expr {$ground_high + $stub_reach}] [lindex $::vss_spine 0]]
  }
}
utl::info FLW 1026 "drew $straps partition straps"

# Spine of each arm, over both partitions and the channel between them
set left_low [lindex [dict get $::partitions u_part1] 1]
set left_high [expr {[lindex [dict get $::partitions u_part0] 1] + $::partition_height}]
# The left spine is 16 um wide. The IR solver models a long shape across
# TopMetal2's preferred direction by two chains of nodes, one on its centre
# line and one on its edge where the straps meet it, joined only at its ends.
# At 20 um the tap fed the straps only through the spine's far end (T13,
# 5.8% drop in u_part1). At 16 um each centre node lies nearer a strap's
# node than the next centre node, so the tap reaches the nearest straps.
set left_spine_high [expr {$spine_low + 16.0}]
draw_supply VDD_TX TopMetal2 [list $spine_low $left_low $left_spine_high $left_high]
set bottom_low [lindex [dict get $::partitions u_part2] 0]
set bottom_high [expr {[lindex [dict get $::partitions u_part3] 0] + $::partition_height}]
draw_supply VDD_TX TopMetal2 [list $bottom_low $spine_low $bottom_high $spine_high]

# VSS spine of the bottom arm's outer strip, on TopMetal1 under the VDD_TX
# spine and the VSS straps' first 6 um. The plan's 5-um line under 2.5 um of
# strap left the arm 21 mV down at u_part3 (T13). The left arm's spine is
# drawn after pdngen (strip_feeds.tcl), over the strip's VSS line. Every
# shape that meets a spine ends on its edge: the IR solver cuts a merged
# shape into slices at each corner, and slices that share a long edge join
# only at its middle.
draw_supply VSS TopMetal1 [list $bottom_low [lindex $::vss_spine 0] $bottom_high [lindex $::vss_spine 1]]

# Corner taps: VDD at 1/4 and 3/4, VSS in the middle of each outer edge
foreach fraction {0.25 0.5 0.75} net {VDD VSS VDD} {
  set centre [expr {$fraction * $::half}]
  set low [expr {$centre - $tap_width / 2}]
  set high [expr {$centre + $tap_width / 2}]
  add_tap $net [list 0 $low $tap_depth $high]
  add_tap $net [list $low 0 $high $tap_depth]
}
utl::info FLW 1027 "taps: [llength [[$block findBTerm VDD] getBPins]] VDD, [llength [[$block findBTerm VSS] getBPins]] VSS, [llength [[$block findBTerm VDD_TX] getBPins]] VDD_TX"
