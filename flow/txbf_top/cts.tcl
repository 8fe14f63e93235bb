# Top clock tree, repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hang each SRAM on the register tree
# Each SRAM gets a clock buffer of its own beside its clock pins, fed from
# the net two levels above the leaves that clock most of its read registers.
# The SRAM's clock then arrives a little ahead of its read registers', whose
# clock-to-output takes 5.2 to 5.4 ns of the 7.14-ns cycle at the slow
# corner, and well after its falling-edge input registers launch. In T10 it
# hung below the leaf that held most read registers (2 of 64), 0.9 ns after
# the register of its worst read path. Hung on the deepest net common to all
# read registers' leaves instead, one SRAM landed on the tree's root net,
# 1.5 ns early and at 0.6 ns of slew over the wire.
proc clock_driver_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "NULL" }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} { return "NULL" }
  return [$input getNet]
}
proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { incr loads }
  }
  return $loads
}
set clock_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach inst [$block getInsts] {
  if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} continue
  set feeds {}
  foreach iterm [$inst getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set clock [[$load getInst] findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
      set net [$clock getNet]
      foreach level {1 2} {
        set up [clock_driver_input $net]
        if {$up eq "NULL"} break
        set net $up
      }
      dict incr feeds [$net getName]
    }
  }
  if {[dict size $feeds] == 0} { utl::error FLW 981 "[$inst getName] has no read registers on the tree" }
  set feed ""
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $feeds] {
    if {[input_loads [$block findNet $name]] < 8} {
      set feed $name
      break
    }
  }
  if {$feed eq ""} { utl::error FLW 981 "[$inst getName]: no feed net with room" }

  # The SRAM's own buffer, at the middle of its clock pins
  set name [$inst getName]
  regsub -all {[^A-Za-z0-9_]} $name _ base
  set buffer [odb::dbInst_create $block $clock_master clkbuf_sram_$base]
  set net [odb::dbNet_create $block clknet_sram_$base]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $feed]
  [$buffer findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    $iterm connect $net
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set box [$inst getBBox]
  set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] - 3 * round(3.78 * $dbu) : [$box yMax] + 2 * round(3.78 * $dbu)}]
  $buffer setLocation [expr {$sum_x / 2}] $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 982 "$name clocked by [$buffer getName] from $feed, which feeds [dict get $feeds $feed] of its [tcl::mathop::+ {*}[dict values $feeds]] read registers"
}

# Pull leaf buffers back to their registers
# Legalisation can push a leaf buffer that the tree builder put over a macro
# hundreds of microns from its registers.
set moved 0
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*" [$inst getName]]} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks == 0} continue
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > 30 * $dbu} {
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 983 "moved $moved leaf buffers to their registers"
detailed_placement

# Buffer each partition's clock pin beside its clock gate
# The gate (sg13g2_slgcp_1) drove the pin's 117 fF alone, which gave the
# partition's clock root 0.85 ns of slew at the slow corner (T15m).
set partition_buffers 0
foreach part {0 1 2 3} {
  set pin [[$block findInst u_part$part] findITerm tx_clk]
  set gated [$pin getNet]
  set gate [[$gated getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_partition_$part]
  set net [odb::dbNet_create $block clknet_partition_$part]
  $net setSigType CLOCK
  $pin disconnect
  $pin connect $net
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  incr partition_buffers
}
utl::info FLW 932 "buffered $partition_buffers partition clock pins"

# Repeat the long clock wires
# The tree builder leaves a few clock nets over 1 mm long with sinks at their
# far end (T15m: a net from beside the bottom arm to two leaf buffers and a
# stage register in the bottom strip, 381 ps of clock-pin slew at typical).
# Give each net's far sinks a chain of buffers, one every 300 um on the way.
set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
set repeater_step [expr {300 * $dbu}]
set far_reach [expr {600 * $dbu}]
set repeaters 0
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $net }
}
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ne $repeater_master} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y

  # Group the far sinks by the 300-um tile that they lie in
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_reach} continue
    dict lappend groups "[expr {$x / $repeater_step}],[expr {$y / $repeater_step}]" $iterm
  }

  dict for {tile sinks} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set end_x [expr {$sum_x / [llength $sinks]}]
    set end_y [expr {$sum_y / [llength $sinks]}]

    # Walk back from the sinks to the driver, first along y, then along x
    set length [expr {abs($end_x - $driver_x) + abs($end_y - $driver_y)}]
    set count [expr {$length / $repeater_step}]
    set loads $sinks
    foreach iterm $sinks { $iterm disconnect }
    for {set step 0} {$step < $count} {incr step} {
      set along [expr {$step * $repeater_step}]
      set rise [expr {min($along, abs($end_y - $driver_y))}]
      set run [expr {$along - $rise}]
      set x [expr {$end_x + ($driver_x > $end_x ? $run : -$run)}]
      set y [expr {$end_y + ($driver_y > $end_y ? $rise : -$rise)}]
      set name "clkrep_${repeaters}"
      set buffer [odb::dbInst_create $block $repeater_master $name]
      set output [odb::dbNet_create $block "clknet_rep_${repeaters}"]
      $output setSigType CLOCK
      [$buffer findITerm X] connect $output
      foreach load $loads { $load connect $output }
      set loads [list [$buffer findITerm A]]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr repeaters
    }
    foreach load $loads { $load connect $net }
  }
}
utl::info FLW 933 "inserted $repeaters clock repeaters on long clock wires"
detailed_placement

