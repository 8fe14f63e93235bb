# Top routing, before global route

source $::env(BLOCK_FLOW)/fences.tcl

# Put a diode beside each partition input and beside each gate that a
# partition output drives. The partition's abstract has no antenna values,
# so a long top wire across its edge could break the antenna rule in the GDS
# while check_antennas passes.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach part {0 1 2 3} {
  set partition [$block findInst u_part$part]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $partition} { lappend targets $load }
      }
    }
    # Lift the hold that clamps.tcl puts on output nets while the diode joins
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach target $targets {
      set name [string map {[ _ ] _ . _ \\ _ $ _} "[[$target getInst] getName]_[[$target getMTerm] getName]"]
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

# Legalise the diodes and join their supply pins
global_connect
detailed_placement


# Keep the global routes off the profile SRAMs
source $::env(BLOCK_FLOW)/sram_routing.tcl
