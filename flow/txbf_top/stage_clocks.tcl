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
  utl::error FLW 930 "no clock gate for partition $part"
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
    set pruned [prune_clock_buffers [lsort -unique $old]]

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

proc stage_clocks_match {master inside} {
  set block [ord::get_db_block]
  dict for {part pair} $::stage_roots {
    lassign $pair root gate
    set target [expr {[get_property [get_pins u_part$part/tx_clk] arrival_max_rise] + $inside}]
    set added 0
    set delay_master [[ord::get_db] findMaster $::stage_delay_cell]
    while {$added < 60} {
      set gap [expr {$target - [stage_mean $part]}]
      if {$gap < 0.06} break
      set input [$root findITerm A]
      set feed [$input getNet]
      set buffer [odb::dbInst_create $block $delay_master clkbuf_stage_${part}_delay_$added]
      set net [odb::dbNet_create $block clknet_stage_${part}_delay_$added]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $net
      $input connect $net
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      incr added
      estimate_parasitics -placement
    }
    utl::info FLW 927 [format "partition %d: stage registers at %.3f ns against the partition's %.3f ns, %d delay buffers" \
      $part [stage_mean $part] $target $added]
  }
}
