# Top fences kept whole through every legalisation

# Cells that timing repair, the tree builder or the ECO add join no group,
# and detailed placement keeps every cell without a group out of a fence.
# A buffer that repair put on a path inside lane 0's band was therefore
# legalised outside it, up to 943 um away (T19 placement), and the lane's
# delay sum missed by 1.06 ns at placement. Before each legalisation, each
# new cell that lies inside a fence joins that fence's group.
proc join_fences {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} continue
    # A clock gate's fence holds the gate alone; a buffer that lands there
    # is legalised out of it (trial on T20's placement: 20 stage delay buffers placed on
    # the gate could not all be placed inside its 80-by-57-um box)
    if {[string match clock_gate_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  if {[llength $boxes] == 0} return
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $boxes {
      lassign $fence lx ly ux uy group
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  utl::info FLW 926 "$joined new cells joined the fence they lie in"
}

# Run it ahead of every detailed_placement of this session, the flow's own
# calls included
if {[info commands ::fences_detailed_placement] eq ""} {
  rename ::detailed_placement ::fences_detailed_placement
  proc ::detailed_placement {args} {
    join_fences
    uplevel 1 [list ::fences_detailed_placement {*}$args]
  }
}
