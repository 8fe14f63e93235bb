# Trial: ECO extraction against sign-off

# Run from the project's root, one corner a session (slow times setup, fast
# hold); TRIAL_PATHS sets how many worst endpoints each case adds (10):
#
#   TRIAL_TOP=build/txbf_top TRIAL_SIGNOFF=build/signoff/txbf_top \
#   TRIAL_VIEWS=build/txbf_partition/views TRIAL_OUT=/tmp/trial TRIAL_CORNER=slow \
#   openroad -threads 4 -no_init -exit flow/trials/eco_extraction.tcl

set started [clock seconds]
proc progress {message} {
  puts [format "eco_extraction: %4d s  %s" [expr {[clock seconds] - $::started}] $message]
  flush stdout
}

set top $::env(TRIAL_TOP)
set signoff_dir $::env(TRIAL_SIGNOFF)
set out $::env(TRIAL_OUT)
file mkdir $out
set corner_role [expr {[info exists ::env(TRIAL_CORNER)] ? $::env(TRIAL_CORNER) : "slow"}]
set path_count [expr {[info exists ::env(TRIAL_PATHS)] ? $::env(TRIAL_PATHS) : 10}]
if {$corner_role eq "slow"} {
  set corner slow_1p08V_125C
  set sram_corner slow_1p08V_125C
  set side max
} else {
  set corner fast_1p32V_m40C
  # The SRAM's fast view is characterised at -55 C
  set sram_corner fast_1p32V_m55C
  set side min
}
progress "corner $corner, [expr {$side eq "max" ? "setup" : "hold"}], output in $out"

# Read the corner's Liberty and the final database
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_liberty $::env(TRIAL_VIEWS)/txbf_partition_$corner_role.lib
read_db $top/results/6_final.odb
set block [ord::get_db_block]
progress "read $top/results/6_final.odb"

# Read the first pass's result beside it
set first_db [odb::dbDatabase_create]
odb::read_db $first_db $top/results/7_eco1_final.odb
set first_block [[$first_db getChip] getBlock]
progress "read $top/results/7_eco1_final.odb"

# Sort the nets by what the second pass did to them
proc net_pins {net} {
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend members "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation],[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] { lappend members [$bterm getName] }
  return [lsort $members]
}
proc wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return $data
}
set classes {new 0 pins 0 wires 0 same 0}
set rerouted {}
set same_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set plain [string map {\\ {}} $name]
  set first [$first_block findNet $name]
  if {$first eq "NULL"} {
    set class new
  } elseif {[net_pins $net] ne [net_pins $first]} {
    set class pins
  } elseif {[wire_data $net] ne [wire_data $first]} {
    set class wires
    dict set same_pins $plain 1
  } else {
    set class same
  }
  dict incr classes $class
  if {$class ne "same"} { dict set rerouted $plain $class }
}
set stream [open $out/rerouted_nets.txt w]
dict for {name class} $rerouted { puts $stream "$class $name" }
close $stream
progress "nets: [dict get $classes new] new, [dict get $classes pins] with other pins or places,\
 [dict get $classes wires] with the same pins and other wires, [dict get $classes same] unchanged\
 ($out/rerouted_nets.txt)"

# Extract the final wires as the flow's ECO does, one corner, the platform's
# rules. A file left by an earlier run in the same folder is read again.
set flow_spef $out/flow_extraction.spef
if {![file exists $flow_spef]} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $flow_spef
  progress "extracted $flow_spef"
} else {
  progress "reusing $flow_spef"
}

# Split a SPEF file into its header, its name map and one section a net
proc load_spef {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first "\n*D_NET " $text]
  set header [string range $text 0 $start]
  regexp -line {^\*C_UNIT\s+(\S+)\s+PF} $header -> unit
  set names {}
  set index {}
  foreach {line number name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $header] {
    set name [string map {\\ {}} $name]
    dict set names $number $name
    dict set index $name $number
  }
  set sections {}
  set order {}
  set at [expr {$start + 1}]
  set length [string length $text]
  while {$at < $length} {
    set next [string first "\n*D_NET " $text $at]
    set stop [expr {$next < 0 ? $length - 1 : $next}]
    set section [string range $text $at $stop]
    regexp {^\*D_NET \*(\d+) } $section -> number
    set name [dict get $names $number]
    dict set sections $name $section
    lappend order $name
    set at [expr {$stop + 1}]
  }
  set map_start [string first "*NAME_MAP" $header]
  set map_text [string range $header $map_start end]
  return [dict create file $file header $header unit $unit names $names index $index \
    sections $sections order $order map $map_text]
}

