# Top clock tree: each strip stage clocked from its partition's trunk

# The memory port registers of each strip stage (mem_req, mem_write,
# mem_addr, mem_wdata) and its isolation control register sit beside the
# partition's control pins, next to that partition's clock gate, and feed
# only that partition and its control clamps. On the register tree they
# were clocked through the corner's H-tree and its repeaters, up to 1.9 ns
# after the partition's own registers (T20: P3's stage at 7.29 to 7.95 ns,
# the partition's registers near 6.05 ns). Each stage gets a tree of its
# own: a root buffer fed from the ungated trunk at the partition's clock
# gate, leaves of at most eight registers beside them, and a chain of
# buffers ahead of the root that brings the stage's mean arrival to the
# partition registers' (stage_clocks_match, after the constraints are read).

proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }

# Distinct instances in the order of their names. A plain lsort of odb
# handles sorts by their address text, which varies from run to run: the
# old leaf buffers were then removed in another order, and instances made
# after them took other places in the block's lists (T29's tree matched
# T27's in every figure, but its detailed route took another course).
proc by_name {insts} {
  set named {}
  foreach inst $insts { dict set named [$inst getName] $inst }
  return [lmap name [lsort [dict keys $named]] { dict get $named $name }]
}

proc stage_registers {part} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[string match "g_stage\\\[$part\\\].u_stage.mem_*" $name] ||
        [string match "g_stage\\\[$part\\\].u_stage.control_q*" $name]} {
      if {[$inst findITerm CLK] ne "NULL"} { lappend found $inst }
    }
  }
  return $found
}

proc clock_gate_of {part} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "g_clock_gate\\\[$part\\\].*" [plain_name $inst]] && [$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 1002 "no clock gate for partition $part"
}

proc centre {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# Remove clock buffers left without loads, up the tree
proc prune_clock_buffers {drivers} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $drivers]} {
    set inst [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    if {[lsearch -exact [$block getInsts] $inst] < 0} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL"} {
      set loads 0
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL"} {
      set up [$input getFirstOutput]
      if {$up ne "NULL" && [[[$up getInst] getMaster] getName] eq [[$inst getMaster] getName]} {
        lappend drivers [$up getInst]
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
  }
  return $removed
}

proc build_stage_clocks {master} {
  set block [ord::get_db_block]
  set ::stage_roots {}
  foreach part {0 1 2 3} {
    set registers [stage_registers $part]
    if {[llength $registers] == 0} { utl::error FLW 929 "partition $part: no strip stage registers" }
    set gate [clock_gate_of $part]
    set tap [[$gate findITerm CLK] getNet]

    # Take the registers off the register tree
    set old {}
    foreach inst $registers {
      set clock [$inst findITerm CLK]
      set net [$clock getNet]
      if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} { lappend old [[$net getFirstOutput] getInst] }
      $clock disconnect
    }
    set pruned [prune_clock_buffers [by_name $old]]

    # Order the registers along the strip and cut them into leaves of eight
    set xs {}
    set ys {}
    foreach inst $registers { lassign [$inst getLocation] x y; lappend xs $x; lappend ys $y }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach inst $registers x $xs y $ys {
      lappend keyed [list [expr {$spread_x >= $spread_y ? $x : $y}] $inst]
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $keyed] { lappend ordered [lindex $pair 1] }

    set root [odb::dbInst_create $block $master clkbuf_stage_${part}_root]
    set root_net [odb::dbNet_create $block clknet_stage_${part}_root]
    $root_net setSigType CLOCK
    [$root findITerm X] connect $root_net
    [$root findITerm A] connect $tap
    set leaves {}
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
      set group [lrange $ordered $first [expr {$first + 7}]]
      set index [llength $leaves]
      set leaf [odb::dbInst_create $block $master clkbuf_stage_${part}_leaf_$index]
      set net [odb::dbNet_create $block clknet_stage_${part}_leaf_$index]
      $net setSigType CLOCK
      [$leaf findITerm A] connect $root_net
      [$leaf findITerm X] connect $net
      foreach inst $group { [$inst findITerm CLK] connect $net }
      $leaf setLocation {*}[centre $group]
      $leaf setPlacementStatus PLACED
      lappend leaves $leaf
    }
    $root setLocation {*}[centre $leaves]
    $root setPlacementStatus PLACED
    dict set ::stage_roots $part [list $root $gate]
    utl::info FLW 928 "partition $part: [llength $registers] strip stage registers on [llength $leaves] leaves from its clock gate's trunk; $pruned old tree buffers removed"
  }
}

