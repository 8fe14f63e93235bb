# ECO with two planted cell overlaps

# Plant, after the ECO's legalisation, the overlap that run C3's ECO met:
# an sg13g2_buf_4 moved four sites right onto the scan register that abuts
# it, so that its A pin lies over the register's SCE pin. The buffer is
# freed first (odb refuses to move a LOCKED cell), and the ECO frees the
# register with every other cell before routing.
proc plant_overlaps {count} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set shift [expr {4 * $site}]
  set left_edges {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set left_edges "[$box yMin],[$box xMin]" $inst
  }
  set planted 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_4"} continue
    set box [$inst getBBox]
    set key "[$box yMin],[$box xMax]"
    if {![dict exists $left_edges $key]} continue
    set other [dict get $left_edges $key]
    if {![string match *sdf* [[$other getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    utl::info FLW 1045 "planted overlap: [$inst getName] moved from ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um by [expr {$shift / 1000.0}] um onto [$other getName] ([[$other getMaster] getName])"
    incr planted
    if {$planted == $count} break
  }
}

# Plant once, after the first legalisation
rename detailed_placement eco_detailed_placement
set ::overlaps_planted 0
proc detailed_placement {args} {
  eco_detailed_placement {*}$args
  if {!$::overlaps_planted} {
    set ::overlaps_planted 1
    plant_overlaps 2
  }
}

source flow/common/eco.tcl
