# Flat timing session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set view $::env(FLAT_VIEW)
set out $::env(FLAT_SESSION)
set estimate [expr {[info exists ::env(FLAT_TOP_ESTIMATE)] && $::env(FLAT_TOP_ESTIMATE) eq "1"}]
file mkdir $out
set results [open $out/results.txt w]
puts "flat: $mode $corner $view session"

array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set corner_name $cell_corner($corner)

# Name a file for this corner
# A SPEF path may hold {corner}, replaced by the corner's name, so that each
# corner reads its own extraction (maximum RC slow, minimum RC fast).
proc corner_file {path} {
  return [string map [list "{corner}" $::corner_name] $path]
}

# Load one corner
# Every session holds one corner alone. With two loaded, the latency of a
# clock behind a gate mixes slow and fast. The cells come from the flow's
# platform, as in sign-off and in the partition's view, because the kit's
# own copy is a later revision whose delays differ by 1 to 2%.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner($corner).lib
if {$view eq "flat"} {
  read_verilog $::env(FLAT_PARTITION_NETLIST)
} else {
  read_liberty $::env(FLAT_PARTITION_VIEWS)/txbf_partition_$corner.lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design txbf_top

# Count cells without a timing model
set leaves 0
set unlinked 0
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    incr unlinked
    puts "flat: no Liberty cell for [get_full_name $instance]"
  }
}
$instances finish
puts $results "leaves $leaves unlinked $unlinked"

# Find the partitions
set partitions [get_cells -filter "ref_name == txbf_partition" *]
puts $results "partitions [llength $partitions]"
puts "flat: [llength $partitions] partitions, $leaves leaf cells"

# Read the extracted wires
# Read the top first. Each partition's SPEF is then joined to the top's nets
# at its ports, while in the other order a net that crosses the boundary
# keeps only the part on its driver's side.
set top_spef [corner_file $::env(FLAT_TOP_SPEF)]
if {$top_spef ne ""} {
  read_spef $top_spef
  puts $results "top_parasitics [expr {$estimate ? "estimated" : "extracted"}]"
} else {
  puts $results "top_parasitics none"
}
if {$view eq "flat"} {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [corner_file $::env(FLAT_PARTITION_SPEF)]
  }
}

# Count nets left without parasitics
# A driver with no load (the tree's dummy loads) has no net in the SPEF and
# is not counted.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
proc place_of {name} {
  foreach partition $::partitions {
    if {[string match "[get_full_name $partition]/*" $name]} {
      return inside
    }
  }
  return top
}
array set unannotated {inside 0 top 0}
array set partial {inside 0 top 0}
set section ""
set listing [open $out/annotation.txt]
while {[gets $listing line] >= 0} {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set loaded 1
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
      set loaded [expr {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1}]
    }
    if {$loaded} {
      incr unannotated([place_of $name])
      if {$unannotated(inside) + $unannotated(top) <= 20} {
        puts "flat: no parasitics on the net of $name"
      }
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    incr partial([place_of $name])
  }
}
close $listing
puts $results "unannotated $unannotated(inside) $unannotated(top) partial $partial(inside) $partial(top)"
puts "flat: unannotated nets $unannotated(inside) inside partitions, $unannotated(top) in the top,\
  partially annotated $partial(inside) and $partial(top)"

# Read the mode's constraints
# The port budgets count from the mean clock arrival once the tree is built.
if {!$estimate} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC_DIR)/$mode.sdc

# Bound the test-mode reset through the partitions by both levels' budgets
# In shift mode rst_n follows tx_rst_n past the synchronizer. The top bounds
# its wire to the partition pin by 7.0 ns and the partition its own tree by
# another 7.0 ns, so flat the path from the port has 14.0 ns.
if {$view eq "flat" && $mode eq "shift"} {
  set_max_delay 14.0 -ignore_clock_latency -from [get_ports tx_rst_n] -through [get_pins {u_part*/rst_n}]
}

# Propagate the clocks
# A placed top has no clock tree yet, so an estimate keeps every clock ideal,
# in the partitions too. OpenSTA then takes the clock tree delay out of the
# Liberty view's checks, so both views are timed alike.
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# Record overall slack
puts "flat: timing $mode at $corner_name"
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts $results "check $check none"
    continue
  }
  puts $results [format "check %s %.3f %.3f %d" $check $worst $total $failing]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $out/$check.rpt
}

