# Timing and electrical ECO on the routed database

# Load the routed block without constraints. The port budgets count from the
# register nearest the mean clock arrival, and that register must be chosen
# on the extracted wires, as sign-off chooses it: chosen on placement
# estimates, R13's reference clocked 55 ps after sign-off's at the fast
# corner, and two shift-mode holds that the ECO saw met missed by 7.8 ps.
source $::env(SCRIPTS_DIR)/load.tcl
set no_constraints $::env(RESULTS_DIR)/7_eco_unconstrained.sdc
close [open $no_constraints w]
load_design 5_route.odb [file tail $no_constraints]

# Take the fill out, so that new and resized cells find room
remove_fillers

# Time the routed wires as the final report extracts them
proc extract_wires {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}
if {[info exists ::env(ECO_SPEF_DIR)]} {
  # Time the routed wires by sign-off's own extraction of each corner, and
  # estimate from the placement the nets that repair changes or creates.
  # The flow's extraction is nominal at both corners, and sign-off reads
  # 12% more capacitance at the slow one: R28's ECO saw a BIST compare path
  # of x1 gates on long wires at +0.29 ns, and sign-off read it at
  # -0.195 ns (run C8).
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set spef_dir $::env(ECO_SPEF_DIR)/parasitics
  read_spef -reduce -corner slow $spef_dir/slow_1p08V_125C.spef
  read_spef -reduce -corner fast $spef_dir/fast_1p32V_m40C.spef
} else {
  extract_wires 7_eco_before
}

# Read the block's constraints with the tree built
set ::clock_tree_built 1
source $::env(ECO_CONSTRAINTS)
set_propagated_clock [all_clocks]
foreach name [array names ::clock_arrival::chosen] {
  utl::info FLW 994 "port budgets count from [lindex [split $name ,] 1]"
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

# Keep every unchanged cell where it is, and note its master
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
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Size up each buffer that still drives more than 85% of its limit, ahead of
# timing repair. Repair left a sg13g2_buf_1 on 300 fF of detour round the
# banks, 335 fF at sign-off's slow corner. Sized after hold repair, the input
# buffer of mem_wdata[24] went from x1 to x4 and took 0.26 ns from two hold
# paths that repair had seen met (R18, -6.5 ps at sign-off).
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
utl::info FLW 993 "sized up $sized buffers near their capacitance limit"

# Size up the driver of each macro input pin whose slew on the extracted
# wires lies within ECO_SLEW_MARGIN of the macros' tightest Liberty limit.
# repair_design above finds no such pin: in R23 bank 1's A_MEN, at the far
# end of 420 um of wire along its SRAM from a sg13g2_buf_2, read 0.588 ns on
# this extraction (limit 0.5952, margin limit 0.476) and 0.655 ns at
# sign-off's slow corner; as sg13g2_buf_4 it reads 0.350 ns there.
proc macro_slew_limit {} {
  set limit {}
  foreach lib [split $::env(ADDITIONAL_LIBS)] {
    if {$lib eq ""} continue
    set stream [open $lib]
    set text [read $stream]
    close $stream
    foreach {-> value} [regexp -all -inline {\smax_transition\s*:\s*"?([0-9.]+)"?\s*;} $text] {
      if {$limit eq "" || $value < $limit} { set limit $value }
    }
  }
  if {$limit eq ""} { error "eco: no max_transition in the macros' Liberty ($::env(ADDITIONAL_LIBS))" }
  return $limit
}
set macro_limit [expr {[macro_slew_limit] * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set next_size {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
               sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4
               sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    lappend macro_pins $iterm
  }
}
set slew_sized 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  set stuck {}
  foreach iterm $macro_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin [string map {\\ {}} $name]]
    if {$pin eq "NULL" || $pin eq ""} { error "eco: macro pin $name not found in timing" }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $macro_limit} continue
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver ne "" && [dict exists $next_size [[$driver getMaster] getName]]} {
      dict set drivers [$driver getName] [dict get $next_size [[$driver getMaster] getName]]
    } else {
      lappend stuck "$name ([format %.3f $slew] ns)"
    }
  }
  if {[llength $stuck]} {
    utl::warn FLW 986 "macro pins near their slew limit with no driver to size: [join $stuck {, }]"
  }
  if {[dict size $drivers] == 0} break
  dict for {name master} $drivers {
    utl::info FLW 988 "round $round: $name to $master"
    replace_cell $name $master
    incr slew_sized
  }
}
utl::info FLW 987 "sized up $slew_sized drivers of [llength $macro_pins] macro input pins near their slew limit (margin limit [format %.4f $macro_limit] ns)"

