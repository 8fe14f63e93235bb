# Top: timing and electrical ECO on the routed database

# The partition's ECO (flow/common/eco.tcl) routes the whole block again.
# At the top that detailed route stalled on three markers in its stubborn
# tiles iterations (T13, over 90 minutes), where the first route had
# cleared every marker in three iterations. This one keeps every wire whose
# net kept its pins, drops the wires of nets that repair changed or moved,
# and of nets on ports and macro pins, and routes those from their guides.

# Load the routed block without constraints, which are read once the wires
# are, so that the port budgets count from the register that sign-off
# chooses on the extracted wires (flow/common/eco.tcl)
source $::env(SCRIPTS_DIR)/load.tcl
set no_constraints $::env(RESULTS_DIR)/7_eco_unconstrained.sdc
close [open $no_constraints w]
# The first pass starts from the routed database; a second pass
# (ECO_INPUT=6_1_fill.odb, make eco2) from the first pass's result
load_design [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route.odb"}] \
  [file tail $no_constraints]

# Take the fill out, so that new and resized cells find room
remove_fillers

# Mend two supply faults of the T15 floorplan, which strip_feeds.tcl no
# longer draws: single TopVia2 cuts over pdngen's via arrays (TV2.a, TV2.b),
# and the bottom strip's VDD line 1.55 um from the TopVia1 pads on the last
# rail (TM1.b). Both edits find nothing on a floorplan drawn since.
source flow/txbf_top/floorplan.tcl
source flow/txbf_top/fences.tcl
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set block [ord::get_db_block]
set cut_via [[[ord::get_db] getTech] findVia TopVia2EWNS]
set arrays {}
set singles {}
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} continue
    if {[$box getTechVia] eq $cut_via} { lappend singles $box; continue }
    set via [$box getBlockVia]
    if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "TopMetal1"} { lappend arrays $box }
  }
}
set removed_cuts 0
foreach single $singles {
  foreach array $arrays {
    if {[overlaps $single $array]} {
      odb::dbSBox_destroy $single
      incr removed_cuts
      break
    }
  }
}
set raised 0
set line_low [database_units [expr {[lindex $::strip_rows 1] + 2.38}]]
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
    if {[$box yMin] >= $line_low || [$box yMin] < $line_low - 1000 || [$box xMax] - [$box xMin] < 1000000} continue
    set rect [list [$box xMin] $line_low [$box xMax] [$box yMax]]
    set layer [$box getTechLayer]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $wire $layer {*}$rect STRIPE
    incr raised
  }
}

# Take out the TopVia2 cuts whose pads would then stick out below the line
# (TM1.b notches, T15m)
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] || [$box getTechVia] ne $cut_via} continue
    if {[$box yMin] < $line_low && [$box yMax] > $line_low && [$box yMax] < $line_low + 3000} {
      odb::dbSBox_destroy $box
      incr removed_cuts
    }
  }
}
utl::info FLW 937 "supply mend: removed $removed_cuts TopVia2 cuts over via arrays, raised $raised VDD lines"

