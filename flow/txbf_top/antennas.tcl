# Top antenna repair after detailed routing

# Repair with the global route's overflow allowed, and route what the diodes
# changed, for up to three rounds. The stock repair reroutes its diodes' nets
# globally without it and stops on the last overflows at the bottom arm's
# symbol pins (GRT-0232, T14 with 227 violations).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5]

# Keep the diodes' new global routes off the profile SRAMs, as the first
# global route did. Without it the first round's routes crossed SRAM 0 and
# left 520 shorts with its supply on Metal4 and Metal5 (T18).
source $::env(BLOCK_FLOW)/sram_routing.tcl

# Lift the hold on the partition output nets while diodes join them, since
# odb refuses a new pin on a held net (ODB-0373)
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
for {set round 1} {$round <= 3} {incr round} {
  if {![repair_antennas -allow_congestion]} break
  utl::info FLW 940 "antenna round $round: diodes placed, routing again"
  detailed_route {*}$route_args
}
foreach net $held_nets { $net setDoNotTouch 1 }
