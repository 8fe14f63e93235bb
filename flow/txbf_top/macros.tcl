# Top macros

source flow/txbf_top/floorplan.tcl

set block [ord::get_db_block]

# Place the partitions, control edge toward the outer edge of each arm
dict for {name placement} $::partitions {
  lassign $placement x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1009 "partition $name is missing"
  }
  # Set the location by odb, because place_macro checks R90 against the
  # core with the unrotated size
  $inst setOrient $orientation
  $inst setLocation [database_units $x] [database_units $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 1011 "$name $orientation at ([format %.2f [microns [$box xMin]]], [format %.2f [microns [$box yMin]]]) to ([format %.2f [microns [$box xMax]]], [format %.2f [microns [$box yMax]]])"
}

# Place each lane's profile SRAM, found by its lane
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $::env(SRAM)} { continue }
  if {![regexp {u_lane([01])\.} [$inst getName] -> lane]} {
    utl::error FLW 1013 "SRAM [$inst getName] belongs to no lane"
  }
  lassign [dict get $::srams $lane] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  utl::info FLW 1016 "[$inst getName] $orientation at ([format %.2f $x], [format %.2f $y])"
}