# Clock each strip stage from its partition's trunk, and each stage's
# symbol isolation register from the register tree's root
source $::env(BLOCK_FLOW)/stage_clocks.tcl
build_stage_clocks $clock_master
set register_root [$block findInst clkbuf_regs_0_tx_clk]
if {$register_root eq "NULL"} { utl::error FLW 925 "no register tree root clkbuf_regs_0_tx_clk" }
build_symbol_clocks $register_root
detailed_placement

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

# Find the partitions' register latency from their slow view
set view [lindex [glob $::env(PARTITION_VIEWS)/txbf_partition_slow.lib] 0]
set text [read [open $view]]
set tree_paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
set tree_delays {}
foreach {match delay} $tree_paths { lappend tree_delays $delay }
if {[llength $tree_delays] < 2} { utl::error FLW 984 "no clock tree path in $view" }
set inside [expr {([tcl::mathfunc::min {*}$tree_delays] + [tcl::mathfunc::max {*}$tree_delays]) / 2.0}]

# Report the top's register mean against the partitions' registers
# The tree builder balances each partition clock gate's branch, which ends
# on a partition pin with the view's clock tree delay behind it, against the
# top's own registers, so both should meet here.
proc partition_register_arrival {inside} {
  set total 0.0
  foreach part {0 1 2 3} {
    set total [expr {$total + [get_property [get_pins u_part$part/tx_clk] arrival_max_rise]}]
  }
  return [expr {$total / 4.0 + $inside}]
}
report_worst_slack -max
utl::info FLW 985 [format "slow corner: partition registers %.3f ns (%.3f inside the partition), top registers %.3f ns" \
  [partition_register_arrival $inside] $inside [mean_clock_arrival tx_clk slow]]

# Match each strip stage to its partition's registers
stage_clocks_match $clock_master $inside
detailed_placement
estimate_parasitics -placement

# Delay the top's register tree to the partitions' registers
# The tree builder balances the register tree against the partition pins
# before the pin buffers and repeaters above are in, and those lengthen the
# partition trunks more than the register tree: in T18 the partitions'
# registers sat at 5.85 ns and the top's at 5.37 ns, so every path from a
# partition output into the corner (mem_ack, the event results) lost the
# difference, up to -0.51 ns. Each buffer put ahead of the register tree's
# root moves every top register, strip stages and corner alike, by the same
# amount, and no path between two top registers changes.
set balance_buffers 0
while {$balance_buffers < 16} {
  set gap [expr {[partition_register_arrival $inside] - [mean_clock_arrival tx_clk slow]}]
  if {$gap < 0.06} break
  set input [$register_root findITerm A]
  set feed [$input getNet]
  set buffer [odb::dbInst_create $block $clock_master clkbuf_balance_$balance_buffers]
  set net [odb::dbNet_create $block clknet_balance_$balance_buffers]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $input connect $net
  $buffer setLocation {*}[$register_root getLocation]
  $buffer setPlacementStatus PLACED
  incr balance_buffers
  estimate_parasitics -placement
}
utl::info FLW 1001 [format "put %d buffers ahead of the register tree: partition registers %.3f ns, top registers %.3f ns" \
  $balance_buffers [partition_register_arrival $inside] [mean_clock_arrival tx_clk slow]]
detailed_placement

# Bring each symbol isolation register to the top registers' mean
symbol_clocks_match
estimate_parasitics -placement

# Repair setup and hold against the built tree, then remove the chains of
# x1 rebuffers that repair strings on side paths, and legalise
source $::env(BLOCK_FLOW)/clamp_nets.tcl
release_clamp_nets
repair_timing_helper
source $::env(BLOCK_FLOW)/repair.tcl
source $::env(BLOCK_FLOW)/report.tcl

# Join the supply pins of the tree's buffers
global_connect
