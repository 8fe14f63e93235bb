# Top timing repair, after

# Remove chains of x1 rebuffers, each driving the next alone. Timing repair
# strings up to 25 sg13g2_buf_1 in single file on a side branch that it
# isolates, which later ends up on the worst path (2.4 ns from control_q
# into u_sequencer). Never call remove_buffers with an empty list: it then
# removes every buffer.
proc remove_rebuffer_chains {} {
  set single {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} { continue }
    if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} { continue }
    if {[llength [[[$inst findITerm X] getNet] getITerms]] == 2} { lappend single $inst }
  }
  set chained {}
  foreach inst $single {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [lsearch -exact $single $load] >= 0} {
        lappend chained [$inst getName] [$load getName]
      }
    }
  }
  set chained [lsort -unique $chained]
  utl::info FLW 969 "removing [llength $chained] chained rebuffers"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  estimate_parasitics -placement
}

# Repair setup again without the chains, then drop the new ones. The
# clamp gates are held only while repair runs, which swaps pins, as
# wires.tcl holds them for the stock step; odb refuses to reconnect a held
# gate when a chain or a fanout split ends on it (ODB-0370). This file also
# runs after the tree.
source $::env(BLOCK_FLOW)/clamp_nets.tcl
hold_clamp_gates 0
remove_rebuffer_chains
hold_clamp_gates 1
repair_timing -setup -repair_tns 100
hold_clamp_gates 0
remove_rebuffer_chains

# Repair hold with a margin
# The stock step repairs hold to 0 ps, which read 4 ps short at the fast
# corner in a session of its own.
repair_timing -hold -hold_margin 0.02
detailed_placement
estimate_parasitics -placement

# Split the nets that repair left over their fanout limit
# (flow/txbf_top/fanout_split.tcl), ahead of the legalisation below
source $::env(BLOCK_FLOW)/fanout_split.tcl
split_fanout

# Take any buffer from ahead of the clamps and hold their nets again
restore_clamp_nets
detailed_placement
estimate_parasitics -placement

# Join the supply pins of cells that repair added since the grid was built
global_connect
report_worst_slack -max
report_worst_slack -min

# Place the spare cell clusters (doc/floorplan.rst, Spare cells)
# The corner is the area below the left arm's partitions and left of the
# bottom arm's. What lies beyond it is strip, so that each strip gets
# clusters of its own.
source flow/common/spares.tcl
set block [ord::get_db_block]

# Give each top cluster four flops, enough for a flag and its two-stage
# synchronizer between tx_clk and hclk
dict set ::spare_mix sg13g2_sdfrbpq_1 4
set partitions [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getName] ni {u_part0 u_part1 u_part2 u_part3}} continue
  $inst getBBox
}]
set left_edge [tcl::mathfunc::min {*}[lmap box $partitions {$box xMin}]]
set bottom_edge [tcl::mathfunc::min {*}[lmap box $partitions {$box yMin}]]
set ::corner_ux [tcl::mathfunc::min {*}[lmap box $partitions {
  if {[$box xMin] == $left_edge} continue
  $box xMin
}]]
set ::corner_uy [tcl::mathfunc::min {*}[lmap box $partitions {
  if {[$box yMin] == $bottom_edge} continue
  $box yMin
}]]
proc spare_part {x y} {
  expr {$x < $::corner_ux && $y < $::corner_uy ? "corner" : "strip"}
}
place_spares $::env(SPARE_REACH) 20 spare_part
