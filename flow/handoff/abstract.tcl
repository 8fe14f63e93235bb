# Top abstract with its notch

set block_name $::env(BLOCK)
set handoff $::env(HANDOFF_DIR)
set lef $handoff/$block_name.lef

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

# Find the notch from the blockage that the floorplan put over it
set notch ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin]]
    break
  }
}
if {$notch eq ""} {
  error "abstract: no blockage at the die's upper right corner"
}
lassign $notch notch_x notch_y
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]
set inner_x [expr {double($notch_x) / $units}]
set inner_y [expr {double($notch_y) / $units}]
puts "abstract: die $width x $height, notch from ($inner_x, $inner_y)"

# Write the abstract with every used layer covered
write_abstract_lef -bloat_occupied_layers $lef.full

# Cut each cover back to the L, so that the notch stays free on every layer.
# The cover comes out as one rectangle over every shape, which the L
# replaces with its left arm and its bottom arm, clipped to the die.
set source [open $lef.full]
set target [open $lef w]
set covers 0
while {[gets $source line] >= 0} {
  if {[regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> indent x0 y0 x1 y1]
      && $x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} {
    if {($x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height) && $covers == 0} {
      puts "abstract: shapes reach outside the die, to ($x0, $y0) and ($x1, $y1)"
    }
    puts $target "${indent}RECT  0 0 $inner_x $height ;"
    puts $target "${indent}RECT  $inner_x 0 $width $inner_y ;"
    incr covers
  } else {
    puts $target $line
  }
}
close $source
close $target
file delete $lef.full
if {$covers == 0} {
  error "abstract: found no cover over the die in the abstract"
}
puts "abstract: cut $covers layer covers to the L"
puts "abstract: wrote $lef"
