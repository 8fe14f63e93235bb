# Partition timing repair, second pass

# Find chains of rebuffer cells. Setup repair strings them on a side branch to
# unload a critical net, and the branch then becomes the critical path.
proc rebuffer_chains {shortest} {
  set block [ord::get_db_block]
  set next {}
  set has_previous {}
  foreach inst [$block getInsts] {
    if {![string match "rebuffer*" [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [string match "rebuffer*" [[lindex $loads 0] getName]]} {
      dict set next $inst [lindex $loads 0]
      dict set has_previous [lindex $loads 0] 1
    } else {
      dict set next $inst ""
    }
  }
  set members {}
  dict for {head following} $next {
    if {[dict exists $has_previous $head]} continue
    set chain [list $head]
    while {[dict get $next [lindex $chain end]] ne ""} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $shortest} {
      foreach inst $chain { lappend members [$inst getName] }
    }
  }
  return $members
}

# Remove every chain of four or more, then repair again without new buffers
set chained [rebuffer_chains 4]
utl::info FLW 950 "removing [llength $chained] chained rebuffer cells"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -sequence "unbuffer,sizeup,swap,clone" -repair_tns 100
  detailed_placement
  estimate_parasitics -placement
}
report_worst_slack -max

# Join the supply pins of cells that repair added since the grid was built
global_connect

# Place the spare cell clusters (doc/floorplan.rst, Spare cells)
source flow/common/spares.tcl
proc spare_part {x y} { return logic }
place_spares $::env(SPARE_REACH) 20 spare_part
