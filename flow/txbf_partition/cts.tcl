# Partition clock tree, repair after the tree

# Hang each SRAM on the register tree. Start at the leaf net that clocks most
# of the SRAM's read registers, and step up the tree to the first net with
# room for both clock pins under the fanout limit of 8. The SRAM clock then
# leaves at least one buffer ahead of those registers' clock.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue

  # Count read registers by leaf net
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        dict incr leaves [[$clock getNet] getName]
      }
    }
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]

  # Step up past full nets
  set net [$block findNet $leaf]
  set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  while {1} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { incr loads }
    }
    set driver [$net getFirstOutput]
    if {$loads <= 6 || $driver eq "NULL"} break
    set net [[[$driver getInst] findITerm A] getNet]
  }

  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] connect $net
  }
  utl::info FLW 952 "[$inst getName] clocked from [$net getName], [dict get $leaves $leaf] read registers on $leaf"
}

# Move each register off a net of the tree's upper levels onto the leaf
# net below it whose buffer lies nearest, where that leaf has room under the
# fanout limit of 8. The tree builder hung a bank 3 read register of R22
# (run C3) straight on a level-7 net beside four leaf buffers and the
# SRAM's clock pins, 570 um from its driver: 183 ps of clock-pin slew at
# the typical corner, against 150. The SRAMs' clock pins stay where the
# step above hung them.
set rehung 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match "clkbuf_*" [[$driver getInst] getName]]} continue
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match "clkbuf_leaf_*" [$load getName]]} {
      lappend leaves $load
    } elseif {![[$load getMaster] isBlock] && ![string match "clk*" [$load getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $leaves] == 0} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      set leaf_net [[$leaf findITerm X] getNet]
      set sinks 0
      foreach other [$leaf_net getITerms] { if {[$other isInputSignal]} { incr sinks } }
      if {$sinks >= 8} continue
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::warn FLW 919 "[[$iterm getInst] getName] stays on [$net getName]: no leaf below it has room"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr rehung
  }
}
utl::info FLW 922 "moved $rehung registers from upper tree nets to leaf nets"

# Pull leaf buffers back to their registers
# The tree builder puts some leaf buffers over a bank, and legalisation then
# moved them past the bank's far edge, up to 240 um from their registers,
# which gave the registers 200 ps of clock slew at the typical corner.
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*" [$inst getName]]} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks == 0} continue
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > 30 * $dbu} {
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 953 "moved $moved leaf buffers to their registers"

# Give each SRAM's clock pins a buffer of their own beside the bank
# The net that an SRAM hangs on can be a high level of the tree, driven from
# far off: in R27 bank 2's clock pins sat on a level-7 net driven from the
# bank's far end, 0.689 ns of slew at the slow corner against 0.5952. The
# new buffer stands beside the pins as a sibling of that net's driver, on
# the level above it, so the SRAM clock keeps its count of stages.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  set parent [[[$driver getInst] findITerm A] getNet]
  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_clock]
  set net [odb::dbNet_create $block ${name}_clock_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $net
  }
  set pin_box [$clock_pin getBBox]
  set bank_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$inst getOrient] eq "R0"} {
    set y [expr {[$bank_box yMin] - 3 * $row_height}]
  } else {
    set y [expr {[$bank_box yMax] + 2 * $row_height}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 1043 "[$inst getName] clocked by [$buffer getName] from [$parent getName]"
}
detailed_placement

# Read the constraints again with the tree built, so that every port budget
# counts from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# Repair setup and hold against the built tree, then legalise
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
source $::env(BLOCK_FLOW)/report.tcl

# Join the supply pins of the tree's buffers
global_connect
