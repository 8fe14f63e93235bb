# Partition routing, before global route

# Check that each output port is driven from beside its pin
# (port_drivers.tcl) after the tree and every repair. The pins on the left
# edge lie across the 48-um corridor that no cell may stand in, so their
# drivers stand up to about 77 um from the pin; 80 um of Metal3 is 16 um2,
# under half the antenna rule for the smallest gate that the top hangs on it.
set block [ord::get_db_block]
set far_drivers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set pin [$bterm getBBox]
  set drivers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  set driver [lindex $drivers 0]
  set distance 1e9
  if {[llength $drivers] == 1} {
    set box [$driver getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
      + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)) / double([$block getDbUnitsPerMicron])}]
  }
  if {$distance > 80.0} {
    incr far_drivers
    utl::warn FLW 1056 "output [$bterm getName]: driver [expr {$driver eq "" ? "none" : [[$driver getInst] getName]}],\
      [format %.1f $distance] um from the pin"
  }
}
if {$far_drivers > 0} {
  utl::error FLW 1057 "$far_drivers output ports are not driven from within 80 um of their pin"
}

# Put a diode beside each input pin. The top sees the partition through an
# abstract without antenna values, so a long top wire into an input could
# break the antenna rule in the GDS while check_antennas passes at both levels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [[$block getCoreArea] xMin]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set name [regsub -all {[][]} [$bterm getName] _]
  set inst [$block findInst input_diode_$name]
  if {$inst ne "NULL"} {
    [$inst findITerm A] connect [$bterm getNet]
    incr count
    continue
  }
  set inst [odb::dbInst_create $block $diode input_diode_$name]
  set box [$bterm getBBox]
  set x [expr {max($core_lx, min([$box xMin], [[$block getCoreArea] xMax] - 2 * $dbu))}]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$bterm getNet]
  incr count
}
utl::info FLW 954 "placed $count input diodes"

# Put a diode beside each SRAM input. The macro's own wire to the pin takes
# up to two fifths of the antenna ratio in the GDS, which check_antennas does
# not see, and the stock repair left such pins over the rule.
set count 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set name [string map {[ _ ] _ . _ \\ _ $ _} "[$inst getName]_[[$iterm getMTerm] getName]"]
    set diode_inst [$block findInst sram_diode_$name]
    if {$diode_inst eq "NULL"} {
      set diode_inst [odb::dbInst_create $block $diode sram_diode_$name]
      set box [$iterm getBBox]
      $diode_inst setLocation [$box xMin] [$box yMin]
      $diode_inst setPlacementStatus PLACED
    }
    [$diode_inst findITerm A] connect $net
    incr count
  }
}
utl::info FLW 1049 "placed $count SRAM input diodes"

# Legalise the diodes and join their supply pins
global_connect
detailed_placement
