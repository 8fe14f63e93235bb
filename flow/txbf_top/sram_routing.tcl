# Top routing kept off the profile SRAMs

# Keep the global routes off the profile SRAMs on Metal4, Metal5 and TopMetal1. The
# SRAM blocks Metal1 and Metal3 but leaves gaps on Metal4 between its supply
# pins, under the Metal5 straps of its grid. With the lanes fenced on the
# far side of each SRAM, the routes between a lane and the corner went over
# it, and detailed routing stalled on 2,285 shorts with VDD and VSS there
# (T16). With the global routes alone kept off, the antenna repair's
# reroutes still crossed SRAM 0 (741 markers, T18), so the layers are
# blocked for the detailed router too. TopMetal1 is blocked as well: with
# only Metal4 and Metal5 closed, the event table's loads into lane 0 and
# the lane's sums crossed SRAM 0 on TopMetal1 between the grid's straps,
# and the antenna round's reroute crept from 230 to 80 markers there in
# three iterations (T20), while the band beside the SRAM opens to the right.
set ::sram_blocked_layers {Metal4 Metal5 TopMetal1}
set blocked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  foreach layer $::sram_blocked_layers {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
  }

  # Block the same layers for the detailed router, once
  foreach layer $::sram_blocked_layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set present 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
      set shape [$obstruction getBBox]
      if {[$shape getTechLayer] eq $tech_layer && [$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin]
          && [$shape xMax] == [$box xMax] && [$shape yMax] == [$box yMax]} { set present 1 }
    }
    if {!$present} {
      odb::dbObstruction_create [ord::get_db_block] $tech_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  incr blocked
}
utl::info FLW 936 "routing kept off $::sram_blocked_layers over $blocked SRAMs"
