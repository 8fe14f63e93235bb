# Spare cell clusters

# Mix of one cluster, master and count. A scan flop with its scan inputs
# tied low is a plain reset flop, and can be stitched into a chain by metal.
# The diodes are left unconnected for a fix whose new wire breaks the
# antenna rule.
set ::spare_mix {
  sg13g2_inv_2 2
  sg13g2_buf_2 2
  sg13g2_buf_8 1
  sg13g2_nand2_1 2
  sg13g2_nand3_1 1
  sg13g2_nor2_1 2
  sg13g2_nor3_1 1
  sg13g2_a21oi_1 1
  sg13g2_a21o_1 1
  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_1 1
  sg13g2_sdfrbpq_1 2
  sg13g2_antennanp 2
}
set ::spare_tie sg13g2_tielo
set ::spare_prefix spare_

# The cells of a cluster spread up to this many um from its centre once
# legalised, so centres are chosen within the reach less this
set ::spare_spread 40.0

# Sample the standard-cell area
# A point counts when it lies on a row, outside every macro, every hard
# placement blockage and every fixed cell. Each sample is {x y}, in database
# units, on a grid of the given step.
proc spare_samples {step} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
  }
  set samples {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMax] / $step) * $step}]
    if {$y < [$box yMin]} continue
    set first [expr {([$box xMin] / $step + 1) * $step}]
    for {set x $first} {$x < [$box xMax]} {incr x $step} {
      set free 1
      foreach other $boxes {
        if {$x >= [$other xMin] && $x < [$other xMax] && $y >= [$other yMin] && $y < [$other yMax]} {
          set free 0
          break
        }
      }
      if {$free} { lappend samples [list $x $y] }
    }
  }
  return $samples
}

# Split samples into parts
# Samples join a part when they are neighbours on the grid and key_proc
# gives them the same name.
proc spare_parts {samples step key_proc} {
  set cells {}
  set keys {}
  foreach sample $samples {
    lassign $sample x y
    set cell [list [expr {$x / $step}] [expr {$y / $step}]]
    dict set cells $cell $sample
    dict set keys $cell [$key_proc $x $y]
  }
  set parts {}
  set seen {}
  dict for {cell sample} $cells {
    if {[dict exists $seen $cell]} continue
    set part {}
    set stack [list $cell]
    dict set seen $cell 1
    while {[llength $stack]} {
      set current [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      lappend part [dict get $cells $current]
      lassign $current column row
      foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 -1 -1 1 -1 -1 1} {
        set next [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {![dict exists $cells $next] || [dict exists $seen $next]} continue
        if {[dict get $keys $next] ne [dict get $keys $cell]} continue
        dict set seen $next 1
        lappend stack $next
      }
    }
    lappend parts [list [dict get $keys $cell] $part]
  }
  return $parts
}

# Find the grid cells that a wire cannot cross
# A macro blocks the lower metals and carries supply straps on the upper
# ones, so a fix routes round it. Blockages of placement only let wires pass.
proc spare_walls {step} {
  set block [ord::get_db_block]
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
  return $walls
}

# Measure the Manhattan distance, round the walls, from the nearest centre
# to every grid cell of the die, in grid steps
proc spare_distances {centres step walls} {
  set die [[ord::get_db_block] getDieArea]
  set columns [expr {[$die xMax] / $step}]
  set rows [expr {[$die yMax] / $step}]
  set distances {}
  set front {}
  foreach centre $centres {
    lassign $centre x y
    set cell [list [expr {$x / $step}] [expr {$y / $step}]]
    dict set distances $cell 0
    lappend front $cell
  }
  set distance 0
  while {[llength $front]} {
    incr distance
    set next {}
    foreach cell $front {
      lassign $cell column row
      foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
        set column2 [expr {$column + $dx}]
        set row2 [expr {$row + $dy}]
        if {$column2 < 0 || $row2 < 0 || $column2 > $columns || $row2 > $rows} continue
        set neighbour [list $column2 $row2]
        if {[dict exists $distances $neighbour] || [dict exists $walls $neighbour]} continue
        dict set distances $neighbour $distance
        lappend next $neighbour
      }
    }
    set front $next
  }
  return $distances
}

