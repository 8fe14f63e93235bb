# Output port drivers beside their pins, before the long-wire repair

# Drive every output port from a buffer beside its pin, or, on the left
# edge, just past the corridor that no cell may stand in. A gate in the top
# that an output feeds counts, in the GDS, the partition's wire to the pin as
# its own antenna metal wherever the driver joins that wire only on a higher
# metal; neither level's check_antennas sees it, since the abstract has no
# antenna values. With the driver beside the pin the partition's part of the
# net is a few um, and the long wire lies before the buffer, where the
# partition's own antenna repair sees it. A buffer whose only load is the
# port is moved to the pin; any other driver gets a new buffer there. Once
# legalised they are placed FIRM, so that later legalisation leaves them;
# a dont_touch would stop repair_design from buffering their input wire
# (RSZ-3006). Timing repair may still size them. The routing step checks
# that every output is driven from within 80 um of its pin.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]

# Place an instance in the core beside a pin on the left or right edge
proc place_beside_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {[$pin xMin] <= [$core xMin]} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMax] - $width}]
  }
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set moved 0
set added 0
set port_drivers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 1054 "output [$bterm getName] has no driver"
  }
  set inst [$driver getInst]
  if {[llength $loads] == 0 && [string match sg13g2_buf_* [[$inst getMaster] getName]]
      && ![$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    place_beside_pin $inst $bterm
    lappend port_drivers $inst
    incr moved
    continue
  }

  # Move the driver and the partition's own loads to a new net, and drive
  # the port's net from a new buffer
  set name [regsub -all {[][]} [$bterm getName] _]
  set inner [odb::dbNet_create $block port_driver_in_$name]
  $driver disconnect
  $driver connect $inner
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  set buffer [odb::dbInst_create $block $port_buffer port_driver_$name]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  place_beside_pin $buffer $bterm
  lappend port_drivers $buffer
  incr added
}
utl::info FLW 1055 "output ports: moved $moved buffers beside their pins and added $added"

# Legalise, then hold the drivers' places, and join the new buffers' supply
# pins
global_connect
detailed_placement
foreach inst $port_drivers {
  $inst setPlacementStatus FIRM
}
