# Partition floorplan and scan check

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/txbf_partition/results/3_place.odb"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Targets
set target_utilization 48.0
set utilization_tolerance 2.0
set chain_count 4
set chain_spread 0.10

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok: $message"
}

# A spare cell has every input on a net that a tie cell drives
proc spare_tied {inst} {
  if {![string match spare_c* [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} { return 0 }
  }
  return 1
}

# Read the flow's settings for the floorplan
proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)\$" $text -> value]} {
    error "$name is not set in $file"
  }
  return [string trim $value]
}
set ::env(CORE_AREA) [setting flow/txbf_partition/floorplan.mk CORE_AREA]
set min_layer [setting flow/txbf_partition/config.mk MIN_ROUTING_LAYER]
set max_layer [setting flow/txbf_partition/config.mk MAX_ROUTING_LAYER]
source flow/txbf_partition/floorplan.tcl

puts "checking $database"
read_db $database
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_views/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_sdc flow/txbf_partition/func.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double($::dbu)}] }

# Core matches the flow's settings
set core [$block getCoreArea]
set core_found [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set core_error 0
foreach found $core_found wanted [list $::core_lx $::core_ly $::core_ux $::core_uy] {
  if {abs($found - $wanted) > $::row_height} { set core_error 1 }
}
if {$core_error} { fail "core $core_found differs from CORE_AREA $::env(CORE_AREA)" } else { pass "core $core_found" }

# Utilization: placed cells and macros over the core, fill and decap aside
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]]} continue
  if {![$inst isPlaced]} { incr unplaced }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]

# Hold a database without a clock tree to the placement's share of the target.
# The tree and its repair add about 2.6 points (run R9: 45.8% placed, 48.4%
# final).
set tree_growth 2.6
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match "clkbuf_*" [$inst getName]]} { incr clock_buffers }
}
if {$clock_buffers == 0} {
  set target_utilization [expr {$target_utilization - $tree_growth}]
}
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail "utilization [format %.1f $utilization]% is outside $target_utilization +/- $utilization_tolerance%"
} else {
  pass "utilization [format %.1f $utilization]%"
}
if {$unplaced} { fail "$unplaced instances are not placed" }

# Banks: rows, orientation, grid, core and overlaps
set before $failures
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks $inst }
}
set banks [lsort -command {apply {{a b} {expr {[$a getName] eq [$b getName] ? 0 : ([lsort -dictionary [list [$a getName] [$b getName]]] eq [list [$a getName] [$b getName]] ? -1 : 1)}}}} $banks]
if {[llength $banks] != 4} { fail "found [llength $banks] banks, expected 4" }
foreach inst $banks row $::bank_rows {
  lassign $row y orientation
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} { fail "$name is [$inst getOrient], expected $orientation" }
  if {abs([microns [$box yMin]] - $y) > 0.01 || abs([microns [$box xMin]] - $::bank_x) > 0.5} {
    fail "$name at ([microns [$box xMin]], [microns [$box yMin]]), expected ($::bank_x, $y)"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} { fail "$name is off the 5 nm manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} { fail "$name is [$inst getPlacementStatus], not fixed" }
  foreach other $banks {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} { fail "$name overlaps [$other getName]" }
  }
}
if {$failures == $before} { pass "banks: rows, orientation, grid and overlaps" }

# Keep-outs: a blockage around each bank, and no standard cell inside it
set before $failures
foreach inst $banks row $::bank_rows {
  lassign $row y orientation
  set box [$inst getBBox]
  set pin_side [expr {$orientation eq "R0" ? "below" : "above"}]
  set wanted [dict create below $::bank_keepout_sides above $::bank_keepout_sides]
  dict set wanted $pin_side $::bank_keepout_pins
  set keepout [list [$box xMin] [expr {[$box yMin] - int([dict get $wanted below] * $dbu)}] \
    [expr {[$box xMax] + int($::bank_keepout_sides * $dbu)}] [expr {[$box yMax] + int([dict get $wanted above] * $dbu)}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [lindex $keepout 0] && [$area yMin] <= [lindex $keepout 1] &&
        [$area xMax] >= [lindex $keepout 2] && [$area yMax] >= [lindex $keepout 3]} { set covered 1 }
  }
  if {!$covered} { fail "[$inst getName] has no placement blockage over its keep-out" }
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [lindex $keepout 0] && [$cell_box xMin] < [lindex $keepout 2] &&
        [$cell_box yMax] > [lindex $keepout 1] && [$cell_box yMin] < [lindex $keepout 3]} { incr intruders }
  }
  if {$intruders} { fail "$intruders cells inside the keep-out of [$inst getName]" }
}
if {$failures == $before} { pass "keep-outs: blockages in place, no cell inside" }

