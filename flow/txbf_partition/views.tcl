# Partition views for the top

# One corner a session, named by VIEW_CORNER (slow, typ or fast). With two
# corners loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set database $::env(VIEW_DB)
set views $::env(VIEW_DIR)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

array set cell_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
array set sram_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

# Load the design and this corner's cells
puts "views: $corner corner, $mode mode, from $database"
read_db $database
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $sram_views/lib/${sram}_$sram_corner($corner).lib

# Create the clock alone
# The ports' driving cell and load stay out of the model, because
# write_timing_model would count the driver into every arc and the top
# times its own drivers and wires. The slews at the ports are set below.
set tx_clk_period 7.142857
source flow/txbf_partition/clocks.sdc

# Hold the test controls as the top holds them in its mode. Left free,
# test_mode lets rst_n bypass the reset synchronizer into every flop, and
# the view then asks for rst_n 6.2 ns before the clock.
set test_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports test_mode]
set_case_analysis $test_value [get_ports scan_en]
set suffix [expr {$mode eq "shift" ? "shift_$corner" : $corner}]

# Read the extracted wires of this corner, with the clock tree, or else
# estimate wires from the placement
# A SPEF path may hold {corner}, replaced by the corner's name, because
# sign-off extracts each corner with its own capacitance scale.
if {[info exists ::env(VIEW_SPEF)]} {
  set spef [string map [list "{corner}" $cell_corner($corner)] $::env(VIEW_SPEF)]
  puts "views: wires from $spef"
  set_propagated_clock [all_clocks]
  read_spef $spef

  # Refuse wires that miss loaded nets of the database
  # read_spef only warns about names that it cannot find, as when the
  # extraction is of another database than the one read. A driver without
  # loads (the tree's dummy loads) has no wires and is let pass.
  file mkdir $views
  set listing $views/annotation_$suffix.txt
  report_parasitic_annotation -report_unannotated > $listing
  set missing 0
  set section ""
  set stream [open $listing]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section whole
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq "" && [get_ports -quiet $name] ne ""} {
        set pin [sta::get_port_pin [get_ports $name]]
      }
      set loads 0
      if {$pin ne ""} {
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
          if {[[$connected next] is_load]} { incr loads }
        }
        $connected finish
      }
      if {$section eq "partial" || $loads > 0 || $pin eq ""} {
        incr missing
        if {$missing <= 10} { puts "views: no wires or part of them for the net of $name" }
      }
    }
  }
  close $stream
  if {$missing > 0} {
    error "views: $spef leaves $missing loaded nets of $database without wires, in whole or in part"
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Characterize over a grid of port slews
# write_timing_model gives scalar checks and a clock-to-output indexed by
# load alone, at the slews set on the ports. The top drives tx_clk from a
# clock gate, whose slew at the partition pin moves every register's clock
# by up to 0.3 ns, so the model is written once for each point of a grid of
# clock and data slews and the points are joined into tables below. An
# estimate keeps the clock ideal, which its slew does not move, so a coarse
# grid serves there.
if {[info exists ::env(VIEW_SPEF)]} {
  set clock_slews {0.0 0.2 0.5 1.0 1.6}
  set data_slews {0.0 0.3 0.8 1.6}
} else {
  set clock_slews {0.0 1.6}
  set data_slews {0.0 1.6}
}
set data_inputs [all_inputs -no_clocks]
set grid $views/grid_$suffix
file mkdir $grid

# Time every input from the clock's ideal edge, so that the port's slack
# measures its check
set_input_delay 0.0 -clock tx_clk $data_inputs

# Read the slack of every input, both edges, both checks
proc input_slacks {ports} {
  set slacks {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach check {setup hold} side {max min} {
      foreach edge {rise fall} {
        dict set slacks $name $check $edge [get_property $port slack_${side}_$edge]
      }
    }
  }
  return $slacks
}

# Read the spread between the latest and the earliest clock-to-output of
# every output, both edges
proc output_spreads {ports} {
  set spreads {}
  foreach port $ports {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set latest [get_property $pin arrival_max_$edge]
      set earliest [get_property $pin arrival_min_$edge]
      set spread 0.0
      if {[string is double -strict $latest] && [string is double -strict $earliest]
          && abs($latest) < 1e6 && abs($earliest) < 1e6} {
        set spread [expr {$latest - $earliest}]
      }
      dict set spreads [get_full_name $port] $edge $spread
    }
  }
  return $spreads
}
set outputs [all_outputs]
set spreads {}

# Set the on-chip variation to a factor, or to the project's
proc set_variation {factor} {
  if {$factor eq "project"} {
    source flow/common/derate.sdc
    return
  }
  foreach side {early late} {
    set_timing_derate -$side $factor -cell_delay
    set_timing_derate -$side $factor -net_delay
  }
}

