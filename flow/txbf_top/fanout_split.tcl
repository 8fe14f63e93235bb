# Nets over the Liberty fanout limit, split by place

# Split each net that timing reports over its fanout limit. repair_design
# leaves them: on the top of commit 0583460 it buffered each symbol clamp
# line's isolation enable, whose clamps stand in a row along the strip, with
# sg13g2_buf_4 repeaters of 16 and 17 loads each (11 nets, against the
# limit of 8), reported them as repaired and inserted nothing, at placement
# and in both ECO passes, and sign-off failed on them. The loads of each such
# driver are sorted along the longer side of their extent and cut into
# groups of at most the limit; a buffer driver is cloned once for each group
# after the first, from its own input net, so that no stage is added, and
# any other driver gets a sg13g2_buf_4 for each group. The rounds repeat
# while the clones push the net above over its limit.
proc fanout_violators {} {
  set report [file join $::env(REPORTS_DIR) fanout_split.rpt]
  sta::redirect_file_begin $report
  report_check_types -max_fanout -violators
  sta::redirect_file_end
  set drivers {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {VIOLATED} $line]} continue
    if {![regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s+(-[0-9]+)?\s*\(VIOLATED\)$} $line -> name limit fanout]} {
      close $stream
      error "fanout_split: unparsed line in $report: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      close $stream
      error "fanout_split: pin $name not found"
    }
    dict set drivers [sta::sta_to_db_pin $pin] $limit
  }
  close $stream
  return $drivers
}

proc split_fanout {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer [$db findMaster sg13g2_buf_4]
  set made 0
  set nets 0
  for {set round 1} {$round <= 8} {incr round} {
    set drivers [fanout_violators]
    if {[dict size $drivers] == 0} break
    dict for {driver limit} $drivers {
      set net [$driver getNet]
      set inst [$driver getInst]
      # The clock trees keep their own fanout (CTS_CLUSTER_SIZE)
      if {[$net getSigType] eq "CLOCK"} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] <= $limit} continue
      # Sort the loads along the longer side of their extent
      set xs {}
      set ys {}
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set keyed {}
      foreach iterm $loads x $xs y $ys {
        lappend keyed [list [expr {$wide ? $x : $y}] $iterm $x $y]
      }
      set keyed [lsort -integer -index 0 $keyed]
      set groups [expr {([llength $keyed] + $limit - 1) / $limit}]
      set size [expr {([llength $keyed] + $groups - 1) / $groups}]
      set master [$inst getMaster]
      set clone [expr {[string match sg13g2_buf_* [$master getName]]}]
      if {$clone} {
        set source [[$inst findITerm A] getNet]
        set first 1
      } else {
        set source $net
        set first 0
      }
      for {set g $first} {$g < $groups} {incr g} {
        set members [lrange $keyed [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
        set name "fanout_split_$made"
        set cell [odb::dbInst_create $block [expr {$clone ? $master : $buffer}] $name]
        set output [odb::dbNet_create $block "${name}_net"]
        [$cell findITerm A] connect $source
        [$cell findITerm X] connect $output
        set sx 0
        set sy 0
        foreach member $members {
          lassign $member -> iterm x y
          $iterm disconnect
          $iterm connect $output
          incr sx $x
          incr sy $y
        }
        $cell setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
        $cell setPlacementStatus PLACED
        incr made
      }
      incr nets
    }
    estimate_parasitics -placement
  }
  set left [dict size [fanout_violators]]
  utl::info FLW 1030 "fanout split: $made buffers on $nets nets over their fanout limit, $left left"
  if {$left > 0} {
    utl::warn FLW 1029 "fanout split: $left nets still over their fanout limit"
  }
}