# Carry a donor's section into a target file: translate its name map
# indices and scale its capacitance to the target's unit. A coupling
# capacitor to a net that the target lacks is grounded.
proc carry_section {section donor target} {
  if {[dict get $donor map] ne [dict get $target map]} {
    set mapping {}
    foreach token [lsort -unique [regexp -all -inline {\*\d+} $section]] {
      set number [string range $token 1 end]
      set name [dict get [dict get $donor names] $number]
      set new "*?"
      if {[dict exists [dict get $target index] $name]} { set new "*[dict get [dict get $target index] $name]" }
      foreach tail {: " " "\n"} { lappend mapping "$token$tail" "$new$tail" }
    }
    set section [string map $mapping $section]
  }
  set factor [expr {[dict get $donor unit] / [dict get $target unit]}]
  set lines {}
  set in_caps 0
  foreach line [split $section "\n"] {
    if {[string match "\\**" $line]} { set in_caps [expr {$line eq "*CAP"}] }
    set fields [regexp -all -inline {\S+} $line]
    if {[string match "\\*D_NET *" $line]} {
      set line "*D_NET [lindex $fields 1] [format %.6g [expr {[lindex $fields 2] * $factor}]]"
    } elseif {$in_caps && [llength $fields] >= 3} {
      if {[llength $fields] == 4 && [string match {\*\?*} [lindex $fields 2]]} {
        set fields [lreplace $fields 2 2]
      }
      set fields [lreplace $fields end end [format %.6g [expr {[lindex $fields end] * $factor}]]]
      set line [join $fields " "]
    }
    if {[string match {*\*\?*} $line]} { return "" }
    lappend lines $line
  }
  return [join $lines "\n"]
}

# Write the target's extraction with the given nets taken from the donor
proc write_mixture {file target donor nets} {
  set stream [open $file w]
  puts -nonewline $stream [dict get $target header]
  set carried 0
  set kept 0
  foreach name [dict get $target order] {
    set section [dict get [dict get $target sections] $name]
    if {[dict exists $nets $name] && [dict exists [dict get $donor sections] $name]} {
      set moved [carry_section [dict get [dict get $donor sections] $name] $donor $target]
      if {$moved ne ""} {
        set section $moved
        if {![string match "*\n" $section]} { append section "\n" }
        incr carried
      } else {
        incr kept
      }
    }
    puts -nonewline $stream $section
  }
  close $stream
  progress "wrote [file tail $file]: $carried nets from [file tail [dict get $donor file]], $kept kept for want of a name"
}

# Load the extractions
set signoff [load_spef $signoff_dir/parasitics/$corner.spef]
set flow [load_spef $flow_spef]
set first_signoff [load_spef $top/eco2_parasitics/parasitics/$corner.spef]
progress "loaded the extractions: sign-off $corner (unit [dict get $signoff unit] pF),\
 flow (unit [dict get $flow unit] pF), sign-off of the first pass (unit [dict get $first_signoff unit] pF)"

# Compare the two extractions of the final wires net by net
set alike 0
set unlike {}
set totals {signoff,rerouted 0 signoff,other 0 flow,rerouted 0 flow,other 0}
foreach name [dict get $signoff order] {
  set part [expr {[dict exists $rerouted $name] ? "rerouted" : "other"}]
  set mine [dict get [dict get $signoff sections] $name]
  if {![dict exists [dict get $flow sections] $name]} { lappend unlike $name; continue }
  set theirs [dict get [dict get $flow sections] $name]
  if {[dict get $signoff map] eq [dict get $flow map] && $mine eq $theirs} { incr alike } else { lappend unlike $name }
  regexp {^\*D_NET \S+ (\S+)} $mine -> total
  dict set totals signoff,$part [expr {[dict get $totals signoff,$part] + $total * [dict get $signoff unit]}]
  regexp {^\*D_NET \S+ (\S+)} $theirs -> total
  dict set totals flow,$part [expr {[dict get $totals flow,$part] + $total * [dict get $flow unit]}]
}
progress "$alike of [llength [dict get $signoff order]] nets have the same section in both files\
 (they differ by the capacitance unit alone); [llength $unlike] differ otherwise"
foreach part {rerouted other} {
  progress [format "net capacitance of the %s nets: sign-off %.1f pF, flow %.1f pF (ratio %.4f)" $part \
    [dict get $totals signoff,$part] [dict get $totals flow,$part] \
    [expr {[dict get $totals signoff,$part] / max(1e-12, [dict get $totals flow,$part])}]]
}

# Write the mixtures
write_mixture $out/signoff_rerouted_flow_$corner.spef $signoff $flow $rerouted
write_mixture $out/flow_rerouted_signoff_$corner.spef $flow $signoff $rerouted
write_mixture $out/signoff_rerouted_first_$corner.spef $signoff $first_signoff $same_pins
set first_signoff {}
set cases [list \
  signoff  "sign-off's extraction"                                       $signoff_dir/parasitics/$corner.spef \
  mixed_a  "sign-off's, re-routed nets from the flow's"                  $out/signoff_rerouted_flow_$corner.spef \
  mixed_b  "the flow's, re-routed nets from sign-off's"                  $out/flow_rerouted_signoff_$corner.spef \
  flow     "the flow's extraction"                                       $flow_spef \
  first    "sign-off's, re-routed nets as wired before the second pass" $out/signoff_rerouted_first_$corner.spef]