# Remove the diodes of the route stage's antenna repair, keeping the
# partition-edge diodes, before any parasitics are read. Repair moved diodes
# that sat in a heap on test_mode onto new nets whose pins the router could
# not reach (DRT-0206, T14). The antenna rounds below place diodes again
# where the new routes need them, and the diodes' nets are routed again.
# A diode on a partition output net, which clamps.tcl holds, is taken off
# with the hold lifted (ODB-0372 on T25's route stage diode at
# g_clamp[3].u_clamps.sym_in[97]).
# A second pass (ECO_KEEP_DIODES) keeps the first pass's diodes, which its
# antenna rounds placed and legalised: removing them would route their nets
# again, timed by the extraction of wires that are then gone.
set diode_nets {}
set remove_diodes [expr {![info exists ::env(ECO_KEEP_DIODES)]}]
foreach inst [[ord::get_db_block] getInsts] {
  if {$remove_diodes && [string match "ANTENNA_*" [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    set net [[$inst findITerm A] getNet]
    set held 0
    if {$net ne "NULL"} {
      lappend diode_nets [$net getName]
      set held [$net isDoNotTouch]
      if {$held} { $net setDoNotTouch 0 }
    }
    odb::dbInst_destroy $inst
    if {$held} { $net setDoNotTouch 1 }
  }
}
set diode_nets [lsort -unique $diode_nets]
utl::info FLW 939 "removed the earlier diodes from [llength $diode_nets] nets"

# Time the routed wires as the final report extracts them
proc extract_wires {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}
# Time the routed wires by sign-off's extraction of each corner. Extracting
# here would drop the router's patches from the wires that this ECO keeps:
# T13's first try then began its detailed route with 429,000 markers.
# Estimate every net from the placement first, so that repair estimates the
# nets it changes or creates. With the extraction alone it timed them
# without wire load (T13b: an x1 buffer on 0.16 pF, seen as met).
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# The extraction is read as reduced models: repair estimates again every net
# that has none, and with the full networks it estimated them all.
set spef_dir $::env(ECO_SPEF_DIR)/parasitics
read_spef -reduce -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -reduce -corner fast $spef_dir/fast_1p32V_m40C.spef

# Read the block's constraints with the tree built
set ::clock_tree_built 1
source $::env(ECO_CONSTRAINTS)
set_propagated_clock [all_clocks]
foreach name [array names ::clock_arrival::chosen] {
  utl::info FLW 1037 "port budgets count from [lindex [split $name ,] 1]"
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Record each net's pins and their places, to find the nets that a later
# legalisation changes
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set members {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y,[[$iterm getInst] getMaster]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

set before_repair [net_pins]

# Move each strip stage's isolation control register back within the port
# skew limit. The stage's delay chain is matched to its partition's
# registers on placement estimates at the tree stage, and on the routed
# wires P3's control_q read 0.502 ns after the mean of the tx_clk registers
# at the slow corner (sign-off allows 0.5). The chain's buffers next to the
# stage root come off one at a time, up to three, while the register reads
# more than ECO_STAGE_SKEW after that mean; the feed net is then routed to
# the root again, and the hold repair below covers the stage's earlier
# launch into its partition. Only the third pass sets ECO_STAGE_SKEW.
if {[info exists ::env(ECO_STAGE_SKEW)]} {
  source $::env(BLOCK_FLOW)/stage_clocks.tcl
  set stage_edits 0
  # A falling-edge register's arrival holds the half period, which its
  # latency does not
  set half_period [expr {[get_property [get_clocks tx_clk] period] / 2.0}]
  set clock_pins {}
  foreach {flag offset} [list -rise_clock 0.0 -fall_clock $half_period] {
    foreach pin [all_registers $flag [get_clocks tx_clk] -clock_pins] {
      if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend clock_pins [list $pin $offset] }
    }
  }
  proc tx_clk_mean {pins} {
    set total 0.0
    foreach pair $pins {
      lassign $pair pin offset
      set total [expr {$total + [get_property $pin arrival_max_rise] - $offset}]
    }
    return [expr {$total / [llength $pins]}]
  }
  foreach part {0 1 2 3} {
    set root [[ord::get_db_block] findInst clkbuf_stage_${part}_root]
    set register [get_pins -of_objects [get_cells "*stage?${part}?.u_stage.control_q*"] -filter "lib_pin_name==CLK"]
    if {$root eq "NULL" || [llength $register] != 1} {
      utl::error FLW 1051 "partition $part: no stage root or no isolation control register"
    }
    for {set removed 0} {$removed < 3} {incr removed} {
      set mean [tx_clk_mean $clock_pins]
      set gap [expr {[get_property $register arrival_max_rise] - $mean}]
      utl::info FLW 1052 [format "partition %d: control_q %.3f ns after the tx_clk registers' mean" $part $gap]
      if {$gap <= $::env(ECO_STAGE_SKEW) || ![chain_remove $root clkbuf_stage_${part}_delay]} break
    }
    utl::info FLW 1053 "partition $part: $removed stage delay buffers taken off"
    incr stage_edits $removed
  }
  # Read the wires again as above, since repair refuses the parasitics of
  # nets that changed outside it (EST-0104)
  if {$stage_edits > 0} {
    estimate_parasitics -placement
    read_spef -reduce -corner slow $spef_dir/slow_1p08V_125C.spef
    read_spef -reduce -corner fast $spef_dir/fast_1p32V_m40C.spef
  }
}

# Keep every unchanged cell where it is
set unchanged {}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
    dict set masters $inst [[$inst getMaster] getName]
  }
}

# Repair slew, capacitance, setup and hold. The margins cover the 12% more
# wire capacitance that sign-off reads at the slow corner.
source $::env(FASTROUTE_TCL)
source $::env(BLOCK_FLOW)/sram_routing.tcl
global_route -start_incremental

# Buffer test_mode at its port, and repair slew and capacitance with its case
# analysis lifted. Repair leaves a port's own net alone and takes nets that
# case analysis holds constant for settled, so test_mode reached 63 pins
# across the die at 4.5 ns of slew and its inverter's net at 5.2 ns (T13).
unset_case_analysis [get_ports test_mode]
set port_box [[lindex [[[ord::get_db_block] findBTerm test_mode] getBPins] 0] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
if {[[ord::get_db_block] findInst test_mode_buffer] eq "NULL"} {
  insert_buffer -net test_mode -buffer_cell sg13g2_buf_16 -buffer_name test_mode_buffer \
    -net_name test_mode_buffered -location [list $port_x $port_y]
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Size up the small buffers of the tree that tx_rst_n drives. In test mode
# tx_rst_n reaches every flop's reset through the bypass, bounded at 7.0 ns,
# which these constraints, holding test_mode at 0, never time: T24 missed
# the bound by 0.072 ns in shift mode at sign-off, through five buf_1 and
# four buf_2 stages at up to 0.56 ns of slew into the event table.
set reset_buffers 0
foreach inst [get_fanout -from [get_ports tx_rst_n] -only_cells] {
  if {[get_property $inst ref_name] in {sg13g2_buf_1 sg13g2_buf_2}} {
    replace_cell [get_full_name $inst] sg13g2_buf_4
    incr reset_buffers
  }
}
utl::info FLW 912 "sized up $reset_buffers buffers of the tx_rst_n tree"

# Size up the small cells that carry each strip stage's symbol isolation
# enable from its symbol_q register to its 128 tx_sym clamps. On T27 the
# enable of P3's stage ran through a nand2b_1 on 80 fF and seven levels of
# buf_1 (2.9 ns) into the clamp of tx_sym[450]: sign-off, which counts the
# symbols' output budget from that stage's own register, read +0.19 ns, and
# flat timing, which counts it from a register 0.21 ns earlier, -0.023 ns.
# The clamps and the output buffers, which the partitions' symbol data
# also pass, keep their size.
set enable_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "g_stage*.u_stage.symbol_q*" [$inst getName]]} continue
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin direction] ne "output"} continue
    foreach cell [get_fanout -from $pin -only_cells] {
      set name [get_full_name $cell]
      if {[string match "*u_clamps*" $name] || [string match "output*" $name]} continue
      set master [get_property $cell ref_name]
      if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
        replace_cell $name sg13g2_buf_4
        incr enable_cells
      } elseif {$master eq "sg13g2_nand2b_1"} {
        replace_cell $name sg13g2_nand2b_2
        incr enable_cells
      }
    }
  }
}
utl::info FLW 918 "sized up $enable_cells cells of the symbol isolation enables"

