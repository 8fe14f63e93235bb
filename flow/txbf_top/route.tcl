# Top routing, before global route

source $::env(BLOCK_FLOW)/fences.tcl

# Put a diode beside each partition input and beside every other gate on a
# net that crosses a partition's edge. The partition's abstract has no
# antenna values, so a long top wire across its edge could break the antenna
# rule in the GDS while check_antennas passes. A gate beside the partition's
# input, such as the next scan flop, is joined to the pin's diode only on a
# higher metal, and the GDS then counts its lower wire alone (221 on Metal4
# at the scan input of a stage register).
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
set done {}
proc diode_name {iterm} {
  return [string map {[ _ ] _ . _ \\ _ $ _} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
}
foreach part {0 1 2 3} {
  set partition [$block findInst u_part$part]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set targets {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend targets $load }
    }
    # Lift the hold that clamps.tcl puts on output nets while the diode joins
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach target $targets {
      set name [diode_name $target]
      if {[dict exists $done $name]} continue
      dict set done $name 1
      set inst [odb::dbInst_create $block $diode diode_$name]
      set box [$target getBBox]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      incr count
    }
    $net setDoNotTouch $held
  }
}
utl::info FLW 1033 "placed $count partition boundary diodes"

# Put a diode beside each profile SRAM input. The macro's own wire to the pin
# takes up to two fifths of the antenna ratio in the GDS, which
# check_antennas does not see.
set count 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set diode_inst [odb::dbInst_create $block $diode diode_[diode_name $iterm]]
    set box [$iterm getBBox]
    $diode_inst setLocation [$box xMin] [$box yMin]
    $diode_inst setPlacementStatus PLACED
    [$diode_inst findITerm A] connect $net
    $net setDoNotTouch $held
    incr count
  }
}
utl::info FLW 1050 "placed $count SRAM input diodes"

# Legalise the diodes and join their supply pins
global_connect
detailed_placement


# Keep the global routes off the profile SRAMs
source $::env(BLOCK_FLOW)/sram_routing.tcl
