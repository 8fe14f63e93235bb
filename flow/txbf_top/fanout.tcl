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

# Hold the nets of the pins where the placer's rebuffering stopped in an
# earlier attempt of this stage (flow/common/global_place.sh): T37 stopped
# on a nand3_1 of lane 0 with 16 loads (RSZ-2008)
set held_file $::env(RESULTS_DIR)/held_pins.txt
if {[file exists $held_file]} {
  set stream [open $held_file]
  set pins [split [string trim [read $stream]] "\n"]
  close $stream
  foreach name $pins {
    if {$name eq ""} { continue }
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 1046 "held pin $name is not in the netlist"
    }
    [$iterm getNet] setDoNotTouch 1
    utl::info FLW 1047 "held the net of $name, where the placer stopped before"
  }
}