# Bring each stage's mean arrival to its partition registers' mean at the
# slow corner, by buffers ahead of the stage root, beside the clock gate.
# The chain is of sg13g2_buf_2: with 20 sg13g2_buf_16 a stage, switching
# every cycle in the outer strip at the die's edge, VDD read its worst drop
# there (17.5 mV at P3's stage leaves, T22), and a buf_2 draws about a
# sixth of a buf_16's current for a little more delay.
set ::stage_delay_cell sg13g2_buf_2
proc stage_mean {part} {
  set total 0.0
  set count 0
  foreach inst [stage_registers $part] {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Delay chains ahead of a branch root
# A chain's buffers are put in lines along the rows from a start point
# (layout: x, y, buffers a row, +1 or -1 along x), one cell width and a site
# apart, so that legalisation leaves them side by side. Put at one point,
# T23's 20 buffers a stage were legalised into a column that zigzagged over
# 80 um, and each buf_2 then drove 80 um of wire: the stage that the
# placement estimate had matched to its partition was clocked 1.0 ns after
# it on the routed wires (P1's control_q at 6.01 ns against 5.01 ns), past
# the port skew limit. Each pass adds or removes buffers from the estimate,
# legalises, and measures again on the legal places.
proc chain_buffers {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_(\\d+)\$" [$inst getName] -> index]} { lappend found [list $index $inst] }
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}
proc chain_add {root prefix delay_master layout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $layout start_x start_y per_row direction
  set chain [chain_buffers $prefix]
  set index [expr {[llength $chain] ? [regsub {.*_} [[lindex $chain end] getName] {}] + 1 : 0}]
  set input [$root findITerm A]
  set feed [$input getNet]
  set buffer [odb::dbInst_create $block $delay_master ${prefix}_$index]
  set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} ${prefix}]_$index]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $input connect $net
  set step [expr {[$delay_master getWidth] + round(0.48 * $dbu)}]
  set count [llength $chain]
  $buffer setLocation [expr {$start_x + $direction * ($count % $per_row) * $step}] \
    [expr {$start_y + ($count / $per_row) * round(3.78 * $dbu)}]
  $buffer setPlacementStatus PLACED
}
# Remove the chain's buffer next to the root
proc chain_remove {root prefix} {
  set input [$root findITerm A]
  set net [$input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match "${prefix}_*" [[$driver getInst] getName]]} { return 0 }
  set buffer [$driver getInst]
  set feed [[$buffer findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $input connect $feed
  return 1
}
# Bring branches' arrivals to their targets by their chains, in up to three
# passes with one legalisation after each. A branch is a list of root,
# chain prefix, delay master, layout, target script, arrival script and
# label; the scripts return the branch's target and arrival on the current
# estimate.
proc chains_match {branches} {
  set step_estimate 0.12
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set changes 0
    foreach branch $branches {
      lassign $branch root prefix delay_master layout target_script arrival_script label
      set target [uplevel #0 $target_script]
      set arrival [uplevel #0 $arrival_script]
      set gap [expr {$target - $arrival}]
      if {abs($gap) < 0.06} continue
      set changed 0
      if {$gap > 0} {
        set wanted [expr {max(1, int(round($gap / $step_estimate)))}]
        while {$changed < $wanted && [llength [chain_buffers $prefix]] < 80} {
          chain_add $root $prefix $delay_master $layout
          incr changed
        }
        # Fine steps by the estimate, one buffer at a time
        estimate_parasitics -placement
        while {[uplevel #0 $arrival_script] < $target - 0.06 && [llength [chain_buffers $prefix]] < 80} {
          chain_add $root $prefix $delay_master $layout
          estimate_parasitics -placement
          incr changed
        }
      } else {
        while {[uplevel #0 $arrival_script] > $target + 0.06 && [chain_remove $root $prefix]} {
          estimate_parasitics -placement
          incr changed -1
        }
      }
      utl::info FLW 1004 [format "%s, pass %d: %.3f ns against %.3f ns, %+d delay buffers" $label $pass $arrival $target $changed]
      incr changes
    }
    if {$changes == 0} break
    detailed_placement
  }
  estimate_parasitics -placement
  foreach branch $branches {
    lassign $branch root prefix delay_master layout target_script arrival_script label
    utl::info FLW 1005 [format "%s: %.3f ns against %.3f ns after legalisation, %d delay buffers" \
      $label [uplevel #0 $arrival_script] [uplevel #0 $target_script] [llength [chain_buffers $prefix]]]
  }
}

proc partition_register_target {part inside} {
  return [expr {[get_property [get_pins u_part$part/tx_clk] arrival_max_rise] + $inside}]
}
proc stage_clocks_match {master inside} {
  set delay_master [[ord::get_db] findMaster $::stage_delay_cell]
  set branches {}
  dict for {part pair} $::stage_roots {
    lassign $pair root gate
    # In the left arm's outer strip (0 to 80 um across) twelve a row from
    # 16 um, in the bottom arm's along its rows from the gate
    lassign [$gate getLocation] gate_x gate_y
    if {[[[ord::get_db_block] findInst u_part$part] getOrient] eq "R0"} {
      set layout [list [expr {16 * [[ord::get_db_block] getDbUnitsPerMicron]}] $gate_y 12 1]
    } else {
      set layout [list $gate_x $gate_y 20 1]
    }
    lappend branches [list $root clkbuf_stage_${part}_delay $delay_master $layout \
      [list partition_register_target $part $inside] [list stage_mean $part] "partition $part stage registers"]
  }
  chains_match $branches
}

# Each strip stage's symbol isolation register on a branch of its own
# symbol_q drives the 128 tx_sym clamps of its partition from the inner
# strip, up to 2 mm from the corner, and so counts as a port register. On
# the register tree it hung below the tree's farthest branches: at sign-off
# of T23 P3's was clocked 0.895 ns and P0's 0.766 ns after the registers'
# mean, against the 0.5 ns allowed. Each gets a branch from the register
# tree's root net, after the balance buffers: a chain of delay buffers at
# the root, repeaters every 300 um along the strip, and a leaf buffer beside
# the register. The chain brings the register to the top registers' mean
# (symbol_clocks_match). The placement estimate reads long clock wires
# slower than the extracted ones (T23: the inner strip's repeaters 0.146 ns
# a step against 0.12), so the target is 0.1 ns before the mean.
proc symbol_register {part} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "g_stage\\\[$part\\\].u_stage.symbol_q*" [plain_name $inst]] && [$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 1003 "partition $part: no symbol isolation register"
}
proc build_symbol_clocks {register_root} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The repeaters drive 300 um of wire and one buffer, which a buf_8 does
  # within the slew limit; a buf_16 there, switching every cycle, was the
  # worst VSS point of T24 (15.5 mV at the low end of the left inner strip).
  set repeater [[ord::get_db] findMaster sg13g2_buf_8]
  set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
  set feed [[$register_root findITerm X] getNet]
  lassign [$register_root getLocation] root_x root_y
  set step [expr {300 * $dbu}]
  set ::symbol_roots {}
  foreach part {0 1 2 3} {
    set register [symbol_register $part]
    set clock [$register findITerm CLK]
    set old [$clock getNet]
    $clock disconnect
    set pruned 0
    if {$old ne "NULL" && [$old getFirstOutput] ne "NULL"} {
      set pruned [prune_clock_buffers [list [[$old getFirstOutput] getInst]]]
    }
    lassign [$register getLocation] reg_x reg_y

    # Leaf beside the register
    set leaf [odb::dbInst_create $block $leaf_master clkbuf_symbol_${part}_leaf]
    set leaf_net [odb::dbNet_create $block clknet_symbol_${part}_leaf]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    $clock connect $leaf_net
    $leaf setLocation $reg_x $reg_y
    $leaf setPlacementStatus PLACED

    # Repeaters from the leaf back to the root: first along the strip, then
    # across to the root
    set loads [list [$leaf findITerm A]]
    set length [expr {abs($reg_x - $root_x) + abs($reg_y - $root_y)}]
    set count [expr {$length / $step}]
    set along_y [expr {abs($reg_y - $root_y) >= abs($reg_x - $root_x)}]
    for {set index 0} {$index < $count} {incr index} {
      set walked [expr {($index + 1) * $step}]
      if {$along_y} {
        set first [expr {min($walked, abs($reg_y - $root_y))}]
        set x [expr {$reg_x + ($root_x > $reg_x ? 1 : -1) * ($walked - $first)}]
        set y [expr {$reg_y + ($root_y > $reg_y ? 1 : -1) * $first}]
      } else {
        set first [expr {min($walked, abs($reg_x - $root_x))}]
        set x [expr {$reg_x + ($root_x > $reg_x ? 1 : -1) * $first}]
        set y [expr {$reg_y + ($root_y > $reg_y ? 1 : -1) * ($walked - $first)}]
      }
      set buffer [odb::dbInst_create $block $repeater clkbuf_symbol_${part}_rep_$index]
      set net [odb::dbNet_create $block clknet_symbol_${part}_rep_$index]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      foreach load $loads { $load connect $net }
      set loads [list [$buffer findITerm A]]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }

    # Branch root at the register tree's root
    set root [odb::dbInst_create $block $repeater clkbuf_symbol_${part}_root]
    set root_net [odb::dbNet_create $block clknet_symbol_${part}_root]
    $root_net setSigType CLOCK
    [$root findITerm X] connect $root_net
    foreach load $loads { $load connect $root_net }
    [$root findITerm A] connect $feed
    $root setLocation $root_x $root_y
    $root setPlacementStatus PLACED
    dict set ::symbol_roots $part $root
    utl::info FLW 1006 "partition $part: [plain_name $register] on its own branch, $count repeaters from the register tree's root; $pruned old tree buffers removed"
  }
}
proc symbol_arrival {part} {
  return [get_property [sta::find_pin "[[symbol_register $part] getName]/CLK"] arrival_max_rise]
}
proc symbol_target {} {
  return [expr {[mean_clock_arrival tx_clk slow] - 0.1}]
}
proc symbol_clocks_match {} {
  set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set branches {}
  dict for {part root} $::symbol_roots {
    lassign [$root getLocation] x y
    set layout [list $x [expr {$y + (4 + 2 * $part) * round(3.78 * $dbu)}] 16 -1]
    lappend branches [list $root clkbuf_symbol_${part}_delay $delay_master $layout \
      symbol_target [list symbol_arrival $part] "partition $part symbol isolation register"]
  }
  chains_match $branches
}
