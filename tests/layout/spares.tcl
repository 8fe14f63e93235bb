# Spare cell check

set database $::env(CHECK_DB)
set level $::env(SPARE_LEVEL)
set settings [open flow/txbf_$level/place.mk]
if {![regexp -line {^export SPARE_REACH\s*=\s*(\S+)} [read $settings] -> reach]} { error "SPARE_REACH is not set for $level" }
close $settings
set sample 15.0

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

puts "spares: checking $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the part of the level that a point lies in
# At the top, the corner lies below the left arm's partitions and left of
# the bottom arm's, and a strip's points must be served by a strip's cluster.
set corner_ux 1e18
set corner_uy 1e18
if {$level eq "top"} {
  set boxes [lmap inst [$block getInsts] {
    if {![string match u_part* [$inst getName]]} continue
    $inst getBBox
  }]
  set left_edge [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set bottom_edge [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  foreach box $boxes {
    if {[$box xMin] > $left_edge} { set corner_ux [expr {min($corner_ux, [$box xMin])}] }
    if {[$box yMin] > $bottom_edge} { set corner_uy [expr {min($corner_uy, [$box yMin])}] }
  }
}
proc part {x y} {
  if {$::level ne "top"} { return "logic" }
  expr {$x < $::corner_ux && $y < $::corner_uy ? "corner" : "strip"}
}

# Check each spare: kept, logic inputs tied low, outputs open
set clusters {}
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} continue
  incr cells
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {![$inst isDoNotTouch]} { fail "[$inst getName] is not dont_touch" }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { fail "[$inst getName] is not placed" }
  if {[$master getName] in {sg13g2_tielo sg13g2_antennanp}} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not tied low"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      fail "[$inst getName] drives [$net getName]"
    }
  }
  regexp {^(spare_c\d+)_} [$inst getName] -> cluster
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
if {[dict size $clusters] == 0} { fail "no spare cell clusters" }

# Find each cluster's centre and part
set centres {}
set counts {}
dict for {cluster points} $clusters {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lappend centres [list $x $y [part $x $y]]
  dict incr counts [part $x $y]
}

# Mark the grid points that lie in a macro, which a wire must go round
set step [expr {round($sample * $dbu)}]
set walls {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set column [expr {[$box xMin] / $step}]} {$column * $step < [$box xMax]} {incr column} {
    for {set row [expr {[$box yMin] / $step}]} {$row * $step < [$box yMax]} {incr row} {
      if {$column * $step >= [$box xMin] && $row * $step >= [$box yMin]} { dict set walls [list $column $row] 1 }
    }
  }
}

# Measure, for each part, the Manhattan distance round the macros from its
# clusters to every grid point
set die [$block getDieArea]
set distances {}
foreach own [lsort -unique [lmap centre $centres {lindex $centre 2}]] {
  set reached {}
  set front {}
  foreach centre $centres {
    lassign $centre x y cpart
    if {$cpart ne $own} continue
    set cell [list [expr {round($x / $step)}] [expr {round($y / $step)}]]
    dict set reached $cell 0
    lappend front $cell
  }
  set distance 0
  while {[llength $front]} {
    incr distance
    set next {}
    foreach cell $front {
      lassign $cell column row
      foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
        set neighbour [list [expr {$column + $dx}] [expr {$row + $dy}]]
        lassign $neighbour column2 row2
        if {$column2 < 0 || $row2 < 0 || $column2 * $step > [$die xMax] || $row2 * $step > [$die yMax]} continue
        if {[dict exists $reached $neighbour] || [dict exists $walls $neighbour]} continue
        dict set reached $neighbour $distance
        lappend next $neighbour
      }
    }
    set front $next
  }
  dict set distances $own $reached
  puts "spares: distances of part $own measured"
}

# Sample the rows clear of macros, hard blockages and fixed cells, and hold
# each point to the reach from the clusters of its own part
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
}
set limit [expr {$reach / $sample}]
set points 0
set beyond 0
set farthest 0
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set free 1
    foreach obstacle $obstacles {
      if {$x >= [$obstacle xMin] && $x < [$obstacle xMax] && $y >= [$obstacle yMin] && $y < [$obstacle yMax]} {
        set free 0
        break
      }
    }
    if {!$free} continue
    incr points
    set own [part $x $y]
    # Take the nearest of the four grid points round the point that a wire
    # can reach, since one may lie just inside a macro's edge
    set distance ""
    foreach column [list [expr {$x / $step}] [expr {$x / $step + 1}]] {
      foreach grid_row [list [expr {$y / $step}] [expr {$y / $step + 1}]] {
        if {![dict exists $distances $own [list $column $grid_row]]} continue
        set found [expr {[dict get $distances $own [list $column $grid_row]] + 1}]
        if {$distance eq "" || $found < $distance} { set distance $found }
      }
    }
    if {$distance eq "" || $distance > $limit} {
      incr beyond
      if {$beyond <= 5} { puts [format "  %s point (%.1f, %.1f) um beyond reach" $own [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] }
    } else {
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  if {[incr rows] % 200 == 0} { puts "spares: $rows rows, $points points" }
}
puts [format "spares: %d cells in %d clusters (%s), %.0f um2, %d points of the rows, farthest %.0f um from a cluster by Manhattan distance round the macros" \
  $cells [dict size $clusters] $counts $area $points [expr {$farthest * $sample}]]
if {$beyond} { fail "$beyond of $points points lie beyond $reach um of a cluster of their part" }

if {$failures} {
  puts "spares: $failures failures"
  exit 1
}
puts "spares: pass"
