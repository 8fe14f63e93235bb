# Clamp and stage register placement

source flow/txbf_top/floorplan.tcl

# Move each control clamp into the outer strip, and each symbol clamp into
# the inner strip, level with the partition pin that drives it. The clamps
# are not fenced, because global placement diverged in fences this small
# (GPL-0305). Detailed placement then legalizes them within the strip.
# Left where the placer put them, the symbol clamps stood up to 445 um
# along the strip from their pins, drawn together by their isolation
# enable, and the symbol nets' runs along the strip's first row overflowed
# it in global route (T30, run record 70).
set block [ord::get_db_block]
set strip_centre [database_units [expr {$::outer_strip / 2.0}]]
set symbol_strip_centre [database_units [expr {$::outer_strip + $::partition_width + ($::half - $::outer_strip - $::partition_width) / 2.0}]]
array set moved {control 0 fail 0 symbol 0}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_clamp\[([0-3])\]\.u_clamps\.u_(control|fail|symbol)\.} $name -> part kind]} { continue }
  set partition [$block findInst u_part$part]
  set net [[$inst findITerm A] getNet]
  set centre [expr {$kind eq "symbol" ? $symbol_strip_centre : $strip_centre}]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $partition} { continue }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$partition getOrient] eq "R0"} {
      $inst setLocation $centre $pin_y
    } else {
      $inst setLocation $pin_x $centre
    }
    incr moved($kind)
  }
}
utl::info FLW 962 "moved $moved(control) control, $moved(fail) status and $moved(symbol) symbol clamps beside their partition pins"
if {$moved(symbol) != 4 * 128} {
  utl::error FLW 959 "moved $moved(symbol) symbol clamps beside their pins, expected [expr {4 * 128}]"
}

# Bring back into the inner strip each symbol clamp that the placer left
# beyond it or past the ends of its partition's edge. T15m had clamps up to
# 377 um out, in the gap beside u_part2.
set inner_low [database_units [expr {$::outer_strip + $::partition_width}]]
set inner_high [database_units $::half]
set inner_centre [expr {($inner_low + $inner_high) / 2}]
# 20 um inside the edge's ends, as fences.tcl keeps them at each legalisation
set edge_margin [database_units 20.0]
set returned 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_clamp\[([0-3])\]\.u_clamps\.u_symbol\.} $name -> part]} { continue }
  set frame [[$block findInst u_part$part] getBBox]
  lassign [$inst getLocation] x y
  if {[[$block findInst u_part$part] getOrient] eq "R0"} {
    set along [expr {min(max($y, [$frame yMin] + $edge_margin), [$frame yMax] - $edge_margin - [[$inst getMaster] getHeight])}]
    if {$x >= $inner_low && $x < $inner_high && $along == $y} continue
    $inst setLocation $inner_centre $along
  } else {
    set along [expr {min(max($x, [$frame xMin] + $edge_margin), [$frame xMax] - $edge_margin - [[$inst getMaster] getWidth])}]
    if {$y >= $inner_low && $y < $inner_high && $along == $x} continue
    $inst setLocation $along $inner_centre
  }
  incr returned
}
utl::info FLW 1023 "returned $returned symbol clamps to their inner strip"

# Find the partition pin that a net reaches, or an empty string
proc partition_pin_on {net partition} {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $partition} { return $iterm }
  }
  return ""
}

# Find the net that an instance drives
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# Collect each partition's clamps by strip, and its stage registers
foreach part {0 1 2 3} {
  set symbol_clamps($part) {}
  set control_clamps($part) {}
  set stage_registers($part) {}
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_clamp\[([0-3])\]\.u_clamps\.u_symbol\.} $name -> part]} {
    lappend symbol_clamps($part) $inst
  } elseif {[regexp {^g_clamp\[([0-3])\]\.u_clamps\.u_(control|fail)\.} $name -> part]} {
    lappend control_clamps($part) $inst
  } elseif {[regexp {^g_stage\[([0-3])\]\.u_stage\.[a-z_]+(\[[0-9]+\])?\$_DFF_[PN01]+_$} $name -> part]} {
    lappend stage_registers($part) $inst
  }
}

