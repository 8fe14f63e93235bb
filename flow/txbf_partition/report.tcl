# Partition timing by corner

# Report slack at each corner
foreach corner $::env(CORNERS) {
  foreach check {max min} {
    set wns [sta::worst_slack -corner $corner -$check]
    set tns [sta::total_negative_slack -corner $corner -$check]
    utl::info FLW 1015 [format "%s corner, %s: worst slack %.3f ns, total %.3f ns" \
      $corner [expr {$check eq "max" ? "setup" : "hold"}] $wns $tns]
  }
}

# Report clock arrival and skew
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner -digits 3
  report_clock_skew -setup -scenes $corner -digits 3
  report_clock_skew -hold -scenes $corner -digits 3
}

# Report each SRAM read path with both clocks
foreach sram [get_cells -filter "ref_name == $::env(SRAM)" *] {
  report_checks -from $sram -scenes [lindex $::env(CORNERS) 0] -format full_clock_expanded -digits 3
}