# Write a model at every point, with the variation's share of each check
# write_timing_model sets the derates aside while it times, so each check
# comes out without the 5% variation that the flat design gets inside the
# partition. The top derates the model's delays but not its checks, so the
# variation is measured here as the change in each input's slack and added
# to the check. write_timing_model also gives each output the latest
# clock-to-output alone, which a hold check in the top would then take for
# the earliest, so the spread between the two is measured as well.
set variation {}
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set point ${clock_slew}_$data_slew
    set_input_transition $clock_slew [get_ports tx_clk]
    set_input_transition $data_slew $data_inputs
    write_timing_model -library_name grid_$point -cell_name grid_$point $grid/$point.lib
    set_variation 1.0
    set plain [input_slacks $data_inputs]
    if {$data_slew == [lindex $data_slews 0]} {
      dict set spreads $clock_slew [output_spreads $outputs]
    }
    set_variation project
    set derated [input_slacks $data_inputs]
    dict for {name checks} $plain {
      dict for {check edges} $checks {
        dict for {edge slack} $edges {
          set worse_slack [dict get $derated $name $check $edge]
          if {[string is double -strict $slack] && [string is double -strict $worse_slack]
              && abs($slack) < 1e6 && abs($worse_slack) < 1e6} {
            dict set variation $point $name $check $edge [expr {$slack - $worse_slack}]
          }
        }
      }
    }
    puts "views: point clock slew $clock_slew ns, data slew $data_slew ns"
  }
}
set_variation 1.0

# Report the largest shares
set largest_variation 0.0
dict for {point names} $variation {
  dict for {name checks} $names {
    dict for {check edges} $checks {
      dict for {edge share} $edges {
        set largest_variation [expr {max($largest_variation, $share)}]
      }
    }
  }
}
set largest_spread 0.0
dict for {clock_slew names} $spreads {
  dict for {name edges} $names {
    dict for {edge spread} $edges {
      set largest_spread [expr {max($largest_spread, $spread)}]
    }
  }
}
puts [format "views: variation adds up to %.3f ns to a check, clock-to-output spreads up to %.3f ns" \
  $largest_variation $largest_spread]

# Read the tables of one model
# Keys are pin, timing type, timing sense and table group.
proc read_model {file} {
  set model {}
  set stream [open $file]
  set pin ""
  set type ""
  set sense ""
  set group ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set sense ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*timing_sense : (\w+);} $line -> sense]} {
    } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> group]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
      dict set model [list $pin $type $sense $group index] $index
    } elseif {[regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
      dict set model [list $pin $type $sense $group values] $values
    }
  }
  close $stream
  return $model
}
set models {}
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    dict set models ${clock_slew}_$data_slew [read_model $grid/${clock_slew}_$data_slew.lib]
  }
}

