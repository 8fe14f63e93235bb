# Partition routing, before global route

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

# Legalise the diodes and join their supply pins
global_connect
detailed_placement
