# Top high-fanout nets held through global placement

# Hold each input port's net of more than 100 loads, and every other net of
# more than 400, out of the placer's rebuffering, which stopped on the
# hresetn port buffer and, with the lanes fenced, on the tx_clk domain's
# reset net (RSZ-2008, wire step options empty, T16). clamps.tcl releases
# them, and repair_design buffers them.
set held 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set limit 400
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set limit 100 }
  }
  if {[llength [$net getITerms]] <= $limit} { continue }
  $net setDoNotTouch 1
  incr held
}
utl::info FLW 966 "held $held high-fanout nets out of rebuffering"
