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

# Keep each symbol clamp between the ends of its partition's edge
# Legalisation in the inner strip, crowded with clamps, output buffers and
# hold buffers, pushed four of P2's symbol clamps 2 to 7 um past the edge's
# east end (T23), where the floorplan does not put them. Before each
# legalisation a clamp past the ends that is not held goes back 20 um inside
# them. Moving every clamp within 20 um of the ends made legalisation push
# the same 34 clamps back out each time, and in the ECO their nets were
# routed again at each antenna round (T24).
proc hold_symbol_clamps {} {
  set block [ord::get_db_block]
  set margin [expr {20 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^g_clamp\\?\[([0-3])\\?\]\.u_clamps\.u_symbol\.} [$inst getName] -> part]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set partition [$block findInst u_part$part]
    set frame [$partition getBBox]
    lassign [$inst getLocation] x y
    if {[$partition getOrient] eq "R0"} {
      set size [[$inst getMaster] getHeight]
      if {$y >= [$frame yMin] && $y <= [$frame yMax] - $size} continue
      set along [expr {min(max($y, [$frame yMin] + $margin), [$frame yMax] - $margin - $size)}]
      $inst setLocation $x $along
    } else {
      set size [[$inst getMaster] getWidth]
      if {$x >= [$frame xMin] && $x <= [$frame xMax] - $size} continue
      set along [expr {min(max($x, [$frame xMin] + $margin), [$frame xMax] - $margin - $size)}]
      $inst setLocation $along $y
    }
    incr moved
  }
  if {$moved} { utl::info FLW 961 "moved $moved symbol clamps back inside their partition's edge" }
}

# Run both ahead of every detailed_placement of this session, the flow's
# own calls included
if {[info commands ::fences_detailed_placement] eq ""} {
  rename ::detailed_placement ::fences_detailed_placement
  proc ::detailed_placement {args} {
    hold_symbol_clamps
    join_fences
    uplevel 1 [list ::fences_detailed_placement {*}$args]
  }
}