set signoff {}
set flow {}

# Constrain the block as sign-off does, with the tree built
set SIGNOFF_MODE func
set SIGNOFF_CORNER $corner
set SIGNOFF_ROLE $corner_role
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} { set ::env($name) [set $name] }
set ::clock_tree_built 1
read_spef [lindex $cases 2]
source flow/txbf_top/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
progress "constrained with flow/txbf_top/func.sdc"

# Split a path's slack into launch, data cells, data wires and required
# time. The launch is the arrival at the path's first pin: the clock's
# latency and the register's clock to output, or an input's delay.
proc path_parts {end side} {
  # Take every figure from the path end first: a later search frees it
  set slack [expr {[$end slack] * 1e9}]
  set required [expr {[$end data_required_time] * 1e9}]
  set capture [expr {[$end target_clk_delay] * 1e9}]
  set steps {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    lappend steps $pin [get_property $pin direction] [get_property $point arrival]
  }
  lassign $steps start_pin - start_arrival
  set cells 0.0
  set wires 0.0
  set previous $start_arrival
  foreach {pin direction arrival} [lrange $steps 3 end] {
    if {$direction eq "output"} {
      set cells [expr {$cells + $arrival - $previous}]
    } else {
      set wires [expr {$wires + $arrival - $previous}]
    }
    set previous $arrival
  }
  return [dict create slack $slack launch $start_arrival cells $cells wires $wires \
    arrival $previous required $required capture $capture start [get_full_name $start_pin]]
}

# Time each case
set endpoints {}
set results {}
foreach {case title spef} $cases {
  read_spef $spef
  set ends [sta::find_timing_paths -path_delay $side -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  set worst [lindex $ends 0]
  progress [format "%-8s worst %s slack %+.4f ns at %s (%s)" $case $side [expr {[$worst slack] * 1e9}] \
    [get_full_name [$worst pin]] $title]
  dict set results $case worst [expr {[$worst slack] * 1e9}]
  if {$case in {signoff flow}} {
    foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
      set pin [get_full_name [$end pin]]
      if {![dict exists $endpoints $pin]} { dict set endpoints $pin [$end pin] }
    }
  }
}

# Time the chosen endpoints in every case
foreach {case title spef} $cases {
  read_spef $spef
  dict for {pin object} $endpoints {
    set end [lindex [sta::find_timing_paths -to [list $object] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    dict set results $case $pin [path_parts $end $side]
  }
  set worst [lindex [dict keys $endpoints] 0]
  report_checks -to [list [dict get $endpoints $worst]] -path_delay $side -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $out/path_${case}_$corner.rpt
  progress "timed [dict size $endpoints] endpoints on $case, worst path in path_${case}_$corner.rpt"
}

# Report slack by case
set report $out/slack_$corner.txt
set stream [open $report w]
puts $stream "Slack ($side, $corner) by extraction, ns"
puts $stream [format "%-46s %9s %9s %9s %9s %9s" endpoint signoff mixed_a mixed_b flow first]
puts $stream [format "%-46s %+9.4f %+9.4f %+9.4f %+9.4f %+9.4f" "worst of the block" \
  {*}[lmap case {signoff mixed_a mixed_b flow first} { dict get $results $case worst }]]
foreach pin [dict keys $endpoints] {
  puts $stream [format "%-46s %+9.4f %+9.4f %+9.4f %+9.4f %+9.4f" $pin \
    {*}[lmap case {signoff mixed_a mixed_b flow first} { dict get $results $case $pin slack }]]
}

# Report where each path gains from sign-off's extraction to the flow's
puts $stream ""
puts $stream "Change from signoff to flow, ns: slack, its part on the re-routed nets and on the rest,"
puts $stream "then the launch, data cells, data wires, capture clock and required time"
puts $stream [format "%-46s %8s %8s %8s %8s %8s %8s %8s %8s" endpoint slack rerouted other \
  launch cells wires capture required]
foreach pin [dict keys $endpoints] {
  set a [dict get $results signoff $pin]
  set b [dict get $results flow $pin]
  set m [dict get $results mixed_a $pin]
  set changes {}
  foreach part {slack} { lappend changes [expr {[dict get $b $part] - [dict get $a $part]}] }
  lappend changes [expr {[dict get $m slack] - [dict get $a slack]}]
  lappend changes [expr {[dict get $b slack] - [dict get $m slack]}]
  foreach part {launch cells wires capture required} {
    lappend changes [expr {[dict get $b $part] - [dict get $a $part]}]
  }
  puts $stream [format "%-46s %+8.4f %+8.4f %+8.4f %+8.4f %+8.4f %+8.4f %+8.4f %+8.4f" $pin {*}$changes]
}
puts $stream ""
puts $stream "Start of each path on signoff"
foreach pin [dict keys $endpoints] {
  puts $stream [format "%-46s from %s" $pin [dict get $results signoff $pin start]]
}
close $stream
progress "wrote $report"
puts [exec cat $report]