# Report the worst path across one boundary
# Flat, a partition pin is a hierarchical pin that paths pass through. In
# the Liberty view an input pin is an endpoint, so paths end there instead.
proc boundary {partition direction check pins} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set select [expr {$direction eq "in" && $::view ne "flat" ? "-to" : "-through"}]
  set ends [find_timing_paths $select $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set name [get_full_name $partition]
  if {![llength $ends]} {
    puts $::results "boundary $name $direction $check none"
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  puts $::results [format "boundary %s %s %s %.3f %s %s" $name $direction $check \
    [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
  set report [open $::out/boundary.rpt a]
  puts $report "\n==== $name $direction $check"
  close $report
  set through [expr {$select eq "-through" ? [list -through $pins] : {}}]
  report_checks {*}$through -to [get_property $worst endpoint] -path_delay $side \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::out/boundary.rpt
}

# Report paths into and out of each partition
close [open $out/boundary.rpt w]
foreach partition $partitions {
  set name [get_full_name $partition]
  set inputs [get_pins -filter "direction == input" $name/*]
  set outputs [get_pins -filter "direction == output" $name/*]
  foreach check {setup hold} {
    boundary $partition in $check $inputs
    boundary $partition out $check $outputs
  }
}

# Worst of two slacks, where none is no path
proc worse {a b} {
  if {$a eq "none"} { return $b }
  if {$b eq "none"} { return $a }
  return [expr {min($a, $b)}]
}

# Find the register that the port budgets count from
# The constraints take it nearest the mean register latency. Flat, the
# partitions' registers count in that mean, and by the view they do not, so
# the two sessions count the budgets of the top's ports from different
# registers.
# An estimate keeps the clocks ideal, and the budgets count from the edge.
set reference none
foreach {key pin} [array get ::clock_arrival::chosen tx_clk,*] {
  set reference $pin
}
if {$estimate} {
  set reference_early 0.0
  set reference_late 0.0
  puts $results "reference ideal 0.000 0.000"
} elseif {$reference eq "none"} {
  error "flat: no budget reference register for tx_clk"
} else {
  set reference_early [get_property $reference arrival_min_rise]
  set reference_late [get_property $reference arrival_max_rise]
  puts $results [format "reference %s %.3f %.3f" [get_full_name $reference] $reference_early $reference_late]
}

# Worst slack of the paths across a set of partition pins
# The timer's slack at a pin can be higher than that of the worst path
# through it, so the slack is read from the paths. A path that starts or
# ends at a port of the top with a port budget is counted from the budget
# reference, whose latency is taken out so that both sessions compare.
# OpenSTA times the reference pin with the path's own side: its late arrival
# on a setup path and its early one on a hold path, at inputs and outputs
# alike (read in the path reports of run C6's top: trig_fire launches at
# 5.182 ns for setup and 4.689 ns for hold, and scan_out[4] is required at
# 5.182 ns for setup and 4.689 ns for hold). Before this was mended
# the outputs' latencies were taken out the other way round, early for setup
# and late for hold, which moved each output's figure by the spread between
# the two, different in each session (C6: 0.493 ns flat, 0.514 ns by the
# views), and read u_part1's scan_out 14 ps optimistic by the views.
proc port_slack {direction check pins} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set select [expr {$direction eq "in" && $::view ne "flat" ? "-to" : "-through"}]
  set slack none
  foreach end [find_timing_paths $select $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $end slack]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    if {[$end is_path_delay]} {
    } elseif {[$start is_top_level_port]} {
      set value [expr {$check eq "setup" ? $value + $::reference_late : $value - $::reference_early}]
    } elseif {[$finish is_top_level_port]} {
      set value [expr {$check eq "setup" ? $value - $::reference_late : $value + $::reference_early}]
    }
    set slack [worse $slack $value]
  }
  return $slack
}

# Record the slack at every partition port
puts "flat: recording the slack at the partition ports"
foreach partition $partitions {
  set name [get_full_name $partition]
  set ports {}
  foreach pin [get_pins $name/*] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    if {$port eq "tx_clk"} continue
    regsub {\[[0-9]+\]$} $port "" base
    dict lappend ports "$base $direction" $pin
  }
  dict for {key pins} $ports {
    lassign $key base direction
    puts $results "port $name $base $direction [port_slack $direction setup $pins]\
      [port_slack $direction hold $pins] [llength $pins]"
  }
}

close $results
puts "flat: done"
