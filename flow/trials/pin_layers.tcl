# Trial: the partition's symbol pins with a Metal4 shape beside their Metal3 one
#
# Not part of the flow. It reads a top database (TRIAL_DB_IN), adds to the
# partition master a Metal4 box over each Metal3 box of the pins sym[*], and
# writes the database (TRIAL_DB_OUT), so that the top's global route can be
# run again on it with the stage's own script (flow/txbf_top/grt.tcl).
# The global router takes, as an edge pin's access layer, the highest pin
# layer that runs across that edge. The bottom arm's partitions are turned
# R90, so their symbol edge faces north and Metal3 runs along it; with a
# Metal4 shape the pin is reached on Metal4 from the gcell outside.
# Only the abstract changes: the partition's own layout is not drawn again.
read_db $::env(TRIAL_DB_IN)
set db [ord::get_db]
set metal4 [[$db getTech] findLayer Metal4]
set master [$db findMaster txbf_partition]
if {$master eq "NULL" || $master eq ""} {
  error "pin_layers: no master txbf_partition in $::env(TRIAL_DB_IN)"
}
set added 0
foreach mterm [$master getMTerms] {
  if {![string match {sym\[*\]} [$mterm getName]]} continue
  foreach mpin [$mterm getMPins] {
    set boxes {}
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "Metal3"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach box $boxes {
      odb::dbBox_create $mpin $metal4 {*}$box
      incr added
    }
  }
}
if {$added != 128} {
  error "pin_layers: added $added Metal4 shapes, expected 128"
}
puts "pin_layers: added $added Metal4 shapes"
write_db $::env(TRIAL_DB_OUT)
