# Check of the routed wires by extraction

# Find the nets whose extracted wires fall apart
# The extractor reads some of the router's wrong-way Metal2 jogs as a break
# (R27: a 0.48-um jog left one inverter of clknet_leaf_57_clock_entry_net
# on a stub), and sign-off then finds the net partly annotated although the
# layout is whole. A copy is extracted in a session of its own, since
# extraction drops the router's patches from the database.
proc split_nets {} {
  set database $::env(RESULTS_DIR)/7_eco_check.odb
  set spef $::env(RESULTS_DIR)/7_eco_check.spef
  write_db $database
  exec env CHECK_DB=$database CHECK_SPEF=$spef $::env(OPENROAD_EXE) -no_init -no_splash -exit \
    flow/common/extract_check.tcl > $::env(LOG_DIR)/7_eco_check.log 2>@1
  set lines [split [string trim [exec python3 flow/common/spef_opens.py $spef]] "\n"]
  file delete $database $spef
  if {![string match "spef_opens: *" [lindex $lines 0]]} { utl::error FLW 1042 "wire check: no result from spef_opens.py" }
  return [lrange $lines 1 end]
}

# Route them again, up to three rounds
proc mend_split_nets {route_args route_check} {
  for {set round 1} {1} {incr round} {
    set names [split_nets]
    utl::info FLW 1039 "wire check, round $round: [llength $names] nets whose extracted wires fall apart [join $names { }]"
    if {[llength $names] == 0} break
    if {$round > 3} { utl::error FLW 1040 "nets still fall apart after three rounds: [join $names { }]" }
    global_route -start_incremental
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} { utl::error FLW 1041 "wire check: no net $name in the block" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      # Join a pin again to mark the net for the global router, with any
      # dont_touch on the net or its cell lifted for the moment
      set iterm [lindex [$net getITerms] 0]
      set inst [$iterm getInst]
      set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
      $net setDoNotTouch 0
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $net setDoNotTouch [lindex $held 0]
      $inst setDoNotTouch [lindex $held 1]
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    {*}$route_check
  }
}