# Repair setup without sizing any gate down. A resized driver keeps its
# routed wire, but repair then times the net on a placement estimate: in R29
# an a21oi_2 on 450 um of wire round the bank column went to a21oi_1, which
# sign-off's slow corner read at 2.743 ns of slew (limit 2.507), and the
# slew repair below, on the same estimate, left it.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_size_down
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Repair slew and capacitance again after timing repair
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Delay each endpoint that hold repair left within ECO_HOLD_MEND of a miss,
# where setup has room for the delay cell. Repair leaves some endpoints
# under its margin (RSZ-0064). A cell at the register pin changes only that
# path. The endpoints are collected before any slack is read, since reading
# one stales the found paths (a crash), and the cell is joined through odb.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set found {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 200 \
                    -slack_max $::env(ECO_HOLD_MEND)] {
  lappend found [$path_end pin]
}
set endpoints {}
foreach pin $found {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [get_property $pin slack_max] >= 1.0} { lappend endpoints $iterm }
}
set mended 0
foreach iterm [lsort -unique $endpoints] {
  set net [$iterm getNet]
  set cell [odb::dbInst_create [ord::get_db_block] $delay_master hold_mend_$mended]
  set output [odb::dbNet_create [ord::get_db_block] hold_mend_net_$mended]
  $iterm disconnect
  $iterm connect $output
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $cell setLocation {*}[[$iterm getInst] getLocation]
  $cell setPlacementStatus PLACED
  incr mended
}
utl::info FLW 995 "put a delay cell ahead of $mended endpoints under the hold margin"


# Legalise the new and resized cells, then free the rest again
# A resized cell stays locked with the unchanged ones, so legalisation left
# it where its larger master overlapped its neighbours: in commit b35181f's
# partition two buffers sized to x4 overlapped the bank registers beside
# them, whose scan-enable pins then shorted to the buffers' inputs in every
# round of routing (run C3). The top's ECO frees them the same way (T14).
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} continue
  if {![dict exists $masters $inst] || [dict get $masters $inst] eq [[$inst getMaster] getName]} continue
  $inst setPlacementStatus PLACED
  incr resized
}
utl::info FLW 990 "$resized resized cells to legalise"
detailed_placement
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Drop every signal wire and route the whole block again from its guides.
# The router reads back its own off-grid pin access on the routed block as
# non-orthogonal wires, on macro and port nets alike, and stops (DRT-1010).
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
utl::info FLW 991 "$dropped nets to route again"
global_route -end_incremental
global_connect

# Route the block again
# The router's rounds stop after ECO_ROUTE_ITERATIONS. Markers left then
# stand for sign-off's routing check to fail on; a step that moved the
# cells at them and routed again cleared none of four planted markers in
# three rounds (record 73), so there is none.
set route_report $::env(REPORTS_DIR)/7_eco_drc.rpt
set route_args [list -output_drc $route_report -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
detailed_route {*}$route_args

# Count the router's markers from its report
proc route_markers {report} {
  set count 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*bbox = \(} $line]} {
      incr count
    } elseif {[regexp {bbox} $line]} {
      error "eco: unparsed marker line in $report: $line"
    }
  }
  close $stream
  if {$count} { utl::warn FLW 949 "$count router markers left in $report" }
  return $count
}
route_markers $route_report

# Repair antennas, legalise the diodes, and route what they moved
set before [net_pins]
if {[repair_antennas]} {
  detailed_placement
  set moved 0
  dict for {name members} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr moved
  }
  utl::info FLW 992 "$moved nets changed by antenna repair"
  detailed_route {*}$route_args
  route_markers $route_report
}

# Route again the nets whose extracted wires fall apart
source flow/common/wire_check.tcl
mend_split_nets $route_args [list route_markers $route_report]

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