# Pins: sides, symbol order and layers
set die [$block getDieArea]
set symbol_heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "pin $name is not placed"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < [[$tech findLayer Metal1] getRoutingLevel] || $level > [[$tech findLayer $max_layer] getRoutingLevel]} {
    fail "pin $name is on $layer, outside Metal1 to $max_layer"
  }
  if {[string match "sym*" $name]} {
    if {[$box xMax] != [$die xMax]} { fail "symbol pin $name is not on the right edge" }
    regexp {\[(\d+)\]} $name -> bit
    lappend symbol_heights [list $bit [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    if {[$box xMin] != [$die xMin]} { fail "control pin $name is not on the left edge" }
    foreach inst $banks {
      set bank_box [$inst getBBox]
      if {[$box yMax] > [$bank_box yMin] && [$box yMin] < [$bank_box yMax]} { fail "control pin $name faces bank [$inst getName]" }
    }
  }
}
set previous ""
set order_errors 0
foreach item [lsort -integer -index 0 $symbol_heights] {
  if {$previous ne "" && [lindex $item 1] >= $previous} { incr order_errors }
  set previous [lindex $item 1]
}
if {[llength $symbol_heights] != 128} { fail "found [llength $symbol_heights] symbol pins, expected 128" }
if {$order_errors} { fail "$order_errors symbol pins out of order (sym\[0\] on top, falling)" } else { pass "pin sides and symbol order" }

# Routing layers
set before $failures
if {$min_layer ne "Metal2" || $max_layer ne "Metal5"} { fail "signal layers $min_layer to $max_layer, expected Metal2 to Metal5" }
foreach net {VDD VSS} {
  set found [$block findNet $net]
  if {$found eq "NULL"} { fail "supply net $net is missing"; continue }
  set layers {}
  foreach bterm [$found getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
    }
  }
  if {[dict keys $layers] ne "TopMetal1"} { fail "supply pins of $net are on [dict keys $layers], expected TopMetal1" }
}
if {$failures == $before} { pass "layers Metal2 to $max_layer for signals, TopMetal1 for supply pins" }

# Supply pins of every instance reach VDD or VSS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr open_supplies
      if {$open_supplies <= 5} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS" }
    }
  }
}
if {$open_supplies} { fail "$open_supplies supply pins are unconnected" } else { pass "every supply pin is connected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    fail "the $net grid does not reach every pin on it"
  } else {
    pass "the $net grid reaches every pin on it"
  }
}

# Quad bands: each channel's registers lie level with its bank. A quad's read
# word enters the array from its pair's pin channel, which straddles two bands,
# so the median height of a channel's registers may pass its band by half the
# pin channel.
set before $failures
set band_margin [expr {$::pin_channel / 2.0}]
for {set channel 0} {$channel < 16} {incr channel} {
  lassign [quad_band [expr {$channel / 4}]] low high
  set heights {}
  foreach inst [$block getInsts] {
    if {[string first [channel_prefix $channel] [$inst getName]] != 0} continue
    lassign [$inst getLocation] x y
    lappend heights [microns $y]
  }
  if {![llength $heights]} { fail "channel $channel has no cells"; continue }
  set median [lindex [lsort -real $heights] [expr {[llength $heights] / 2}]]
  if {$median < $low - $band_margin || $median > $high + $band_margin} {
    fail "channel $channel: median register height [format %.0f $median] um is outside band [expr {$channel / 4}] ([format %.0f $low] to [format %.0f $high] um)"
  }
}
if {$failures == $before} { pass "every channel's registers centre on its quad's band" }

# Scan chains: trace each from its input port
set before $failures
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]] || [string match "sg13g2_dlygate*" [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[loads_through_buffers [$out getNet]] }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend found $bterm }
  return $found
}
set falling {}
foreach cell [all_registers -fall_clock tx_clk -cells] { dict set falling [sta::sta_to_db_inst $cell] 1 }
set on_tx_clk {}
foreach cell [all_registers -clock tx_clk -cells] { dict set on_tx_clk [sta::sta_to_db_inst $cell] 1 }
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL"} continue
  if {[spare_tied $inst]} { incr spare_flops } else { incr scan_flops }
}
set stitched {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} { fail "no port scan_in\[$chain\]"; continue }
  set net [$bterm getNet]
  set length 0
  set seen_rising 0
  set last ""
  set ended 0
  while {!$ended} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[string match "*dbBTerm*" $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} { set ended 1 }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$ended || $next eq ""} break
    set name [$next getName]
    if {[dict exists $stitched $next]} { fail "chain $chain loops at $name"; break }
    dict set stitched $next $chain
    if {![dict exists $on_tx_clk $next]} { fail "chain $chain holds $name, which tx_clk does not clock" }
    if {[dict exists $falling $next]} {
      if {$seen_rising} { fail "chain $chain: falling-edge $name follows a rising-edge flop" }
    } else {
      set seen_rising 1
    }
    incr length
    set last $name
    set net [[$next findITerm Q] getNet]
  }
  if {!$ended} { fail "chain $chain does not reach scan_out\[$chain\]" }
  if {[string match "*stage1*" $last]} { fail "chain $chain ends on a synchronizer's first stage ($last)" }
  lappend lengths $length
  puts "  chain $chain: $length flops, ends at $last"
}
if {[dict size $stitched] != $scan_flops} { fail "[dict size $stitched] of $scan_flops scan flops are on a chain" }
if {[llength $lengths] == $chain_count} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > (1.0 + $chain_spread) * $shortest} { fail "chain lengths $lengths differ by more than [expr {int(100 * $chain_spread)}]%" }
}
set unscanned [expr {[llength [all_registers -cells]] - [llength $banks] - $scan_flops - $spare_flops}]
if {$unscanned} { fail "$unscanned registers are not scan flops" }
if {$failures == $before} { pass "scan chains: $lengths flops, falling-edge flops first, all on tx_clk" }

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