# Size up the small buffers that carry each strip stage's isolation control
# from its control_q register to the enables of its control and BIST-fail
# clamps (ECO_CONTROL_SIZING, the fourth pass). The enable reaches each
# clamp through buf_1 and buf_2 with fanouts of 4 to 8, which is slow on
# the partitions' status outputs into the event load enable. The clamps
# keep their size, and hold repair below covers the earlier arrival at
# the partitions.
if {[info exists ::env(ECO_CONTROL_SIZING)]} {
  set control_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match "g_clamp*.u_clamps.*.u_gate" $name]} continue
    set enable [$inst findITerm B]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
    # Walk back from the enable through buffers and inverters
    set net [$enable getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} break
      if {$master in {sg13g2_buf_1 sg13g2_buf_2}} { dict set control_cells [$cell getName] 1 }
      set net [[$cell findITerm A] getNet]
    }
  }
  foreach name [dict keys $control_cells] {
    replace_cell $name sg13g2_buf_4
  }
  utl::info FLW 1058 "sized up [dict size $control_cells] buffers of the stages' clamp enables"
}
set_case_analysis 0 [get_ports test_mode]
set setup_repair [expr {[info exists ::env(ECO_SETUP_REPAIR)] ? $::env(ECO_SETUP_REPAIR) : "full"}]
if {$setup_repair eq "full"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap
} elseif {$setup_repair eq "sizing"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap \
    -skip_buffering -skip_gate_cloning
}