# Find the centre of a list of instances
proc centre_of {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Move a register and the gates between it and its clamps, which join test
# mode to the isolation and invert it, to one point. The inverter left
# behind had put 1.3 ns of wire between control_q and its clamps.
proc move_with_gates {inst x y {depth 2}} {
  $inst setLocation $x $y
  set net [output_net $inst]
  if {$depth == 0 || $net eq "NULL"} { return }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || [[$load getMaster] isBlock]} { continue }
    if {[string match {g_clamp*} [$load getName]]} { continue }
    move_with_gates $load $x $y [expr {$depth - 1}]
  }
}

# Move the stage registers. symbol_q goes to the middle of its symbol clamps
# in the inner strip, control_q to the middle of its control clamps, and
# each memory request register level with the partition pin it drives.
set staged 0
foreach part {0 1 2 3} {
  set partition [$block findInst u_part$part]
  if {[llength $symbol_clamps($part)] == 0 || [llength $control_clamps($part)] == 0} {
    utl::error FLW 963 "partition $part has no clamps to stage beside"
  }
  foreach inst $stage_registers($part) {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {*.symbol_q$*} $name]} {
      move_with_gates $inst {*}[centre_of $symbol_clamps($part)]
    } elseif {[string match {*.control_q$*} $name]} {
      move_with_gates $inst {*}[centre_of $control_clamps($part)]
    } else {
      set pin [partition_pin_on [output_net $inst] $partition]
      if {$pin eq ""} {
        utl::warn FLW 964 "$name drives no pin of u_part$part, left in place"
        continue
      }
      set box [$pin getBBox]
      if {[$partition getOrient] eq "R0"} {
        set x $strip_centre
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y $strip_centre
      }
      $inst setLocation $x $y
      # Take along the tie cell that holds the register's reset pin
      set tie [[[$inst findITerm RESET_B] getNet] getFirstOutput]
      if {$tie ne "NULL" && [[[$tie getInst] getMaster] getName] eq "sg13g2_tiehi"} {
        [$tie getInst] setLocation $x $y
      }
    }
    incr staged
  }
}
utl::info FLW 965 "moved $staged stage registers into the strips"

# Move each port buffer beside its port. Global placement leaves it anywhere
# along the port's wire, and scan_in[0] then drove 0.42 pF of wire to a
# buffer beside the far partition.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} { continue }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} { continue }
  set box [$bterm getBBox]
  set x [expr {max(0, ([$box xMin] + [$box xMax] - [$master getWidth]) / 2)}]
  set y [expr {max(0, ([$box yMin] + [$box yMax] - [$master getHeight]) / 2)}]
  $inst setLocation $x $y
  incr port_buffers
}
utl::info FLW 968 "moved $port_buffers port buffers beside their ports"

# Release the nets that fanout.tcl held
set released 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} { continue }
  $net setDoNotTouch 0
  incr released
}
utl::info FLW 967 "released $released high-fanout nets"

# Hold the nets from partition outputs to their clamps
source $::env(BLOCK_FLOW)/clamp_nets.tcl
hold_clamp_nets

# Bring cells out of the notch
# The notch has no rows but no blockage either, so global placement leaves
# a few corner gates there, and detailed placement then drops them in the
# nearest rows, the far end of the bottom arm's inner strip, 3 mm from the
# rest of their logic. Move each to the centre of the cells it connects to.
set half_dbu [database_units $::half]
set rescued 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  if {$x < $half_dbu || $y < $half_dbu} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      lassign [$neighbour getLocation] other_x other_y
      if {$other_x >= $half_dbu && $other_y >= $half_dbu} continue
      incr sum_x $other_x
      incr sum_y $other_y
      incr count
    }
  }
  if {$count == 0} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr rescued
}
utl::info FLW 979 "moved $rescued cells out of the notch"

# Move the profile SRAMs' interface registers beside their pins
source $::env(BLOCK_FLOW)/sram_registers.tcl

# Stitch the top's scan chains by the placement just made
source $::env(BLOCK_FLOW)/scan_stitch.tcl