# Join a list of numbers for Liberty
proc numbers {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

# Set the boundary margin
# The top times each partition pin as a lumped capacitance, which makes the
# clock gate that drives tx_clk about 20 ps slower than flat timing finds
# with the pin's wire resolved. Against flat timing of T15m on R13 the view
# was then left up to 23 ps optimistic at the slow corner and 18 ps at the
# fast one, so every check and both clock-to-output arcs carry this margin
# on their safe side. The typical corner takes the slow one's. The flat
# timing check holds the view to it.
array set boundary_margin {slow 0.025 typ 0.025 fast 0.020}
set margin $boundary_margin($corner)

# Build one check table over clock and data slew
proc check_table {pin type group} {
  set edge [expr {[string match rise* $group] ? "rise" : "fall"}]
  set check [expr {[string match setup* $type] ? "setup" : "hold"}]
  set rows {}
  foreach clock_slew $::clock_slews {
    set row {}
    foreach data_slew $::data_slews {
      set point ${clock_slew}_$data_slew
      set key [list $pin $type "" $group values]
      if {![dict exists $::models $point $key]} {
        error "views: no $type $group for $pin at clock slew $clock_slew, data slew $data_slew"
      }
      set value [dict get $::models $point $key]
      if {[dict exists $::variation $point $pin $check $edge]} {
        set value [expr {$value + [dict get $::variation $point $pin $check $edge]}]
      }
      lappend row [expr {$value + $::margin}]
    }
    lappend rows "\"[numbers $row]\""
  }
  return "values([join $rows {, }]);"
}

# Build one delay or slew table over clock slew and load, for the latest
# clock-to-output or, less the spread, for the earliest, each with the
# margin on its safe side
proc delay_table {pin type sense group {side latest}} {
  set key [list $pin $type $sense $group]
  set edge [expr {[string match *rise $group] ? "rise" : "fall"}]
  set rows {}
  foreach clock_slew $::clock_slews {
    set point ${clock_slew}_[lindex $::data_slews 0]
    if {![dict exists $::models $point [list {*}$key values]]} {
      error "views: no $type $group for $pin at clock slew $clock_slew"
    }
    set row [split [dict get $::models $point [list {*}$key values]] ,]
    if {$side eq "earliest" && [string match cell_* $group]} {
      set spread [dict get $::spreads $clock_slew $pin $edge]
      set row [lmap value $row {expr {$value - $spread - $::margin}}]
    } elseif {[string match cell_* $group]} {
      set row [lmap value $row {expr {$value + $::margin}}]
    }
    lappend rows "\"[numbers $row]\""
  }
  set loads [dict get $::models $point [list {*}$key index]]
  return [list "index_2(\"$loads\");" "values([join $rows {, }]);"]
}

# Write the arc of the earliest clock-to-output
# A second arc between the same pins is taken by the top at its larger
# delay in a setup check and at its smaller one in a hold check. It carries
# an always-true SDF condition of its own, because the timer keeps only one
# of two arcs that agree in pins, role and conditions.
proc write_earliest_arc {target pin} {
  puts $target "      timing() \{"
  puts $target "        related_pin : \"tx_clk\";"
  puts $target "        timing_type : rising_edge;"
  puts $target "        sdf_cond : \"1'b1\";"
  foreach group {cell_rise rise_transition cell_fall fall_transition} {
    puts $target "        $group\(delay_slews) \{"
    foreach entry [delay_table $pin rising_edge "" $group earliest] {
      puts $target "          $entry"
    }
    puts $target "        \}"
  }
  puts $target "      \}"
}

# Write the view from the first point, its tables replaced
# The clock tree paths stay scalar at an ideal edge, as the top's tree
# reads them.
set first [lindex $clock_slews 0]_[lindex $data_slews 0]
set source [open $grid/$first.lib]
set lib $views/txbf_partition_$suffix.lib
set target [open $lib w]
set pin ""
set type ""
set sense ""
set skipping 0
set tables 0
set earliest ""
set earliest_arcs 0
while {[gets $source line] >= 0} {
  if {$skipping} {
    if {[regexp {^\s*\}\s*$} $line]} {
      set skipping 0
      puts $target $line
    }
    continue
  }
  if {$earliest ne ""} {
    if {![regexp {^\s*\}\s*$} $line]} {
      error "views: timing group of $earliest does not end after its fall_transition"
    }
    puts $target $line
    write_earliest_arc $target $earliest
    incr earliest_arcs
    set earliest ""
    continue
  }
  if {[regexp {^library \(} $line]} {
    puts $target "library (txbf_partition_$suffix) \{"
    continue
  }
  if {[regexp {^(\s*)cell \(} $line -> indent]} {
    puts $target "${indent}cell (\"txbf_partition\") \{"
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set type ""
    set sense ""
  }
  regexp {^\s*timing_type : (\w+);} $line -> type
  regexp {^\s*timing_sense : (\w+);} $line -> sense
  if {[regexp {^(\s*)(\w+)\((\w+)\) \{} $line -> indent group]} {
    if {[regexp {^(setup|hold)_(rising|falling)$} $type]} {
      puts $target "$indent$group\(check_slews) \{"
      puts $target "$indent  [check_table $pin $type $group]"
      set skipping 1
      incr tables
      continue
    }
    if {$type eq "falling_edge"} {
      error "views: $pin has a falling-edge output arc, whose earliest clock-to-output is not measured"
    }
    if {$type eq "rising_edge"} {
      if {$group eq "fall_transition"} {
        set earliest $pin
      }
      puts $target "$indent$group\(delay_slews) \{"
      foreach entry [delay_table $pin $type $sense $group] {
        puts $target "$indent  $entry"
      }
      set skipping 1
      incr tables
      continue
    }
  }
  puts $target $line

  # Declare the two slew templates after the first load template
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    while {[gets $source line] >= 0} {
      puts $target $line
      if {[regexp {^\s*\}\s*$} $line]} break
    }
    puts $target "  lu_table_template(check_slews) \{"
    puts $target "    variable_1 : related_pin_transition;"
    puts $target "    variable_2 : constrained_pin_transition;"
    puts $target "    index_1(\"[numbers $clock_slews]\");"
    puts $target "    index_2(\"[numbers $data_slews]\");"
    puts $target "  \}"
    puts $target "  lu_table_template(delay_slews) \{"
    puts $target "    variable_1 : input_net_transition;"
    puts $target "    variable_2 : total_output_net_capacitance;"
    puts $target "    index_1(\"[numbers $clock_slews]\");"
    puts $target "    index_2(\"[numbers [split [dict get $models $first [list sym\[0\] rising_edge {} cell_rise index]] ,]]\");"
    puts $target "  \}"
  }
}
close $source
close $target
if {$tables == 0} {
  error "views: no timing table found in $grid/$first.lib"
}
puts "views: $tables tables over [llength $clock_slews] clock and [llength $data_slews] data slews,\
  $earliest_arcs outputs with an arc for the earliest clock-to-output, margin $margin ns"

# Read the view back to prove that it parses
read_liberty $lib
puts "views: wrote $lib"

# Write the abstract once
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/txbf_partition.lef
  puts "views: wrote $views/txbf_partition.lef"
}