# Buffer the long wires of gates that have no larger size, on the paths
# still short of the setup margin. Sizing cannot speed such a gate (a221oi, nand4, o21ai come only in x1): on T26, hsel reached
# u_ahb_slave.hrdata[12] through a nand4_1 on 47 fF of wire (0.89 ns) and an
# o21ai_1 on 28 fF (0.57 ns), 190 and 280 um long, and missed by 0.082 ns
# at sign-off. A sg13g2_buf_4 beside such a gate takes the wire and leaves
# the gate a short net: a trial on T26's final database with sign-off's
# extraction put one beside that nand4_1 and read +0.27 ns. The buffer's own
# net is estimated from the placement, which read 36 fF where the routed
# wire had 47; a buf_4 gives 0.05 ns for that difference.
proc no_larger_size {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> base size]} { return 0 }
  foreach other [get_lib_cells -quiet */${base}_*] {
    if {[regexp {^(.*)_([0-9]+)$} [$other name] -> other_base other_size]
        && $other_base eq $base && $other_size > $size} { return 0 }
  }
  return 1
}
if {[info exists ::env(ECO_WIRE_BUFFER_CAP)]} {
  set wire_limit [expr {$::env(ECO_WIRE_BUFFER_CAP) * 1e-15}]
  set wire_margin [expr {[info exists ::env(ECO_WIRE_BUFFER_MARGIN)] ? $::env(ECO_WIRE_BUFFER_MARGIN) : $::env(ECO_SETUP_MARGIN)}]
  set wire_drivers {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                 -slack_max $wire_margin -sort_by_slack] {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port] || ![$pin is_driver] || [sta::is_clock $pin]} continue
      set net [$pin net]
      if {$net eq "NULL"} continue
      set cell_name [get_property [$pin instance] ref_name]
      if {[string match "sg13g2_buf_*" $cell_name] || [string match "sg13g2_inv_*" $cell_name]} continue
      if {![no_larger_size $cell_name]} continue
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net isDoNotTouch] || [llength [$db_net getBTerms]] > 0} continue
      set load 0.0
      foreach scene [sta::scenes] { set load [expr {max($load, [$net capacitance $scene max])}] }
      if {$load < $wire_limit} continue
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      dict set wire_drivers [get_full_name $pin] [list [get_full_name $net] $x $y $cell_name $load]
    }
  }
  # insert_buffer appends a number to the names that it is given
  set index 0
  set kept 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {pin_name entry} $wire_drivers {
    lassign $entry net_name x y cell_name load
    set before [get_property [get_pins $pin_name] slack_max]
    if {$before >= $wire_margin} continue
    insert_buffer -net $net_name -buffer_cell sg13g2_buf_4 -buffer_name wire_buffer_${index}_ \
      -net_name wire_buffer_net_${index}_ -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set buffer NULL
    foreach iterm [[sta::sta_to_db_net [[get_pins $pin_name] net]] getITerms] {
      if {[string match "wire_buffer_${index}_*" [[$iterm getInst] getName]]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "NULL"} { utl::error FLW 916 "insert_buffer left no buffer on $net_name" }
    incr index
    set after [get_property [get_pins $pin_name] slack_max]
    # Try the larger buffers that ECO_WIRE_BUFFER_CELLS lists (the fourth
    # pass), and keep the one that gains most, since the best size depends
    # on the wire's load
    if {[info exists ::env(ECO_WIRE_BUFFER_CELLS)]} {
      set best_cell sg13g2_buf_4
      foreach other $::env(ECO_WIRE_BUFFER_CELLS) {
        if {$other eq "sg13g2_buf_4"} continue
        replace_cell [$buffer getName] $other
        set slack [get_property [get_pins $pin_name] slack_max]
        if {$slack > $after + 0.001} { set after $slack; set best_cell $other }
      }
      replace_cell [$buffer getName] $best_cell
    }
    # Take the buffer out again where the driver's worst slack gained less
    # than 5 ps: the buffer's own delay can outweigh the wire it takes (in
    # the trial, one on a 26-fF net of lane 1 took u_lane1.d_sum[24] to
    # -0.04 ns)
    if {$after < $before + 0.005} {
      set in_net [[$buffer findITerm A] getNet]
      set out_net [[$buffer findITerm X] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $in_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
      utl::info FLW 915 [format "no wire buffer after %s (%s) on %.1f fF: slack %.3f ns would become %.3f ns" \
        $pin_name $cell_name [expr {$load * 1e15}] $before $after]
      continue
    }
    utl::info FLW 913 [format "%s after %s (%s) on %.1f fF: slack %.3f to %.3f ns" \
      [$buffer getName] $pin_name $cell_name [expr {$load * 1e15}] $before $after]
    incr kept
  }
  utl::info FLW 914 "$kept of [dict size $wire_drivers] long wires of gates with no larger size buffered, on paths under the ${wire_margin}-ns margin"
  report_worst_slack -max
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap

# Repair hold from the ports with a margin of their own. Sign-off counts a
# port's budget from the register nearest the clock's mean arrival at each
# corner alone; this session holds both corners and makes one choice. On
# T26 the ECO counted hclk's inputs from u_ahb_slave.state[1], sign-off
# from another register at the fast corner, and haddr[3] into
# u_ahb_slave.held_arm, met here by the 0.05-ns margin, missed by 0.5 ps.
if {[info exists ::env(ECO_PORT_HOLD_MARGIN)]} {
  set registers [all_registers -clock_pins]
  set_false_path -from $registers
  repair_timing -hold -hold_margin $::env(ECO_PORT_HOLD_MARGIN) -skip_pin_swap
  unset_path_exceptions -from $registers
  report_worst_slack -min
}

# Repair the paths from the ports again with a margin of their own
# A port's budget counts from the register nearest the mean clock arrival,
# which sign-off chooses at each corner alone, while this session holds
# both corners and one choice: on T25 sign-off counted hclk's inputs from
# u_register_file.steer[61] at the fast corner (0.357 ns) where this ECO
# had chosen another register, and two AHB-Lite hold paths that the ECO saw
# met by its 0.05-ns margin missed by 2.7 ps; two setup paths from hsel
# missed by 15 ps. The second pass (make eco2) sets ECO_PORT_MARGIN and
# repairs, by sizing and hold cells, only what the ports launch.
if {[info exists ::env(ECO_PORT_MARGIN)]} {
  set registers [all_registers -clock_pins]
  set_false_path -from $registers
  # Sizing alone left hsel into u_ahb_slave.hrdata[12] at -0.082 ns on
  # T26, through x1 gates (a221oi, nand4, o21ai come only in x1), so these
  # few paths may also be buffered (ECO_PORT_REPAIR=full)
  if {[info exists ::env(ECO_PORT_REPAIR)] && $::env(ECO_PORT_REPAIR) eq "full"} {
    repair_timing -setup -setup_margin $::env(ECO_PORT_MARGIN) -repair_tns 100 -skip_pin_swap
  } else {
    repair_timing -setup -setup_margin $::env(ECO_PORT_MARGIN) -repair_tns 100 -skip_pin_swap \
      -skip_buffering -skip_gate_cloning
  }
  repair_timing -hold -hold_margin $::env(ECO_PORT_MARGIN) -skip_pin_swap
  unset_path_exceptions -from $registers
  report_worst_slack -max
  report_worst_slack -min
}

# Size up each buffer that still drives more than 85% of its limit. Repair
# left a sg13g2_buf_1 on 300 fF of detour round the banks, 335 fF at
# sign-off's slow corner.
set_max_capacitance 0.255 [current_design]
set report $::env(RESULTS_DIR)/7_eco_capacitance.rpt
sta::redirect_file_begin $report
report_check_types -max_capacitance -violators
sta::redirect_file_end
set sized 0
foreach line [split [read [open $report]] "\n"] {
  if {![regexp {^(\S+)/X\s} $line -> name]} continue
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match "sg13g2_buf_1" [[$inst getMaster] getName]]} continue
  replace_cell $name sg13g2_buf_4
  incr sized
}
utl::info FLW 1036 "sized up $sized buffers near their capacitance limit"

