# Partition pins against the global router's gcells
#
# The global router joins each pin of a partition to the gcell that holds
# the pin's shape. A gcell that lies wholly inside the partition has no
# routing capacity, since the partition's obstruction covers it, so a pin
# there overflows its gcell's edges whatever the router does; T27 to T31 kept
# 301 such overflows at the bottom arm's symbol pins, whose 0.8-um shapes
# lay in the gcell row below the partitions' north edge. This check, run
# after global routing, fails on any partition pin of which a gcell, one that
# holds any part of its shape, lies wholly inside its partition.

# The span of the gcell that holds a coordinate, from the sorted grid lines
# (the last gcell ends at the die's edge)
proc gcell_span {lines value} {
  for {set i 0} {$i < [llength $lines] - 1} {incr i} {
    if {$value >= [lindex $lines $i] && $value < [lindex $lines [expr {$i + 1}]]} {
      return [list [lindex $lines $i] [lindex $lines [expr {$i + 1}]]]
    }
  }
  error "pin_gcells: $value lies outside the gcell grid"
}

proc check_pin_gcells {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || $grid eq ""} {
    error "pin_gcells: the block has no gcell grid; run after global routing"
  }
  set xs [lsort -integer [$grid getGridX]]
  set ys [lsort -integer [$grid getGridY]]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    error "pin_gcells: the gcell grid has [llength $xs] x and [llength $ys] y lines"
  }
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set checked 0
  set inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "txbf_partition"} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      # The gcells that hold the shape's two opposite corners
      set cells {}
      foreach {px py} [list [$box xMin] [$box yMin] [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] {
        lappend cells [gcell_span $xs $px] [gcell_span $ys $py]
      }
      set inside_cell 0
      foreach {xspan yspan} $cells {
        lassign $xspan gx0 gx1
        lassign $yspan gy0 gy1
        if {$gx0 >= [$outline xMin] && $gx1 <= [$outline xMax]
            && $gy0 >= [$outline yMin] && $gy1 <= [$outline yMax]} {
          set inside_cell 1
        }
      }
      incr checked
      if {$inside_cell} {
        lappend inside "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$checked == 0} {
    error "pin_gcells: no partition pin found"
  }
  if {[llength $inside] > 0} {
    error "pin_gcells: [llength $inside] of $checked partition pins lie in gcells wholly inside their partition, such as [lrange $inside 0 4]"
  }
  utl::info FLW 958 "pin_gcells: none of $checked partition pins lies in a gcell wholly inside its partition"
}
check_pin_gcells
