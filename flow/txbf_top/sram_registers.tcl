# Profile SRAM interface registers

# Move every register on a profile SRAM pin beside that pin, after global
# placement. In T10 the placer spread the read registers of each SRAM over
# up to 900 um, so A_DOUT drove up to 0.33 pF of wire and buffers (its limit
# is 64 fF) and the read path missed by 1.5 ns at the slow corner; the tree
# builder then put the read registers on as many leaves as there are
# registers, which left no good net to hang the SRAM's clock on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [expr {round(3.78 * $dbu)}]
set pin_x {}
set pin_y {}
foreach macro [$block getInsts] {
  if {![string match "RM_IHPSG13_*" [[$macro getMaster] getName]]} continue
  set box [$macro getBBox]

  # Pins face down in R0 and up in MX, past a row of keep-out
  if {[$macro getOrient] eq "R0"} {
    set y [expr {[$box yMin] - 2 * $row}]
  } else {
    set y [expr {[$box yMax] + $row}]
  }

  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

    # Find the register at the other end
    set registers {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [$inst findITerm CLK] eq "NULL"} continue
      if {[$iterm isOutputSignal] && [[$other getMTerm] getName] eq "D"} { lappend registers $inst }
      if {[$iterm isInputSignal] && [$other isOutputSignal]} { lappend registers $inst }
    }
    foreach inst $registers {
      dict lappend pin_x $inst $x
      dict set pin_y $inst $y
    }
  }
}
if {[dict size $pin_x] == 0} { utl::error FLW 957 "no register found on a profile SRAM pin" }

# Place each register at the mean of its pins
dict for {inst xs} $pin_x {
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$inst getMaster] getWidth] / 2}]
  $inst setLocation [expr {int($x)}] [dict get $pin_y $inst]
  $inst setPlacementStatus PLACED
}
utl::info FLW 956 "moved [dict size $pin_x] profile SRAM interface registers beside their pins"