# Legalise the new and resized cells, a site apart from their neighbours,
# then free the rest again. Resized cells were left locked, so legalisation
# kept them where their larger masters overlapped their neighbours, and the
# router's markers there outlived every reroute (T14).
set movable {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED LOCKED} || [[$inst getMaster] isBlock]} continue
  if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]} continue
  $inst setPlacementStatus PLACED
  lappend movable [sta::find_instance [$inst getName]]
}
utl::info FLW 938 "[llength $movable] new or resized cells to legalise"
set_placement_padding -instances $movable -left 1 -right 1
detailed_placement
set_placement_padding -instances $movable -left 0 -right 0
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Drop the wires of the nets whose pins changed or moved, and of every net
# on a port or a macro pin, and route them. The router reads back its own
# off-grid access to port and macro pins on the routed block as
# non-orthogonal wires and stops (DRT-1010, on tx_sym ports and SRAM inputs
# in T13).
proc on_port_or_macro {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}
# Keep the wires of unchanged nets on ports and macro pins with
# ECO_KEEP_PIN_WIRES, so that such a net keeps the layers that its
# antenna diodes were placed for
set keep_pin_wires [info exists ::env(ECO_KEEP_PIN_WIRES)]
set dropped 0
dict for {name members} [net_pins] {
  set net [[ord::get_db_block] findNet $name]
  if {[dict exists $before_repair $name] && [dict get $before_repair $name] eq $members \
      && ($keep_pin_wires || ![on_port_or_macro $net]) && [lsearch -exact -sorted $diode_nets $name] < 0} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
utl::info FLW 1034 "$dropped nets to route again"
global_route -end_incremental
global_connect
# Stop the router after 12 iterations, report the markers left every four,
# and route the nets in any marker left again from their guides, for up to
# two more rounds. In T13 two markers outlived 40 iterations, the later ones
# taking over 15 minutes each.
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1 \
  -droute_end_iter 12 -drc_report_iter_step 4]