# Choose cluster centres within reach of every sample of one part
# Centres stand on a square lattice whose pitch is the reach, so that every
# point of a lattice cell lies within the reach of its centre by Manhattan
# distance. Each lattice point moves to the nearest sample within its own
# cell, and is dropped if the cell has none. While a sample lies beyond the
# reach, measured round the macros, the farthest becomes a centre too.
proc spare_centres {samples reach step walls} {
  set xs [lmap sample $samples {lindex $sample 0}]
  set ys [lmap sample $samples {lindex $sample 1}]
  set lx [tcl::mathfunc::min {*}$xs]
  set ux [tcl::mathfunc::max {*}$xs]
  set ly [tcl::mathfunc::min {*}$ys]
  set uy [tcl::mathfunc::max {*}$ys]
  set columns [expr {max(1, int(ceil(double($ux - $lx) / $reach)))}]
  set rows [expr {max(1, int(ceil(double($uy - $ly) / $reach)))}]
  set width [expr {double($ux - $lx) / $columns}]
  set height [expr {double($uy - $ly) / $rows}]
  set centres {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set cx [expr {$lx + ($column + 0.5) * $width}]
      set cy [expr {$ly + ($row + 0.5) * $height}]
      set best ""
      foreach sample $samples {
        lassign $sample x y
        if {abs($x - $cx) > $width / 2 || abs($y - $cy) > $height / 2} continue
        set distance2 [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$best eq "" || $distance2 < $best_distance2} {
          set best $sample
          set best_distance2 $distance2
        }
      }
      if {$best ne ""} { lappend centres $best }
    }
  }
  set limit [expr {$reach / $step}]
  while {1} {
    set distances [spare_distances $centres $step $walls]
    set far ""
    set far_distance -1
    foreach sample $samples {
      lassign $sample x y
      set cell [list [expr {$x / $step}] [expr {$y / $step}]]
      set distance [expr {[dict exists $distances $cell] ? [dict get $distances $cell] : 1e9}]
      if {$distance > $far_distance} {
        set far $sample
        set far_distance $distance
      }
    }
    if {$far_distance <= $limit} { return $centres }
    lappend centres $far
  }
}

# Build one cluster at a centre
# Cells go in a line along the centre's row and the row below, logic inputs
# tied low through tie cells of at most eight loads each, outputs open.
proc spare_cluster {index x y} {
  set block [ord::get_db_block]
  set name [format "%sc%02d" $::spare_prefix $index]
  set cells {}
  set inputs {}
  set count 0
  foreach {master_name copies} $::spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 970 "no master $master_name for the spare cells" }
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $block $master ${name}_[incr count]]
      lappend cells $inst
      if {$master_name eq "sg13g2_antennanp"} continue
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$inst getITerm $mterm] }
      }
    }
  }
  set tie_master [[ord::get_db] findMaster $::spare_tie]
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    set tie [odb::dbInst_create $block $tie_master ${name}_tie[incr ties]]
    set net [odb::dbNet_create $block ${name}_low$ties]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + 7}]] { $iterm connect $net }
    lappend cells $tie
  }

  # Lay the cells out around the centre, to be legalised
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set half [expr {([llength $cells] + 1) / 2}]
  set offset 0
  set index 0
  foreach inst $cells {
    if {$index == $half} { set offset 0 }
    set line [expr {$index < $half ? 0 : 1}]
    $inst setLocation [expr {$x + $offset}] [expr {$y - $line * $height}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth] + $site}]
    incr index
  }
  return $cells
}

# Place the spare clusters of a level
# key_proc names the part that a point belongs to, so that strips get
# clusters of their own. The reach is a Manhattan distance round the macros.
proc place_spares {reach_um step_um key_proc} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Place them once: the top's tree stage runs its placement repair again
  foreach inst [$block getInsts] {
    if {[string match "$::spare_prefix*" [$inst getName]]} {
      utl::info FLW 1044 "spares: placed already"
      return
    }
  }
  set reach [expr {round(($reach_um - $::spare_spread) * $dbu)}]
  set step [expr {round($step_um * $dbu)}]

  set samples [spare_samples $step]
  set parts [spare_parts $samples $step $key_proc]
  set walls [spare_walls $step]
  utl::info FLW 971 "spares: [llength $samples] samples of the standard-cell area at $step_um um in [llength $parts] parts"

  set centres {}
  foreach part $parts {
    lassign $part key members
    set found [spare_centres $members $reach $step $walls]
    utl::info FLW 972 "spares: part $key, [llength $members] samples, [llength $found] clusters"
    lappend centres {*}$found
  }

  # Lock the placed cells, so that legalisation moves only the spares
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set spares {}
  set index 0
  foreach centre $centres {
    lassign $centre x y
    lappend spares {*}[spare_cluster [incr index] $x $y]
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect

  # Keep the spares and their tie nets from repair, once their supplies are
  # joined: global_connect skips a dont_touch cell
  set area 0.0
  foreach inst $spares {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
    }
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  utl::info FLW 973 [format "spares: %d clusters, %d cells, %.0f um2" [llength $centres] [llength $spares] $area]
}
