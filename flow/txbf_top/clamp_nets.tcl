# Partition output nets, held for their clamps

# Hold each net from a partition output to its clamp. Any cell there is an
# always-on cell whose input floats while VDD_TX is off: hold repair had put
# 540 delay cells ahead of the symbol clamps (T15m).
proc hold_clamp_nets {} {
  set block [ord::get_db_block]
  set held 0
  foreach part {0 1 2 3} {
    foreach iterm [[$block findInst u_part$part] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      [$iterm getNet] setDoNotTouch 1
      incr held
    }
  }
  utl::info FLW 934 "held $held partition output nets for their clamps"
}

# Lift the hold for a timing repair that swaps pins. The swap of a clamp's
# inputs tries to join the isolation enable's pin to the held net, which odb
# refuses (ODB-0373, T16).
proc release_clamp_nets {} {
  set block [ord::get_db_block]
  foreach part {0 1 2 3} {
    foreach iterm [[$block findInst u_part$part] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
  }
}

# Take out every buffer that repair put between a partition output and its
# clamp, then hold the nets again
proc restore_clamp_nets {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach part {0 1 2 3} {
    foreach iterm [[$block findInst u_part$part] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pending [list [$iterm getNet]]
      while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal]} continue
          set master [[$inst getMaster] getName]
          if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
          lappend buffers [$inst getName]
          lappend pending [[$inst findITerm X] getNet]
        }
      }
    }
  }
  utl::info FLW 935 "removing [llength $buffers] buffers ahead of the clamps"
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  hold_clamp_nets
}

# Hold or free every clamp gate, so that no repair step swaps its inputs
proc hold_clamp_gates {hold} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "g_clamp*.u_clamps.*.u_gate" [$inst getName]]} continue
    $inst setDoNotTouch $hold
    incr count
  }
  utl::info FLW 1048 "[expr {$hold ? "held" : "freed"}] $count clamp gates"
}