proc marker_nets {report} {
  set names {}
  if {![file exists $report]} { return $names }
  foreach line [split [read [open $report]] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} { lappend names [string map {\\ {}} $name] }
    }
  }
  return [lsort -unique $names]
}
# Move the cells under each marker apart. In T13 a short between two nets'
# pin access on Metal2 and Via1 outlived three routes of its nets: the
# conflict lay in where two cells stood, not in the wires.
proc marker_boxes {report} {
  set boxes {}
  if {![file exists $report]} { return $boxes }
  foreach line [split [read [open $report]] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  return [lsort -unique $boxes]
}
proc move_marker_cells {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [marker_nets $report]
  set cells {}
  foreach box [marker_boxes $report] {
    lassign $box x1 y1 x2 y2
    set lx [expr {round(($x1 - 2.0) * $dbu)}]
    set ly [expr {round(($y1 - 2.0) * $dbu)}]
    set ux [expr {round(($x2 + 2.0) * $dbu)}]
    set uy [expr {round(($y2 + 2.0) * $dbu)}]
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set b [$inst getBBox]
        if {[$b xMax] < $lx || [$b xMin] > $ux || [$b yMax] < $ly || [$b yMin] > $uy} continue
        dict set cells [$inst getName] $inst
      }
    }
  }
  if {[dict size $cells] == 0} { return {} }

  # Move the buffers among them, or else all of them, two rows up, and let
  # legalisation find them a place there. Padding alone left the cells where
  # they stood in T13.
  set buffers [dict filter $cells script {name inst} {string match "sg13g2_buf_*" [[$inst getMaster] getName]}]
  if {[dict size $buffers] > 0} { set cells $buffers }
  # Block each cell's old place meanwhile: legalisation took the cells
  # straight back to the places they had left, and the same markers came
  # back (T13 trial of this script).
  set row [expr {round(3.78 * $dbu)}]
  set blockages {}
  dict for {name inst} $cells {
    set b [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + 2 * $row}]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [dict keys $cells] -left 3 -right 3
  detailed_placement
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  set_placement_padding -instances [dict keys $cells] -left 0 -right 0
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set nets {}
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
  }
  utl::info FLW 996 "moved [dict size $cells] cells under markers: [join [dict keys $cells] { }]"
  return $nets
}
proc route_until_clean {route_args} {
  detailed_route {*}$route_args
  for {set round 1} {$round <= 2} {incr round} {
    set report $::env(REPORTS_DIR)/7_eco_drc.rpt
    set names [marker_nets $report]
    if {$names eq {}} return
    utl::info FLW 1038 "round $round: routing again [llength $names] nets in markers: [join [lrange $names 0 9] { }]"
    global_route -start_incremental
    set nets [move_marker_cells $report]
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL"} { lappend nets $net }
    }
    set named {}
    foreach net $nets { dict set named [$net getName] $net }
    foreach name [lsort [dict keys $named]] {
      set net [dict get $named $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    global_connect
    detailed_route {*}$route_args
  }
}
route_until_clean $route_args

# Repair antennas, legalise the diodes, and route what they moved, until a
# round finds no net over the ratio, for up to six rounds. Three left three
# nets over the ratio (T14); five left four (T23: each round's rerouting
# and marker repair brought new nets over, 138, 29, 11, 8 and 6 found, and
# the last round's routes were not checked again). Rounds beyond the sixth
# found the same nets again: a trial of twelve on T23 ended with two, each
# with twelve diodes (trial E3), and T24 found one net in rounds 5 to 7. The
# partition output nets' hold is lifted meanwhile, since odb refuses a new
# pin on a held net (ODB-0373).
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 6}]
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set before [net_pins]
  if {![repair_antennas -allow_congestion]} break
  detailed_placement
  set moved 0
  dict for {name members} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr moved
  }
  utl::info FLW 1035 "antenna round $round: $moved nets changed"
  route_until_clean $route_args
}

# Read the gate pins over the ratio from a check_antennas report, as
# {net instance pin} triples
proc antenna_pins {report} {
  if {![file exists $report]} { utl::error FLW 906 "check_antennas wrote no $report" }
  set stream [open $report]
  set found {}
  set net ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst term]} {
      set pin [list $net $inst $term]
    } elseif {[string match "*VIOLATED*" $line] && $pin ne "" && [lsearch -exact $found $pin] < 0} {
      lappend found $pin
    }
  }
  close $stream
  return $found
}

# Buffer each gate pin that the rounds leave over the ratio
# On these nets the router had joined every diode through Metal3 onto a
# long Metal2 run that ends on the gate, so no diode counted on Metal2
# (T23's net20590: 870 um of Metal2 up the left outer strip into a strip
# stage register's D pin, 768 against 200). A sg13g2_buf_16 beside the gate
# takes the long wire on its input, whose gate area is 6.4 times the
# register's D pin (1.4508 against 0.2262 um2 in the cell LEF), and drives
# the pin over a short wire.
# The buffers' own routes can bring another net over (T26: the two
# buffers ahead of g_stage[1]'s mem_addr[2] and mem_addr[8] left net20761
# into its mem_req D pin at 519), so check and buffer again, for up to
# three rounds. An antenna buffer's own input is not buffered again.
set antenna_report $::env(REPORTS_DIR)/7_eco_antenna.rpt
set buffer_rounds [expr {[info exists ::env(ECO_ANTENNA_BUFFER_ROUNDS)] ? $::env(ECO_ANTENNA_BUFFER_ROUNDS) : 1}]
check_antennas -report_file $antenna_report
set antenna_buffers 0
for {set round 1} {$round <= $buffer_rounds} {incr round} {
  set antenna_gates [antenna_pins $antenna_report]
  if {![llength $antenna_gates]} break
  set block [ord::get_db_block]
  set before [net_pins]
  global_route -start_incremental
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  set buffered 0
  # A second pass numbers its buffers on from the first pass's
  set index 0
  while {[$block findInst antenna_buffer_$index] ne "NULL"} { incr index }
  foreach triple $antenna_gates {
    lassign $triple net_name inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 907 "no instance $inst_name in the antenna report" }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq "sg13g2_antennanp"} continue
    if {[string match "antenna_buffer_*" [$inst getName]]} {
      utl::warn FLW 917 "antenna: $inst_name/$term_name on $net_name is an antenna buffer's input, not buffered again"
      continue
    }
    set iterm [$inst findITerm $term_name]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master antenna_buffer_$index]
    set short [odb::dbNet_create $block antenna_buffer_net_$index]
    $iterm disconnect
    $iterm connect $short
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $short
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 909 "antenna round $round: [$buffer getName] ahead of $inst_name/$term_name on $net_name"
    incr buffered
    incr index
  }
  if {!$buffered} {
    global_route -end_incremental -allow_congestion
    break
  }
  incr antenna_buffers $buffered
  detailed_placement
  dict for {name members} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  # The bottom arm's symbol pins keep their global route overflow
  global_route -end_incremental -allow_congestion
  global_connect
  route_until_clean $route_args
  check_antennas -report_file $antenna_report
}
foreach net $held_nets { $net setDoNotTouch 1 }
set stream [open $antenna_report]
set over [regexp -all -line {^Net: } [read $stream]]
close $stream
utl::info FLW 911 "after the antenna rounds and $antenna_buffers antenna buffers: $over nets over the ratio ($antenna_report)"

# Route again the nets whose extracted wires fall apart
source flow/common/wire_check.tcl
mend_split_nets $route_args list

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database before extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Report the result on freshly extracted wires
extract_wires 7_eco_after
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
